module padl_async_fifo #(
  parameter WIDTH = 64,
  parameter DEPTH = 8,
  parameter ADDR_WIDTH = 3,
  parameter POINTER_WIDTH = 4,
  parameter COUNT_WIDTH = 4
) (
  input  wire                   wr_clk,
  input  wire                   wr_rst_n,
  input  wire                   wr_en,
  input  wire [WIDTH-1:0]       wr_data,
  output wire [COUNT_WIDTH-1:0] wr_free,
  output wire                   wr_flushing,
  input  wire                   rd_clk,
  input  wire                   rd_rst_n,
  input  wire                   rd_en,
  output wire                   rd_valid,
  output wire                   rd_pair,
  output wire [WIDTH-1:0]       rd_data,
  output wire                   rd_flushing
);

  // positions run over the middle 2 * DEPTH codes of a reflected gray code, so the
  // wrap from the last position to the first also changes a single bit
  localparam SPAN = 2 * DEPTH;
  localparam OFFSET = ((1 << POINTER_WIDTH) - SPAN) / 2;
  localparam [POINTER_WIDTH-1:0] GRAY_FIRST = OFFSET ^ (OFFSET >> 1);
  localparam [POINTER_WIDTH-1:0] LAST_POSITION = SPAN[POINTER_WIDTH-1:0] - 1'b1;
  localparam [ADDR_WIDTH-1:0] LAST_ADDRESS = DEPTH[ADDR_WIDTH-1:0] - 1'b1;
  localparam [POINTER_WIDTH:0] FULL = DEPTH;

  function [POINTER_WIDTH-1:0] to_gray;
    input [POINTER_WIDTH-1:0] position;
    reg [POINTER_WIDTH-1:0] code;
    begin
      code = position + OFFSET[POINTER_WIDTH-1:0];
      to_gray = code ^ (code >> 1);
    end
  endfunction

  function [POINTER_WIDTH-1:0] from_gray;
    input [POINTER_WIDTH-1:0] gray;
    reg [POINTER_WIDTH-1:0] code;
    integer i;
    begin
      code[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
      for (i = POINTER_WIDTH - 2; i >= 0; i = i - 1) begin
        code[i] = code[i + 1] ^ gray[i];
      end
      from_gray = code - OFFSET[POINTER_WIDTH-1:0];
    end
  endfunction

  function [POINTER_WIDTH-1:0] step;
    input [POINTER_WIDTH-1:0] position;
    begin
      if (position == LAST_POSITION) begin
        step = {POINTER_WIDTH{1'b0}};
      end else begin
        step = position + 1'b1;
      end
    end
  endfunction

  function [ADDR_WIDTH-1:0] step_address;
    input [ADDR_WIDTH-1:0] address;
    begin
      if (address == LAST_ADDRESS) begin
        step_address = {ADDR_WIDTH{1'b0}};
      end else begin
        step_address = address + 1'b1;
      end
    end
  endfunction

  function [COUNT_WIDTH-1:0] space;
    input [POINTER_WIDTH-1:0] written;
    input [POINTER_WIDTH-1:0] read;
    reg [POINTER_WIDTH:0] used;
    reg [POINTER_WIDTH:0] remaining;
    begin
      used = {1'b0, written} - {1'b0, read};
      if (used[POINTER_WIDTH]) begin
        used = used + SPAN[POINTER_WIDTH:0];
      end
      remaining = FULL - used;
      space = remaining[COUNT_WIDTH-1:0];
    end
  endfunction

  reg [WIDTH-1:0] storage [0:DEPTH-1];

  reg                     wr_request;
  reg                     wr_acknowledge;
  reg [POINTER_WIDTH-1:0] wr_pointer;
  reg [ADDR_WIDTH-1:0]    wr_address;
  reg [POINTER_WIDTH-1:0] wr_gray;
  reg [POINTER_WIDTH-1:0] wr_read_gray;
  reg [POINTER_WIDTH-1:0] wr_read_pointer;
  reg [COUNT_WIDTH-1:0]   wr_space;
  wire [1:0]              wr_read_handshake;
  wire [POINTER_WIDTH-1:0] wr_read_gray_sync;

  reg                     rd_request;
  reg                     rd_acknowledge;
  reg [POINTER_WIDTH-1:0] rd_pointer;
  reg [ADDR_WIDTH-1:0]    rd_address;
  reg [POINTER_WIDTH-1:0] rd_gray;
  reg [POINTER_WIDTH-1:0] rd_gray_next;
  reg [POINTER_WIDTH-1:0] rd_write_gray;
  wire [1:0]              rd_write_handshake;
  wire [POINTER_WIDTH-1:0] rd_write_gray_sync;

  // crossings
  padl_sync #(
    .WIDTH(2)
  ) u_wr_handshake_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d({rd_acknowledge, rd_request}),
    .q(wr_read_handshake)
  );

  padl_sync #(
    .WIDTH(POINTER_WIDTH),
    .RESET_VALUE(GRAY_FIRST)
  ) u_wr_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(wr_read_gray_sync)
  );

  padl_sync #(
    .WIDTH(2)
  ) u_rd_handshake_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d({wr_acknowledge, wr_request}),
    .q(rd_write_handshake)
  );

  padl_sync #(
    .WIDTH(POINTER_WIDTH),
    .RESET_VALUE(GRAY_FIRST)
  ) u_rd_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(rd_write_gray_sync)
  );

  // write side
  assign wr_flushing = !wr_rst_n | wr_request | wr_acknowledge | wr_read_handshake[0] | wr_read_handshake[1];
  assign wr_free = wr_flushing ? {COUNT_WIDTH{1'b0}} : wr_space;

  wire push = wr_en & !wr_flushing & (wr_space != {COUNT_WIDTH{1'b0}});

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
      wr_acknowledge <= 1'b0;
    end else begin
      if (wr_read_handshake[1]) begin
        wr_request <= 1'b0;
      end
      wr_acknowledge <= wr_read_handshake[0];
    end
  end

  always @(posedge wr_clk) begin
    if (wr_flushing) begin
      wr_pointer <= {POINTER_WIDTH{1'b0}};
      wr_address <= {ADDR_WIDTH{1'b0}};
      wr_gray <= GRAY_FIRST;
    end else if (push) begin
      wr_pointer <= step(wr_pointer);
      wr_address <= step_address(wr_address);
      wr_gray <= to_gray(step(wr_pointer));
    end
  end

  always @(posedge wr_clk) begin
    if (push) begin
      storage[wr_address] <= wr_data;
    end
  end

  // the read pointer takes one stage more than the handshake, so that a side entering
  // a flush is seen flushing no later than its pointer jumps back to zero
  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_read_gray <= GRAY_FIRST;
      wr_read_pointer <= {POINTER_WIDTH{1'b0}};
    end else begin
      wr_read_gray <= wr_read_gray_sync;
      wr_read_pointer <= from_gray(wr_read_gray);
    end
  end

  always @(posedge wr_clk) begin
    if (wr_flushing) begin
      wr_space <= {COUNT_WIDTH{1'b0}};
    end else begin
      wr_space <= space(wr_pointer, wr_read_pointer) - push;
    end
  end

  // read side
  assign rd_flushing = !rd_rst_n | rd_request | rd_acknowledge | rd_write_handshake[0] | rd_write_handshake[1];
  assign rd_valid = !rd_flushing & (rd_gray != rd_write_gray);
  assign rd_pair = rd_valid & (rd_gray_next != rd_write_gray);
  assign rd_data = storage[rd_address];

  wire pop = rd_en & rd_valid;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_request <= 1'b1;
      rd_acknowledge <= 1'b0;
    end else begin
      if (rd_write_handshake[1]) begin
        rd_request <= 1'b0;
      end
      rd_acknowledge <= rd_write_handshake[0];
    end
  end

  always @(posedge rd_clk) begin
    if (rd_flushing) begin
      rd_pointer <= {POINTER_WIDTH{1'b0}};
      rd_address <= {ADDR_WIDTH{1'b0}};
      rd_gray <= GRAY_FIRST;
      rd_gray_next <= to_gray({{(POINTER_WIDTH-1){1'b0}}, 1'b1});
    end else if (pop) begin
      rd_pointer <= step(rd_pointer);
      rd_address <= step_address(rd_address);
      rd_gray <= rd_gray_next;
      rd_gray_next <= to_gray(step(step(rd_pointer)));
    end
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_write_gray <= GRAY_FIRST;
    end else begin
      rd_write_gray <= rd_write_gray_sync;
    end
  end

endmodule
