module padl_sync #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      sync_meta <= d;
      sync_out <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
