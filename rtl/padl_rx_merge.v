module padl_rx_merge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ds_valid,
  output wire        ds_ready,
  output wire        ds_release,
  input  wire [63:0] ds_word0,
  input  wire [63:0] ds_word1,
  input  wire [63:0] ds_word2,
  input  wire [63:0] ds_word3,
  input  wire [2:0]  ds_kind,
  input  wire        ds_flush,
  input  wire        link_discard,
  output wire        nac_hit,
  output wire [4:0]  nac_seq0,
  output wire [4:0]  nac_seq1,
  output reg         w_valid,
  output reg  [63:0] w_data,
  output reg         w_word,
  output reg         w_sos_rss,
  output reg         w_eob,
  output reg         w_bad,
  output wire        w_boundary,
  output wire        w_payload,
  output wire        w_eof,
  output wire        w_crc_ok,
  output wire        busy
);

  localparam KIND_DATA = 3'd0;
  localparam KIND_SOS = 3'd1;
  localparam KIND_RSS = 3'd2;
  localparam KIND_EOB = 3'd3;
  localparam KIND_BAD = 3'd4;
  localparam TYPE_SOF = 4'h1;
  localparam TYPE_NAC = 4'h3;

  function [15:0] crc16_token;
    input [15:0] start;
    input [47:0] data;
    integer i;
    reg [15:0] state;
    reg feedback;
    begin
      state = start;
      for (i = 47; i >= 0; i = i - 1) begin
        feedback = state[15] ^ data[i];
        state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
      crc16_token = state;
    end
  endfunction

  // data bits that reach each crc bit, so that every check is a balanced xor tree
  function [47:0] token_mask;
    input integer bit_index;
    integer k;
    reg [15:0] column;
    begin
      for (k = 0; k < 48; k = k + 1) begin
        column = crc16_token(16'h0000, 48'd1 << k);
        token_mask[k] = column[bit_index];
      end
    end
  endfunction

  localparam [15:0] TOKEN_SEED = crc16_token(16'hFFFF, 48'd0);

  wire [255:0] stripe = {ds_word3, ds_word2, ds_word1, ds_word0};

  reg        serving;
  reg [1:0]  slot;
  reg [1:0]  w_slot;
  reg [3:0]  token_crc_ok;
  reg [3:0]  class_crc_ok;
  reg [3:0]  class_boundary;
  reg [3:0]  class_payload;
  reg [3:0]  class_eof;
  reg [5:0]  remain;
  reg [4:0]  remain_above;
  reg        own_discard;

  assign ds_ready = !serving;
  assign ds_release = serving & slot == 2'd3;

  wire accept = ds_valid & !serving;
  wire accept_data = accept & ds_kind == KIND_DATA;

  // token crc of all four words, checked as the stripe is taken
  wire [3:0] crc_match;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_crc
      wire [63:0] word = stripe[i*64 +: 64];
      wire [15:0] syndrome;
      for (j = 0; j < 16; j = j + 1) begin : g_bit
        localparam [47:0] MASK = token_mask(j);
        assign syndrome[j] = ^{word[63:16] & MASK, word[j], TOKEN_SEED[j]};
      end
      assign crc_match[i] = syndrome == 16'd0;
    end
  endgenerate

  // word fields, decoded as the stripe is taken and registered for the framing chain
  wire [3:0] sof_decode;
  wire [3:0] nac_decode;
  wire [3:0] token_decode;
  wire [3:0] is1_decode;
  wire [3:0] is2_decode;
  wire [23:0] ge_decode;
  wire [23:0] length;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_field
      wire [3:0] word_type = stripe[i*64+60 +: 4];
      wire [5:0] len = stripe[i*64+32 +: 6];
      assign length[i*6 +: 6] = len;
      assign sof_decode[i] = word_type == TYPE_SOF && len != 6'd0 && len <= 6'd36;
      assign nac_decode[i] = word_type == TYPE_NAC;
      assign token_decode[i] = word_type == 4'h0 || word_type == 4'h2 || word_type == 4'h3 || word_type == 4'h4 || word_type == 4'h6;
      assign is1_decode[i] = len == 6'd1;
      assign is2_decode[i] = len == 6'd2;
      assign ge_decode[i*6 +: 6] = {len >= 6'd7, len >= 6'd6, len >= 6'd5, len >= 6'd4, len >= 6'd3, len >= 6'd2};
    end
  endgenerate

  reg [3:0]  sof_valid;
  reg [3:0]  nac_valid;
  reg [3:0]  token_good;
  reg [3:0]  len_is1;
  reg [3:0]  len_is2;
  reg [23:0] len_ge;

  always @(posedge clk) begin
    sof_valid <= sof_decode;
    nac_valid <= nac_decode & crc_match;
    token_good <= token_decode & crc_match;
    len_is1 <= is1_decode;
    len_is2 <= is2_decode;
    len_ge <= ge_decode;
  end

  wire [3:0] len_ge2 = {len_ge[18], len_ge[12], len_ge[6], len_ge[0]};
  wire [3:0] len_ge3 = {len_ge[19], len_ge[13], len_ge[7], len_ge[1]};
  wire [3:0] len_ge4 = {len_ge[20], len_ge[14], len_ge[8], len_ge[2]};
  wire [3:0] len_ge5 = {len_ge[21], len_ge[15], len_ge[9], len_ge[3]};
  wire [3:0] len_ge6 = {len_ge[22], len_ge[16], len_ge[10], len_ge[4]};
  wire [3:0] len_ge7 = {len_ge[23], len_ge[17], len_ge[11], len_ge[5]};

  // framing chain over the four positions
  // remain_above[k] is set when more than k words of the open frame are still to come
  wire [4:0] above = remain_above;
  wire at_end0 = above[0] & !above[1];
  wire at_end1 = above[1] & !above[2];
  wire at_end2 = above[2] & !above[3];
  wire at_end3 = above[3] & !above[4];
  wire short0 = sof_valid[0] & len_is1[0];

  wire [3:0] boundary;
  assign boundary[0] = !above[0];
  assign boundary[1] = (boundary[0] & !sof_valid[0]) | at_end0;
  assign boundary[2] = (boundary[1] & !sof_valid[1]) | at_end1;
  assign boundary[3] = (boundary[2] & !sof_valid[2]) | at_end2 | (boundary[0] & short0);

  wire [3:0] frame_end;
  assign frame_end[0] = at_end0;
  assign frame_end[1] = at_end1;
  assign frame_end[2] = at_end2 | (boundary[0] & short0);
  assign frame_end[3] = at_end3 | (boundary[0] & sof_valid[0] & len_is2[0]) | (boundary[1] & sof_valid[1] & len_is1[1]);

  wire [3:0] word_error = boundary & ~(token_good | sof_valid);

  // frame still open at the end of the stripe
  wire carry_remain = above[3];
  wire carry3 = boundary[3] & sof_valid[3];
  wire carry2 = boundary[2] & sof_valid[2];
  wire carry1 = boundary[1] & sof_valid[1] & len_ge2[1];
  wire carry0 = boundary[0] & sof_valid[0] & len_ge3[0];

  wire [5:0] remain_next = ({6{carry_remain}} & (remain - 6'd4))
                         | ({6{carry3}} & (length[23:18] + 6'd1))
                         | ({6{carry2}} & length[17:12])
                         | ({6{carry1}} & (length[11:6] - 6'd1))
                         | ({6{carry0}} & (length[5:0] - 6'd2));

  wire [4:0] remain_above_far = {remain > 6'd8, remain > 6'd7, remain > 6'd6, remain > 6'd5, remain > 6'd4};

  wire [4:0] above_next = ({5{carry_remain}} & remain_above_far)
                        | ({5{carry3}} & {len_ge4[3], len_ge3[3], len_ge2[3], 2'b11})
                        | ({5{carry2}} & {len_ge5[2], len_ge4[2], len_ge3[2], len_ge2[2], 1'b1})
                        | ({5{carry1}} & {len_ge6[1], len_ge5[1], len_ge4[1], len_ge3[1], len_ge2[1]})
                        | ({5{carry0}} & {len_ge7[0], len_ge6[0], len_ge5[0], len_ge4[0], len_ge3[0]});

  // received nac in any position
  // while discarding, framing is not trusted, so a crc-valid nac word counts wherever it sits
  wire stage_b = w_valid & w_word & w_slot == 2'd0;
  wire anywhere = own_discard | link_discard;
  wire [3:0] nac_candidate = nac_valid & (boundary | {4{anywhere}});

  assign nac_hit = stage_b & (nac_candidate != 4'd0);
  assign nac_seq0 = nac_candidate[3] ? ds_word3[52:48] : nac_candidate[2] ? ds_word2[52:48] : nac_candidate[1] ? ds_word1[52:48] : ds_word0[52:48];
  assign nac_seq1 = nac_candidate[3] ? ds_word3[44:40] : nac_candidate[2] ? ds_word2[44:40] : nac_candidate[1] ? ds_word1[44:40] : ds_word0[44:40];

  // word classes toward the receive link
  wire [3:0] live_mask = {4{!own_discard}};
  wire [3:0] now_boundary = boundary & live_mask;
  wire [3:0] now_eof = frame_end & live_mask;
  wire [3:0] now_payload = ~boundary & ~frame_end & live_mask;

  assign w_boundary = w_valid & w_word & (stage_b ? now_boundary[0] : class_boundary[w_slot]);
  assign w_payload = w_valid & w_word & (stage_b ? now_payload[0] : class_payload[w_slot]);
  assign w_eof = w_valid & w_word & (stage_b ? now_eof[0] : class_eof[w_slot]);
  assign w_crc_ok = stage_b ? token_crc_ok[0] : class_crc_ok[w_slot];

  // serializer
  always @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
      slot <= 2'd0;
      w_valid <= 1'b0;
      w_word <= 1'b0;
      w_slot <= 2'd0;
      w_sos_rss <= 1'b0;
      w_eob <= 1'b0;
      w_bad <= 1'b0;
    end else begin
      if (accept) begin
        w_valid <= 1'b1;
        w_word <= accept_data;
        w_slot <= 2'd0;
        w_sos_rss <= ds_kind == KIND_SOS || ds_kind == KIND_RSS;
        w_eob <= ds_kind == KIND_EOB;
        w_bad <= ds_kind == KIND_BAD;
        serving <= accept_data;
        slot <= 2'd1;
      end else if (serving && !ds_flush) begin
        w_valid <= 1'b1;
        w_word <= 1'b1;
        w_slot <= slot;
        w_sos_rss <= 1'b0;
        w_eob <= 1'b0;
        w_bad <= 1'b0;
        serving <= slot != 2'd3;
        slot <= slot + 2'd1;
      end else begin
        w_valid <= 1'b0;
        w_word <= 1'b0;
        w_sos_rss <= 1'b0;
        w_eob <= 1'b0;
        w_bad <= 1'b0;
        serving <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      w_data <= ds_word0;
    end else begin
      w_data <= stripe[slot*64 +: 64];
    end
  end

  always @(posedge clk) begin
    token_crc_ok <= crc_match;
    if (stage_b) begin
      class_crc_ok <= token_crc_ok;
      class_boundary <= now_boundary;
      class_payload <= now_payload;
      class_eof <= now_eof;
    end
  end

  // framing state
  always @(posedge clk) begin
    if (!rst_n) begin
      remain <= 6'd0;
      remain_above <= 5'd0;
      own_discard <= 1'b1;
    end else if (ds_flush) begin
      remain <= 6'd0;
      remain_above <= 5'd0;
      own_discard <= 1'b1;
    end else if (accept && !accept_data) begin
      remain <= 6'd0;
      remain_above <= 5'd0;
      if (ds_kind == KIND_SOS || ds_kind == KIND_RSS) begin
        own_discard <= 1'b0;
      end else if (ds_kind == KIND_BAD) begin
        own_discard <= 1'b1;
      end
    end else if (stage_b) begin
      if (own_discard || word_error != 4'd0) begin
        remain <= 6'd0;
        remain_above <= 5'd0;
        own_discard <= 1'b1;
      end else begin
        remain <= remain_next;
        remain_above <= above_next;
      end
    end
  end

  assign busy = serving | w_valid;

endmodule
