module padl_rx_gearbox (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [31:0]  data_in,
  input  wire         slip,
  output reg  [129:0] block,
  output reg          block_valid
);

  reg [128:0] history;
  reg [7:0]   unused;
  reg         take;
  reg [4:0]   offset;
  reg [132:0] coarse;
  reg [1:0]   fine_offset;
  reg         coarse_valid;

  // the oldest bit is at the bottom of the window and the newest word on top
  wire [160:0] window = {data_in, history};

  always @(posedge clk) begin
    history <= window[160:32];
  end

  // bits of the window not yet taken, one cycle ahead of the shifter
  reg [7:0] unused_change;

  always @(*) begin
    case ({take, slip})
      2'b00: unused_change = 8'd32;
      2'b01: unused_change = 8'd31;
      2'b10: unused_change = 8'd158;
      default: unused_change = 8'd157;
    endcase
  end

  wire [7:0] unused_next = unused + unused_change;
  wire [7:0] offset_next = 8'd161 - unused_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      unused <= 8'd0;
      take <= 1'b0;
      offset <= 5'd0;
    end else begin
      unused <= unused_next;
      take <= unused_next >= 8'd130;
      offset <= offset_next[4:0];
    end
  end

  // extract in two registered steps
  wire [160:0] coarse_shifted = window >> {offset[4:2], 2'b00};
  wire [132:0] fine_shifted = coarse >> fine_offset;

  always @(posedge clk) begin
    coarse <= coarse_shifted[132:0];
    fine_offset <= offset[1:0];
    block <= fine_shifted[129:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      coarse_valid <= take;
      block_valid <= coarse_valid;
    end
  end

endmodule
