module padl_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire scan_mode,
  output wire rst_n
);

  // asynchronous assert, synchronous release; these two flops are the only ones
  // with an asynchronous clear and stay off the scan chains
  reg reset_meta;
  reg reset_out;

  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      reset_meta <= 1'b0;
      reset_out <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_out <= reset_meta;
    end
  end

  assign rst_n = scan_mode ? rst_n_async : reset_out;

endmodule
