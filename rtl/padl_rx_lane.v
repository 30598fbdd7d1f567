module padl_rx_lane #(
  parameter LANE = 0
) (
  input  wire        rx_clk,
  input  wire        rx_rst_n,
  input  wire [31:0] rx_data,
  output wire        locked_raw,
  output wire        lock_lost_raw,
  input  wire        core_clk,
  input  wire        core_rst_n,
  output wire        eb_valid,
  input  wire        eb_ready,
  output wire [63:0] eb_data,
  output wire [1:0]  eb_tag,
  output wire        eb_pos,
  output wire        eb_in_reset
);

  localparam [22:0] SEED = (LANE == 0) ? 23'h1DBFBC : 23'h0607BB;

  localparam [1:0] TAG_DATA = 2'd0;
  localparam [1:0] TAG_ORDERED_SET = 2'd1;
  localparam [1:0] TAG_BAD = 2'd2;

  // capture at the pins
  reg [31:0] captured;
  reg [31:0] retimed;

  always @(negedge rx_clk) begin
    captured <= rx_data;
  end

  always @(posedge rx_clk) begin
    retimed <= captured;
  end

  // gearbox
  wire         slip;
  wire [129:0] block;
  wire         block_valid;

  padl_rx_gearbox u_gearbox (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .data_in(retimed),
    .slip(slip),
    .block(block),
    .block_valid(block_valid)
  );

  // ordered set recognition
  wire ordered_set = (block[1:0] == 2'b10) && (block[65:58] == block[129:122]);
  wire start_of_sync = ordered_set && (block[65:58] == 8'hE1);
  wire end_of_burst = ordered_set && (block[65:58] == 8'hB4);

  padl_block_sync u_block_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .block_valid(block_valid),
    .header(block[1:0]),
    .end_of_burst(end_of_burst),
    .slip(slip),
    .locked(locked_raw),
    .lock_lost(lock_lost_raw)
  );

  wire [129:0] descrambled;

  padl_descrambler #(
    .SEED(SEED)
  ) u_descrambler (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .block_valid(block_valid),
    .block_in(block),
    .start_of_sync(start_of_sync),
    .block_out(descrambled)
  );

  // block tag
  reg [1:0] block_tag;

  always @(posedge rx_clk) begin
    if (block_valid) begin
      if (block[1:0] == 2'b01) begin
        block_tag <= TAG_DATA;
      end else if (block[1:0] == 2'b10) begin
        block_tag <= TAG_ORDERED_SET;
      end else begin
        block_tag <= TAG_BAD;
      end
    end
  end

  // word a, then word b
  reg        block_ready;
  reg        write_b;
  wire [3:0] free;

  wire write_a = block_ready & (free[3:1] != 3'd0);

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      block_ready <= 1'b0;
      write_b <= 1'b0;
    end else begin
      block_ready <= block_valid & locked_raw;
      write_b <= write_a;
    end
  end

  padl_elastic_buffer u_elastic_buffer (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_rst_n),
    .wr_en(write_a | write_b),
    .wr_data(write_b ? descrambled[129:66] : descrambled[65:2]),
    .wr_tag(block_tag),
    .wr_pos(write_b),
    .wr_free(free),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .eb_valid(eb_valid),
    .eb_ready(eb_ready),
    .eb_data(eb_data),
    .eb_tag(eb_tag),
    .eb_pos(eb_pos),
    .eb_in_reset(eb_in_reset)
  );

endmodule
