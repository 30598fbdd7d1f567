module padl_rx_link (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        w_valid,
  input  wire [63:0] w_data,
  input  wire        w_word,
  input  wire        w_sos_rss,
  input  wire        w_eob,
  input  wire        w_bad,
  input  wire        w_boundary,
  input  wire        w_payload,
  input  wire        w_eof,
  input  wire        w_crc_ok,
  input  wire        nac_hit,
  input  wire [4:0]  nac_seq0,
  input  wire [4:0]  nac_seq1,
  output reg         discard,
  output wire        bw_start,
  output wire        bw_tc,
  output wire        bw_word,
  output wire [63:0] bw_data,
  output wire        bw_commit,
  output wire [3:0]  bw_units,
  input  wire [6:0]  free_credits0,
  input  wire [6:0]  free_credits1,
  input  wire        bf_valid,
  input  wire        bf_tc,
  input  wire [3:0]  bf_units,
  output reg         rl_afc_valid,
  output reg         rl_afc_tc,
  output reg  [4:0]  rl_afc_seq,
  output reg  [7:0]  rl_afc_credit,
  output reg         rl_nac_valid,
  output reg  [4:0]  rl_nac_seq0,
  output reg  [4:0]  rl_nac_seq1,
  output reg         rl_init_req,
  output reg         rl_init_ack,
  output reg         rl_resume_req,
  output reg         rl_resume_ack,
  output reg  [7:0]  rl_resume_tag,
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
  output reg         rl_pacp_valid,
  output reg  [3:0]  rl_pacp_op,
  output reg  [7:0]  rl_pacp_tag,
  output reg  [1:0]  rl_pacp_mode,
  output reg  [15:0] err_count,
  output reg  [15:0] nac_rx_count,
  output reg  [15:0] frames_rx_count,
  output wire        busy
);

  localparam TYPE_IDLE = 4'h0;
  localparam TYPE_SOF = 4'h1;
  localparam TYPE_AFC = 4'h2;
  localparam TYPE_NAC = 4'h3;
  localparam TYPE_PACP = 4'h4;
  localparam TYPE_EOF = 4'h5;
  localparam TYPE_INIT = 4'h6;

  function [7:0] crc8_sof;
    input [7:0] start;
    input [55:0] data;
    integer i;
    reg [7:0] state;
    reg feedback;
    begin
      state = start;
      for (i = 55; i >= 0; i = i - 1) begin
        feedback = state[7] ^ data[i];
        state = {state[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      crc8_sof = state;
    end
  endfunction

  // crc-16 over one 64-bit word
  function [15:0] crc16_step64;
    input [15:0] start;
    input [63:0] data;
    integer i;
    reg [15:0] state;
    reg feedback;
    begin
      state = start;
      for (i = 63; i >= 0; i = i - 1) begin
        feedback = state[15] ^ data[i];
        state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
      crc16_step64 = state;
    end
  endfunction

  // data and state bits that reach each crc bit, so that every crc bit is a balanced xor tree
  // the frame crc is the xor of a data term and a state term because the code is linear
  function [55:0] sof_mask;
    input integer bit_index;
    integer k;
    reg [7:0] column;
    begin
      for (k = 0; k < 56; k = k + 1) begin
        column = crc8_sof(8'h00, 56'd1 << k);
        sof_mask[k] = column[bit_index];
      end
    end
  endfunction

  function [63:0] word_mask;
    input integer bit_index;
    integer k;
    reg [15:0] column;
    begin
      for (k = 0; k < 64; k = k + 1) begin
        column = crc16_step64(16'h0000, 64'd1 << k);
        word_mask[k] = column[bit_index];
      end
    end
  endfunction

  function [15:0] state_mask;
    input integer bit_index;
    integer k;
    reg [15:0] column;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        column = crc16_step64(16'd1 << k, 64'd0);
        state_mask[k] = column[bit_index];
      end
    end
  endfunction

  localparam [7:0] SOF_CRC_SEED = crc8_sof(8'hFF, 56'd0);
  localparam [15:0] SOF_SEED = crc16_step64(16'hFFFF, 64'd0);

  // first stage, word decode
  wire [3:0] word_type = w_data[63:60];
  wire [5:0] sof_len = w_data[37:32];
  wire       data_word = w_valid & w_word;
  wire [7:0] sof_syndrome;
  wire [15:0] first_term;
  wire [15:0] crc_shifted;
  reg  [15:0] frame_crc;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_sof_crc
      localparam [55:0] MASK = sof_mask(j);
      assign sof_syndrome[j] = ^{w_data[63:8] & MASK, w_data[j], SOF_CRC_SEED[j]};
    end
    for (j = 0; j < 16; j = j + 1) begin : g_frame_crc
      localparam [63:0] DATA_MASK = word_mask(j);
      localparam [15:0] STATE_MASK = state_mask(j);
      assign first_term[j] = ^(w_data & DATA_MASK);
      assign crc_shifted[j] = ^(frame_crc & STATE_MASK);
    end
  endgenerate

  wire       sof_crc_ok = sof_syndrome == 8'd0;
  wire       sof_len_ok = sof_len != 6'd0 && sof_len <= 6'd36;
  wire       known_token = word_type == TYPE_IDLE || word_type == TYPE_AFC || word_type == TYPE_NAC || word_type == TYPE_PACP || word_type == TYPE_INIT;
  wire       first_sof = data_word & w_boundary & word_type == TYPE_SOF & sof_crc_ok & sof_len_ok;
  wire       first_token = data_word & w_boundary & w_crc_ok & known_token;
  wire       first_error = data_word & w_boundary & !first_sof & !first_token;
  wire [5:0] units_wide = sof_len + 6'd3;

  reg        frame_active;
  reg        frame_write;
  reg        frame_dup;
  reg        frame_down;
  reg        frame_tc;
  reg [4:0]  frame_seq;
  reg [3:0]  frame_units;

  wire first_eof_fields = word_type == TYPE_EOF && w_data[56] == frame_tc && w_data[52:48] == frame_seq;

  reg        second_sof;
  reg        second_afc;
  reg        second_pacp;
  reg        second_init_req;
  reg        second_init_ack;
  reg        second_resume_req;
  reg        second_resume_ack;
  reg        second_error;
  reg        second_payload;
  reg        second_eof;
  reg        second_eof_fields;
  reg        second_new;
  reg        second_dup;
  reg        second_sos_rss;
  reg        second_eob;
  reg        second_bad;
  reg [15:0] second_term;
  reg [15:0] second_check;
  reg [27:0] second_field;
  reg [3:0]  second_units;

  always @(posedge clk) begin
    if (!rst_n) begin
      second_sof <= 1'b0;
      second_afc <= 1'b0;
      second_pacp <= 1'b0;
      second_init_req <= 1'b0;
      second_init_ack <= 1'b0;
      second_resume_req <= 1'b0;
      second_resume_ack <= 1'b0;
      second_error <= 1'b0;
      second_payload <= 1'b0;
      second_eof <= 1'b0;
      second_sos_rss <= 1'b0;
      second_eob <= 1'b0;
      second_bad <= 1'b0;
    end else begin
      second_sof <= first_sof;
      second_afc <= first_token & word_type == TYPE_AFC;
      second_pacp <= first_token & word_type == TYPE_PACP;
      second_init_req <= first_token & word_type == TYPE_INIT & w_data[59:56] == 4'd1;
      second_init_ack <= first_token & word_type == TYPE_INIT & w_data[59:56] == 4'd2;
      second_resume_req <= first_token & word_type == TYPE_INIT & w_data[59:56] == 4'd3;
      second_resume_ack <= first_token & word_type == TYPE_INIT & w_data[59:56] == 4'd4;
      second_error <= first_error;
      second_payload <= data_word & w_payload;
      second_eof <= data_word & w_eof;
      second_sos_rss <= w_valid & !w_word & w_sos_rss;
      second_eob <= w_valid & !w_word & w_eob;
      second_bad <= w_valid & !w_word & w_bad;
    end
  end

  always @(posedge clk) begin
    second_eof_fields <= first_eof_fields;
    second_term <= first_term;
    second_check <= w_data[15:0];
    second_field <= w_data[59:32];
    second_units <= units_wide[5:2];
  end

  // second stage, frame and token rules
  wire        second_tc = second_field[24];
  wire [4:0]  second_seq = second_field[20:16];

  reg  [4:0]  ack_seq0;
  reg  [4:0]  ack_seq1;
  reg  [7:0]  credit_limit0;
  reg  [7:0]  credit_limit1;
  reg  [1:0]  afc_pending;
  reg         nac_pending;
  reg         link_up_seen;

  wire        live = !discard;
  wire        seq_new = second_new;
  wire        seq_dup = second_dup;
  wire [6:0]  free_for_sof = second_tc ? free_credits1 : free_credits0;
  wire        space_ok = {3'd0, second_units} <= free_for_sof;

  wire        sof_take = live & second_sof;
  wire        sof_write = sof_take & seq_new & link_up & space_ok;
  wire        sof_overflow = sof_take & seq_new & link_up & !space_ok;

  wire        eof_take = live & second_eof & frame_active;
  wire        eof_good = eof_take & second_eof_fields & frame_crc == second_check;
  wire        eof_bad = eof_take & !(second_eof_fields & frame_crc == second_check);
  wire        frame_accept = eof_good & frame_write;
  wire        frame_repeat = eof_good & !frame_write & !frame_down & frame_dup;
  wire        frame_ahead = eof_good & !frame_write & !frame_down & !frame_dup;

  wire        receive_error = live & (second_error | second_bad | sof_overflow | frame_ahead | eof_bad);
  wire        init_reset = live & second_init_req;
  wire        init_seen = init_reset | link_init | (link_up & !link_up_seen);

  // sequence class of an sof, judged against the ack_seq that the second stage is writing now
  wire [4:0] first_seq = w_data[52:48];
  wire       first_tc = w_data[56];
  wire [4:0] distance_held = (first_tc ? ack_seq1 : ack_seq0) - first_seq;
  wire [4:0] distance_accept = frame_seq - first_seq;
  wire [4:0] distance_init = ~first_seq;
  wire       forward_accept = frame_accept & frame_tc == first_tc;
  reg  [4:0] distance;

  always @(*) begin
    if (init_reset) begin
      distance = distance_init;
    end else if (forward_accept) begin
      distance = distance_accept;
    end else begin
      distance = distance_held;
    end
  end

  always @(posedge clk) begin
    second_new <= distance == 5'd31;
    second_dup <= !distance[4];
  end

  assign bw_start = sof_write;
  assign bw_tc = second_tc;
  assign bw_word = data_word & w_payload & (sof_write | frame_write);
  assign bw_data = w_data;
  assign bw_commit = frame_accept;
  assign bw_units = frame_units;

  // frame in progress
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_write <= 1'b0;
    end else if (second_sos_rss || second_eob || receive_error || eof_take) begin
      frame_active <= 1'b0;
      frame_write <= 1'b0;
    end else if (sof_take) begin
      frame_active <= 1'b1;
      frame_write <= sof_write;
    end
  end

  always @(posedge clk) begin
    if (sof_take) begin
      frame_dup <= seq_dup;
      frame_down <= !link_up;
      frame_tc <= second_tc;
      frame_seq <= second_seq;
      frame_units <= second_units;
    end
  end

  // frame crc, seeded by the sof word
  always @(posedge clk) begin
    if (sof_take) begin
      frame_crc <= SOF_SEED ^ second_term;
    end else if (live && second_payload && frame_active) begin
      frame_crc <= crc_shifted ^ second_term;
    end
  end

  // discard after an error until the next sos or rss
  always @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (second_sos_rss) begin
      discard <= 1'b0;
    end else if (receive_error) begin
      discard <= 1'b1;
    end
  end

  // acknowledged sequence numbers
  always @(posedge clk) begin
    if (!rst_n || init_reset) begin
      ack_seq0 <= 5'd31;
      ack_seq1 <= 5'd31;
    end else if (frame_accept) begin
      if (frame_tc) begin
        ack_seq1 <= frame_seq;
      end else begin
        ack_seq0 <= frame_seq;
      end
    end
  end

  // credit limits restart from the free space of the buffer
  wire [3:0] freed0 = (bf_valid && !bf_tc) ? bf_units : 4'd0;
  wire [3:0] freed1 = (bf_valid && bf_tc) ? bf_units : 4'd0;
  wire [7:0] limit_base0 = init_reset ? {1'b0, free_credits0} : credit_limit0;
  wire [7:0] limit_base1 = init_reset ? {1'b0, free_credits1} : credit_limit1;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_limit0 <= 8'd64;
      credit_limit1 <= 8'd64;
    end else begin
      credit_limit0 <= limit_base0 + {4'd0, freed0};
      credit_limit1 <= limit_base1 + {4'd0, freed1};
    end
  end

  // pending afc and nac
  wire [1:0] frame_done_tc = {frame_tc, !frame_tc} & {2{frame_accept | frame_repeat}};
  wire [1:0] freed_tc = {bf_tc, !bf_tc} & {2{bf_valid}};
  wire [1:0] afc_set = frame_done_tc | freed_tc | {2{rl_nac_valid | init_seen}};

  always @(posedge clk) begin
    if (!rst_n) begin
      afc_pending <= 2'b00;
      nac_pending <= 1'b0;
      link_up_seen <= 1'b0;
    end else begin
      afc_pending <= (afc_pending & ~tl_afc_sent) | afc_set;
      if (init_reset) begin
        nac_pending <= 1'b0;
      end else begin
        nac_pending <= (nac_pending & !tl_nac_sent) | receive_error;
      end
      link_up_seen <= link_up;
    end
  end

  // events toward the transmit link and pacp
  always @(posedge clk) begin
    if (!rst_n) begin
      rl_afc_valid <= 1'b0;
      rl_nac_valid <= 1'b0;
      rl_init_req <= 1'b0;
      rl_init_ack <= 1'b0;
      rl_resume_req <= 1'b0;
      rl_resume_ack <= 1'b0;
      rl_pacp_valid <= 1'b0;
    end else begin
      rl_afc_valid <= live & second_afc;
      rl_nac_valid <= nac_hit;
      rl_init_req <= init_reset;
      rl_init_ack <= live & second_init_ack;
      rl_resume_req <= live & second_resume_req;
      rl_resume_ack <= live & second_resume_ack;
      rl_pacp_valid <= live & second_pacp;
    end
  end

  always @(posedge clk) begin
    if (second_afc) begin
      rl_afc_tc <= second_field[24];
      rl_afc_seq <= second_field[20:16];
      rl_afc_credit <= second_field[7:0];
    end
    if (second_resume_req || second_resume_ack) begin
      rl_resume_tag <= second_field[23:16];
    end
    if (second_pacp) begin
      rl_pacp_op <= second_field[27:24];
      rl_pacp_tag <= second_field[23:16];
      rl_pacp_mode <= second_field[9:8];
    end
    if (nac_hit) begin
      rl_nac_seq0 <= nac_seq0;
      rl_nac_seq1 <= nac_seq1;
    end
  end

  // counters
  always @(posedge clk) begin
    if (!rst_n) begin
      err_count <= 16'd0;
      nac_rx_count <= 16'd0;
      frames_rx_count <= 16'd0;
    end else begin
      if (receive_error && err_count != 16'hFFFF) begin
        err_count <= err_count + 16'd1;
      end
      if (rl_nac_valid && nac_rx_count != 16'hFFFF) begin
        nac_rx_count <= nac_rx_count + 16'd1;
      end
      if (frame_accept) begin
        frames_rx_count <= frames_rx_count + 16'd1;
      end
    end
  end

  assign rl_ack_seq0 = ack_seq0;
  assign rl_ack_seq1 = ack_seq1;
  assign rl_credit_limit0 = credit_limit0;
  assign rl_credit_limit1 = credit_limit1;
  assign rl_afc_pending = afc_pending;
  assign rl_nac_pending = nac_pending;

  assign busy = w_valid | second_sof | second_afc | second_pacp | second_init_req | second_init_ack
              | second_resume_req | second_resume_ack | second_error
              | second_payload | second_eof | second_sos_rss | second_eob | second_bad
              | rl_afc_valid | rl_nac_valid | rl_init_req | rl_init_ack | rl_resume_req | rl_resume_ack | rl_pacp_valid
              | afc_pending != 2'b00 | nac_pending | link_up != link_up_seen;

endmodule
