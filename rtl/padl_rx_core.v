module padl_rx_core #(
  parameter DESKEW_DEPTH = 4
) (
  input  wire        clk,
  input  wire        clk_mem,
  input  wire        scan_en,
  input  wire        rst_n,
  input  wire        eb0_valid,
  output wire        eb0_ready,
  input  wire [63:0] eb0_data,
  input  wire [1:0]  eb0_tag,
  input  wire        eb0_pos,
  input  wire        eb0_in_reset,
  input  wire        eb1_valid,
  output wire        eb1_ready,
  input  wire [63:0] eb1_data,
  input  wire [1:0]  eb1_tag,
  input  wire        eb1_pos,
  input  wire        eb1_in_reset,
  input  wire        lane0_locked,
  input  wire        lane1_locked,
  input  wire        lane0_lock_lost,
  input  wire        lane1_lock_lost,
  output wire        rl_afc_valid,
  output wire        rl_afc_tc,
  output wire [4:0]  rl_afc_seq,
  output wire [7:0]  rl_afc_credit,
  output wire        rl_nac_valid,
  output wire [4:0]  rl_nac_seq0,
  output wire [4:0]  rl_nac_seq1,
  output wire        rl_init_req,
  output wire        rl_init_ack,
  output wire        rl_resume_req,
  output wire        rl_resume_ack,
  output wire [7:0]  rl_resume_tag,
  output wire [4:0]  rl_ack_seq0,
  output wire [4:0]  rl_ack_seq1,
  output wire [7:0]  rl_credit_limit0,
  output wire [7:0]  rl_credit_limit1,
  output wire [1:0]  rl_afc_pending,
  input  wire [1:0]  tl_afc_sent,
  output wire        rl_nac_pending,
  input  wire        tl_nac_sent,
  input  wire        link_up,
  input  wire        link_init,
  output wire        rl_pacp_valid,
  output wire [3:0]  rl_pacp_op,
  output wire [7:0]  rl_pacp_tag,
  output wire [1:0]  rl_pacp_mode,
  output wire        net_rx_valid,
  input  wire        net_rx_ready,
  output wire [63:0] net_rx_data,
  output wire        net_rx_sof,
  output wire        net_rx_eof,
  output wire        net_rx_tc,
  output wire        aligned,
  output wire        rx_burst,
  output wire        rx_busy,
  output wire [15:0] err_count,
  output wire [15:0] nac_rx_count,
  output wire [15:0] frames_rx_count
);

  wire        ds_valid;
  wire        ds_ready;
  wire        ds_release;
  wire [63:0] ds_word0;
  wire [63:0] ds_word1;
  wire [63:0] ds_word2;
  wire [63:0] ds_word3;
  wire [2:0]  ds_kind;
  wire        ds_flush;
  wire        deskew_busy;

  wire        link_discard;
  wire        nac_hit;
  wire [4:0]  nac_seq0;
  wire [4:0]  nac_seq1;
  wire        w_valid;
  wire [63:0] w_data;
  wire        w_word;
  wire        w_sos_rss;
  wire        w_eob;
  wire        w_bad;
  wire        w_boundary;
  wire        w_payload;
  wire        w_eof;
  wire        w_crc_ok;
  wire        merge_busy;

  wire        bw_start;
  wire        bw_tc;
  wire        bw_word;
  wire [63:0] bw_data;
  wire        bw_commit;
  wire [3:0]  bw_units;
  wire [6:0]  free_credits0;
  wire [6:0]  free_credits1;
  wire        link_busy;

  wire        br_read;
  wire        br_tc;
  wire [7:0]  br_addr;
  wire [5:0]  br_look_unit0;
  wire [5:0]  br_look_unit1;
  wire        br_last0;
  wire [1:0]  br_last_offset0;
  wire        br_last1;
  wire [1:0]  br_last_offset1;
  wire [63:0] br_data;
  wire        bf_valid;
  wire        bf_tc;
  wire [3:0]  bf_units;
  wire        buffer_busy;
  wire        stream_busy;

  padl_deskew #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_deskew (
    .clk(clk),
    .rst_n(rst_n),
    .eb0_valid(eb0_valid),
    .eb0_ready(eb0_ready),
    .eb0_data(eb0_data),
    .eb0_tag(eb0_tag),
    .eb0_pos(eb0_pos),
    .eb0_in_reset(eb0_in_reset),
    .lane0_lock_lost(lane0_lock_lost),
    .eb1_valid(eb1_valid),
    .eb1_ready(eb1_ready),
    .eb1_data(eb1_data),
    .eb1_tag(eb1_tag),
    .eb1_pos(eb1_pos),
    .eb1_in_reset(eb1_in_reset),
    .lane1_lock_lost(lane1_lock_lost),
    .ds_valid(ds_valid),
    .ds_ready(ds_ready),
    .ds_release(ds_release),
    .ds_word0(ds_word0),
    .ds_word1(ds_word1),
    .ds_word2(ds_word2),
    .ds_word3(ds_word3),
    .ds_kind(ds_kind),
    .ds_flush(ds_flush),
    .ds_aligned(aligned),
    .busy(deskew_busy)
  );

  padl_rx_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .ds_valid(ds_valid),
    .ds_ready(ds_ready),
    .ds_release(ds_release),
    .ds_word0(ds_word0),
    .ds_word1(ds_word1),
    .ds_word2(ds_word2),
    .ds_word3(ds_word3),
    .ds_kind(ds_kind),
    .ds_flush(ds_flush),
    .link_discard(link_discard),
    .nac_hit(nac_hit),
    .nac_seq0(nac_seq0),
    .nac_seq1(nac_seq1),
    .w_valid(w_valid),
    .w_data(w_data),
    .w_word(w_word),
    .w_sos_rss(w_sos_rss),
    .w_eob(w_eob),
    .w_bad(w_bad),
    .w_boundary(w_boundary),
    .w_payload(w_payload),
    .w_eof(w_eof),
    .w_crc_ok(w_crc_ok),
    .busy(merge_busy)
  );

  padl_rx_link u_link (
    .clk(clk),
    .rst_n(rst_n),
    .w_valid(w_valid),
    .w_data(w_data),
    .w_word(w_word),
    .w_sos_rss(w_sos_rss),
    .w_eob(w_eob),
    .w_bad(w_bad),
    .w_boundary(w_boundary),
    .w_payload(w_payload),
    .w_eof(w_eof),
    .w_crc_ok(w_crc_ok),
    .nac_hit(nac_hit),
    .nac_seq0(nac_seq0),
    .nac_seq1(nac_seq1),
    .discard(link_discard),
    .bw_start(bw_start),
    .bw_tc(bw_tc),
    .bw_word(bw_word),
    .bw_data(bw_data),
    .bw_commit(bw_commit),
    .bw_units(bw_units),
    .free_credits0(free_credits0),
    .free_credits1(free_credits1),
    .bf_valid(bf_valid),
    .bf_tc(bf_tc),
    .bf_units(bf_units),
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
    .err_count(err_count),
    .nac_rx_count(nac_rx_count),
    .frames_rx_count(frames_rx_count),
    .busy(link_busy)
  );

  padl_rx_buffer u_rx_buffer (
    .clk(clk),
    .clk_mem(clk_mem),
    .test_en(scan_en),
    .rst_n(rst_n),
    .bw_start(bw_start),
    .bw_tc(bw_tc),
    .bw_word(bw_word),
    .bw_data(bw_data),
    .bw_commit(bw_commit),
    .bw_units(bw_units),
    .free_credits0(free_credits0),
    .free_credits1(free_credits1),
    .br_read(br_read),
    .br_tc(br_tc),
    .br_addr(br_addr),
    .br_look_unit0(br_look_unit0),
    .br_look_unit1(br_look_unit1),
    .br_last0(br_last0),
    .br_last_offset0(br_last_offset0),
    .br_last1(br_last1),
    .br_last_offset1(br_last_offset1),
    .br_data(br_data),
    .bf_valid(bf_valid),
    .bf_tc(bf_tc),
    .bf_units(bf_units),
    .busy(buffer_busy)
  );

  padl_rx_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .commit(bw_commit),
    .commit_tc(bw_tc),
    .br_read(br_read),
    .br_tc(br_tc),
    .br_addr(br_addr),
    .br_look_unit0(br_look_unit0),
    .br_look_unit1(br_look_unit1),
    .br_last0(br_last0),
    .br_last_offset0(br_last_offset0),
    .br_last1(br_last1),
    .br_last_offset1(br_last_offset1),
    .br_data(br_data),
    .bf_valid(bf_valid),
    .bf_tc(bf_tc),
    .bf_units(bf_units),
    .net_rx_valid(net_rx_valid),
    .net_rx_ready(net_rx_ready),
    .net_rx_data(net_rx_data),
    .net_rx_sof(net_rx_sof),
    .net_rx_eof(net_rx_eof),
    .net_rx_tc(net_rx_tc),
    .busy(stream_busy)
  );

  // one term of the clk branch enable
  reg busy_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= deskew_busy | merge_busy | link_busy | buffer_busy | stream_busy | eb0_valid | eb1_valid | lane0_locked | lane1_locked;
    end
  end

  assign rx_busy = busy_q;
  assign rx_burst = lane0_locked | lane1_locked;

endmodule
