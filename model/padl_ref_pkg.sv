package padl_ref_pkg;

  // word types
  localparam bit [3:0] TYPE_IDLE = 4'h0;
  localparam bit [3:0] TYPE_SOF = 4'h1;
  localparam bit [3:0] TYPE_AFC = 4'h2;
  localparam bit [3:0] TYPE_NAC = 4'h3;
  localparam bit [3:0] TYPE_PACP = 4'h4;
  localparam bit [3:0] TYPE_EOF = 4'h5;
  localparam bit [3:0] TYPE_INIT = 4'h6;

  localparam bit [3:0] PACP_PWR_REQ = 4'd1;
  localparam bit [3:0] PACP_PWR_CNF = 4'd2;
  localparam bit [3:0] PACP_HIB_REQ = 4'd3;
  localparam bit [3:0] PACP_HIB_CNF = 4'd4;
  localparam bit [3:0] INIT_REQ = 4'd1;
  localparam bit [3:0] INIT_ACK = 4'd2;
  localparam bit [3:0] RESUME_REQ = 4'd3;
  localparam bit [3:0] RESUME_ACK = 4'd4;

  // ordered sets and sync headers
  localparam bit [7:0] OS_SOS = 8'hE1;
  localparam bit [7:0] OS_RSS = 8'hD2;
  localparam bit [7:0] OS_EOB = 8'hB4;
  localparam bit [1:0] HEADER_DATA = 2'b01;
  localparam bit [1:0] HEADER_OS = 2'b10;

  localparam bit [22:0] SEED_LANE0 = 23'h1DBFBC;
  localparam bit [22:0] SEED_LANE1 = 23'h0607BB;

  localparam int MAX_LEN = 36;
  localparam int CREDIT_WORDS = 4;
  localparam int CREDITS_PER_TC = 64;

  // stripe kinds
  localparam int STRIPE_DATA = 0;
  localparam int STRIPE_SOS = 1;
  localparam int STRIPE_RSS = 2;
  localparam int STRIPE_EOB = 3;
  localparam int STRIPE_BAD = 4;

  // word roles on the line
  localparam int ROLE_NONE = 0;
  localparam int ROLE_TOKEN = 1;
  localparam int ROLE_SOF = 2;
  localparam int ROLE_PAYLOAD = 3;
  localparam int ROLE_EOF = 4;
  localparam int ROLE_OS = 5;

  // line events
  localparam int EV_TOKEN = 0;
  localparam int EV_FRAME = 1;
  localparam int EV_CUT = 2;
  localparam int EV_SOS = 3;
  localparam int EV_RSS = 4;
  localparam int EV_EOB = 5;
  localparam int EV_ERROR = 6;
  localparam int EV_PREAMBLE_DONE = 7;

  function automatic bit [22:0] lane_seed(int lane);
    return (lane == 0) ? SEED_LANE0 : SEED_LANE1;
  endfunction

  // crc
  function automatic bit [15:0] crc16_bits(bit [15:0] crc, bit [63:0] data, int high, int low);
    bit feedback;
    for (int i = high; i >= low; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [15:0] crc16_word(bit [15:0] crc, bit [63:0] data);
    return crc16_bits(crc, data, 63, 0);
  endfunction

  function automatic bit [7:0] crc8_sof(bit [63:0] data);
    bit [7:0] crc;
    bit feedback;
    crc = 8'hFF;
    for (int i = 63; i >= 8; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [63:0] seal_token(bit [63:0] word);
    word[15:0] = crc16_bits(16'hFFFF, word, 63, 16);
    return word;
  endfunction

  function automatic bit token_crc_ok(bit [63:0] word);
    return word[15:0] == crc16_bits(16'hFFFF, word, 63, 16);
  endfunction

  // tokens and frame words
  function automatic bit [63:0] make_idle();
    return seal_token(64'h0);
  endfunction

  function automatic bit [63:0] make_afc(bit tc, bit [4:0] seq, bit [7:0] credit_limit);
    bit [63:0] word = 64'h0;
    word[63:60] = TYPE_AFC;
    word[56] = tc;
    word[52:48] = seq;
    word[39:32] = credit_limit;
    return seal_token(word);
  endfunction

  function automatic bit [63:0] make_nac(bit [4:0] ack_seq0, bit [4:0] ack_seq1);
    bit [63:0] word = 64'h0;
    word[63:60] = TYPE_NAC;
    word[52:48] = ack_seq0;
    word[44:40] = ack_seq1;
    return seal_token(word);
  endfunction

  function automatic bit [63:0] make_pacp(bit [3:0] op, bit [7:0] tag, bit [1:0] mode);
    bit [63:0] word = 64'h0;
    word[63:60] = TYPE_PACP;
    word[59:56] = op;
    word[55:48] = tag;
    word[41:40] = mode;
    return seal_token(word);
  endfunction

  function automatic bit [63:0] make_init(bit [3:0] op);
    bit [63:0] word = 64'h0;
    word[63:60] = TYPE_INIT;
    word[59:56] = op;
    return seal_token(word);
  endfunction

  // RESUME_REQ and RESUME_ACK may carry a tag in [55:48], as PACP tokens do
  function automatic bit [63:0] make_resume(bit [3:0] op, bit [7:0] tag);
    bit [63:0] word = 64'h0;
    word[63:60] = TYPE_INIT;
    word[59:56] = op;
    word[55:48] = tag;
    return seal_token(word);
  endfunction

  function automatic bit [63:0] make_sof(bit tc, bit [4:0] seq, int len);
    bit [63:0] word = 64'h0;
    word[63:60] = TYPE_SOF;
    word[56] = tc;
    word[52:48] = seq;
    word[37:32] = len[5:0];
    word[7:0] = crc8_sof(word);
    return word;
  endfunction

  function automatic bit [63:0] make_eof(bit tc, bit [4:0] seq, bit [15:0] crc);
    bit [63:0] word = 64'h0;
    word[63:60] = TYPE_EOF;
    word[56] = tc;
    word[52:48] = seq;
    word[15:0] = crc;
    return word;
  endfunction

  function automatic bit [63:0] os_word_a(bit [7:0] kind, int lane);
    return {kind, lane[7:0], 48'h0};
  endfunction

  function automatic bit [63:0] os_word_b(bit [7:0] kind);
    return {kind, 56'h0};
  endfunction

  function automatic int credits_for(int len);
    return (len + CREDIT_WORDS - 1) / CREDIT_WORDS;
  endfunction

  // scrambler
  function automatic bit [22:0] lfsr_step(bit [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  // key bit i applies to block bit 2+i
  function automatic bit [127:0] keystream(bit [22:0] state);
    bit [127:0] key;
    for (int i = 0; i < 128; i++) begin
      key[i] = state[22];
      state = lfsr_step(state);
    end
    return key;
  endfunction

  function automatic bit [22:0] lfsr_advance_block(bit [22:0] state);
    for (int i = 0; i < 128; i++) state = lfsr_step(state);
    return state;
  endfunction

  function automatic bit [129:0] build_block(bit [1:0] header, bit [63:0] word_a, bit [63:0] word_b,
                                             bit [22:0] state);
    bit [127:0] payload = {word_b, word_a};
    if (header == HEADER_DATA) payload = payload ^ keystream(state);
    return {payload, header};
  endfunction

  function automatic bit [129:0] os_block(bit [7:0] kind, int lane);
    return {os_word_b(kind), os_word_a(kind, lane), HEADER_OS};
  endfunction

  // payload words per core cycle that a saturated line carries for a frame mix, with a token
  // words per frame on average
  function automatic real line_capacity(real core_period_ns, real lane_period_ns, int sos_interval,
                                        longint payload_words, longint frames, real tokens_per_frame);
    real share = real'(payload_words) / (real'(payload_words) + real'(frames) * (2.0 + tokens_per_frame));
    return core_period_ns / lane_period_ns * 64.0 / 65.0 * (1.0 - 1.0 / real'(sos_interval)) * share;
  endfunction

  // the specification's check values; returns the first mismatch
  function automatic string check_values();
    bit [15:0] crc = 16'hFFFF;
    bit [7:0] text[9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    bit [127:0] key;
    bit [63:0] sof;
    foreach (text[i]) crc = crc16_bits(crc, {56'h0, text[i]}, 7, 0);
    if (crc != 16'h29B1) return $sformatf("CRC-16 of 123456789 is %h", crc);
    if (make_idle() != 64'h0000_0000_0000_0E10) return "IDLE";
    if (make_afc(0, 31, 64) != 64'h201F_0040_0000_4716) return "AFC";
    if (make_nac(31, 31) != 64'h301F_1F00_0000_8F76) return "NAC";
    if (make_init(INIT_REQ) != 64'h6100_0000_0000_14A8) return "INIT_REQ";
    if (make_init(INIT_ACK) != 64'h6200_0000_0000_DA48) return "INIT_ACK";
    if (make_sof(0, 0, 36) != 64'h1000_0024_0000_0001) return "SOF of 36";
    sof = make_sof(0, 0, 1);
    if (sof != 64'h1000_0001_0000_0081) return "SOF of 1";
    if (make_eof(0, 0, crc16_word(crc16_word(16'hFFFF, sof), 64'h0123_4567_89AB_CDEF)) != 64'h5000_0000_0000_F1A7)
      return "EOF";
    key = keystream(SEED_LANE0);
    if (key != {64'hED4E71E51D85EED5, 64'h7518AC712E1EFEDC}) return $sformatf("lane 0 keystream %h", key);
    key = keystream(SEED_LANE1);
    if (key != {64'hFC76DD14673E8106, 64'h87A1BA71C6EEF030}) return $sformatf("lane 1 keystream %h", key);
    if (build_block(HEADER_DATA, make_idle(), make_idle(), SEED_LANE0) != {64'hED4E71E51D85E0C5, 64'h7518AC712E1EF0CC, HEADER_DATA})
      return "lane 0 scrambled IDLE";
    if (lfsr_advance_block(SEED_LANE0) != 23'h777395 || lfsr_advance_block(SEED_LANE1) != 23'h7E5183)
      return "scrambler state after one block";
    return "";
  endfunction

  typedef struct packed {
    bit [1:0] header;
    bit [63:0] word_a;
    bit [63:0] word_b;
    longint position;
  } lane_block_t;

  typedef struct packed {
    int kind;
    bit [63:0] word0;
    bit [63:0] word1;
    bit [63:0] word2;
    bit [63:0] word3;
    longint position0;
    longint position1;
    longint index;
  } stripe_t;

  class padl_line_event;
    int kind;
    longint stripe;
    int position;
    bit [3:0] token_type;
    bit [3:0] op;
    bit tc;
    bit [4:0] seq;
    bit [4:0] seq1;
    bit [7:0] credit;
    bit [7:0] tag;
    bit [1:0] mode;
    bit [63:0] word;
    int len;
    bit [63:0] payload[$];
    bit corrupted;
    bit forged;
    string message;
  endclass

  // one lane of the transmit line: finds the block boundary on the unscrambled SOS, then
  // cuts blocks and descrambles them
  class padl_lane_aligner;
    int lane;
    bit hunting;
    bit [223:0] window;
    int count;
    longint window_position;
    bit [22:0] state;
    bit [129:0] sos_pattern;
    lane_block_t blocks[$];

    function new(int lane_index);
      lane = lane_index;
      sos_pattern = os_block(OS_SOS, lane_index);
      restart(0);
    endfunction

    function void restart(longint position);
      hunting = 1;
      window = '0;
      count = 0;
      window_position = position;
      blocks.delete();
    endfunction

    function void hunt();
      restart(window_position + count);
    endfunction

    function void push(bit [31:0] data);
      window = window | (224'(data) << count);
      count = count + 32;

      if (hunting) begin
        int found = -1;
        for (int offset = 0; offset + 130 <= count; offset++) begin
          if (window[offset +: 130] == sos_pattern) begin
            found = offset;
            break;
          end
        end
        if (found >= 0) begin
          window = window >> found;
          count = count - found;
          window_position = window_position + found;
          hunting = 0;
        end else if (count > 129) begin
          window = window >> (count - 129);
          window_position = window_position + (count - 129);
          count = 129;
        end
      end

      while (!hunting && count >= 130) begin
        bit [129:0] raw = window[129:0];
        lane_block_t block;
        bit [127:0] payload;
        block.header = raw[1:0];
        block.position = window_position;
        payload = raw[129:2];
        if (raw[1:0] == HEADER_DATA) payload = payload ^ keystream(state);
        block.word_a = payload[63:0];
        block.word_b = payload[127:64];
        if (raw == sos_pattern) state = lane_seed(lane);
        else state = lfsr_advance_block(state);
        blocks.push_back(block);
        window = window >> 130;
        count = count - 130;
        window_position = window_position + 130;
      end
    endfunction
  endclass

  // both lanes of the transmit line: pairs the lanes' blocks into stripes, checks the block
  // coding, and parses the word stream into tokens, frames and ordered sets
  class padl_line_decoder;
    padl_lane_aligner lanes[2];
    padl_line_event events[$];
    stripe_t stripes[$];
    int role[4];
    int role_tc[4];
    int role_op[4];

    bit in_burst;
    longint stripe_count;
    int preamble_len;
    int preamble_stripe;
    bit in_preamble;
    int sos_interval;
    longint last_sos;
    bit sos_interval_changed;
    bit replay_starting;
    bit sos_late;
    bit tolerant;
    string held_error;

    bit in_frame;
    int remaining;
    bit frame_tc;
    bit [4:0] frame_seq;
    int frame_len;
    bit [15:0] frame_crc;
    bit [63:0] frame_words[$];
    longint frame_stripe;
    int frame_position;

    function new();
      lanes[0] = new(0);
      lanes[1] = new(1);
      preamble_len = 512;
      sos_interval = 256;
      restart();
    endfunction

    function void restart();
      lanes[0].restart(0);
      lanes[1].restart(0);
      stripes.delete();
      in_burst = 0;
      stripe_count = 0;
      in_preamble = 0;
      last_sos = -1;
      sos_interval_changed = 0;
      replay_starting = 0;
      sos_late = 0;
      in_frame = 0;
      tolerant = 0;
      held_error = "";
    endfunction

    // a reset cut the burst: whatever is left of it is dropped quietly until a whole preamble
    // has been seen again
    function void abandon();
      tolerant = 1;
      hunt_again();
    endfunction

    function void hunt_again();
      lanes[0].hunt();
      lanes[1].hunt();
      in_burst = 0;
      in_preamble = 0;
      last_sos = -1;
      in_frame = 0;
    endfunction

    // an SOS is due at the first frame boundary once the interval has passed
    function bit sos_due();
      return last_sos >= 0 && !sos_interval_changed && stripe_count - last_sos >= sos_interval;
    endfunction

    function void set_sos_interval(int value);
      sos_interval = value;
      sos_interval_changed = 1;
    endfunction

    function void error(string message);
      padl_line_event event_item;
      if (tolerant) begin
        hunt_again();
        return;
      end
      event_item = new();
      event_item.kind = EV_ERROR;
      event_item.stripe = stripe_count;
      event_item.message = message;
      events.push_back(event_item);
    endfunction

    function void post(int kind, int position, bit [63:0] word);
      padl_line_event event_item = new();
      event_item.kind = kind;
      event_item.stripe = stripe_count;
      event_item.position = position;
      event_item.word = word;
      event_item.token_type = word[63:60];
      event_item.op = word[59:56];
      event_item.tc = word[56];
      event_item.seq = word[52:48];
      event_item.seq1 = word[44:40];
      event_item.credit = word[39:32];
      event_item.tag = word[55:48];
      event_item.mode = word[41:40];
      events.push_back(event_item);
    endfunction

    // returns 1 when a stripe was completed; the stripe and its word roles are then current
    function bit push(int lane, bit [31:0] data);
      lanes[lane].push(data);
      if (lanes[0].blocks.size() == 0 || lanes[1].blocks.size() == 0) return 0;
      decode_stripe(lanes[0].blocks.pop_front(), lanes[1].blocks.pop_front());
      return 1;
    endfunction

    function int os_kind(lane_block_t block, int lane);
      bit [7:0] kind = block.word_a[63:56];
      if (block.header != HEADER_OS) return -1;
      if (kind != OS_SOS && kind != OS_RSS && kind != OS_EOB) return -1;
      if (block.word_a != os_word_a(kind, lane) || block.word_b != os_word_b(kind)) return -1;
      return kind;
    endfunction

    function void decode_stripe(lane_block_t block0, lane_block_t block1);
      stripe_t stripe;
      int kind0 = os_kind(block0, 0);
      int kind1 = os_kind(block1, 1);

      stripe.word0 = block0.word_a;
      stripe.word1 = block0.word_b;
      stripe.word2 = block1.word_a;
      stripe.word3 = block1.word_b;
      stripe.position0 = block0.position;
      stripe.position1 = block1.position;
      stripe.index = stripe_count;
      for (int k = 0; k < 4; k++) begin
        role[k] = ROLE_NONE;
        role_tc[k] = 0;
        role_op[k] = 0;
      end

      if (block0.header == HEADER_DATA && block1.header == HEADER_DATA) stripe.kind = STRIPE_DATA;
      else if (kind0 >= 0 && kind0 == kind1) begin
        case (kind0)
          OS_SOS: stripe.kind = STRIPE_SOS;
          OS_RSS: stripe.kind = STRIPE_RSS;
          default: stripe.kind = STRIPE_EOB;
        endcase
        for (int k = 0; k < 4; k++) role[k] = ROLE_OS;
      end else stripe.kind = STRIPE_BAD;
      stripes.push_back(stripe);

      // a frame cut by a NAC ends with the IDLE that closes its stripe, then an RSS
      if (held_error != "") begin
        if (stripe.kind == STRIPE_RSS) post(EV_CUT, frame_position, make_sof(frame_tc, frame_seq, frame_len));
        else error(held_error);
        held_error = "";
      end

      if (!in_burst) begin
        if (stripe.kind != STRIPE_SOS) error("first stripe of a burst is not an SOS on both lanes");
        in_burst = 1;
        in_preamble = 1;
        preamble_stripe = 15;
        last_sos = stripe_count;
        sos_interval_changed = 0;
        sos_late = 0;
        stripe_count++;
        return;
      end

      if (in_preamble) begin
        preamble_stripe++;
        if (preamble_stripe >= preamble_len) begin
          in_preamble = 0;
          tolerant = 0;
          post(EV_PREAMBLE_DONE, 0, 64'h0);
        end else begin
          if (preamble_stripe % 16 == 15) begin
            if (stripe.kind != STRIPE_SOS) error($sformatf("preamble stripe %0d is not an SOS", preamble_stripe));
            last_sos = stripe_count;
          end else if (stripe.kind != STRIPE_DATA || stripe.word0 != make_idle() || stripe.word1 != make_idle()
                       || stripe.word2 != make_idle() || stripe.word3 != make_idle()) begin
            error($sformatf("preamble stripe %0d is not four IDLE tokens", preamble_stripe));
          end
          for (int k = 0; k < 4; k++) if (stripe.kind == STRIPE_DATA) role[k] = ROLE_TOKEN;
          stripe_count++;
          return;
        end
      end

      case (stripe.kind)
        STRIPE_DATA: begin
          // the transmitter may already have begun the stripe at the boundary, so one stripe is let pass
          if (sos_due() && !in_frame && !replay_starting) begin
            if (sos_late)
              error($sformatf("no SOS at a frame boundary %0d stripes after the previous one, interval %0d",
                              stripe_count - last_sos, sos_interval));
            sos_late = 1;
          end
          replay_starting = 0;
          parse_word(stripe.word0, 0);
          parse_word(stripe.word1, 1);
          parse_word(stripe.word2, 2);
          parse_word(stripe.word3, 3);
        end
        STRIPE_SOS: begin
          if (in_frame) error("SOS inside a frame");
          if (last_sos >= 0 && !sos_interval_changed) begin
            longint gap = stripe_count - last_sos;
            if (gap < sos_interval || gap > sos_interval + 16)
              error($sformatf("SOS %0d stripes after the previous one, interval %0d", gap, sos_interval));
          end
          last_sos = stripe_count;
          sos_interval_changed = 0;
          sos_late = 0;
          in_frame = 0;
          post(EV_SOS, 0, stripe.word0);
        end
        STRIPE_RSS: begin
          if (in_frame) post(EV_CUT, frame_position, make_sof(frame_tc, frame_seq, frame_len));
          in_frame = 0;
          replay_starting = 1;
          post(EV_RSS, 0, stripe.word0);
        end
        STRIPE_EOB: begin
          if (in_frame) error("EOB inside a frame");
          in_frame = 0;
          post(EV_EOB, 0, stripe.word0);
          lanes[0].hunt();
          lanes[1].hunt();
          in_burst = 0;
        end
        default: begin
          error($sformatf("bad block on the line, headers %b %b", block0.header, block1.header));
          in_frame = 0;
        end
      endcase
      stripe_count++;
    endfunction

    function void parse_word(bit [63:0] word, int position);
      if (in_frame) begin
        role_tc[position] = frame_tc;
        if (remaining > 0) begin
          role[position] = ROLE_PAYLOAD;
          frame_words.push_back(word);
          frame_crc = crc16_word(frame_crc, word);
          remaining--;
        end else begin
          role[position] = ROLE_EOF;
          in_frame = 0;
          if (word != make_eof(frame_tc, frame_seq, frame_crc)) begin
            held_error = $sformatf("bad EOF %h for tc %0d seq %0d", word, frame_tc, frame_seq);
          end else begin
            padl_line_event event_item = new();
            event_item.kind = EV_FRAME;
            event_item.stripe = frame_stripe;
            event_item.position = frame_position;
            event_item.tc = frame_tc;
            event_item.seq = frame_seq;
            event_item.len = frame_len;
            event_item.word = word;
            event_item.payload = frame_words;
            events.push_back(event_item);
          end
        end
        return;
      end

      case (word[63:60])
        TYPE_SOF: begin
          int len = int'(word[37:32]);
          role[position] = ROLE_SOF;
          role_tc[position] = word[56];
          if (word != make_sof(word[56], word[52:48], len) || len < 1 || len > MAX_LEN) begin
            error($sformatf("bad SOF %h", word));
          end else begin
            in_frame = 1;
            remaining = len;
            frame_tc = word[56];
            frame_seq = word[52:48];
            frame_len = len;
            frame_crc = crc16_word(16'hFFFF, word);
            frame_words.delete();
            frame_stripe = stripe_count;
            frame_position = position;
          end
        end
        TYPE_IDLE, TYPE_AFC, TYPE_NAC, TYPE_PACP, TYPE_INIT: begin
          bit [63:0] expected;
          role[position] = ROLE_TOKEN;
          role_tc[position] = word[56];
          role_op[position] = {word[63:60], word[59:56]};
          case (word[63:60])
            TYPE_IDLE: expected = make_idle();
            TYPE_AFC: expected = make_afc(word[56], word[52:48], word[39:32]);
            TYPE_NAC: expected = make_nac(word[52:48], word[44:40]);
            TYPE_PACP: expected = make_pacp(word[59:56], word[55:48], word[41:40]);
            default: expected = (word[59:56] == RESUME_REQ || word[59:56] == RESUME_ACK) ? make_resume(word[59:56], word[55:48])
                                                                                             : make_init(word[59:56]);
          endcase
          if (word != expected) error($sformatf("malformed token %h", word));
          else post(EV_TOKEN, position, word);
        end
        default: error($sformatf("word %h of unknown type between frames", word));
      endcase
    endfunction
  endclass

  // frames accepted at net_tx, in order per traffic class; net_rx must deliver each exactly once
  class padl_scoreboard;
    bit [63:0] words[2][$];
    int lengths[2][$];
    int frames_delivered[2];

    bit receiving;
    bit receive_tc;
    int receive_count;

    // every frame since link start, for the line check
    bit [63:0] line_words[2][$];
    int line_start[2][$];
    int line_lengths[2][$];
    int line_next[2];
    int credits_consumed[2];
    int credit_limit[2];
    bit credit_known[2];

    function new();
      clear();
    endfunction

    function void clear();
      for (int tc = 0; tc < 2; tc++) begin
        words[tc].delete();
        lengths[tc].delete();
        line_words[tc].delete();
        line_start[tc].delete();
        line_lengths[tc].delete();
        line_next[tc] = 0;
        credits_consumed[tc] = 0;
        credit_limit[tc] = 0;
        credit_known[tc] = 0;
      end
      receiving = 0;
    endfunction

    function void add_frame(bit tc, bit [63:0] frame[$]);
      foreach (frame[i]) words[tc].push_back(frame[i]);
      lengths[tc].push_back(frame.size());
      line_start[tc].push_back(line_words[tc].size());
      line_lengths[tc].push_back(frame.size());
      foreach (frame[i]) line_words[tc].push_back(frame[i]);
    endfunction

    function int pending(int tc);
      return lengths[tc].size();
    endfunction

    // one net_rx transfer; returns an empty string when it is the expected word
    function string receive(bit tc, bit [63:0] data, bit sof, bit eof);
      if (sof) begin
        if (receiving) return "SOF inside a frame";
        receiving = 1;
        receive_tc = tc;
        receive_count = 0;
      end else if (!receiving) return "word outside a frame";
      if (tc != receive_tc) return "traffic class changed inside a frame";
      if (lengths[tc].size() == 0) return $sformatf("unexpected frame of tc %0d", tc);
      if (words[tc].size() == 0 || words[tc][0] != data)
        return $sformatf("tc %0d frame %0d word %0d is %h, expected %h", tc, frames_delivered[tc],
                         receive_count, data, (words[tc].size() != 0) ? words[tc][0] : 64'h0);
      void'(words[tc].pop_front());
      receive_count++;
      if (eof != (receive_count == lengths[tc][0]))
        return $sformatf("tc %0d frame %0d ends after %0d words, expected %0d", tc, frames_delivered[tc],
                         receive_count, lengths[tc][0]);
      if (eof) begin
        void'(lengths[tc].pop_front());
        frames_delivered[tc]++;
        receiving = 0;
      end
      return "";
    endfunction

    // a frame on the transmit line: the next new frame of its class, or a replay of an
    // unacknowledged one
    function string line_frame(bit tc, bit [4:0] seq, bit [63:0] payload[$], output bit first);
      int index = -1;
      first = 0;
      if (line_next[tc] < line_lengths[tc].size() && seq == line_next[tc][4:0]) begin
        index = line_next[tc];
        first = 1;
      end else begin
        for (int k = line_next[tc] - 1; k >= 0 && k >= line_next[tc] - 16; k--) begin
          if (k[4:0] == seq) begin
            index = k;
            break;
          end
        end
      end
      if (index < 0) return $sformatf("tc %0d frame with seq %0d was never queued", tc, seq);
      if (payload.size() != line_lengths[tc][index]) begin
        int owner = -1;
        foreach (line_start[tc][k]) if (line_words[tc][line_start[tc][k]] == payload[0]) owner = k;
        return $sformatf("tc %0d seq %0d (frame %0d of the class) carries %0d words, expected %0d; its first word is that of frame %0d",
                         tc, seq, index, payload.size(), line_lengths[tc][index], owner);
      end
      foreach (payload[i]) begin
        if (payload[i] != line_words[tc][line_start[tc][index] + i]) begin
          int owner = -1;
          foreach (line_start[tc][k]) if (line_words[tc][line_start[tc][k]] == payload[0]) owner = k;
          return $sformatf("tc %0d seq %0d (frame %0d of the class) word %0d is %h, expected %h; its first word is that of frame %0d",
                           tc, seq, index, i, payload[i], line_words[tc][line_start[tc][index] + i], owner);
        end
      end
      if (first) begin
        int need = credits_for(payload.size());
        int available = (credit_limit[tc] - credits_consumed[tc]) & 8'hFF;
        if (!credit_known[tc] || available < need || available > 128)
          return $sformatf("tc %0d seq %0d sent with %0d credits free, needs %0d", tc, seq,
                           credit_known[tc] ? available : 0, need);
        credits_consumed[tc] = (credits_consumed[tc] + need) & 8'hFF;
        line_next[tc]++;
      end
      return "";
    endfunction

    function void line_afc(bit tc, bit [7:0] credit);
      credit_limit[tc] = credit;
      credit_known[tc] = 1;
    endfunction
  endclass

endpackage
