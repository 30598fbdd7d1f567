module padl_tx_core (
  input  wire        clk,
  input  wire        clk_mem,
  input  wire        scan_en,
  input  wire        rst_n,

  input  wire        net_tx_valid,
  output wire        net_tx_ready,
  input  wire [63:0] net_tx_data,
  input  wire        net_tx_sof,
  input  wire        net_tx_eof,
  input  wire        net_tx_tc,

  input  wire        rl_afc_valid,
  input  wire        rl_afc_tc,
  input  wire [4:0]  rl_afc_seq,
  input  wire [7:0]  rl_afc_credit,
  input  wire        rl_nac_valid,
  input  wire [4:0]  rl_nac_seq0,
  input  wire [4:0]  rl_nac_seq1,
  input  wire        rl_init_req,
  input  wire        rl_init_ack,
  input  wire        rl_resume_req,
  input  wire        rl_resume_ack,
  input  wire [7:0]  rl_resume_tag,
  input  wire [4:0]  rl_ack_seq0,
  input  wire [4:0]  rl_ack_seq1,
  input  wire [7:0]  rl_credit_limit0,
  input  wire [7:0]  rl_credit_limit1,
  input  wire [1:0]  rl_afc_pending,
  output wire [1:0]  tl_afc_sent,
  input  wire        rl_nac_pending,
  output wire        tl_nac_sent,
  output wire        link_up,
  output wire        link_init,
  input  wire        link_drop,
  output wire        link_resync,

  input  wire        pc_tx_valid,
  input  wire [3:0]  pc_tx_op,
  input  wire [7:0]  pc_tx_tag,
  input  wire [1:0]  pc_tx_mode,
  output wire        tl_pacp_req_sent,
  output wire        tl_pacp_cnf_sent,
  input  wire        pc_burst_hold,
  input  wire        pc_burst_end,
  input  wire        pc_burst_block,

  output wire        lb0_wr_en,
  output wire [63:0] lb0_wr_data,
  output wire        lb0_wr_tag,
  input  wire [3:0]  lb0_free,
  input  wire        lb0_eob_sent,
  input  wire        lb0_in_reset,
  output wire        lb1_wr_en,
  output wire [63:0] lb1_wr_data,
  output wire        lb1_wr_tag,
  input  wire [3:0]  lb1_free,
  input  wire        lb1_eob_sent,
  input  wire        lb1_in_reset,
  output wire        phy_tx_burst,
  output wire        burst_run,

  input  wire [15:0] burst_idle,
  input  wire [15:0] replay_timeout,
  input  wire [15:0] sos_interval,
  input  wire [15:0] preamble_len,
  input  wire [15:0] credit_poll,
  output reg         tx_busy,
  output wire [15:0] replay_count,
  output wire [15:0] frames_tx_count,
  output wire [7:0]  replay_lat_last,
  output wire [7:0]  replay_lat_max
);

  wire        wr_en;
  wire        wr_tc;
  wire [8:0]  wr_addr;
  wire [63:0] wr_data;
  wire        desc_valid;
  wire        desc_tc;
  wire [4:0]  desc_seq;
  wire [8:0]  desc_start;
  wire [5:0]  desc_len;
  wire [1:0]  release_valid;
  wire [5:0]  release_len0;
  wire [5:0]  release_len1;
  wire        stream_busy;
  wire        arriving;
  wire        link_open;
  wire        busy_next;

  wire        rd_en;
  wire        rd_tc;
  wire [8:0]  rd_addr;
  wire        rd_flush;
  wire        rd_valid;
  wire [63:0] rd_data;

  wire        m_valid;
  wire [63:0] m_word;
  wire        m_sof;
  wire        m_eof;
  wire        m_first;
  wire        take;
  wire        burst_abort;
  wire        hold;
  wire        first_written;
  wire        eob_drain;
  wire        rss_sent;
  wire        link_cut;
  wire        link_work;
  wire        link_flight;
  wire        replay_wait;
  wire        link_busy;
  wire        stripe_busy;

  wire link_reset = rl_init_req;

  padl_tx_stream u_tx_stream (
    .clk(clk),
    .rst_n(rst_n),
    .net_tx_valid(net_tx_valid),
    .net_tx_ready(net_tx_ready),
    .net_tx_data(net_tx_data),
    .net_tx_sof(net_tx_sof),
    .net_tx_eof(net_tx_eof),
    .net_tx_tc(net_tx_tc),
    .link_up(link_up),
    .link_open(link_open),
    .link_reset(link_reset),
    .awake(busy_next),
    .release_valid(release_valid),
    .release_len0(release_len0),
    .release_len1(release_len1),
    .wr_en(wr_en),
    .wr_tc(wr_tc),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .desc_valid(desc_valid),
    .desc_tc(desc_tc),
    .desc_seq(desc_seq),
    .desc_start(desc_start),
    .desc_len(desc_len),
    .arriving(arriving),
    .busy(stream_busy)
  );

  padl_replay_buffer u_replay_buffer (
    .clk(clk),
    .clk_mem(clk_mem),
    .test_en(scan_en),
    .rst_n(rst_n),
    .wr_en(wr_en),
    .wr_tc(wr_tc),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_tc(rd_tc),
    .rd_addr(rd_addr),
    .rd_flush(rd_flush),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  padl_tx_link u_tx_link (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_tc(desc_tc),
    .desc_seq(desc_seq),
    .desc_start(desc_start),
    .desc_len(desc_len),
    .release_valid(release_valid),
    .release_len0(release_len0),
    .release_len1(release_len1),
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
    .link_open(link_open),
    .link_drop(link_drop),
    .link_resync(link_resync),
    .pc_tx_valid(pc_tx_valid),
    .pc_tx_op(pc_tx_op),
    .pc_tx_tag(pc_tx_tag),
    .pc_tx_mode(pc_tx_mode),
    .tl_pacp_req_sent(tl_pacp_req_sent),
    .tl_pacp_cnf_sent(tl_pacp_cnf_sent),
    .rd_en(rd_en),
    .rd_tc(rd_tc),
    .rd_addr(rd_addr),
    .rd_flush(rd_flush),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .m_valid(m_valid),
    .m_word(m_word),
    .m_sof(m_sof),
    .m_eof(m_eof),
    .m_first(m_first),
    .take(take),
    .burst_run(burst_run),
    .eob_drain(eob_drain),
    .burst_abort(burst_abort),
    .hold(hold),
    .first_written(first_written),
    .rss_sent(rss_sent),
    .link_cut(link_cut),
    .link_work(link_work),
    .link_flight(link_flight),
    .replay_wait(replay_wait),
    .replay_timeout(replay_timeout),
    .credit_poll(credit_poll),
    .busy(link_busy),
    .replay_count(replay_count),
    .frames_tx_count(frames_tx_count),
    .replay_lat_last(replay_lat_last),
    .replay_lat_max(replay_lat_max)
  );

  // the stripe stage starts closing in the cycle the nac event arrives
  wire rewind_now = (rl_nac_valid & link_up & !link_resync) | link_cut;

  padl_tx_stripe u_tx_stripe (
    .clk(clk),
    .rst_n(rst_n),
    .m_valid(m_valid),
    .m_word(m_word),
    .m_sof(m_sof),
    .m_eof(m_eof),
    .m_first(m_first),
    .take(take),
    .rewind_now(rewind_now),
    .link_work(link_work),
    .arriving(arriving),
    .link_flight(link_flight),
    .replay_wait(replay_wait),
    .burst_run(burst_run),
    .eob_drain(eob_drain),
    .burst_abort(burst_abort),
    .hold(hold),
    .first_written(first_written),
    .rss_sent(rss_sent),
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
    .burst_idle(burst_idle),
    .sos_interval(sos_interval),
    .preamble_len(preamble_len),
    .busy(stripe_busy)
  );

  assign busy_next = link_busy | stream_busy | stripe_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_busy <= 1'b1;
    end else begin
      tx_busy <= busy_next;
    end
  end

endmodule
