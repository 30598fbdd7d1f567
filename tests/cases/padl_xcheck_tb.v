`timescale 1ns/1ps
module padl_xcheck_tb;

  reg core_clk = 1'b0;
  reg aclk = 1'b0;
  reg rx_clk0 = 1'b0;
  reg rx_clk1 = 1'b0;
  reg tx_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg aresetn = 1'b0;
  reg rx_rst0_n = 1'b0;
  reg rx_rst1_n = 1'b0;
  reg tx_rst_n = 1'b0;

  wire [31:0] tx_data0;
  wire [31:0] tx_data1;
  wire tx_clk_out0;
  wire tx_clk_out1;
  wire phy_tx_burst;
  wire [1:0] phy_pwr_mode;
  wire phy_hibern8;
  wire net_tx_ready;
  wire net_rx_valid;
  wire [63:0] net_rx_data;
  wire net_rx_sof;
  wire net_rx_eof;
  wire net_rx_tc;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [7:0] scan_out;

  integer errors = 0;
  integer cycle;

  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) aclk <= ~aclk;
  always #0.686 rx_clk0 = ~rx_clk0;
  always #0.681 rx_clk1 = ~rx_clk1;
  always #0.689 tx_clk = ~tx_clk;

  padl dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .aclk(aclk), .aresetn(aresetn),
    .rx_clk0(rx_clk0), .rx_rst0_n(rx_rst0_n), .rx_data0(32'h0),
    .rx_clk1(rx_clk1), .rx_rst1_n(rx_rst1_n), .rx_data1(32'h0),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .tx_data0(tx_data0), .tx_clk_out0(tx_clk_out0), .tx_data1(tx_data1), .tx_clk_out1(tx_clk_out1),
    .phy_tx_burst(phy_tx_burst), .phy_pwr_mode(phy_pwr_mode), .phy_hibern8(phy_hibern8), .phy_wake(1'b0),
    .net_tx_valid(1'b0), .net_tx_ready(net_tx_ready), .net_tx_data(64'h0), .net_tx_sof(1'b0),
    .net_tx_eof(1'b0), .net_tx_tc(1'b0),
    .net_rx_valid(net_rx_valid), .net_rx_ready(1'b1), .net_rx_data(net_rx_data), .net_rx_sof(net_rx_sof),
    .net_rx_eof(net_rx_eof), .net_rx_tc(net_rx_tc),
    .s_axi_awaddr(12'h0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(12'h0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h0), .scan_out(scan_out)
  );

  // control outputs only: data buses may hold unknown values until traffic writes them
  wire [15:0] control = {net_tx_ready, net_rx_valid, phy_tx_burst, phy_pwr_mode, phy_hibern8,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                         s_axi_bresp, s_axi_rresp, tx_clk_out0 | tx_clk_out1 | 1'b0};

  initial begin
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    aresetn = 1'b1;
    rx_rst0_n = 1'b1;
    rx_rst1_n = 1'b1;
    tx_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^control === 1'bx) begin
        if (errors < 10)
          $display("unknown control output at %0t: net_tx_ready=%b net_rx_valid=%b phy_tx_burst=%b phy_pwr_mode=%b phy_hibern8=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b bresp=%b rresp=%b",
                   $time, net_tx_ready, net_rx_valid, phy_tx_burst, phy_pwr_mode, phy_hibern8,
                   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp, s_axi_rresp);
        errors = errors + 1;
      end
    end
    if (errors == 0)
      $display("XCHECK PASS: no control output unknown in 2000 cycles after reset");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
