module padl_tx_link (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        desc_valid,
  input  wire        desc_tc,
  input  wire [4:0]  desc_seq,
  input  wire [8:0]  desc_start,
  input  wire [5:0]  desc_len,
  output reg  [1:0]  release_valid,
  output reg  [5:0]  release_len0,
  output reg  [5:0]  release_len1,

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
  output reg  [1:0]  tl_afc_sent,
  input  wire        rl_nac_pending,
  output reg         tl_nac_sent,
  output reg         link_up,
  output reg         link_init,
  output wire        link_open,
  input  wire        link_drop,
  output reg         link_resync,

  input  wire        pc_tx_valid,
  input  wire [3:0]  pc_tx_op,
  input  wire [7:0]  pc_tx_tag,
  input  wire [1:0]  pc_tx_mode,
  output reg         tl_pacp_req_sent,
  output reg         tl_pacp_cnf_sent,

  output wire        rd_en,
  output wire        rd_tc,
  output wire [8:0]  rd_addr,
  output wire        rd_flush,
  input  wire        rd_valid,
  input  wire [63:0] rd_data,

  output wire        m_valid,
  output wire [63:0] m_word,
  output wire        m_sof,
  output wire        m_eof,
  output wire        m_first,
  input  wire        take,
  input  wire        burst_run,
  input  wire        eob_drain,
  input  wire        burst_abort,
  input  wire        hold,
  input  wire        first_written,
  input  wire        rss_sent,
  output reg         link_cut,
  output reg         link_work,
  output reg         link_flight,
  output reg         replay_wait,

  input  wire [15:0] replay_timeout,
  input  wire [15:0] credit_poll,
  output wire        busy,
  output reg  [15:0] replay_count,
  output reg  [15:0] frames_tx_count,
  output reg  [7:0]  replay_lat_last,
  output reg  [7:0]  replay_lat_max
);

  localparam [2:0] TOKEN_INIT_REQ = 3'd0;
  localparam [2:0] TOKEN_INIT_ACK = 3'd1;
  localparam [2:0] TOKEN_NAC = 3'd2;
  localparam [2:0] TOKEN_PACP = 3'd3;
  localparam [2:0] TOKEN_AFC0 = 3'd4;
  localparam [2:0] TOKEN_AFC1 = 3'd5;
  localparam [2:0] TOKEN_RESUME_REQ = 3'd6;
  localparam [2:0] TOKEN_RESUME_ACK = 3'd7;

  localparam [1:0] KIND_TOKEN = 2'd0;
  localparam [1:0] KIND_SOF = 2'd1;
  localparam [1:0] KIND_PAYLOAD = 2'd2;
  localparam [1:0] KIND_EOF = 2'd3;

  localparam [1:0] LOAD_BOUNDARY = 2'd0;
  localparam [1:0] LOAD_PAYLOAD = 2'd1;
  localparam [1:0] LOAD_EOF = 2'd2;

  localparam [9:0] ANSWER_CYCLES = 10'd512;

  integer c;

  function [15:0] crc16_word;
    input [15:0] state;
    input [63:0] data;
    integer k;
    reg [15:0] value;
    reg feedback;
    begin
      value = state;
      for (k = 63; k >= 0; k = k - 1) begin
        feedback = value[15] ^ data[k];
        value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
      crc16_word = value;
    end
  endfunction

  function [15:0] crc16_token;
    input [47:0] data;
    integer k;
    reg [15:0] value;
    reg feedback;
    begin
      value = 16'hffff;
      for (k = 47; k >= 0; k = k - 1) begin
        feedback = value[15] ^ data[k];
        value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
      crc16_token = value;
    end
  endfunction

  function [7:0] crc8_header;
    input [55:0] data;
    integer k;
    reg [7:0] value;
    reg feedback;
    begin
      value = 8'hff;
      for (k = 55; k >= 0; k = k - 1) begin
        feedback = value[7] ^ data[k];
        value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      crc8_header = value;
    end
  endfunction

  // per class sequence pointers and credit
  reg [4:0] ack_seq [0:1];
  reg [4:0] send_seq [0:1];
  reg [4:0] replay_seq [0:1];
  reg [4:0] tail_seq [0:1];
  reg [4:0] release_seq [0:1];
  reg [1:0] tail_bump;
  reg [7:0] credit_limit [0:1];
  reg [7:0] credits_consumed [0:1];
  reg [1:0] credit_valid;

  // descriptors, one slot per sequence number modulo 16
  reg [8:0] desc_start_mem [0:31];
  reg [5:0] desc_len_mem [0:31];
  reg [7:0] desc_crc_mem [0:31];
  reg [3:0] desc_credit_mem [0:31];

  // prefetched descriptor of the next frame of each class
  reg [8:0] next_start [0:1];
  reg [5:0] next_len [0:1];
  reg [7:0] next_crc [0:1];
  reg [3:0] next_credits [0:1];
  reg [4:0] next_seq [0:1];
  reg [1:0] new_ok;
  reg [1:0] credit_short;

  reg [1:0] cool;
  reg       rewind_done;
  reg       first_arm;

  // frames picked for transmission, oldest first
  reg [1:0] queue_count;
  reg       queue_wr;
  reg       queue_rd;
  reg       queue_tc [0:1];
  reg [4:0] queue_seq [0:1];
  reg [5:0] queue_len [0:1];
  reg [7:0] queue_crc [0:1];
  reg       queue_replay [0:1];
  reg       queue_first [0:1];

  reg [8:0] read_ptr;
  reg       read_class;
  reg [5:0] read_left;
  reg [2:0] read_inflight;

  reg [63:0] fifo_data [0:3];
  reg [15:0] fifo_term [0:3];
  reg [1:0]  fifo_wr;
  reg [1:0]  fifo_rd;
  reg [2:0]  fifo_count;

  reg        m_valid_q;
  reg [63:0] m_word_q;
  reg [15:0] m_term_q;
  reg [1:0]  m_kind;
  reg        m_first_q;
  reg [2:0]  m_token;
  reg [1:0]  load_state;
  reg [5:0]  load_left;
  reg [15:0] frame_crc;

  reg        token_valid;
  reg [2:0]  token_kind;
  reg [63:0] token_word;
  reg [1:0]  token_hold;
  reg        init_ack_pending;
  reg        resume_ack_pending;
  reg        poll_nac;
  reg [4:0]  afc_sent_seq [0:1];
  reg [7:0]  afc_sent_limit [0:1];
  reg [1:0]  afc_stale;

  reg [15:0] replay_timer;
  reg [15:0] poll_timer0;
  reg [15:0] poll_timer1;
  reg [9:0]  answer_wait;
  reg        lat_run;
  reg [7:0]  lat_count;

  // link events
  // a failed pacp handshake starts a resync, which keeps every frame and its sequence number. it
  // abandons a replay in progress and picks nothing until the peer answers, so that no replay can
  // hold off the burst end that the mode search needs; the replay at its end covers every frame
  wire link_run = link_up & !link_resync;
  wire nac_event = rl_nac_valid & link_run;
  wire afc_event = rl_afc_valid & link_up;
  wire init_event = rl_init_req;
  wire resync_start = link_drop & link_run & !init_event;
  // each resync has its own tag, which RESUME_REQ carries and RESUME_ACK returns, so a resync ends
  // only on the answer to one of its own requests or on a RESUME_REQ of a resync of the peer not
  // seen before; an answer to an earlier resync or a repeat of a request already answered can
  // still be on the line when the next resync starts
  reg  [7:0] resume_tag;
  reg  [7:0] answer_tag;
  reg  [7:0] peer_tag;
  reg        peer_tag_valid;
  wire resume_ack_own = rl_resume_ack & (rl_resume_tag == resume_tag);
  wire resume_req_new = rl_resume_req & !(peer_tag_valid & (rl_resume_tag == peer_tag));
  wire resync_end = link_resync & (resume_ack_own | resume_req_new) & !init_event;
  wire unacked0 = send_seq[0] != ack_seq[0];
  wire unacked1 = send_seq[1] != ack_seq[1];
  wire unacked = unacked0 | unacked1;
  reg  timer_expire;
  wire rewind = (nac_event | timer_expire | (burst_abort & !link_resync) | resync_end) & !init_event & !resync_start;
  wire flush = rewind | init_event | resync_start;

  // free every frame up to and including the acknowledged sequence number
  wire [4:0] target0 = nac_event ? rl_nac_seq0 : rl_afc_seq;
  wire [4:0] target1 = nac_event ? rl_nac_seq1 : rl_afc_seq;
  wire free_req0 = nac_event | (afc_event & !rl_afc_tc);
  wire free_req1 = nac_event | (afc_event & rl_afc_tc);
  wire [4:0] free_count0 = target0 + 5'd1 - ack_seq[0];
  wire [4:0] free_count1 = target1 + 5'd1 - ack_seq[1];
  wire [4:0] sent_count0 = send_seq[0] - ack_seq[0];
  wire [4:0] sent_count1 = send_seq[1] - ack_seq[1];
  wire free0 = free_req0 & (free_count0 <= sent_count0);
  wire free1 = free_req1 & (free_count1 <= sent_count1);
  wire [4:0] new_ack0 = free0 ? target0 + 5'd1 : ack_seq[0];
  wire [4:0] new_ack1 = free1 ? target1 + 5'd1 : ack_seq[1];
  wire freed = (free0 & (free_count0 != 5'd0)) | (free1 & (free_count1 != 5'd0));

  wire replay_pending0 = replay_seq[0] != send_seq[0];
  wire replay_pending1 = replay_seq[1] != send_seq[1];
  wire replay_pending = replay_pending0 | replay_pending1;
  wire [4:0] next_ptr0 = replay_pending0 ? replay_seq[0] : send_seq[0];
  wire [4:0] next_ptr1 = replay_pending1 ? replay_seq[1] : send_seq[1];

  // frame pick
  // a pick in the cycle of a flush is dropped from the queue, and its frame is replayed;
  // the pick uses a registered copy of the replay state, which the cool-down keeps current
  reg  [1:0] replay_pick;
  wire pick_enable = link_run & !link_drop & (cool == 2'd0) & (read_left == 6'd0) & !queue_count[1];
  wire pick_replay1 = pick_enable & replay_pick[1];
  wire pick_replay0 = pick_enable & !replay_pick[1] & replay_pick[0];
  wire pick_new1 = pick_enable & (replay_pick == 2'd0) & !hold & new_ok[1];
  wire pick_new0 = pick_enable & (replay_pick == 2'd0) & !hold & !new_ok[1] & new_ok[0];
  wire pick_replay = pick_replay1 | pick_replay0;
  wire pick_new = pick_new1 | pick_new0;
  wire pick = pick_replay | pick_new;
  wire pick_tc = pick_replay1 | pick_new1;

  wire [8:0] pick_start = pick_tc ? next_start[1] : next_start[0];
  wire [5:0] pick_len = pick_tc ? next_len[1] : next_len[0];
  wire [7:0] pick_crc = pick_tc ? next_crc[1] : next_crc[0];
  wire [4:0] pick_seq = pick_tc ? next_seq[1] : next_seq[0];

  // head of the frame queue
  wire       queue_ready = queue_count != 2'd0;
  wire       head_tc = queue_tc[queue_rd];
  wire [4:0] head_seq = queue_seq[queue_rd];
  wire [5:0] head_len = queue_len[queue_rd];
  wire [7:0] head_crc = queue_crc[queue_rd];
  wire       head_replay = queue_replay[queue_rd];
  wire       head_first = queue_first[queue_rd];
  wire [63:0] head_sof = {4'h1, 3'd0, head_tc, 3'd0, head_seq, 10'd0, head_len, 24'd0, head_crc};
  wire [63:0] head_eof = {4'h5, 3'd0, head_tc, 3'd0, head_seq, 48'd0};
  wire [15:0] head_sof_term = crc16_word(16'h0000, head_sof);

  // word loader into the mux register
  wire m_free = !m_valid_q | take;
  // tokens wait while a rewind has replays still to pick, so the first replayed SOF follows the RSS
  wire token_offer = token_valid & !hold & !replay_pending;
  wire at_boundary = load_state == LOAD_BOUNDARY;
  // an sof waits until its first payload word is in the fifo, because the stripe stage cannot
  // fill a stall inside a frame and a run of short frames would drain the lane buffers. the
  // first replayed sof goes at once to hold the replay latency, and the rss ahead of it covers
  // the wait for its payload.
  wire payload_ready = (fifo_count != 3'd0) | head_first;
  wire load_sof = m_free & at_boundary & queue_ready & (head_replay | !token_offer) & payload_ready & !flush;
  wire load_token = m_free & at_boundary & token_offer & !(queue_ready & head_replay) & !flush;
  wire load_payload = m_free & (load_state == LOAD_PAYLOAD) & (fifo_count != 3'd0) & !flush;
  wire load_eof = m_free & (load_state == LOAD_EOF) & !flush;
  wire load_any = load_sof | load_token | load_payload | load_eof;

  // replay buffer reads, at most four words outstanding
  wire [2:0] outstanding = read_inflight + fifo_count;
  wire issue = (read_left != 6'd0) & (outstanding < 3'd4) & !flush;
  wire fifo_push = rd_valid & !flush;

  assign rd_en = issue;
  assign rd_tc = read_class;
  assign rd_addr = read_ptr;
  assign rd_flush = flush;

  // descriptors
  wire [3:0] desc_credits = desc_len[5:2] + {3'd0, desc_len[1:0] != 2'd0};
  wire [7:0] desc_crc = crc8_header({4'h1, 3'd0, desc_tc, 3'd0, desc_seq, 10'd0, desc_len, 24'd0});

  always @(posedge clk) begin
    if (desc_valid) begin
      desc_start_mem[{desc_tc, desc_seq[3:0]}] <= desc_start;
      desc_len_mem[{desc_tc, desc_seq[3:0]}] <= desc_len;
      desc_crc_mem[{desc_tc, desc_seq[3:0]}] <= desc_crc;
      desc_credit_mem[{desc_tc, desc_seq[3:0]}] <= desc_credits;
    end
  end

  always @(posedge clk) begin
    next_start[0] <= desc_start_mem[{1'b0, next_ptr0[3:0]}];
    next_len[0] <= desc_len_mem[{1'b0, next_ptr0[3:0]}];
    next_crc[0] <= desc_crc_mem[{1'b0, next_ptr0[3:0]}];
    next_credits[0] <= desc_credit_mem[{1'b0, next_ptr0[3:0]}];
    next_seq[0] <= next_ptr0;
    next_start[1] <= desc_start_mem[{1'b1, next_ptr1[3:0]}];
    next_len[1] <= desc_len_mem[{1'b1, next_ptr1[3:0]}];
    next_crc[1] <= desc_crc_mem[{1'b1, next_ptr1[3:0]}];
    next_credits[1] <= desc_credit_mem[{1'b1, next_ptr1[3:0]}];
    next_seq[1] <= next_ptr1;
  end

  // release space only behind the oldest unacknowledged frame and any frame still to be read
  wire hold_release0 = (replay_pending0 & (release_seq[0] == replay_seq[0]))
                     | (queue_count != 2'd0 & !queue_tc[queue_rd] & (queue_seq[queue_rd] == release_seq[0]))
                     | (queue_count == 2'd2 & !queue_tc[!queue_rd] & (queue_seq[!queue_rd] == release_seq[0]));
  wire hold_release1 = (replay_pending1 & (release_seq[1] == replay_seq[1]))
                     | (queue_count != 2'd0 & queue_tc[queue_rd] & (queue_seq[queue_rd] == release_seq[1]))
                     | (queue_count == 2'd2 & queue_tc[!queue_rd] & (queue_seq[!queue_rd] == release_seq[1]));
  wire release0 = (release_seq[0] != ack_seq[0]) & !hold_release0;
  wire release1 = (release_seq[1] != ack_seq[1]) & !hold_release1;

  wire [7:0] consumed_next0 = credits_consumed[0] + {4'd0, next_credits[0]};
  wire [7:0] consumed_next1 = credits_consumed[1] + {4'd0, next_credits[1]};

  always @(posedge clk) begin
    if (!rst_n) begin
      replay_pick <= 2'd0;
    end else begin
      replay_pick <= {replay_pending1, replay_pending0};
    end
  end

  // sequence state
  always @(posedge clk) begin
    if (!rst_n || init_event) begin
      for (c = 0; c < 2; c = c + 1) begin
        ack_seq[c] <= 5'd0;
        send_seq[c] <= 5'd0;
        replay_seq[c] <= 5'd0;
        tail_seq[c] <= 5'd0;
        release_seq[c] <= 5'd0;
        credit_limit[c] <= 8'd0;
        credits_consumed[c] <= 8'd0;
      end
      tail_bump <= 2'd0;
      credit_valid <= 2'd0;
      release_valid <= 2'd0;
    end else begin
      tail_bump[0] <= desc_valid & !desc_tc;
      tail_bump[1] <= desc_valid & desc_tc;
      tail_seq[0] <= tail_seq[0] + {4'd0, tail_bump[0]};
      tail_seq[1] <= tail_seq[1] + {4'd0, tail_bump[1]};
      ack_seq[0] <= new_ack0;
      ack_seq[1] <= new_ack1;

      if (rewind) begin
        replay_seq[0] <= new_ack0;
        replay_seq[1] <= new_ack1;
      end else if (resync_start) begin
        replay_seq[0] <= send_seq[0];
        replay_seq[1] <= send_seq[1];
      end else if (pick) begin
        replay_seq[pick_tc] <= pick_seq + 5'd1;
      end
      if (pick_new) begin
        send_seq[pick_tc] <= pick_seq + 5'd1;
      end
      if (pick_new0) begin
        credits_consumed[0] <= consumed_next0;
      end
      if (pick_new1) begin
        credits_consumed[1] <= consumed_next1;
      end

      if (afc_event) begin
        credit_limit[rl_afc_tc] <= rl_afc_credit;
        credit_valid[rl_afc_tc] <= 1'b1;
      end

      release_valid <= {release1, release0};
      if (release0) begin
        release_seq[0] <= release_seq[0] + 5'd1;
      end
      if (release1) begin
        release_seq[1] <= release_seq[1] + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    release_len0 <= desc_len_mem[{1'b0, release_seq[0][3:0]}];
    release_len1 <= desc_len_mem[{1'b1, release_seq[1][3:0]}];
  end

  // credit check on the prefetched descriptor
  wire [7:0] credit_room0 = credit_limit[0] - credits_consumed[0];
  wire [7:0] credit_room1 = credit_limit[1] - credits_consumed[1];
  wire waiting0 = link_up & (send_seq[0] != tail_seq[0]) & !replay_pending;
  wire waiting1 = link_up & (send_seq[1] != tail_seq[1]) & !replay_pending;
  wire covered0 = credit_valid[0] & (credit_room0 >= {4'd0, next_credits[0]});
  wire covered1 = credit_valid[1] & (credit_room1 >= {4'd0, next_credits[1]});

  always @(posedge clk) begin
    if (!rst_n || init_event) begin
      new_ok <= 2'd0;
      credit_short <= 2'd0;
    end else begin
      new_ok <= {waiting1 & covered1, waiting0 & covered0};
      credit_short <= {waiting1 & !covered1, waiting0 & !covered0};
    end
  end

  // a pick or rewind changes the pointers that the prefetch and credit check read
  always @(posedge clk) begin
    if (!rst_n) begin
      cool <= 2'd0;
      rewind_done <= 1'b0;
      first_arm <= 1'b0;
    end else begin
      rewind_done <= rewind;
      if (flush) begin
        cool <= 2'd1;
      end else if (pick) begin
        cool <= 2'd2;
      end else if (cool != 2'd0) begin
        cool <= cool - 2'd1;
      end
      if (init_event || resync_start) begin
        first_arm <= 1'b0;
      end else if (rewind) begin
        first_arm <= 1'b1;
      end else if (pick) begin
        first_arm <= 1'b0;
      end
    end
  end

  // frame queue
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_count <= 2'd0;
      queue_wr <= 1'b0;
      queue_rd <= 1'b0;
    end else begin
      if (pick) begin
        queue_wr <= !queue_wr;
      end
      if (load_eof) begin
        queue_rd <= !queue_rd;
      end
      queue_count <= queue_count + {1'b0, pick} - {1'b0, load_eof};
    end
  end

  always @(posedge clk) begin
    if (pick) begin
      queue_tc[queue_wr] <= pick_tc;
      queue_seq[queue_wr] <= pick_seq;
      queue_len[queue_wr] <= pick_len;
      queue_crc[queue_wr] <= pick_crc;
      queue_replay[queue_wr] <= pick_replay;
      queue_first[queue_wr] <= pick_replay & first_arm;
    end
  end

  // read engine
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      read_left <= 6'd0;
      read_inflight <= 3'd0;
    end else begin
      if (pick) begin
        read_left <= pick_len;
      end else if (issue) begin
        read_left <= read_left - 6'd1;
      end
      read_inflight <= read_inflight + {2'd0, issue} - {2'd0, rd_valid};
    end
  end

  always @(posedge clk) begin
    if (pick) begin
      read_ptr <= pick_start;
      read_class <= pick_tc;
    end else if (issue) begin
      read_ptr <= read_ptr + 9'd1;
    end
  end

  // payload words with their crc data term
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      fifo_wr <= 2'd0;
      fifo_rd <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (load_payload) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, load_payload};
    end
  end

  always @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_wr] <= rd_data;
      fifo_term[fifo_wr] <= crc16_word(16'h0000, rd_data);
    end
  end

  // mux register
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      m_valid_q <= 1'b0;
      load_state <= LOAD_BOUNDARY;
    end else begin
      if (load_any) begin
        m_valid_q <= 1'b1;
      end else if (take) begin
        m_valid_q <= 1'b0;
      end
      if (load_sof) begin
        load_state <= LOAD_PAYLOAD;
      end else if (load_payload && load_left == 6'd1) begin
        load_state <= LOAD_EOF;
      end else if (load_eof) begin
        load_state <= LOAD_BOUNDARY;
      end
    end
  end

  always @(posedge clk) begin
    if (load_sof) begin
      m_word_q <= head_sof;
      m_term_q <= head_sof_term;
      m_kind <= KIND_SOF;
      m_first_q <= head_first;
      load_left <= head_len;
    end else if (load_payload) begin
      m_word_q <= fifo_data[fifo_rd];
      m_term_q <= fifo_term[fifo_rd];
      m_kind <= KIND_PAYLOAD;
      m_first_q <= 1'b0;
      load_left <= load_left - 6'd1;
    end else if (load_eof) begin
      m_word_q <= head_eof;
      m_kind <= KIND_EOF;
      m_first_q <= 1'b0;
    end else if (load_token) begin
      m_word_q <= token_word;
      m_kind <= KIND_TOKEN;
      m_token <= token_kind;
      m_first_q <= 1'b0;
    end
  end

  // frame crc, advanced as each word leaves the mux register
  always @(posedge clk) begin
    if (take && m_kind == KIND_SOF) begin
      frame_crc <= crc16_word(16'hffff, 64'd0) ^ m_term_q;
    end else if (take && m_kind == KIND_PAYLOAD) begin
      frame_crc <= crc16_word(frame_crc, 64'd0) ^ m_term_q;
    end
  end

  assign m_valid = m_valid_q;
  assign m_word = (m_kind == KIND_EOF) ? {m_word_q[63:16], frame_crc} : m_word_q;
  assign m_sof = m_kind == KIND_SOF;
  assign m_eof = m_kind == KIND_EOF;
  assign m_first = m_first_q;

  // next token, prepared a cycle ahead
  wire token_taken = take & m_valid_q & (m_kind == KIND_TOKEN);
  wire token_block = load_token | (m_valid_q & m_kind == KIND_TOKEN) | (token_hold != 2'd0);
  reg        token_want;
  reg [2:0]  token_select;
  reg [47:0] token_body;

  always @(*) begin
    token_want = 1'b1;
    token_select = TOKEN_INIT_REQ;
    token_body = {4'h6, 4'h1, 40'd0};
    if (!link_up) begin
      token_select = TOKEN_INIT_REQ;
      token_body = {4'h6, 4'h1, 40'd0};
    end else if (init_ack_pending) begin
      token_select = TOKEN_INIT_ACK;
      token_body = {4'h6, 4'h2, 40'd0};
    end else if (resume_ack_pending) begin
      token_select = TOKEN_RESUME_ACK;
      token_body = {4'h6, 4'h4, answer_tag, 32'd0};
    end else if (link_resync) begin
      token_select = TOKEN_RESUME_REQ;
      token_body = {4'h6, 4'h3, resume_tag, 32'd0};
    end else if (rl_nac_pending || poll_nac) begin
      token_select = TOKEN_NAC;
      token_body = {4'h3, 7'd0, rl_ack_seq0, 3'd0, rl_ack_seq1, 24'd0};
    end else if (pc_tx_valid) begin
      token_select = TOKEN_PACP;
      token_body = {4'h4, pc_tx_op, pc_tx_tag, 6'd0, pc_tx_mode, 24'd0};
    end else if (rl_afc_pending[1] || afc_stale[1]) begin
      token_select = TOKEN_AFC1;
      token_body = {4'h2, 3'd0, 1'b1, 3'd0, rl_ack_seq1, 8'd0, rl_credit_limit1, 16'd0};
    end else if (rl_afc_pending[0] || afc_stale[0]) begin
      token_select = TOKEN_AFC0;
      token_body = {4'h2, 3'd0, 1'b0, 3'd0, rl_ack_seq0, 8'd0, rl_credit_limit0, 16'd0};
    end else begin
      token_want = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_hold <= 2'd0;
    end else begin
      token_valid <= token_want & !token_block & !init_event & !resync_start;
      if (token_taken) begin
        token_hold <= 2'd2;
      end else if (token_hold != 2'd0) begin
        token_hold <= token_hold - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    token_kind <= token_select;
    token_word <= {token_body, crc16_token(token_body)};
  end

  // the receive link can move its acknowledge or credit limit after an AFC was built and
  // before its sent strobe clears the pending flag, so the values last sent are kept and
  // any difference asks for another AFC
  always @(posedge clk) begin
    if (!rst_n || init_event) begin
      afc_sent_seq[0] <= 5'd0;
      afc_sent_seq[1] <= 5'd0;
      afc_sent_limit[0] <= 8'd0;
      afc_sent_limit[1] <= 8'd0;
      afc_stale <= 2'd0;
    end else begin
      if (token_taken && m_token == TOKEN_AFC0) begin
        afc_sent_seq[0] <= m_word_q[52:48];
        afc_sent_limit[0] <= m_word_q[39:32];
      end
      if (token_taken && m_token == TOKEN_AFC1) begin
        afc_sent_seq[1] <= m_word_q[52:48];
        afc_sent_limit[1] <= m_word_q[39:32];
      end
      afc_stale[0] <= link_up & ({rl_ack_seq0, rl_credit_limit0} != {afc_sent_seq[0], afc_sent_limit[0]});
      afc_stale[1] <= link_up & ({rl_ack_seq1, rl_credit_limit1} != {afc_sent_seq[1], afc_sent_limit[1]});
    end
  end

  // sent strobes back to the receive link and PACP
  // the op of a pacp token tells a request (odd op) from a confirm
  wire m_request = m_word_q[56];

  always @(posedge clk) begin
    if (!rst_n) begin
      tl_afc_sent <= 2'd0;
      tl_nac_sent <= 1'b0;
      tl_pacp_req_sent <= 1'b0;
      tl_pacp_cnf_sent <= 1'b0;
    end else begin
      tl_afc_sent[0] <= token_taken & (m_token == TOKEN_AFC0);
      tl_afc_sent[1] <= token_taken & (m_token == TOKEN_AFC1);
      tl_nac_sent <= token_taken & (m_token == TOKEN_NAC);
      tl_pacp_req_sent <= token_taken & (m_token == TOKEN_PACP) & m_request;
      tl_pacp_cnf_sent <= token_taken & (m_token == TOKEN_PACP) & !m_request;
    end
  end

  // link start
  // an init cuts only a frame already started on the line, so a link start sends no rss
  wire sof_waiting = m_valid_q & (m_kind == KIND_SOF) & !take;
  wire frame_open = (!at_boundary & !sof_waiting) | (m_valid_q & (m_kind == KIND_EOF));

  // no frame is taken before the first afc of both classes, since until then a repeated
  // init request still on the line would reset a class that holds frames
  assign link_open = credit_valid[0] & credit_valid[1];

  // a resync ends on a resume token of the peer, which passes only when both ends are in one mode;
  // the afcs and the nac that follow it make both ends replay what the other has not acknowledged.
  // an init request while resyncing resets the link state as at any end that is up and is answered,
  // and the resync goes on, since a repeated init request of a link start that has ended can still
  // arrive and the peer may then hold a confirmed change that only a RESUME_REQ drops
  always @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
      link_init <= 1'b0;
      link_cut <= 1'b0;
      link_resync <= 1'b0;
      init_ack_pending <= 1'b0;
      resume_ack_pending <= 1'b0;
    end else begin
      link_init <= init_event | resync_end;
      link_cut <= ((init_event | resync_start) & frame_open) | ((timer_expire | resync_end) & !burst_abort);
      if (rl_init_req || rl_init_ack) begin
        link_up <= 1'b1;
      end
      if (resync_end) begin
        link_resync <= 1'b0;
      end else if (resync_start) begin
        link_resync <= 1'b1;
      end
      if (rl_init_req) begin
        init_ack_pending <= 1'b1;
      end else if (token_taken && m_token == TOKEN_INIT_ACK) begin
        init_ack_pending <= 1'b0;
      end
      if (init_event) begin
        resume_ack_pending <= 1'b0;
      end else if (rl_resume_req && link_up) begin
        resume_ack_pending <= 1'b1;
      end else if (token_taken && m_token == TOKEN_RESUME_ACK) begin
        resume_ack_pending <= 1'b0;
      end
    end
  end

  // resume tags: a new one for each resync, the one to return in RESUME_ACK, and the last one
  // received from the peer, which a link start forgets since the peer may have been reset
  always @(posedge clk) begin
    if (!rst_n) begin
      resume_tag <= 8'd0;
      answer_tag <= 8'd0;
      peer_tag <= 8'd0;
      peer_tag_valid <= 1'b0;
    end else begin
      if (resync_start) begin
        resume_tag <= resume_tag + 8'd1;
      end
      if (rl_resume_req && link_up) begin
        answer_tag <= rl_resume_tag;
      end
      if (init_event) begin
        peer_tag_valid <= 1'b0;
      end else if (rl_resume_req && link_up) begin
        peer_tag <= rl_resume_tag;
        peer_tag_valid <= 1'b1;
      end
    end
  end

  // replay timer and credit poll
  // the poll runs per class, also before the first afc of the class, so a lost first afc
  // or a lost credit return is repaired while the other class keeps frames outstanding
  wire poll_wait0 = link_run & !unacked0 & (credit_short[0] | !credit_valid[0]);
  wire poll_wait1 = link_run & !unacked1 & (credit_short[1] | !credit_valid[1]);
  wire poll_restart0 = !poll_wait0 | (afc_event & !rl_afc_tc);
  wire poll_restart1 = !poll_wait1 | (afc_event & rl_afc_tc);
  // a poll waits at zero until ANSWER_CYCLES after the last poll nac left, because the peer rewinds
  // on every nac and closer polls would keep its rss in every stripe and its afcs off the line
  wire nac_left = token_taken & (m_token == TOKEN_NAC);
  wire answer_done = answer_wait == 10'd0;
  wire poll_fire0 = poll_wait0 & (poll_timer0 == 16'd0) & answer_done;
  wire poll_fire1 = poll_wait1 & (poll_timer1 == 16'd0) & answer_done;
  wire poll_fire = poll_fire0 | poll_fire1;

  always @(posedge clk) begin
    if (!rst_n || init_event) begin
      replay_timer <= 16'hffff;
      timer_expire <= 1'b0;
      poll_timer0 <= credit_poll;
      poll_timer1 <= credit_poll;
      answer_wait <= 10'd0;
      poll_nac <= 1'b0;
    end else begin
      timer_expire <= link_run & unacked & !rewind & (replay_timer == 16'd0);
      if (rewind || freed || !unacked) begin
        replay_timer <= replay_timeout;
      end else begin
        replay_timer <= replay_timer - 16'd1;
      end

      if (poll_restart0 || poll_fire0) begin
        poll_timer0 <= credit_poll;
      end else if (poll_timer0 != 16'd0) begin
        poll_timer0 <= poll_timer0 - 16'd1;
      end
      if (poll_restart1 || poll_fire1) begin
        poll_timer1 <= credit_poll;
      end else if (poll_timer1 != 16'd0) begin
        poll_timer1 <= poll_timer1 - 16'd1;
      end

      if (nac_left && poll_nac) begin
        answer_wait <= ANSWER_CYCLES;
      end else if (!answer_done) begin
        answer_wait <= answer_wait - 10'd1;
      end
      // the nac leaving now answers a poll that fires in the same cycle
      if (nac_left) begin
        poll_nac <= 1'b0;
      end else if (poll_fire || resync_end) begin
        poll_nac <= 1'b1;
      end
    end
  end

  // replay latency, counted from the cycle the stripe reached the deskew output
  always @(posedge clk) begin
    if (!rst_n) begin
      lat_run <= 1'b0;
      lat_count <= 8'd0;
      replay_lat_last <= 8'd0;
      replay_lat_max <= 8'd0;
    end else begin
      if (init_event || resync_start || (rewind && !(nac_event && burst_run))) begin
        lat_run <= 1'b0;
      end else if (rewind) begin
        // a nac that meets the eob's second half is answered in the next burst, so it is not measured
        lat_run <= !eob_drain;
        lat_count <= 8'd3;
      end else if (rewind_done && !replay_pending) begin
        lat_run <= 1'b0;
      end else if (lat_run && first_written) begin
        lat_run <= 1'b0;
        replay_lat_last <= lat_count;
        if (lat_count > replay_lat_max) begin
          replay_lat_max <= lat_count;
        end
      end else if (lat_run && lat_count != 8'hff) begin
        lat_count <= lat_count + 8'd1;
      end
    end
  end

  // counters
  always @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= 16'd0;
      frames_tx_count <= 16'd0;
    end else begin
      if (rss_sent && replay_count != 16'hffff) begin
        replay_count <= replay_count + 16'd1;
      end
      if (pick_new) begin
        frames_tx_count <= frames_tx_count + 16'd1;
      end
    end
  end

  // activity for burst control and the clock gate
  wire token_wanted = !link_up | init_ack_pending | resume_ack_pending | link_resync | poll_nac
                    | (link_up & (rl_afc_pending != 2'd0 | afc_stale != 2'd0 | rl_nac_pending | pc_tx_valid));

  always @(posedge clk) begin
    if (!rst_n) begin
      link_work <= 1'b0;
    end else begin
      link_work <= token_wanted | replay_pending | (new_ok != 2'd0) | queue_ready | m_valid_q | !at_boundary | rewind_done;
    end
  end

  // registered for timing, the stripe stage covers the cycle after a rewind itself
  always @(posedge clk) begin
    if (!rst_n) begin
      link_flight <= 1'b0;
      replay_wait <= 1'b0;
    end else begin
      link_flight <= replay_pending | queue_ready | m_valid_q | !at_boundary | rewind_done | load_any;
      replay_wait <= (first_arm & replay_pending) | (queue_ready & head_first) | (m_valid_q & m_first_q);
    end
  end

  // registered to keep the credit compare off the net_tx_ready path
  reg credits_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_out <= 1'b1;
    end else begin
      credits_out <= (credit_valid != 2'b11) | (credit_room0 != 8'd64) | (credit_room1 != 8'd64);
    end
  end

  assign busy = !link_up | init_ack_pending | resume_ack_pending | link_resync | poll_nac | (afc_stale != 2'd0) | token_valid | m_valid_q | queue_ready
              | (read_left != 6'd0) | (read_inflight != 3'd0) | (fifo_count != 3'd0) | (cool != 2'd0)
              | (tail_seq[0] != release_seq[0]) | (tail_seq[1] != release_seq[1]) | (tail_bump != 2'd0)
              | lat_run | credits_out;

endmodule
