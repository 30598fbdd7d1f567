module padl_tx_gearbox (
  input  wire         clk,
  input  wire         rst_n,
  output wire         block_request,
  input  wire [129:0] block_in,
  output wire [31:0]  data_out
);

  // bits left in the buffer at the merge four cycles from now
  reg [7:0] ahead;

  assign block_request = ahead[7:5] == 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ahead <= 8'd0;
    end else if (block_request) begin
      ahead <= ahead + 8'd98;
    end else begin
      ahead <= ahead - 8'd32;
    end
  end

  // the block arrives two cycles after its request
  reg [4:1]   load_pipe;
  reg [4:0]   offset_pipe1;
  reg [4:0]   offset_pipe2;
  reg [1:0]   fine_offset;
  reg [157:0] coarse;
  reg [160:0] placed;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_pipe <= 4'd0;
    end else begin
      load_pipe <= {load_pipe[3:1], block_request};
    end
  end

  wire [157:0] coarse_shifted = {28'd0, block_in} << {offset_pipe2[4:2], 2'b00};
  wire [160:0] fine_shifted = {3'd0, coarse} << fine_offset;

  always @(posedge clk) begin
    offset_pipe1 <= ahead[4:0];
    offset_pipe2 <= offset_pipe1;
    fine_offset <= offset_pipe2[1:0];
    coarse <= coarse_shifted;
    placed <= fine_shifted;
  end

  // merge and send the oldest 32 bits
  reg  [128:0] buffer;
  wire [160:0] merged = load_pipe[4] ? {32'd0, buffer} | placed : {32'd0, buffer};

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer <= 129'd0;
    end else begin
      buffer <= merged[160:32];
    end
  end

  assign data_out = merged[31:0];

endmodule
