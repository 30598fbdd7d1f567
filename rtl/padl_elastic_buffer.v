module padl_elastic_buffer (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        wr_en,
  input  wire [63:0] wr_data,
  input  wire [1:0]  wr_tag,
  input  wire        wr_pos,
  output wire [3:0]  wr_free,
  input  wire        rd_clk,
  input  wire        rd_rst_n,
  output wire        eb_valid,
  input  wire        eb_ready,
  output wire [63:0] eb_data,
  output wire [1:0]  eb_tag,
  output wire        eb_pos,
  output wire        eb_in_reset
);

  wire [66:0] rd_entry;

  padl_async_fifo #(
    .WIDTH(67),
    .DEPTH(8),
    .ADDR_WIDTH(3),
    .POINTER_WIDTH(4),
    .COUNT_WIDTH(4)
  ) u_fifo (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_en(wr_en),
    .wr_data({wr_pos, wr_tag, wr_data}),
    .wr_free(wr_free),
    .wr_flushing(),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_en(eb_ready),
    .rd_valid(eb_valid),
    .rd_pair(),
    .rd_data(rd_entry),
    .rd_flushing(eb_in_reset)
  );

  assign eb_data = rd_entry[63:0];
  assign eb_tag = rd_entry[65:64];
  assign eb_pos = rd_entry[66];

endmodule
