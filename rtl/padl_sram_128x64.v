module padl_sram_128x64 (
  input  wire        clk,
  input  wire        test_en,
  input  wire        wr_en,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire        rd_en,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data
);

  wire read_clk;
  wire write_clk;

  // each port is clocked only in cycles that access it
  padl_sram_clock_gate u_read_gate (
    .clk(clk),
    .en(rd_en),
    .test_en(test_en),
    .gclk(read_clk)
  );

  padl_sram_clock_gate u_write_gate (
    .clk(clk),
    .en(wr_en),
    .test_en(test_en),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data),
    .wclk(write_clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in({64{1'b1}})
  );

endmodule
