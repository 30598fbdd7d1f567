module padl_phy_model (
  input  wire        core_clk,
  input  wire        phy_tx_burst,
  input  wire [1:0]  tx_mode,
  input  wire [1:0]  rx_mode,
  output reg         tx_clk,
  input  wire        tx_clk_out0,
  input  wire        tx_clk_out1,
  input  wire [31:0] tx_data0,
  input  wire [31:0] tx_data1,
  output reg         rx_clk0,
  output reg         rx_clk1,
  output reg  [31:0] rx_data0,
  output reg  [31:0] rx_data1
);

  import padl_ref_pkg::*;

  localparam real LANE_PERIOD_NS = 1.372;
  localparam real HALF_PERIOD_NS = 0.686;
  localparam real DATA_DELAY_NS = 0.400;
  localparam real START_DELAY_NS = 3.0;
  localparam int STOP_CYCLES = 24;
  localparam int TAIL_CYCLES = 20;

  // the loop delay must cover a whole block, so that a block can be corrupted after it is decoded
  localparam int BASE_DELAY_BITS = 224;

  typedef struct {
    int role;
    int token_type;
    int op;
    int tc;
    int position;
    int bit_index;
    bit header;
    int lane;
    int skip;
  } inject_rule_t;

  padl_line_decoder decoder;

  // set by the bench, taken at the start of each burst
  int skew_bits[2] = '{default: 0};
  real skew_fraction[2] = '{default: 0};
  int offset_bits = 0;

  // first rising edge of each receive clock after the burst start, which itself follows a core_clk edge
  real rx_phase_ns[2] = '{0.310, 0.830};

  // a far end that answers nothing, as a peer in hibernate
  bit far_silent = 0;

  int delay_bits[2] = '{default: 0};
  bit [31:0] line_words[2][$];
  longint tx_cycles = 0;
  bit tx_running = 0;
  bit rx_running[2] = '{default: 0};
  bit rx_in_burst[2] = '{default: 0};
  bit rx_delivered[2] = '{default: 1};
  longint eob_end[2] = '{default: 0};
  realtime eob_time = 0;
  int tx_clock_edges = 0;
  int rx_clock_edges[2] = '{default: 0};

  // tokens rewritten on the line, each a whole word with a good CRC
  localparam int FORGE_NONE = 0;
  localparam int FORGE_STALE_NAC = 1;
  localparam int FORGE_NAC_AFTER_AFC = 2;
  localparam int FORGE_NAC_NEXT_STRIPE = 3;
  localparam int FORGE_EOB_IN_FRAME = 4;
  localparam int FORGE_AFC_LOST = 5;

  int forge_mode = FORGE_NONE;
  int forge_afc_position = -1;
  int forge_tc = 0;
  int forge_count = 0;
  bit forge_armed = 0;
  bit [4:0] forge_ack[2];
  longint forge_stripe = 0;
  bit [4:0] afc_seq[2] = '{default: 5'd31};

  inject_rule_t rules[$];
  int injected_count = 0;
  int late_injections = 0;
  bit verbose = 0;
  bit trace_stripes = 0;
  initial trace_stripes = $test$plusargs("stripes");

  initial begin
    decoder = new();
    skew_bits = '{0, 0};
    skew_fraction = '{0.0, 0.0};
    offset_bits = 0;
    rx_phase_ns = '{0.310, 0.830};
    rx_in_burst = '{0, 0};
    rx_running = '{0, 0};
  end

  task automatic add_rule(input int role, input int token_type, input int op, input int tc, input int position,
                          input int bit_index, input bit header, input int lane, input int skip);
    inject_rule_t rule;
    rule.role = role;
    rule.token_type = token_type;
    rule.op = op;
    rule.tc = tc;
    rule.position = position;
    rule.bit_index = bit_index;
    rule.header = header;
    rule.lane = lane;
    rule.skip = skip;
    rules.push_back(rule);
  endtask

  task automatic clear_rules();
    rules.delete();
  endtask

  // bit 32*k+i of the lane stream is tx_data[i] of lane cycle k
  function automatic bit [31:0] stream_bits(int lane, longint position);
    bit [63:0] pair;
    longint index;
    int shift;
    if (position <= -32) return 32'h0;
    index = (position < 0) ? -1 : position / 32;
    shift = int'(position - index * 32);
    pair[31:0] = (index >= 0 && index < line_words[lane].size()) ? line_words[lane][index] : 32'h0;
    pair[63:32] = (index + 1 >= 0 && index + 1 < line_words[lane].size()) ? line_words[lane][index + 1] : 32'h0;
    return pair[shift +: 32];
  endfunction

  function automatic void flip_bit(int lane, longint position);
    longint index = position / 32;
    longint read_position = 32 * longint'(rx_clock_edges[lane]) - delay_bits[lane];
    if (position < read_position || index >= line_words[lane].size()) begin
      late_injections++;
      return;
    end
    line_words[lane][index][position % 32] = ~line_words[lane][index][position % 32];
  endfunction

  function automatic bit rule_matches(inject_rule_t rule, stripe_t stripe, output int position);
    position = -1;
    if (rule.header) begin
      if (stripe.kind != STRIPE_DATA) return 0;
      position = rule.lane * 2;
      return 1;
    end
    for (int k = 0; k < 4; k++) begin
      if (decoder.role[k] != rule.role) continue;
      if (rule.position >= 0 && k != rule.position) continue;
      if (rule.tc >= 0 && decoder.role_tc[k] != rule.tc) continue;
      if (rule.role == ROLE_TOKEN && rule.token_type >= 0 && decoder.role_op[k][7:4] != rule.token_type) continue;
      if (rule.role == ROLE_TOKEN && rule.op >= 0 && decoder.role_op[k][3:0] != rule.op) continue;
      position = k;
      return 1;
    end
    return 0;
  endfunction

  function automatic void inject(stripe_t stripe);
    int position;
    for (int r = 0; r < rules.size(); r++) begin
      if (!rule_matches(rules[r], stripe, position)) continue;
      if (rules[r].skip > 0) begin
        rules[r].skip--;
        continue;
      end
      if (rules[r].header) begin
        flip_bit(rules[r].lane, (rules[r].lane == 0) ? stripe.position0 : stripe.position1);
      end else begin
        longint base = (position < 2) ? stripe.position0 : stripe.position1;
        flip_bit(position / 2, base + 2 + (position % 2) * 64 + rules[r].bit_index);
        for (int e = decoder.events.size() - 1; e >= 0; e--) begin
          if (decoder.events[e].stripe != stripe.index) break;
          if (decoder.events[e].kind == EV_TOKEN && decoder.events[e].position == position)
            decoder.events[e].corrupted = 1;
        end
      end
      if (verbose)
        $display("[%0.1f ns] error injected in stripe %0d, %s, bit %0d", $realtime / 1ns, stripe.index,
                 rules[r].header ? $sformatf("sync header of lane %0d", rules[r].lane) : $sformatf("word %0d", position),
                 rules[r].bit_index);
      injected_count++;
      rules.delete(r);
      return;
    end
  endfunction

  function automatic void flip_word(int lane, longint position, bit [63:0] mask);
    for (int i = 0; i < 64; i++) if (mask[i]) flip_bit(lane, position + i);
  endfunction

  function automatic void overwrite_block(int lane, longint position, bit [129:0] block);
    bit [129:0] current;
    for (int i = 0; i < 130; i += 32) begin
      bit [31:0] bits = stream_bits(lane, position + i);
      for (int j = 0; j < 32 && i + j < 130; j++) current[i + j] = bits[j];
    end
    for (int i = 0; i < 130; i++) if (current[i] != block[i]) flip_bit(lane, position + i);
  endfunction

  function automatic bit [63:0] stripe_word(stripe_t stripe, int position);
    case (position)
      0: return stripe.word0;
      1: return stripe.word1;
      2: return stripe.word2;
      default: return stripe.word3;
    endcase
  endfunction

  // the receiver descrambles additively, so a word is replaced by flipping the bits that differ
  function automatic void forge_nac(stripe_t stripe, int position);
    bit [63:0] word = make_nac(forge_ack[0], forge_ack[1]);
    longint base = (position < 2) ? stripe.position0 : stripe.position1;
    flip_word(position / 2, base + 2 + (position % 2) * 64, word ^ stripe_word(stripe, position));
    for (int e = decoder.events.size() - 1; e >= 0; e--) begin
      if (decoder.events[e].stripe != stripe.index) break;
      if (decoder.events[e].kind == EV_TOKEN && decoder.events[e].position == position) begin
        decoder.events[e].word = word;
        decoder.events[e].token_type = TYPE_NAC;
        decoder.events[e].seq = forge_ack[0];
        decoder.events[e].seq1 = forge_ack[1];
        decoder.events[e].forged = 1;
      end
    end
    if (verbose)
      $display("[%0.1f ns] NAC %0d %0d forged in stripe %0d word %0d", $realtime / 1ns, forge_ack[0], forge_ack[1],
               stripe.index, position);
    forge_count++;
    forge_mode = FORGE_NONE;
    forge_armed = 0;
  endfunction

  function automatic bit is_token(int position, bit [3:0] token_type);
    return decoder.role[position] == ROLE_TOKEN && decoder.role_op[position][7:4] == token_type;
  endfunction

  function automatic void forge(stripe_t stripe);
    int afc = -1;
    if (forge_mode == FORGE_NONE || stripe.kind != STRIPE_DATA) begin
      forge_armed = 0;
      return;
    end

    // an AFC of one class replaced by an IDLE token, so the receiver sees no error and sends no NAC
    if (forge_mode == FORGE_AFC_LOST) begin
      for (int k = 0; k < 4; k++) begin
        if (!is_token(k, TYPE_AFC) || decoder.role_tc[k] != forge_tc) continue;
        flip_word(k / 2, ((k < 2) ? stripe.position0 : stripe.position1) + 2 + (k % 2) * 64,
                  make_idle() ^ stripe_word(stripe, k));
        for (int e = decoder.events.size() - 1; e >= 0; e--) begin
          if (decoder.events[e].stripe != stripe.index) break;
          if (decoder.events[e].kind == EV_TOKEN && decoder.events[e].position == k) decoder.events[e].corrupted = 1;
        end
        if (verbose) $display("[%0.1f ns] AFC of tc %0d removed in stripe %0d word %0d", $realtime / 1ns, forge_tc,
                              stripe.index, k);
        forge_count++;
        forge_mode = FORGE_NONE;
        return;
      end
      return;
    end

    // an EOB stripe in place of a stripe that holds payload
    if (forge_mode == FORGE_EOB_IN_FRAME) begin
      if (decoder.role[0] != ROLE_PAYLOAD) return;
      overwrite_block(0, stripe.position0, os_block(OS_EOB, 0));
      overwrite_block(1, stripe.position1, os_block(OS_EOB, 1));
      if (verbose) $display("[%0.1f ns] EOB forged in stripe %0d", $realtime / 1ns, stripe.index);
      forge_count++;
      forge_mode = FORGE_NONE;
      return;
    end

    if (forge_armed && stripe.index == forge_stripe + 1 && is_token(0, TYPE_IDLE)) begin
      forge_nac(stripe, 0);
      return;
    end
    forge_armed = 0;

    for (int k = 0; k < 4; k++) begin
      if (!is_token(k, TYPE_AFC)) continue;
      if (forge_afc_position >= 0 && k != forge_afc_position) continue;
      if (forge_mode == FORGE_STALE_NAC && (decoder.role_tc[k] != 0 || stripe_word(stripe, k)[52:48] == afc_seq[0])) continue;
      afc = k;
      break;
    end
    if (afc >= 0) begin
      bit tc = decoder.role_tc[afc];
      bit [4:0] seq = stripe_word(stripe, afc)[52:48];
      forge_ack = afc_seq;
      if (forge_mode != FORGE_STALE_NAC) forge_ack[tc] = seq;
      if (forge_mode == FORGE_NAC_NEXT_STRIPE && afc == 3) begin
        forge_armed = 1;
        forge_stripe = stripe.index;
      end else begin
        for (int k = afc + 1; k < 4; k++) begin
          if (!is_token(k, TYPE_IDLE)) continue;
          if (forge_mode == FORGE_NAC_AFTER_AFC && k != afc + 1) continue;
          forge_nac(stripe, k);
          break;
        end
      end
    end
  endfunction

  // acknowledgements as the receiver has sent them, for forged NACs that free nothing new
  function automatic void track_afc(stripe_t stripe);
    for (int k = 0; k < 4; k++) begin
      if (is_token(k, TYPE_AFC)) afc_seq[decoder.role_tc[k]] = stripe_word(stripe, k)[52:48];
      if (is_token(k, TYPE_INIT) && decoder.role_op[k][3:0] == INIT_REQ) afc_seq = '{5'd31, 5'd31};
    end
  endfunction

  function automatic void capture(int lane, bit [31:0] data);
    longint index = tx_cycles - 1;
    if (!tx_running || index < 0) return;
    while (longint'(line_words[lane].size()) < index) push_word(lane, 32'h0);
    if (longint'(line_words[lane].size()) == index) push_word(lane, data);
  endfunction

  // line bounds that the bench asserts on every burst
  localparam int SOS_LATE_STRIPES = 1;
  localparam int CUT_EXTRA_NACS = 1;
  localparam int CUT_REPLAYS = 2;
  localparam int CUT_WATCH_STRIPES = 4096;

  typedef struct {
    bit tc;
    bit [4:0] seq;
    int sends;
    int nacs;
    int marks;
    longint opened;
  } cut_watch_t;

  bit cut_check = 1;
  cut_watch_t cut_watches[$];
  int corrupted_seen = 0;
  int timer_rewinds = 0;
  int cuts_judged = 0;
  int cuts_with_nac = 0;
  int sos_late = 0;
  bit nac_since_rss = 0;
  longint stripes_seen = 0;
  int sos_state = 0;
  longint sos_deadline = 0;
  bit sos_reported = 0;
  bit previous_rss = 0;

  function automatic void line_error(string message);
    padl_line_event event_item = new();
    event_item.kind = EV_ERROR;
    event_item.stripe = decoder.stripe_count;
    event_item.message = message;
    decoder.events.push_back(event_item);
  endfunction

  // SOS spacing: with no frame open where the SOS is due, the SOS comes in that stripe or the next;
  // with a frame open there, or starting in its first word, it comes at most two stripes after the
  // stripe of that frame's EOF; an RSS adds one stripe, and a replayed frame after it counts as open
  localparam int SOS_NONE = 0;
  localparam int SOS_OPEN = 1;
  localparam int SOS_DEADLINE = 2;

  function automatic void check_sos(stripe_t stripe, bit open_before);
    bit running = (decoder.in_burst || stripe.kind == STRIPE_EOB) && !decoder.in_preamble && !decoder.tolerant;
    bit due = running && !decoder.sos_interval_changed && decoder.last_sos >= 0
              && stripe.index - decoder.last_sos >= decoder.sos_interval;
    bit starts_frame = stripe.kind == STRIPE_DATA && decoder.role[0] == ROLE_SOF;
    bit has_eof = 0;

    if (stripe.kind == STRIPE_SOS && sos_state == SOS_DEADLINE && stripe.index == sos_deadline) sos_late++;
    if (stripe.kind == STRIPE_SOS || !due) begin
      sos_state = SOS_NONE;
      sos_reported = 0;
      previous_rss = 0;
      return;
    end
    for (int k = 0; k < 4; k++) if (stripe.kind == STRIPE_DATA && decoder.role[k] == ROLE_EOF) has_eof = 1;

    if (sos_state == SOS_NONE) begin
      if (open_before || starts_frame) sos_state = SOS_OPEN;
      else begin
        sos_state = SOS_DEADLINE;
        sos_deadline = stripe.index + SOS_LATE_STRIPES;
      end
    end else if (previous_rss) begin
      if (starts_frame) sos_state = SOS_OPEN;
      else if (sos_state == SOS_OPEN) begin
        sos_state = SOS_DEADLINE;
        sos_deadline = stripe.index + SOS_LATE_STRIPES;
      end
    end
    if (stripe.kind == STRIPE_RSS && sos_state == SOS_DEADLINE) sos_deadline++;
    previous_rss = (stripe.kind == STRIPE_RSS);
    if (sos_state == SOS_OPEN && has_eof) begin
      sos_state = SOS_DEADLINE;
      sos_deadline = stripe.index + 1 + SOS_LATE_STRIPES;
    end

    if (sos_state == SOS_DEADLINE && stripe.index >= sos_deadline && !sos_reported) begin
      line_error($sformatf("no SOS in stripe %0d, %0d stripes after the previous SOS with an interval of %0d",
                           stripe.index, stripe.index - decoder.last_sos, decoder.sos_interval));
      sos_reported = 1;
    end
  endfunction

  // a cut frame draws at most one NAC more and is sent at most twice more before it is acknowledged;
  // a watch that sees an injected, forged or corrupted word, or a later rewind without a NAC (the
  // replay timer), is not judged
  function automatic int line_marks();
    return injected_count + forge_count + corrupted_seen + timer_rewinds;
  endfunction

  function automatic bit watch_clean(cut_watch_t watch);
    return watch.marks == line_marks();
  endfunction

  function automatic void count_send(bit tc, bit [4:0] seq);
    foreach (cut_watches[w]) begin
      if (cut_watches[w].tc != tc || cut_watches[w].seq != seq) continue;
      cut_watches[w].sends++;
      if (cut_watches[w].sends > CUT_REPLAYS && watch_clean(cut_watches[w]))
        line_error($sformatf("tc %0d seq %0d sent %0d times after it was cut", tc, seq, cut_watches[w].sends));
    end
  endfunction

  function automatic void check_cuts(int first_event);
    if (!cut_check || decoder.tolerant) begin
      cut_watches.delete();
      return;
    end
    for (int e = first_event; e < decoder.events.size(); e++) begin
      padl_line_event item = decoder.events[e];
      if (item.kind == EV_TOKEN && (item.corrupted || item.forged)) corrupted_seen++;
      case (item.kind)
        EV_FRAME: count_send(item.tc, item.seq);
        EV_RSS: begin
          if (!nac_since_rss) timer_rewinds++;
          nac_since_rss = 0;
        end
        EV_CUT: begin
          cut_watch_t watch;
          count_send(item.tc, item.seq);
          watch.tc = item.tc;
          watch.seq = item.seq;
          watch.sends = 0;
          watch.nacs = 0;
          watch.marks = line_marks() + (nac_since_rss ? 0 : 1);
          watch.opened = stripes_seen;
          cut_watches.push_back(watch);
        end
        EV_TOKEN: begin
          if (item.token_type == TYPE_NAC && !item.corrupted) nac_since_rss = 1;
          if (item.corrupted || item.forged) continue;
          if (item.token_type == TYPE_INIT) cut_watches.delete();
          if (item.token_type == TYPE_NAC) begin
            foreach (cut_watches[w]) begin
              cut_watches[w].nacs++;
              if (cut_watches[w].nacs > CUT_EXTRA_NACS && watch_clean(cut_watches[w]))
                line_error($sformatf("%0d NACs after tc %0d seq %0d was cut", cut_watches[w].nacs,
                                     cut_watches[w].tc, cut_watches[w].seq));
            end
          end
          if (item.token_type == TYPE_AFC) begin
            for (int w = cut_watches.size() - 1; w >= 0; w--) begin
              if (cut_watches[w].tc != item.tc || 5'(item.seq - cut_watches[w].seq) >= 16) continue;
              if (watch_clean(cut_watches[w])) begin
                cuts_judged++;
                if (cut_watches[w].nacs > 0) cuts_with_nac++;
              end
              cut_watches.delete(w);
            end
          end
        end
        default: ;
      endcase
    end
    for (int w = cut_watches.size() - 1; w >= 0; w--)
      if (stripes_seen - cut_watches[w].opened > CUT_WATCH_STRIPES) cut_watches.delete(w);
  endfunction

  function automatic void push_word(int lane, bit [31:0] data);
    bit open_before = decoder.in_frame;
    int first_event = decoder.events.size();
    line_words[lane].push_back(data);
    if (decoder.push(lane, data)) begin
      stripe_t stripe = decoder.stripes.pop_back();
      decoder.stripes.delete();
      if (stripe.kind == STRIPE_EOB) begin
        eob_end[0] = stripe.position0 + 130;
        eob_end[1] = stripe.position1 + 130;
        eob_time = $realtime;
      end
      if (trace_stripes)
        $display("[%0.1f ns] stripe %0d kind %0d lanes %0d %0d: %h %h %h %h", $realtime / 1ns, stripe.index, stripe.kind,
                 stripe.position0, stripe.position1, stripe.word0, stripe.word1, stripe.word2, stripe.word3);
      forge(stripe);
      inject(stripe);
      track_afc(stripe);
      stripes_seen++;
      check_sos(stripe, open_before);
      check_cuts(first_event);
    end
  endfunction

  always @(negedge tx_clk_out0) capture(0, tx_data0);
  always @(negedge tx_clk_out1) capture(1, tx_data1);

  task automatic run_tx();
    int quiet = 0;
    while (quiet < STOP_CYCLES) begin
      tx_clk = 1'b1;
      tx_cycles++;
      tx_clock_edges++;
      #(HALF_PERIOD_NS * 1ns);
      tx_clk = 1'b0;
      #(HALF_PERIOD_NS * 1ns);
      quiet = phy_tx_burst ? 0 : quiet + 1;
    end
    tx_running = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      while (longint'(line_words[lane].size()) < tx_cycles) push_word(lane, 32'h0);
    end
  endtask

  task automatic run_rx(int lane, real phase);
    longint read_position;
    #(phase * 1ns);
    rx_running[lane] = 1'b1;
    forever begin
      read_position = 32 * longint'(rx_clock_edges[lane]) - delay_bits[lane];
      if (!tx_running && read_position >= 32 * tx_cycles + 32 * TAIL_CYCLES) break;
      if (lane == 0) rx_clk0 = 1'b1;
      else rx_clk1 = 1'b1;
      rx_clock_edges[lane]++;
      #(DATA_DELAY_NS * 1ns);

      // the PHY delivers a burst only between ends in the same power mode
      rx_delivered[lane] = (tx_mode == rx_mode) && !far_silent;
      if (lane == 0) rx_data0 = rx_delivered[0] ? stream_bits(0, read_position) : 32'h0;
      else rx_data1 = rx_delivered[1] ? stream_bits(1, read_position) : 32'h0;
      if (eob_end[lane] >= 0 && read_position + 32 >= eob_end[lane]) rx_in_burst[lane] = 1'b0;
      #((HALF_PERIOD_NS - DATA_DELAY_NS) * 1ns);
      if (lane == 0) rx_clk0 = 1'b0;
      else rx_clk1 = 1'b0;
      #(HALF_PERIOD_NS * 1ns);
    end
    rx_running[lane] = 1'b0;
    rx_in_burst[lane] = 1'b0;
  endtask

  function automatic string line_summary();
    return $sformatf("%0d cut frames judged, %0d of them with a NAC after the cut, %0d SOS one stripe late",
                     cuts_judged, cuts_with_nac, sos_late);
  endfunction

  initial begin
    tx_clk = 1'b0;
    rx_clk0 = 1'b0;
    rx_clk1 = 1'b0;
    rx_data0 = 32'h0;
    rx_data1 = 32'h0;
    tx_running = 1'b0;
    #(1ns);
    forever begin
      wait (phy_tx_burst === 1'b1);
      #(START_DELAY_NS * 1ns);

      // new burst
      for (int lane = 0; lane < 2; lane++) begin
        line_words[lane].delete();
        delay_bits[lane] = BASE_DELAY_BITS + offset_bits + skew_bits[lane];
        rx_clock_edges[lane] = 0;
        eob_end[lane] = -1;
        rx_in_burst[lane] = 1'b1;
      end
      decoder.restart();
      tx_cycles = 0;
      tx_running = 1'b1;

      fork
        run_tx();
        run_rx(0, rx_phase_ns[0] + skew_fraction[0] * LANE_PERIOD_NS / 32.0);
        run_rx(1, rx_phase_ns[1] + skew_fraction[1] * LANE_PERIOD_NS / 32.0);
      join
    end
  end

endmodule
