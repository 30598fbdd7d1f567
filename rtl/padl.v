module padl #(
  parameter DESKEW_DEPTH = 4,
  parameter LINK_START_TIMEOUT = 8192
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        aclk,
  input  wire        aresetn,
  input  wire        rx_clk0,
  input  wire        rx_clk1,
  input  wire        rx_rst0_n,
  input  wire        rx_rst1_n,
  input  wire [31:0] rx_data0,
  input  wire [31:0] rx_data1,
  input  wire        tx_clk,
  input  wire        tx_rst_n,
  output wire [31:0] tx_data0,
  output wire [31:0] tx_data1,
  output wire        tx_clk_out0,
  output wire        tx_clk_out1,
  output wire        phy_tx_burst,
  output wire [1:0]  phy_pwr_mode,
  output wire        phy_hibern8,
  input  wire        phy_wake,
  input  wire        net_tx_valid,
  output wire        net_tx_ready,
  input  wire [63:0] net_tx_data,
  input  wire        net_tx_sof,
  input  wire        net_tx_eof,
  input  wire        net_tx_tc,
  output wire        net_rx_valid,
  input  wire        net_rx_ready,
  output wire [63:0] net_rx_data,
  output wire        net_rx_sof,
  output wire        net_rx_eof,
  output wire        net_rx_tc,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // clocks and resets
  wire core_rst_n_sync;
  wire aclk_rst_n_sync;
  wire rx0_rst_n_sync;
  wire rx1_rst_n_sync;
  wire tx_rst_n_sync;
  wire core_in_reset_aclk;
  wire rx0_in_reset;
  wire rx1_in_reset;
  wire net_rx_valid_core;
  wire net_tx_ready_core;
  wire axi_awready;
  wire axi_wready;
  wire axi_arready;
  wire axi_bvalid;
  wire axi_rvalid;
  wire rx0_locked_raw;
  wire rx1_locked_raw;
  wire rx0_locked;
  wire rx1_locked;
  wire rx0_lock_lost_raw;
  wire rx1_lock_lost_raw;
  wire rx0_lock_lost;
  wire rx1_lock_lost;
  wire rx_busy;
  wire tx_busy;
  wire tx_wake;
  wire clk_rx;
  wire clk_tx;
  wire clk_mem;

  // elastic buffers
  wire        eb0_valid;
  wire        eb0_ready;
  wire [63:0] eb0_data;
  wire [1:0]  eb0_tag;
  wire        eb0_pos;
  wire        eb0_in_reset;
  wire        eb1_valid;
  wire        eb1_ready;
  wire [63:0] eb1_data;
  wire [1:0]  eb1_tag;
  wire        eb1_pos;
  wire        eb1_in_reset;

  // lane buffers
  wire        lb0_wr_en;
  wire [63:0] lb0_wr_data;
  wire        lb0_wr_tag;
  wire [3:0]  lb0_free;
  wire        lb0_eob_sent;
  wire        lb0_in_reset;
  wire        lb1_wr_en;
  wire [63:0] lb1_wr_data;
  wire        lb1_wr_tag;
  wire [3:0]  lb1_free;
  wire        lb1_eob_sent;
  wire        lb1_in_reset;

  // receive link to transmit link
  wire        rl_afc_valid;
  wire        rl_afc_tc;
  wire [4:0]  rl_afc_seq;
  wire [7:0]  rl_afc_credit;
  wire        rl_nac_valid;
  wire [4:0]  rl_nac_seq0;
  wire [4:0]  rl_nac_seq1;
  wire        rl_init_req;
  wire        rl_init_ack;
  wire        rl_resume_req;
  wire        rl_resume_ack;
  wire [7:0]  rl_resume_tag;
  wire [4:0]  rl_ack_seq0;
  wire [4:0]  rl_ack_seq1;
  wire [7:0]  rl_credit_limit0;
  wire [7:0]  rl_credit_limit1;
  wire [1:0]  rl_afc_pending;
  wire [1:0]  tl_afc_sent;
  wire        rl_nac_pending;
  wire        tl_nac_sent;
  wire        link_up;
  wire        link_init;
  wire        link_resync;
  wire        tx_burst_run;

  // pacp
  wire        rl_pacp_valid;
  wire [3:0]  rl_pacp_op;
  wire [7:0]  rl_pacp_tag;
  wire [1:0]  rl_pacp_mode;
  wire        pc_tx_valid;
  wire [3:0]  pc_tx_op;
  wire [7:0]  pc_tx_tag;
  wire [1:0]  pc_tx_mode;
  wire        tl_pacp_req_sent;
  wire        tl_pacp_cnf_sent;
  wire        pc_burst_hold;
  wire        pc_burst_end;
  wire        pc_burst_block;
  wire        pacp_busy;
  wire        pacp_fail;
  wire        pc_link_drop;

  // registers
  wire        req_valid;
  wire        req_write;
  wire [11:0] req_addr;
  wire [31:0] req_wdata;
  wire [3:0]  req_wstrb;
  wire [31:0] rsp_rdata;
  wire        req_pwr;
  wire        req_hib;
  wire [1:0]  req_mode;
  wire        hib_exit;
  wire [15:0] burst_idle;
  wire [15:0] replay_timeout;
  wire [15:0] sos_interval;
  wire [15:0] preamble_len;
  wire [15:0] pacp_timeout;
  wire [3:0]  pacp_retries;
  wire [15:0] credit_poll;

  // status
  wire        aligned;
  wire [15:0] err_count;
  wire [15:0] nac_rx_count;
  wire [15:0] frames_rx_count;
  wire [15:0] replay_count;
  wire [15:0] frames_tx_count;
  wire [7:0]  replay_lat_last;
  wire [7:0]  replay_lat_max;

  // the tx reset change is added to the wake terms inside u_clock_reset,
  // because the lane buffers only see it on clk_tx
  // tokens from the far end arrive only while a lane is locked, so a lock keeps
  // the transmit branch running and no single-cycle AFC, NAC or INIT event is missed
  assign tx_wake = net_tx_valid | (rl_afc_pending != 2'b00) | rl_nac_pending | pc_tx_valid | pc_burst_end | pc_link_drop | rx0_locked | rx1_locked;

  // the synchronized resets assert asynchronously, so a port stops accepting in the
  // cycle its reset asserts rather than one edge later when the flops clear
  assign net_tx_ready = net_tx_ready_core & core_rst_n_sync;
  assign net_rx_valid = net_rx_valid_core & core_rst_n_sync;
  assign s_axi_awready = axi_awready & aclk_rst_n_sync & !core_in_reset_aclk;
  assign s_axi_wready = axi_wready & aclk_rst_n_sync & !core_in_reset_aclk;
  assign s_axi_arready = axi_arready & aclk_rst_n_sync & !core_in_reset_aclk;
  assign s_axi_bvalid = axi_bvalid & aclk_rst_n_sync;
  assign s_axi_rvalid = axi_rvalid & aclk_rst_n_sync;

  padl_clock_reset u_clock_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .rx_clk0(rx_clk0),
    .rx_rst0_n(rx_rst0_n),
    .rx_clk1(rx_clk1),
    .rx_rst1_n(rx_rst1_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .core_rst_n_sync(core_rst_n_sync),
    .aclk_rst_n_sync(aclk_rst_n_sync),
    .rx0_rst_n_sync(rx0_rst_n_sync),
    .rx1_rst_n_sync(rx1_rst_n_sync),
    .tx_rst_n_sync(tx_rst_n_sync),
    .core_in_reset_aclk(core_in_reset_aclk),
    .rx0_in_reset(rx0_in_reset),
    .rx1_in_reset(rx1_in_reset),
    .rx0_locked_raw(rx0_locked_raw),
    .rx1_locked_raw(rx1_locked_raw),
    .rx0_locked(rx0_locked),
    .rx1_locked(rx1_locked),
    .rx0_lock_lost_raw(rx0_lock_lost_raw),
    .rx1_lock_lost_raw(rx1_lock_lost_raw),
    .rx0_lock_lost(rx0_lock_lost),
    .rx1_lock_lost(rx1_lock_lost),
    .rx_busy(rx_busy),
    .rx_flushing(eb0_in_reset | eb1_in_reset),
    .tx_busy(tx_busy),
    .tx_wake(tx_wake),
    .clk_rx(clk_rx),
    .clk_tx(clk_tx),
    .clk_mem(clk_mem)
  );

  // lanes
  padl_rx_lane #(
    .LANE(0)
  ) u_rx_lane0 (
    .rx_clk(rx_clk0),
    .rx_rst_n(rx0_rst_n_sync),
    .rx_data(rx_data0),
    .locked_raw(rx0_locked_raw),
    .lock_lost_raw(rx0_lock_lost_raw),
    .core_clk(clk_rx),
    .core_rst_n(core_rst_n_sync),
    .eb_valid(eb0_valid),
    .eb_ready(eb0_ready),
    .eb_data(eb0_data),
    .eb_tag(eb0_tag),
    .eb_pos(eb0_pos),
    .eb_in_reset(eb0_in_reset)
  );

  padl_rx_lane #(
    .LANE(1)
  ) u_rx_lane1 (
    .rx_clk(rx_clk1),
    .rx_rst_n(rx1_rst_n_sync),
    .rx_data(rx_data1),
    .locked_raw(rx1_locked_raw),
    .lock_lost_raw(rx1_lock_lost_raw),
    .core_clk(clk_rx),
    .core_rst_n(core_rst_n_sync),
    .eb_valid(eb1_valid),
    .eb_ready(eb1_ready),
    .eb_data(eb1_data),
    .eb_tag(eb1_tag),
    .eb_pos(eb1_pos),
    .eb_in_reset(eb1_in_reset)
  );

  padl_tx_lane #(
    .LANE(0)
  ) u_tx_lane0 (
    .core_clk(clk_tx),
    .core_rst_n(core_rst_n_sync),
    .lb_wr_en(lb0_wr_en),
    .lb_wr_data(lb0_wr_data),
    .lb_wr_tag(lb0_wr_tag),
    .lb_free(lb0_free),
    .lb_eob_sent(lb0_eob_sent),
    .lb_in_reset(lb0_in_reset),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .scan_en(scan_en),
    .tx_data(tx_data0),
    .tx_clk_out(tx_clk_out0)
  );

  padl_tx_lane #(
    .LANE(1)
  ) u_tx_lane1 (
    .core_clk(clk_tx),
    .core_rst_n(core_rst_n_sync),
    .lb_wr_en(lb1_wr_en),
    .lb_wr_data(lb1_wr_data),
    .lb_wr_tag(lb1_wr_tag),
    .lb_free(lb1_free),
    .lb_eob_sent(lb1_eob_sent),
    .lb_in_reset(lb1_in_reset),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .scan_en(scan_en),
    .tx_data(tx_data1),
    .tx_clk_out(tx_clk_out1)
  );

  // receive core
  padl_rx_core #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_core (
    .clk(clk_rx),
    .clk_mem(clk_mem),
    .scan_en(scan_en),
    .rst_n(core_rst_n_sync),
    .eb0_valid(eb0_valid),
    .eb0_ready(eb0_ready),
    .eb0_data(eb0_data),
    .eb0_tag(eb0_tag),
    .eb0_pos(eb0_pos),
    .eb0_in_reset(eb0_in_reset),
    .eb1_valid(eb1_valid),
    .eb1_ready(eb1_ready),
    .eb1_data(eb1_data),
    .eb1_tag(eb1_tag),
    .eb1_pos(eb1_pos),
    .eb1_in_reset(eb1_in_reset),
    .lane0_locked(rx0_locked),
    .lane1_locked(rx1_locked),
    .lane0_lock_lost(rx0_lock_lost),
    .lane1_lock_lost(rx1_lock_lost),
    .rl_afc_valid(rl_afc_valid),
    .rl_afc_tc(rl_afc_tc),
    .rl_afc_seq(rl_afc_seq),
    .rl_afc_credit(rl_afc_credit),
    .rl_nac_valid(rl_nac_valid),
    .rl_nac_seq0(rl_nac_seq0),
    .rl_nac_seq1(rl_nac_seq1),
    .rl_init_req(rl_init_req),
    .rl_init_ack(rl_init_ack),
    .rl_resume_req(rl_resume_req),
    .rl_resume_ack(rl_resume_ack),
    .rl_resume_tag(rl_resume_tag),
    .rl_ack_seq0(rl_ack_seq0),
    .rl_ack_seq1(rl_ack_seq1),
    .rl_credit_limit0(rl_credit_limit0),
    .rl_credit_limit1(rl_credit_limit1),
    .rl_afc_pending(rl_afc_pending),
    .tl_afc_sent(tl_afc_sent),
    .rl_nac_pending(rl_nac_pending),
    .tl_nac_sent(tl_nac_sent),
    .link_up(link_up),
    .link_init(link_init),
    .rl_pacp_valid(rl_pacp_valid),
    .rl_pacp_op(rl_pacp_op),
    .rl_pacp_tag(rl_pacp_tag),
    .rl_pacp_mode(rl_pacp_mode),
    .net_rx_valid(net_rx_valid_core),
    .net_rx_ready(net_rx_ready),
    .net_rx_data(net_rx_data),
    .net_rx_sof(net_rx_sof),
    .net_rx_eof(net_rx_eof),
    .net_rx_tc(net_rx_tc),
    .aligned(aligned),
    .rx_burst(),
    .rx_busy(rx_busy),
    .err_count(err_count),
    .nac_rx_count(nac_rx_count),
    .frames_rx_count(frames_rx_count)
  );

  // transmit core
  padl_tx_core u_tx_core (
    .clk(clk_tx),
    .clk_mem(clk_mem),
    .scan_en(scan_en),
    .rst_n(core_rst_n_sync),
    .net_tx_valid(net_tx_valid),
    .net_tx_ready(net_tx_ready_core),
    .net_tx_data(net_tx_data),
    .net_tx_sof(net_tx_sof),
    .net_tx_eof(net_tx_eof),
    .net_tx_tc(net_tx_tc),
    .rl_afc_valid(rl_afc_valid),
    .rl_afc_tc(rl_afc_tc),
    .rl_afc_seq(rl_afc_seq),
    .rl_afc_credit(rl_afc_credit),
    .rl_nac_valid(rl_nac_valid),
    .rl_nac_seq0(rl_nac_seq0),
    .rl_nac_seq1(rl_nac_seq1),
    .rl_init_req(rl_init_req),
    .rl_init_ack(rl_init_ack),
    .rl_resume_req(rl_resume_req),
    .rl_resume_ack(rl_resume_ack),
    .rl_resume_tag(rl_resume_tag),
    .rl_ack_seq0(rl_ack_seq0),
    .rl_ack_seq1(rl_ack_seq1),
    .rl_credit_limit0(rl_credit_limit0),
    .rl_credit_limit1(rl_credit_limit1),
    .rl_afc_pending(rl_afc_pending),
    .tl_afc_sent(tl_afc_sent),
    .rl_nac_pending(rl_nac_pending),
    .tl_nac_sent(tl_nac_sent),
    .link_up(link_up),
    .link_init(link_init),
    .link_drop(pc_link_drop),
    .link_resync(link_resync),
    .pc_tx_valid(pc_tx_valid),
    .pc_tx_op(pc_tx_op),
    .pc_tx_tag(pc_tx_tag),
    .pc_tx_mode(pc_tx_mode),
    .tl_pacp_req_sent(tl_pacp_req_sent),
    .tl_pacp_cnf_sent(tl_pacp_cnf_sent),
    .pc_burst_hold(pc_burst_hold),
    .pc_burst_end(pc_burst_end),
    .pc_burst_block(pc_burst_block),
    .lb0_wr_en(lb0_wr_en),
    .lb0_wr_data(lb0_wr_data),
    .lb0_wr_tag(lb0_wr_tag),
    .lb0_free(lb0_free),
    .lb0_eob_sent(lb0_eob_sent),
    .lb0_in_reset(lb0_in_reset),
    .lb1_wr_en(lb1_wr_en),
    .lb1_wr_data(lb1_wr_data),
    .lb1_wr_tag(lb1_wr_tag),
    .lb1_free(lb1_free),
    .lb1_eob_sent(lb1_eob_sent),
    .lb1_in_reset(lb1_in_reset),
    .phy_tx_burst(phy_tx_burst),
    .burst_run(tx_burst_run),
    .burst_idle(burst_idle),
    .replay_timeout(replay_timeout),
    .sos_interval(sos_interval),
    .preamble_len(preamble_len),
    .credit_poll(credit_poll),
    .tx_busy(tx_busy),
    .replay_count(replay_count),
    .frames_tx_count(frames_tx_count),
    .replay_lat_last(replay_lat_last),
    .replay_lat_max(replay_lat_max)
  );

  // power-mode control, always on
  padl_pacp #(
    .LINK_START_TIMEOUT(LINK_START_TIMEOUT)
  ) u_pacp (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .req_pwr(req_pwr),
    .req_hib(req_hib),
    .req_mode(req_mode),
    .hib_exit(hib_exit),
    .phy_wake(phy_wake),
    .timeout(pacp_timeout),
    .retries(pacp_retries),
    .rl_pacp_valid(rl_pacp_valid),
    .rl_pacp_op(rl_pacp_op),
    .rl_pacp_tag(rl_pacp_tag),
    .rl_pacp_mode(rl_pacp_mode),
    .pc_tx_valid(pc_tx_valid),
    .pc_tx_op(pc_tx_op),
    .pc_tx_tag(pc_tx_tag),
    .pc_tx_mode(pc_tx_mode),
    .tl_pacp_req_sent(tl_pacp_req_sent),
    .tl_pacp_cnf_sent(tl_pacp_cnf_sent),
    .pc_burst_hold(pc_burst_hold),
    .pc_burst_end(pc_burst_end),
    .pc_burst_block(pc_burst_block),
    .tx_burst(phy_tx_burst),
    .rx_burst(rx0_locked | rx1_locked),
    .link_up(link_up),
    .link_resync(link_resync),
    .burst_run(tx_burst_run),
    .rl_init_req(rl_init_req),
    .rl_init_ack(rl_init_ack),
    .rl_resume_req(rl_resume_req),
    .rl_resume_ack(rl_resume_ack),
    .pc_link_drop(pc_link_drop),
    .phy_pwr_mode(phy_pwr_mode),
    .phy_hibern8(phy_hibern8),
    .busy(pacp_busy),
    .fail(pacp_fail)
  );

  // register file and its port
  padl_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_rdata(rsp_rdata),
    .req_pwr(req_pwr),
    .req_hib(req_hib),
    .req_mode(req_mode),
    .hib_exit(hib_exit),
    .burst_idle(burst_idle),
    .replay_timeout(replay_timeout),
    .sos_interval(sos_interval),
    .preamble_len(preamble_len),
    .pacp_timeout(pacp_timeout),
    .pacp_retries(pacp_retries),
    .credit_poll(credit_poll),
    .lane0_locked(rx0_locked),
    .lane1_locked(rx1_locked),
    // the lanes read as not aligned while the core side sees a lane reset
    .aligned(aligned & !rx0_in_reset & !rx1_in_reset),
    .link_up(link_up),
    .tx_burst(phy_tx_burst),
    .phy_hibern8(phy_hibern8),
    .phy_pwr_mode(phy_pwr_mode),
    .pacp_busy(pacp_busy),
    .pacp_fail(pacp_fail),
    .err_count(err_count),
    .nac_rx_count(nac_rx_count),
    .replay_count(replay_count),
    .frames_rx_count(frames_rx_count),
    .frames_tx_count(frames_tx_count),
    .replay_lat_last(replay_lat_last),
    .replay_lat_max(replay_lat_max)
  );

  padl_axi_slave u_axi_slave (
    .aclk(aclk),
    .aresetn(aclk_rst_n_sync),
    .core_in_reset(core_in_reset_aclk),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_rdata(rsp_rdata)
  );

  // chains are stitched after placement
  assign scan_out = 8'b0;

endmodule
