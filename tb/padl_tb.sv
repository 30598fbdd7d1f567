module padl_tb;

  import padl_ref_pkg::*;

  localparam int DESKEW_DEPTH = 4;
  localparam real LANE_PERIOD_NS = 1.372;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BURST_IDLE = 12'h00C;
  localparam bit [11:0] REG_REPLAY_TIMEOUT = 12'h010;
  localparam bit [11:0] REG_SOS_INTERVAL = 12'h014;
  localparam bit [11:0] REG_PREAMBLE_LEN = 12'h018;
  localparam bit [11:0] REG_PACP_TIMEOUT = 12'h01C;
  localparam bit [11:0] REG_CREDIT_POLL = 12'h020;
  localparam bit [11:0] REG_ERR_COUNT = 12'h024;
  localparam bit [11:0] REG_REPLAY_COUNT = 12'h028;
  localparam bit [11:0] REG_FRAME_COUNT = 12'h02C;
  localparam bit [11:0] REG_SCRATCH = 12'h030;
  localparam bit [11:0] REG_REPLAY_LAT = 12'h034;

  localparam bit [31:0] STATUS_LOCKED0 = 32'h001;
  localparam bit [31:0] STATUS_LOCKED1 = 32'h002;
  localparam bit [31:0] STATUS_ALIGNED = 32'h004;
  localparam bit [31:0] STATUS_LINK_UP = 32'h008;
  localparam bit [31:0] STATUS_TX_BURST = 32'h010;
  localparam bit [31:0] STATUS_HIBERN8 = 32'h020;
  localparam bit [31:0] STATUS_PACP_BUSY = 32'h100;
  localparam bit [31:0] STATUS_PACP_FAIL = 32'h200;

  // ports
  reg core_clk;
  reg core_rst_n;
  reg aclk;
  reg aresetn;
  wire rx_clk0;
  wire rx_clk1;
  reg rx_rst0_n;
  reg rx_rst1_n;
  wire [31:0] rx_data0;
  wire [31:0] rx_data1;
  wire tx_clk;
  reg tx_rst_n;
  wire [31:0] tx_data0;
  wire [31:0] tx_data1;
  wire tx_clk_out0;
  wire tx_clk_out1;
  wire phy_tx_burst;
  wire [1:0] phy_pwr_mode;
  wire phy_hibern8;
  reg phy_wake;
  reg net_tx_valid;
  wire net_tx_ready;
  reg [63:0] net_tx_data;
  reg net_tx_sof;
  reg net_tx_eof;
  reg net_tx_tc;
  wire net_rx_valid;
  reg net_rx_ready;
  wire [63:0] net_rx_data;
  wire net_rx_sof;
  wire net_rx_eof;
  wire net_rx_tc;
  reg [11:0] s_axi_awaddr;
  reg s_axi_awvalid;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata;
  reg [3:0] s_axi_wstrb;
  reg s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  reg s_axi_bready;
  reg [11:0] s_axi_araddr;
  reg s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready;
  reg scan_en;
  reg scan_mode;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  padl dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_rst0_n(rx_rst0_n),
    .rx_rst1_n(rx_rst1_n),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .tx_data0(tx_data0),
    .tx_data1(tx_data1),
    .tx_clk_out0(tx_clk_out0),
    .tx_clk_out1(tx_clk_out1),
    .phy_tx_burst(phy_tx_burst),
    .phy_pwr_mode(phy_pwr_mode),
    .phy_hibern8(phy_hibern8),
    .phy_wake(phy_wake),
    .net_tx_valid(net_tx_valid),
    .net_tx_ready(net_tx_ready),
    .net_tx_data(net_tx_data),
    .net_tx_sof(net_tx_sof),
    .net_tx_eof(net_tx_eof),
    .net_tx_tc(net_tx_tc),
    .net_rx_valid(net_rx_valid),
    .net_rx_ready(net_rx_ready),
    .net_rx_data(net_rx_data),
    .net_rx_sof(net_rx_sof),
    .net_rx_eof(net_rx_eof),
    .net_rx_tc(net_rx_tc),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`ifdef PADL_PEER
  // the peer, a second block with resets of its own, and one link per direction
  reg peer_core_rst_n;
  reg peer_aresetn;
  reg peer_rx_rst0_n;
  reg peer_rx_rst1_n;
  reg peer_tx_rst_n;
  wire peer_rx_clk0;
  wire peer_rx_clk1;
  wire [31:0] peer_rx_data0;
  wire [31:0] peer_rx_data1;
  wire peer_tx_clk;
  wire [31:0] peer_tx_data0;
  wire [31:0] peer_tx_data1;
  wire peer_tx_clk_out0;
  wire peer_tx_clk_out1;
  wire peer_phy_tx_burst;
  wire [1:0] peer_phy_pwr_mode;
  wire peer_phy_hibern8;
  reg peer_net_tx_valid;
  wire peer_net_tx_ready;
  reg [63:0] peer_net_tx_data;
  reg peer_net_tx_sof;
  reg peer_net_tx_eof;
  reg peer_net_tx_tc;
  wire peer_net_rx_valid;
  reg peer_net_rx_ready;
  wire [63:0] peer_net_rx_data;
  wire peer_net_rx_sof;
  wire peer_net_rx_eof;
  wire peer_net_rx_tc;
  wire [7:0] peer_scan_out;

  padl peer (
    .core_clk(core_clk),
    .core_rst_n(peer_core_rst_n),
    .aclk(aclk),
    .aresetn(peer_aresetn),
    .rx_clk0(peer_rx_clk0),
    .rx_clk1(peer_rx_clk1),
    .rx_rst0_n(peer_rx_rst0_n),
    .rx_rst1_n(peer_rx_rst1_n),
    .rx_data0(peer_rx_data0),
    .rx_data1(peer_rx_data1),
    .tx_clk(peer_tx_clk),
    .tx_rst_n(peer_tx_rst_n),
    .tx_data0(peer_tx_data0),
    .tx_data1(peer_tx_data1),
    .tx_clk_out0(peer_tx_clk_out0),
    .tx_clk_out1(peer_tx_clk_out1),
    .phy_tx_burst(peer_phy_tx_burst),
    .phy_pwr_mode(peer_phy_pwr_mode),
    .phy_hibern8(peer_phy_hibern8),
    .phy_wake(1'b0),
    .net_tx_valid(peer_net_tx_valid),
    .net_tx_ready(peer_net_tx_ready),
    .net_tx_data(peer_net_tx_data),
    .net_tx_sof(peer_net_tx_sof),
    .net_tx_eof(peer_net_tx_eof),
    .net_tx_tc(peer_net_tx_tc),
    .net_rx_valid(peer_net_rx_valid),
    .net_rx_ready(peer_net_rx_ready),
    .net_rx_data(peer_net_rx_data),
    .net_rx_sof(peer_net_rx_sof),
    .net_rx_eof(peer_net_rx_eof),
    .net_rx_tc(peer_net_rx_tc),
    .s_axi_awaddr(12'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(peer_scan_out)
  );

  padl_phy_model u_phy (
    .core_clk(core_clk),
    .phy_tx_burst(phy_tx_burst),
    .tx_mode(phy_pwr_mode),
    .rx_mode(peer_phy_pwr_mode),
    .tx_clk(tx_clk),
    .tx_clk_out0(tx_clk_out0),
    .tx_clk_out1(tx_clk_out1),
    .tx_data0(tx_data0),
    .tx_data1(tx_data1),
    .rx_clk0(peer_rx_clk0),
    .rx_clk1(peer_rx_clk1),
    .rx_data0(peer_rx_data0),
    .rx_data1(peer_rx_data1)
  );

  padl_phy_model u_phy_back (
    .core_clk(core_clk),
    .phy_tx_burst(peer_phy_tx_burst),
    .tx_mode(peer_phy_pwr_mode),
    .rx_mode(phy_pwr_mode),
    .tx_clk(peer_tx_clk),
    .tx_clk_out0(peer_tx_clk_out0),
    .tx_clk_out1(peer_tx_clk_out1),
    .tx_data0(peer_tx_data0),
    .tx_data1(peer_tx_data1),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1)
  );

`define RX_MODEL u_phy_back
`else
  padl_phy_model u_phy (
    .core_clk(core_clk),
    .phy_tx_burst(phy_tx_burst),
    .tx_mode(phy_pwr_mode),
    .rx_mode(phy_pwr_mode),
    .tx_clk(tx_clk),
    .tx_clk_out0(tx_clk_out0),
    .tx_clk_out1(tx_clk_out1),
    .tx_data0(tx_data0),
    .tx_data1(tx_data1),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1)
  );

`define RX_MODEL u_phy
`endif

  string test_name;
  string next_test = "";
  real core_period_ns = 0;
  longint cycle = 0;
  longint limit = 0;
  int error_count = 0;
  bit finished = 0;
  padl_scoreboard scoreboard;

  // results
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime / 1ns);
    if (error_count >= 20) finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime / 1ns, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    note({"line checks: ", u_phy.line_summary()});
`ifdef PADL_PEER
    note({"line checks of the peer: ", u_phy_back.line_summary()});
`endif
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in test %s", error_count, test_name);
    $finish;
  endfunction

  // random numbers of the bench's own, so that every simulator gives the same traffic
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // clocks
  bit aclk_phase = 0;

  initial begin
    string text;
    core_period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    core_clk = 1'b0;
    aclk = 1'b0;
    aclk_phase = 1'b0;
    cycle = 0;
    forever begin
      #(core_period_ns / 2.0 * 1ns);
      core_clk = 1'b1;
      aclk_phase = ~aclk_phase;
      aclk = aclk_phase;
      #(core_period_ns / 2.0 * 1ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // reset state as the block's own synchronizers see it
  bit [1:0] core_sync = 0;
  bit [1:0] aclk_sync = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_sync <= 2'b00;
    else core_sync <= {core_sync[0], 1'b1};
  end

  always @(posedge aclk or negedge aresetn) begin
    if (!aresetn) aclk_sync <= 2'b00;
    else aclk_sync <= {aclk_sync[0], 1'b1};
  end

  // a netlist starts from random flop states, and a reset that is low from time zero only
  // clears them at the first clock edge, so port handshakes are judged once both resets
  // have seen two edges of their clocks
  int core_reset_edges = 0;
  int aclk_reset_edges = 0;
  wire resets_acted = core_reset_edges >= 2 && aclk_reset_edges >= 2;

  always @(posedge core_clk) if (!core_rst_n && core_reset_edges < 2) core_reset_edges <= core_reset_edges + 1;
  always @(posedge aclk) if (!aresetn && aclk_reset_edges < 2) aclk_reset_edges <= aclk_reset_edges + 1;

  // network transmit stream
  bit traffic_on = 0;
  int traffic_tc = 0;
  int length_min = 0;
  int length_max = 0;
  int gap_max = 0;
  int hole_percent = 0;
  int frames_left = 0;
  bit alternate_tc = 0;

  bit presenting = 0;
  bit frame_tc = 0;
  int frame_index = 0;
  bit [63:0] frame_words[$];
  int gap_count = 0;
  bit last_tc = 0;

  bit tx_measure_armed = 0;
  bit tx_measure_done = 0;
  longint tx_measure_first = 0;
  longint tx_measure_last = 0;
  longint tx_measure_words = 0;
  int tx_measure_frames[2] = '{default: 0};
  int tx_measure_used[2] = '{default: 0};
  longint tx_class_accepts[2] = '{default: 0};

  function automatic void next_frame();
    int len;
    if (alternate_tc) frame_tc = ~last_tc;
    else if (traffic_tc == 2) frame_tc = random32() % 2;
    else frame_tc = traffic_tc[0];
    last_tc = frame_tc;
    len = random_range(length_min, length_max);
    frame_words.delete();
    for (int i = 0; i < len; i++) frame_words.push_back({random32(), random32()});
    frame_index = 0;
  endfunction

  // the window of the transmit port's rate ends where the replay space or descriptors of a class
  // could first run out if no frame were acknowledged
  function automatic void tx_measure(bit tc, bit sof, bit eof);
    if (!tx_measure_armed || tx_measure_done) return;
    if (sof && (tx_measure_frames[tc] >= 16 || tx_measure_used[tc] + MAX_LEN > 512)) begin
      tx_measure_done = 1;
      return;
    end
    if (tx_measure_words == 0) tx_measure_first = cycle;
    if (verbose && tx_measure_words > 0 && cycle != tx_measure_last + 1)
      note($sformatf("net_tx stalled %0d cycles before word %0d of a tc %0d frame, with %0d frames and %0d words of the class accepted in the window",
                     cycle - tx_measure_last - 1, frame_index, tc, tx_measure_frames[tc], tx_measure_used[tc]));
    tx_measure_last = cycle;
    tx_measure_words++;
    tx_measure_used[tc]++;
    if (eof) tx_measure_frames[tc]++;
  endfunction

  always @(posedge core_clk) begin
    if (net_tx_valid && net_tx_ready) begin
      if (resets_acted && (!core_rst_n || core_sync[1] == 1'b0)) fail("net_tx accepted a word while core_clk logic is in reset");
      if (!afc_since_start[frame_tc])
        fail($sformatf("net_tx accepted a word of tc %0d before the first AFC of the class since link start", frame_tc));
      if (frame_index == 0) tx_class_accepts[frame_tc]++;
      tx_measure(net_tx_tc, net_tx_sof, net_tx_eof);
      frame_index++;
      if (frame_index == frame_words.size()) begin
        scoreboard.add_frame(frame_tc, frame_words);
        if (verbose) note($sformatf("net_tx frame tc %0d len %0d first word %h", frame_tc, frame_words.size(), frame_words[0]));
        presenting = 0;
        gap_count = (gap_max > 0) ? random_range(0, gap_max) : 0;
      end
    end

    // a core reset loses the frame in progress, and the next frame starts at once; a counted run
    // gets the lost frame back
    if (!core_rst_n) begin
      if (presenting && frames_left >= 0) frames_left++;
      presenting = 0;
    end

    if (!presenting && traffic_on && frames_left != 0) begin
      if (gap_count > 0) gap_count--;
      else begin
        next_frame();
        presenting = 1;
        if (frames_left > 0) frames_left--;
      end
    end

    if (presenting && !(hole_percent > 0 && random_range(0, 99) < hole_percent)) begin
      net_tx_valid <= 1'b1;
      net_tx_data <= frame_words[frame_index];
      net_tx_sof <= (frame_index == 0);
      net_tx_eof <= (frame_index == frame_words.size() - 1);
      net_tx_tc <= frame_tc;
    end else begin
      net_tx_valid <= 1'b0;
      net_tx_sof <= 1'b0;
      net_tx_eof <= 1'b0;
    end
  end

  // network receive stream
  localparam int SINK_HOLD = 0;
  localparam int SINK_READY = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_ONE_FRAME = 3;
  localparam int SINK_SLOW = 4;
  int sink_mode = 0;
  longint rx_words = 0;
  longint rx_frames = 0;
  longint rx_first_cycle = 0;
  longint rx_last_cycle = 0;
  longint rx_measure_words = 0;
  bit rx_measure_armed = 0;

  always @(posedge core_clk) begin
    if (net_rx_valid && net_rx_ready) begin
      string message;
      if (resets_acted && (!core_rst_n || core_sync[1] == 1'b0)) fail("net_rx delivered a word while core_clk logic is in reset");
`ifdef PADL_PEER
      message = receive_checked(1, net_rx_tc, net_rx_data, net_rx_sof, net_rx_eof);
`else
      message = scoreboard.receive(net_rx_tc, net_rx_data, net_rx_sof, net_rx_eof);
`endif
      if (message != "") fail({"net_rx: ", message});
      rx_words++;
      if (net_rx_eof) rx_frames++;
      if (rx_measure_armed) begin
        if (rx_measure_words == 0) rx_first_cycle = cycle;
        rx_last_cycle = cycle;
        rx_measure_words++;
      end
      if (sink_mode == SINK_ONE_FRAME && net_rx_eof) sink_mode = SINK_HOLD;
    end
    case (sink_mode)
      SINK_HOLD: net_rx_ready <= 1'b0;
      SINK_READY, SINK_ONE_FRAME: net_rx_ready <= 1'b1;
      SINK_SLOW: net_rx_ready <= (random_range(0, 99) < 40);
      default: net_rx_ready <= (random_range(0, 99) < 70);
    endcase
  end

  // line monitor
  longint line_payload_words = 0;
  longint line_frames = 0;
  longint line_first_frames = 0;
  longint line_replayed_frames = 0;
  longint line_tokens[8] = '{default: 0};
  longint line_rss = 0;
  longint line_preambles = 0;
  longint nac_count = 0;
  longint nac_corrupted = 0;
  longint nac_forged = 0;
  longint line_sos = 0;
  longint sos_last_cycle = 0;
  bit replay_head_pending = 0;
  bit replay_head_first = 0;
  bit [4:0] replay_head_seq = 0;
  int nac_last_position = 0;
  longint nac_last_cycle = 0;
  longint rss_last_cycle = 0;
  longint afc_corrupted = 0;
  longint afc_last_cycle = 0;
  int afc_last_seq[2] = '{default: 0};
  int afc_seen[2] = '{default: 0};
  bit afc_since_start[2] = '{default: 0};
  int first_seq_last[2] = '{default: 0};
  bit [3:0] pacp_ops[$];
  bit [7:0] pacp_tags[$];
  bit [1:0] pacp_modes[$];

  // the last frame on the line ahead of each EOB
  longint line_eobs = 0;
  bit eof_in_burst = 0;
  longint eof_stripe = 0;
  int eof_word = 0;
  bit eof_tc = 0;
  int eof_index = -1;
  longint eob_gap = -1;
  bit eob_tc = 0;
  int eob_index = -1;
  int eob_word = 0;

  bit verbose = 0;

  function automatic void trace_event(string line, padl_line_event item);
    string text;
    case (item.kind)
      EV_FRAME: text = $sformatf("frame tc %0d seq %0d len %0d", item.tc, item.seq, item.len);
      EV_TOKEN: begin
        if (item.token_type == TYPE_IDLE) return;
        text = $sformatf("token %h in word %0d%s", item.word, item.position, item.corrupted ? ", corrupted" : "");
      end
      EV_CUT: text = "frame cut by RSS";
      EV_SOS: text = "SOS";
      EV_RSS: text = "RSS";
      EV_EOB: text = "EOB";
      EV_PREAMBLE_DONE: text = "preamble done";
      default: return;
    endcase
    $display("[%0.1f ns] %s stripe %0d: %s", $realtime / 1ns, line, item.stripe, text);
  endfunction

  function automatic void line_event(padl_line_event item);
    if (verbose) trace_event("line", item);
    case (item.kind)
      EV_ERROR: fail({"transmit line: ", item.message});
      EV_FRAME: begin
        bit first;
        string message = scoreboard.line_frame(item.tc, item.seq, item.payload, first);
        if (message != "") fail({"transmit line: ", message});
        line_frames++;
        line_payload_words += item.len;
        if (first) begin
          line_first_frames++;
          first_seq_last[item.tc] = item.seq;
        end else line_replayed_frames++;
        if (replay_head_pending) begin
          replay_head_pending = 0;
          replay_head_first = first;
          replay_head_seq = item.seq;
        end

        // frames are packed without gaps, so the EOF stripe follows from the SOF stripe and length
        eof_in_burst = 1;
        eof_stripe = item.stripe + (item.position + item.len + 1) / 4;
        eof_word = (item.position + item.len + 1) % 4;
        eof_tc = item.tc;
        eof_index = first ? scoreboard.line_next[item.tc] - 1 : -1;
      end
      EV_TOKEN: begin
        line_tokens[item.token_type]++;
        case (item.token_type)
          TYPE_AFC: begin
            if (item.corrupted) afc_corrupted++;
            else begin
`ifdef PADL_PEER
              scoreboard_back.line_afc(item.tc, item.credit);
              peer_window = 0;
`else
              scoreboard.line_afc(item.tc, item.credit);
              afc_since_start[item.tc] = 1;
`endif
              afc_last_seq[item.tc] = item.seq;
              afc_seen[item.tc]++;
            end
            afc_last_cycle = cycle;
          end
          TYPE_NAC: begin
            nac_count++;
            if (item.corrupted) nac_corrupted++;
            if (item.forged) nac_forged++;
            nac_last_position = item.position;
            nac_last_cycle = cycle;
          end
          TYPE_PACP: begin
            pacp_ops.push_back(item.op);
            pacp_tags.push_back(item.tag);
            pacp_modes.push_back(item.mode);
          end
          default: ;
        endcase
      end
      EV_RSS: begin
        line_rss++;
        rss_last_cycle = cycle;
        replay_head_pending = 1;
      end
      EV_SOS: begin
        line_sos++;
        sos_last_cycle = cycle;
      end
      EV_EOB: begin
        eob_in_burst = 1;
        line_eobs++;
        eob_gap = eof_in_burst ? item.stripe - eof_stripe : -1;
        eob_tc = eof_tc;
        eob_index = eof_index;
        eob_word = eof_word;
        eof_in_burst = 0;
      end
      EV_PREAMBLE_DONE: begin
        line_preambles++;
        eof_in_burst = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void drain_line_events();
    while (u_phy.decoder.events.size() > 0) line_event(u_phy.decoder.events.pop_front());
  endfunction

  // each lane sends 16 zero lane cycles behind the EOB before it reports, and the request falls once
  // both reports have crossed into core_clk, about 30 ns in all
  localparam real EOB_DRAIN_LIMIT_NS = 60.0;

  // each lane reports a fixed number of lane cycles after its EOB and the report crosses on two
  // flops, so the delay may differ between bursts by one core cycle of crossing phase and no more
  real drain_low_ns = 0;
  real drain_high_ns = 0;
  longint drain_count = 0;

  function automatic void check_burst_end();
    real drain_ns = ($realtime - u_phy.eob_time) / 1ns;
    if (verbose) note($sformatf("phy_tx_burst fell %0.3f ns after the EOB stripe left both lanes", drain_ns));
    if (drain_ns > EOB_DRAIN_LIMIT_NS)
      fail($sformatf("phy_tx_burst fell %0.1f ns after the EOB stripe left both lanes", drain_ns));

    if (drain_count == 0 || drain_ns < drain_low_ns) drain_low_ns = drain_ns;
    if (drain_count == 0 || drain_ns > drain_high_ns) drain_high_ns = drain_ns;
    drain_count++;
    if (drain_high_ns - drain_low_ns > core_period_ns + 0.01)
      fail($sformatf("burst end %0d: phy_tx_burst falls %0.3f to %0.3f ns after the EOB stripe, more than one core cycle apart",
                     drain_count, drain_low_ns, drain_high_ns));
    for (int lane = 0; lane < 2; lane++) begin
      if (32 * u_phy.tx_cycles < u_phy.eob_end[lane] + 16 * 32)
        fail($sformatf("phy_tx_burst fell %0d bits after the EOB on lane %0d, before 16 lane cycles of zeros",
                       32 * u_phy.tx_cycles - u_phy.eob_end[lane], lane));
      for (int k = 0; k < 16; k++) begin
        if (u_phy.stream_bits(lane, u_phy.eob_end[lane] + 32 * k) != 32'h0) begin
          fail($sformatf("lane %0d sends %h in lane cycle %0d after the EOB", lane,
                         u_phy.stream_bits(lane, u_phy.eob_end[lane] + 32 * k), k));
          break;
        end
      end
    end
  endfunction

  // burst and power-mode rules
  bit eob_in_burst = 0;
  bit burst_abort_expected = 0;
  bit previous_burst = 0;
  bit [1:0] previous_mode = 0;
  bit previous_hibern8 = 0;
  bit [1:0] previous_rx_burst = 0;
  longint burst_rises = 0;
  longint burst_falls = 0;
  longint mode_changes = 0;

  // a burst that the PHY does not deliver, in another power mode, is not seen by the block
  wire [1:0] rx_burst_seen = {`RX_MODEL.rx_in_burst[1] && `RX_MODEL.rx_delivered[1],
                              `RX_MODEL.rx_in_burst[0] && `RX_MODEL.rx_delivered[0]};

  always @(posedge core_clk) begin
    drain_line_events();
    if (core_sync[1]) begin
      if (phy_tx_burst && !previous_burst) begin
        note("phy_tx_burst rises");
        burst_rises++;
        eob_in_burst = 0;
        burst_abort_expected = 0;
      end
      if (!phy_tx_burst && previous_burst) begin
        note("phy_tx_burst falls");
        burst_falls++;
        if (!eob_in_burst && !burst_abort_expected) fail("phy_tx_burst fell before an EOB was sent");
        if (eob_in_burst && !burst_abort_expected) check_burst_end();
      end
      if (phy_hibern8 && phy_tx_burst) fail("phy_tx_burst is high during hibernate");
      // the receive side is judged in the cycle before the change, because a step of the mode search
      // into the peer's mode shows the peer's running burst at once
      if (phy_pwr_mode != previous_mode || phy_hibern8 != previous_hibern8) begin
        if (phy_tx_burst || previous_burst || previous_rx_burst != 2'b00)
          fail($sformatf("power state changed to mode %0d hibern8 %0d while a burst is on (tx %0d, rx %0d%0d)",
                         phy_pwr_mode, phy_hibern8, phy_tx_burst, previous_rx_burst[0], previous_rx_burst[1]));
        if (phy_pwr_mode != previous_mode) mode_changes++;
      end
    end
    if (!core_rst_n) afc_since_start = '{0, 0};
    previous_burst = phy_tx_burst;
    previous_mode = phy_pwr_mode;
    previous_hibern8 = phy_hibern8;
    previous_rx_burst = rx_burst_seen;
  end

  // link start at the defaults, in core cycles
  localparam int LINK_START_TIMEOUT = 8192;
  localparam int PREAMBLE_CYCLES = 2854 + 20;
  localparam int STEP_CYCLES = LINK_START_TIMEOUT + 150 + 64 + PREAMBLE_CYCLES;
  localparam int LINK_START_CYCLES = PREAMBLE_CYCLES + 3 * STEP_CYCLES + PREAMBLE_CYCLES + 200;
  localparam int STAY_CYCLES = 5 * LINK_START_TIMEOUT + 150 + 64 + PREAMBLE_CYCLES;

  // mode steps of the link start: one mode up, only after 32 cycles of burst-off both ways
  bit searching = 0;
  int search_steps = 0;
  longint search_step_cycles[$];
  int burst_off_cycles = 0;
  bit [1:0] search_mode = 0;

  always @(posedge core_clk) begin
    if (searching && core_sync[1] && phy_pwr_mode != search_mode) begin
      if (phy_pwr_mode != search_mode + 2'd1)
        fail($sformatf("link start stepped from mode %0d to %0d", search_mode, phy_pwr_mode));
      if (burst_off_cycles < 32)
        fail($sformatf("link start stepped to mode %0d after %0d cycles of burst-off", phy_pwr_mode, burst_off_cycles));
      note($sformatf("link start steps to mode %0d", phy_pwr_mode));
      search_steps++;
      search_step_cycles.push_back(cycle);
    end
    search_mode = phy_pwr_mode;
    burst_off_cycles = (phy_tx_burst || rx_burst_seen != 2'b00) ? 0 : burst_off_cycles + 1;
  end

  // transmit wake-up from idle
  bit wake_watch = 0;
  int wake_age = -1;

  always @(posedge core_clk) begin
    if (wake_watch) begin
      if (wake_age < 0 && net_tx_valid) wake_age = 0;
      if (wake_age < 0) begin
        if (net_tx_ready) fail("net_tx_ready is high while the transmit side is idle");
      end else begin
        if (wake_age < 2 && net_tx_ready)
          fail($sformatf("net_tx_ready is high in cycle n + %0d after a word offered in idle in cycle n", wake_age));
        if (wake_age == 2) begin
          if (!net_tx_ready) fail("net_tx_ready is low in cycle n + 2 after a word offered in idle in cycle n");
          wake_watch = 0;
        end
        wake_age++;
      end
    end else wake_age = -1;
  end

  // a transmit reset holds the lane outputs at 0 once it has reached the lane flops
  int tx_reset_cycles = 0;

  always @(posedge tx_clk) begin
    if (!tx_rst_n) tx_reset_cycles++;
    else tx_reset_cycles = 0;
    if (tx_reset_cycles > 2 && (tx_data0 != 32'h0 || tx_data1 != 32'h0)) fail("tx_data is not 0 during tx_rst_n");
  end

  always @(posedge tx_clk_out0 or posedge tx_clk_out1) begin
    if (tx_reset_cycles > 2) fail("a forwarded clock runs during tx_rst_n");
  end

  // The AXI4-Lite channels are driven from always blocks, so that every change lands after the
  // edge. The tasks only post a command between edges and wait for it.
  localparam int AXI_TOGETHER = 0;
  localparam int AXI_ADDRESS_FIRST = 1;
  localparam int AXI_DATA_FIRST = 2;
  localparam int AXI_ADDRESS_ONLY = 3;

  bit write_busy = 0;
  bit [11:0] write_address = 0;
  bit [31:0] write_data = 0;
  bit [3:0] write_strobe = 0;
  int write_address_delay = 0;
  int write_data_delay = 0;
  bit write_address_done = 0;
  bit write_data_done = 0;
  bit [1:0] write_response = 0;
  bit read_busy = 0;
  bit [11:0] read_address = 0;
  bit read_address_done = 0;
  bit [31:0] read_data = 0;
  bit [1:0] read_response = 0;

  always @(posedge aclk) begin
    automatic bit handshake = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready);
    if (resets_acted && handshake && (!aresetn || aclk_sync[1] == 1'b0)) fail("AXI transfer accepted while aresetn logic is in reset");
    if (resets_acted && handshake && (!core_rst_n || core_sync[1] == 1'b0)) fail("AXI transfer accepted while core_clk logic is in reset");
    if (resets_acted && (s_axi_bvalid || s_axi_rvalid) && (!aresetn || aclk_sync[1] == 1'b0)) fail("AXI response during aresetn");
  end

  always @(posedge aclk) begin
    if (s_axi_bvalid && !write_busy && aclk_sync[1]) fail("write response with no write outstanding");
    if (write_busy) begin
      if (s_axi_awvalid && s_axi_awready) write_address_done = 1;
      if (s_axi_wvalid && s_axi_wready) write_data_done = 1;
      if (s_axi_bvalid && s_axi_bready) begin
        if (!write_address_done || !write_data_done) fail("write response before address and data");
        write_response = s_axi_bresp;
        write_busy = 0;
      end
      if (write_address_delay > 0) write_address_delay--;
      if (write_data_delay > 0) write_data_delay--;
    end
    if (!aresetn) write_busy = 0;
    s_axi_awvalid <= write_busy && !write_address_done && write_address_delay == 0;
    s_axi_awaddr <= write_address;
    s_axi_wvalid <= write_busy && !write_data_done && write_data_delay == 0;
    s_axi_wdata <= write_data;
    s_axi_wstrb <= write_strobe;
  end

  always @(posedge aclk) begin
    if (s_axi_rvalid && !read_busy && aclk_sync[1]) fail("read response with no read outstanding");
    if (read_busy) begin
      if (s_axi_arvalid && s_axi_arready) read_address_done = 1;
      if (s_axi_rvalid && s_axi_rready) begin
        if (!read_address_done) fail("read data before the address");
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        read_busy = 0;
      end
    end
    if (!aresetn) read_busy = 0;
    s_axi_arvalid <= read_busy && !read_address_done;
    s_axi_araddr <= read_address;
  end

  // commands are posted a little after an edge and start at the next one
  task automatic post_delay();
    #(0.1ns);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input int order, output bit [1:0] response);
    while (write_busy) @(posedge aclk);
    post_delay();
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = (order == AXI_DATA_FIRST) ? 3 : 0;
    write_data_delay = (order == AXI_ADDRESS_FIRST) ? 3 : (order == AXI_ADDRESS_ONLY) ? 1000000 : 0;
    write_address_done = 0;
    write_data_done = 0;
    write_response = 2'b11;
    write_busy = 1;
    while (write_busy) @(posedge aclk);
    response = write_response;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    while (read_busy) @(posedge aclk);
    post_delay();
    read_address = address;
    read_address_done = 0;
    read_response = 2'b11;
    read_busy = 1;
    while (read_busy) @(posedge aclk);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
    bit [1:0] response;
    @(posedge aclk);
    axi_write(address, data, 4'hF, 0, response);
    if (response != 2'b00) fail($sformatf("write to %h answered %b", address, response));
    if (address == REG_SOS_INTERVAL) u_phy.decoder.set_sos_interval(int'(data[15:0]));
    if (address == REG_PREAMBLE_LEN) u_phy.decoder.preamble_len = int'(data[15:0]);
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    @(posedge aclk);
    axi_read(address, data, response);
    if (response != 2'b00) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] expected);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input int timeout_ns, input string what);
    bit [31:0] status;
    realtime limit = $realtime + timeout_ns * 1ns;
    forever begin
      read_reg(REG_STATUS, status);
      if ((status & mask) == value) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS is %h after %0d ns", what, status, timeout_ns));
        return;
      end
      wait_cycles(40);
    end
  endtask

  task automatic wait_link_up(input int timeout_ns);
    wait_status(STATUS_LINK_UP | STATUS_ALIGNED, STATUS_LINK_UP | STATUS_ALIGNED, timeout_ns, "link up");
  endtask

  task automatic stop_traffic();
    frames_left = 0;
    while (presenting) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_delivered(input int timeout_ns, input string what);
    realtime limit = $realtime + timeout_ns * 1ns;
    while (presenting || scoreboard.pending(0) > 0 || scoreboard.pending(1) > 0) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: %0d and %0d frames of tc 0 and 1 not delivered after %0d ns", what,
                       scoreboard.pending(0), scoreboard.pending(1), timeout_ns));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_burst_off(input int timeout_ns, input string what);
    realtime limit = $realtime + timeout_ns * 1ns;
    while (phy_tx_burst || u_phy.tx_running || `RX_MODEL.rx_running[0] || `RX_MODEL.rx_running[1]) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: burst still on after %0d ns", what, timeout_ns));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_traffic(input int tc, input int low, input int high, input int gap, input int count);
    traffic_tc = tc;
    length_min = low;
    length_max = high;
    gap_max = gap;
    frames_left = count;
    traffic_on = 1;
  endtask

  task automatic send_frames(input int tc, input int low, input int high, input int count);
    start_traffic(tc, low, high, 0, count);
    while (frames_left != 0) @(posedge core_clk);
    while (presenting) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // resets and start
  longint release_cycle = 0;

  task automatic apply_reset();
    core_rst_n = 1'b0;
    aresetn = 1'b0;
    rx_rst0_n = 1'b0;
    rx_rst1_n = 1'b0;
    tx_rst_n = 1'b0;
    #(20ns);
    @(posedge core_clk);
    #(0.3ns);
    rx_rst0_n = 1'b1;
    rx_rst1_n = 1'b1;
    tx_rst_n = 1'b1;
    aresetn = 1'b1;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    wait_cycles(4);
    sink_mode = SINK_READY;
  endtask

  initial begin
    core_rst_n = 1'b0;
    aresetn = 1'b0;
    rx_rst0_n = 1'b0;
    rx_rst1_n = 1'b0;
    tx_rst_n = 1'b0;
    phy_wake = 1'b0;
    net_tx_valid = 1'b0;
    net_tx_data = 64'h0;
    net_tx_sof = 1'b0;
    net_tx_eof = 1'b0;
    net_tx_tc = 1'b0;
    net_rx_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_busy = 0;
    read_busy = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;
    core_sync = 2'b00;
    aclk_sync = 2'b00;
    sink_mode = SINK_HOLD;
    traffic_on = 0;
    frames_left = 0;
    length_min = 1;
    length_max = MAX_LEN;
    scoreboard = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("then=%s", next_test));
    verbose = $test$plusargs("verbose");
    u_phy.verbose = verbose;
  end

  // watchdog, over both tests of a run that names a second one with +then
  function automatic int test_limit_us(input string name);
    return (name == "offsets") ? 700 : 150;
  endfunction

  initial begin
    int limit_us;
    #(1ns);
    limit_us = test_limit_us(test_name);
    if (next_test != "") limit_us += test_limit_us(next_test);
    #(limit_us * 1us);
    fail($sformatf("watchdog: test did not finish within %0d us", limit_us));
    finish_run();
  end

  task automatic final_checks();
    stop_traffic();
    sink_mode = SINK_READY;
    wait_delivered(20000, "end of test");
    wait_cycles(50);
    drain_line_events();
    if (u_phy.late_injections != 0) fail("an error was injected after its bits had left the PHY model");
    note($sformatf("frames delivered tc0 %0d tc1 %0d, line frames %0d (%0d replayed), NAC %0d, RSS %0d, bursts %0d",
                   scoreboard.frames_delivered[0], scoreboard.frames_delivered[1], line_frames,
                   line_replayed_frames, nac_count, line_rss, burst_rises));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "replay": test_replay();
      "timeout": test_timeout();
      "credit": test_credit();
      "deskew": test_deskew();
      "resets": test_resets();
      "relock": test_relock();
      "pacp": test_pacp();
      "idle": test_idle();
      "axi": test_axi();
      "errors": test_errors();
      "offsets": test_offsets();
      "search": test_search();
      "burst_end": test_burst_end();
      "peer": test_peer();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    wait (scoreboard != null);
    #(1ns);
    begin
      string message = check_values();
      if (message != "") fail({"reference model disagrees with the specification's check values: ", message});
    end
    run_test(test_name);
    // sign-off's bench takes twelve runs, so a run may go on with a second test: the first has
    // delivered every frame by then, and the second starts from its own reset of the whole block
    if (next_test != "" && error_count == 0) begin
      note($sformatf("test %s done, test %s follows", test_name, next_test));
      stop_traffic();
      wait_burst_off(20000, {"end of test ", test_name});
      drain_line_events();
      u_phy.clear_rules();
      // a new scoreboard as at time zero: its frame counts index the line's frames from the reset
      scoreboard = new();
      // the line monitor starts again at a whole preamble with the reset values
      burst_abort_expected = 1;
      u_phy.decoder.abandon();
      u_phy.decoder.preamble_len = 512;
      u_phy.decoder.set_sos_interval(256);
      test_name = {test_name, "+", next_test};
      run_test(next_test);
    end
    finish_run();
  end

  // workload
  task automatic test_workload();
    real tx_rate;
    real rx_rate;
    real line_rate;
    real capacity_low;
    real capacity_high;
    longint payload;
    longint frames;
    longint start_cycle;
    longint start_rx_words;
    longint start_payload;
    longint start_frames;
    longint start_tokens;
    longint tokens_now;
    int backlog_words;
    longint nacs_at_start;
    longint rss_at_start;

    u_phy.offset_bits = 17;
    u_phy.skew_bits = '{0, 37};
    u_phy.skew_fraction = '{0.0, 0.25};
    apply_reset();
    wait_link_up(8000);
    wait_cycles(200);
    nacs_at_start = nac_count;
    rss_at_start = line_rss;

    // backlog of one class drained by an always-ready sink
    sink_mode = SINK_HOLD;
    send_frames(1, MAX_LEN, MAX_LEN, 6);
    backlog_words = 6 * MAX_LEN;
    limit = cycle + 4000;
    while (!(afc_seen[1] > 0 && afc_last_seq[1] == first_seq_last[1] && line_first_frames >= 6) && cycle < limit) @(posedge core_clk);
    if (!(afc_seen[1] > 0 && afc_last_seq[1] == first_seq_last[1]))
      fail("the backlog was not acknowledged while the sink was held");
    wait_cycles(20);
    rx_measure_words = 0;
    rx_measure_armed = 1;
    sink_mode = SINK_READY;
    while (rx_measure_words < backlog_words && scoreboard.pending(1) != 0) @(posedge core_clk);
    rx_measure_armed = 0;
    rx_rate = real'(rx_measure_words) / real'(rx_last_cycle - rx_first_cycle + 1);
    note($sformatf("net_rx drained %0d words in %0d cycles", rx_measure_words, rx_last_cycle - rx_first_cycle + 1));
    if (rx_measure_words != backlog_words) fail($sformatf("backlog delivered %0d words, expected %0d", rx_measure_words, backlog_words));
    wait_delivered(4000, "backlog");

    // both classes offered until replay space or descriptors could run out
    wait_cycles(200);
    tx_measure_words = 0;
    tx_measure_frames = '{0, 0};
    tx_measure_used = '{0, 0};
    tx_measure_armed = 1;
    alternate_tc = 1;
    start_traffic(2, 32, 32, 0, -1);
    limit = cycle + 4000;
    while (!tx_measure_done && cycle < limit) @(posedge core_clk);
    if (!tx_measure_done) fail("net_tx stopped before its replay space or descriptors could run out");
    tx_measure_armed = 0;
    tx_rate = real'(tx_measure_words) / real'(tx_measure_last - tx_measure_first + 1);
    note($sformatf("net_tx accepted %0d words in %0d cycles", tx_measure_words, tx_measure_last - tx_measure_first + 1));
    alternate_tc = 0;
    length_min = 1;
    length_max = MAX_LEN;
    $display("FIGURE words_per_cycle %0.3f", (tx_rate < rx_rate) ? tx_rate : rx_rate);
    if (tx_rate < 1.0 || rx_rate < 1.0)
      fail($sformatf("stream ports move %0.4f (net_tx) and %0.4f (net_rx) words per cycle, not 1.0", tx_rate, rx_rate));

    // saturated line, mixed frame lengths
    length_min = 8;
    length_max = MAX_LEN;
    wait_cycles(1500);
    $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));
    start_cycle = cycle;
    start_rx_words = rx_words;
    start_payload = line_payload_words;
    start_frames = line_frames;
    start_tokens = line_tokens[TYPE_AFC] + line_tokens[TYPE_NAC] + line_tokens[TYPE_PACP] + line_tokens[TYPE_INIT];
    wait_cycles(4000);
    tokens_now = line_tokens[TYPE_AFC] + line_tokens[TYPE_NAC] + line_tokens[TYPE_PACP] + line_tokens[TYPE_INIT];
    line_rate = real'(rx_words - start_rx_words) / real'(cycle - start_cycle);
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    payload = line_payload_words - start_payload;
    frames = line_frames - start_frames;
    capacity_low = 0.98 * line_capacity(core_period_ns, LANE_PERIOD_NS, 256, payload, frames, 2.0);
    capacity_high = line_capacity(core_period_ns, LANE_PERIOD_NS, 256, payload, frames, 0.0);
    note($sformatf("line: %0d payload words in %0d frames, %0d tokens; C(a) for the observed a = %0.4f",
                   payload, frames, tokens_now - start_tokens,
                   line_capacity(core_period_ns, LANE_PERIOD_NS, 256, payload, frames,
                                 real'(tokens_now - start_tokens) / real'(frames))));
    note($sformatf("net_rx %0.4f payload words per cycle, 0.98 C(2) = %0.4f, C(0) = %0.4f", line_rate,
                   capacity_low, capacity_high));
    $display("FIGURE line_words_per_cycle %0.3f", line_rate);
    if (frames == 0 || line_rate < capacity_low || line_rate > capacity_high)
      fail($sformatf("net_rx carries %0.4f payload words per cycle, outside 0.98 C(2) = %0.4f to C(0) = %0.4f",
                     line_rate, capacity_low, capacity_high));
    if (nac_count != nacs_at_start || line_rss != rss_at_start) fail("NAC or replay on a clean line");
    final_checks();
  endtask

  // replay
  int latency_by_position[4] = '{default: 0};
  int nacs_by_position[4] = '{default: 0};

  task automatic one_nac(input bit saturated, output bit ok);
    longint nacs = nac_count;
    longint rss = line_rss;
    bit [31:0] latency;
    longint limit = cycle + 3000;
    ok = 0;
    u_phy.add_rule(ROLE_PAYLOAD, -1, -1, -1, -1, random_range(0, 63), 0, 0, 0);
    while (nac_count == nacs && cycle < limit) @(posedge core_clk);
    while (line_rss == rss && cycle < limit) @(posedge core_clk);
    if (cycle >= limit) begin
      fail("no NAC and replay after a payload bit error");
      u_phy.clear_rules();
      return;
    end
    wait_cycles(30);
    read_reg(REG_REPLAY_LAT, latency);
    nacs_by_position[nac_last_position]++;
    if (int'(latency[7:0]) > latency_by_position[nac_last_position]) latency_by_position[nac_last_position] = latency[7:0];
    note($sformatf("NAC in word %0d, %s traffic, replay latency %0d cycles", nac_last_position,
                   saturated ? "saturated" : "light", latency[7:0]));
    if (latency[7:0] < 3 || latency[7:0] > 9)
      fail($sformatf("replay latency %0d cycles for a NAC in word %0d", latency[7:0], nac_last_position));
    ok = 1;
  endtask

  // a NAC written over an IDLE token near an AFC; it frees no more than the receiver has accepted
  int stale_replays = 0;

  task automatic forged_nac(input int mode, input int afc_position, input string what);
    int forged = u_phy.forge_count;
    longint rss = line_rss;
    bit [31:0] latency;
    bit [4:0] acknowledged;

    u_phy.forge_afc_position = afc_position;
    u_phy.forge_mode = mode;
    limit = cycle + 8000;
    while (u_phy.forge_count == forged && cycle < limit) @(posedge core_clk);
    if (u_phy.forge_count == forged) begin
      fail({what, ": no stripe to place the NAC in"});
      u_phy.forge_mode = u_phy.FORGE_NONE;
      return;
    end
    acknowledged = u_phy.forge_ack[0];
    limit = cycle + 2000;
    while (line_rss == rss && cycle < limit) @(posedge core_clk);
    if (line_rss == rss) begin
      fail({what, ": no replay"});
      return;
    end

    // the replay starts with the frame that the overtaken AFC frees
    if (mode == u_phy.FORGE_STALE_NAC) begin
      while (replay_head_pending && cycle < limit) @(posedge core_clk);
      if (!replay_head_pending && !replay_head_first && replay_head_seq == acknowledged + 5'd1) stale_replays++;
    end
    wait_cycles(30);
    read_reg(REG_REPLAY_LAT, latency);
    note($sformatf("%s: replay latency %0d cycles", what, latency[7:0]));
    if (latency[7:0] < 3 || latency[7:0] > 9) fail($sformatf("%s: replay latency %0d cycles", what, latency[7:0]));
    wait_cycles(300);
  endtask

  task automatic test_replay();
    bit [31:0] data;
    bit ok;
    int injected = 0;
    int saturated_count = 0;
    int largest = 0;
    bit covered;

    u_phy.offset_bits = 61;
    u_phy.skew_bits = '{11, 0};
    apply_reset();
    wait_link_up(8000);

    // light traffic first, then saturated
    for (int attempt = 0; attempt < 28; attempt++) begin
      bit saturated = (attempt >= 8);
      if (saturated) start_traffic(2, 1, MAX_LEN, 0, -1);
      else start_traffic(2, 1, 12, 12, -1);
      wait_cycles(random_range(150, 400));
      one_nac(saturated, ok);
      if (!ok) break;
      injected++;
      if (saturated) saturated_count++;
      wait_cycles(300);
      covered = 1;
      for (int k = 0; k < 4; k++) if (nacs_by_position[k] == 0) covered = 0;
      if (covered && saturated_count >= 6) break;
    end
    for (int k = 0; k < 4; k++) begin
      if (nacs_by_position[k] == 0) fail($sformatf("no NAC landed in word %0d of a stripe", k));
      if (latency_by_position[k] > largest) largest = latency_by_position[k];
    end

    // a NAC behind an AFC in the same stripe and in the next one
    start_traffic(2, 1, 8, 40, -1);
    forged_nac(u_phy.FORGE_NAC_AFTER_AFC, 2, "AFC in word 2, NAC in word 3");
    forged_nac(u_phy.FORGE_NAC_AFTER_AFC, 0, "AFC in word 0, NAC in word 1");
    forged_nac(u_phy.FORGE_NAC_NEXT_STRIPE, 3, "AFC in word 3, NAC in word 0 of the next stripe");

    // descriptors of tc 0 all taken by one-word frames, then a NAC that frees nothing ahead of an
    // AFC of the oldest frame, which is then freed while its replay is on the wire
    stop_traffic();
    wait_delivered(6000, "before the stale NAC");
    start_traffic(0, 1, 1, 0, -1);
    limit = cycle + 3000;
    while (!(net_tx_valid && !net_tx_ready) && cycle < limit) @(posedge core_clk);
    if (cycle >= limit) fail("one-word frames of tc 0 never filled the descriptor queue");
    for (int k = 0; k < 4; k++) forged_nac(u_phy.FORGE_STALE_NAC, -1, $sformatf("stale NAC %0d overtaking an AFC", k));
    if (stale_replays == 0) fail("no stale NAC started a replay of a frame that its AFC then freed");

    // payload errors in the same traffic
    for (int k = 0; k < 4; k++) begin
      one_nac(1, ok);
      if (!ok) break;
      wait_cycles(600);
    end

    final_checks();
    read_reg(REG_REPLAY_LAT, data);
    $display("FIGURE replay_latency_cycles %0d", data[15:8]);
    if (int'(data[15:8]) < largest) fail($sformatf("REPLAY_LAT largest %0d is below an observed %0d", data[15:8], largest));
    if (data[15:8] > 9) fail($sformatf("largest replay latency %0d cycles", data[15:8]));

    // an SOS that ends the discard state before the RSS returns gives a second NAC for one error
    expect_reg(REG_ERR_COUNT, 32'hFFFF_FFFF, {16'(nac_count), 16'(nac_count - nac_forged)});
    expect_reg(REG_REPLAY_COUNT, 32'h0000_FFFF, nac_count);

    // every rewind sends one RSS, and an RSS only starts a replay
    expect_reg(REG_REPLAY_COUNT, 32'h0000_FFFF, line_rss);
    if (nac_count < injected) fail($sformatf("%0d NAC on the line for %0d errors", nac_count, injected));
  endtask

  // replay timer
  task automatic test_timeout();
    bit [31:0] errors_before;
    bit [31:0] replays_before;
    bit [31:0] replays_after;
    bit [31:0] errors_after;
    longint lost_cycle;
    longint rss_before;

    u_phy.offset_bits = 93;
    u_phy.skew_bits = '{0, 66};
    u_phy.skew_fraction = '{0.0, 0.5};
    apply_reset();
    wait_link_up(8000);
    write_reg(REG_REPLAY_TIMEOUT, 1200);
    write_reg(REG_BURST_IDLE, 6000);
    send_frames(2, 1, MAX_LEN, 12);
    wait_delivered(4000, "before the lost AFC");
    wait_cycles(300);
    read_reg(REG_ERR_COUNT, errors_before);
    read_reg(REG_REPLAY_COUNT, replays_before);

    // the frame's AFC and the NAC that its loss causes are both corrupted
    u_phy.add_rule(ROLE_TOKEN, TYPE_AFC, -1, 0, -1, 20, 0, 0, 0);
    u_phy.add_rule(ROLE_TOKEN, TYPE_NAC, -1, -1, -1, 33, 0, 0, 0);
    rss_before = line_rss;
    send_frames(0, 9, 9, 1);
    limit = cycle + 3000;
    while (afc_corrupted == 0 && cycle < limit) @(posedge core_clk);
    lost_cycle = afc_last_cycle;
    limit = cycle + 5000;
    while (line_rss == rss_before && cycle < limit) @(posedge core_clk);
    if (afc_corrupted == 0 || line_rss == rss_before) fail("no AFC to lose, or no replay after it was lost");
    note($sformatf("replay %0d cycles after the lost AFC", rss_last_cycle - lost_cycle));
    if (nac_corrupted == 0) fail("the NAC for the lost AFC was not sent");
    if (rss_last_cycle - lost_cycle < 1000) fail("replay came before the replay timer could expire");
    if (rss_last_cycle - lost_cycle > 2000) fail("replay came long after the replay timer");
    wait_delivered(4000, "after the replay timer");
    wait_cycles(300);
    read_reg(REG_REPLAY_COUNT, replays_after);
    read_reg(REG_ERR_COUNT, errors_after);
    if (replays_after[15:0] != replays_before[15:0] + 1) fail("REPLAY_COUNT did not count one replay");
    if (errors_after[15:0] != errors_before[15:0] + 1) fail("ERR_COUNT did not count one NAC sent");
    if (errors_after[31:16] != errors_before[31:16]) fail("a corrupted NAC was counted as received");

    // traffic after recovery
    start_traffic(2, 1, MAX_LEN, 4, 40);
    while (frames_left != 0) @(posedge core_clk);
    final_checks();
    if (u_phy.rules.size() != 0) fail("an error injection did not find its target");
  endtask

  // credits
  task automatic test_credit();
    longint afc_lost_cycle;
    longint nacs;
    longint held_since;
    longint first_before;
    int credit_base;
    int used;
    longint rx_base;

    // the first AFC of each class and the NAC that the first loss draws are lost, with frames of
    // both classes waiting from the first cycle after the reset
    u_phy.offset_bits = 5;
    u_phy.skew_bits = '{40, 0};
    u_phy.add_rule(ROLE_TOKEN, TYPE_AFC, -1, 0, -1, 52, 0, 0, 0);
    u_phy.add_rule(ROLE_TOKEN, TYPE_AFC, -1, 1, -1, 19, 0, 0, 0);
    u_phy.add_rule(ROLE_TOKEN, TYPE_NAC, -1, -1, -1, 33, 0, 0, 0);
    alternate_tc = 1;
    start_traffic(2, 1, MAX_LEN, 0, 6);
    apply_reset();
    write_reg(REG_CREDIT_POLL, 800);
    write_reg(REG_BURST_IDLE, 8000);
    wait_link_up(8000);
    first_afc_lost(2'b11, 800);
    if (u_phy.rules.size() != 0) fail("no first AFC or NAC to lose at link start");
    wait_delivered(6000, "frames offered at link start");
    alternate_tc = 0;
    write_reg(REG_REPLAY_TIMEOUT, 3000);
    credit_base = scoreboard.credits_consumed[0];
    rx_base = rx_frames;

    // the sink holds until credits run out and net_tx stalls
    sink_mode = SINK_HOLD;
    start_traffic(0, 12, 12, 0, -1);
    held_since = cycle;
    limit = cycle + 6000;
    while (!(presenting && net_tx_valid && !net_tx_ready && scoreboard.pending(0) > 25) && cycle < limit) @(posedge core_clk);
    wait_cycles(600);
    used = (scoreboard.credits_consumed[0] - credit_base) & 8'hFF;
    if (net_tx_ready) fail("net_tx still ready with no credit and a full queue");
    if (rx_frames != rx_base) fail("frames delivered while the sink held");
    if (used > 64) fail("more than 64 credits used without any returned");
    note($sformatf("stalled with %0d frames sent, %0d credits used", line_first_frames, used));
    if (used < 60) fail("the transmitter stopped well before the credits ran out");

    // one frame leaves, its credit-returning AFC and the NAC that follows are lost
    u_phy.add_rule(ROLE_TOKEN, TYPE_AFC, -1, 0, -1, 35, 0, 0, 0);
    u_phy.add_rule(ROLE_TOKEN, TYPE_NAC, -1, -1, -1, 44, 0, 0, 0);
    nacs = nac_count;
    first_before = line_first_frames;
    sink_mode = SINK_ONE_FRAME;
    limit = cycle + 3000;
    while (afc_corrupted == 0 && cycle < limit) @(posedge core_clk);
    if (afc_corrupted == 0) fail("no credit-returning AFC after one frame left net_rx");
    afc_lost_cycle = afc_last_cycle;
    limit = cycle + 5000;
    while (nac_count <= nacs + 1 && cycle < limit) @(posedge core_clk);
    if (nac_count <= nacs + 1) fail("no credit poll NAC after the credit-returning AFC was lost");
    else begin
      note($sformatf("credit poll NAC %0d cycles after the lost AFC", nac_last_cycle - afc_lost_cycle));
      if (nac_last_cycle - afc_lost_cycle > 800 + 300) fail("credit poll came later than CREDIT_POLL cycles");
    end
    limit = cycle + 3000;
    while (line_first_frames == first_before && cycle < limit) @(posedge core_clk);
    if (line_first_frames == first_before) fail("the transmitter did not resume after the credit poll");

    // a lost AFC that returns tc 0 credit while sustained tc 1 traffic keeps tc 1 frames in flight
    sink_mode = SINK_READY;
    stop_traffic();
    wait_delivered(8000, "before the credit loss under tc 1 traffic");
    credit_loss_under_load(800);

    sink_mode = SINK_READY;
    wait_cycles(1000);
    stop_traffic();
    final_checks();
    if (u_phy.rules.size() != 0) fail("an error injection did not find its target");
  endtask

  // tc 0 frames fill the credit of their class and one more waits, and buffered tc 1 frames are
  // chosen at net_rx ahead of the remaining tc 0 frames once one tc 0 frame has left
  task automatic credit_loss_under_load(input int poll);
    longint nacs;
    longint lost_cycle;
    int forged;
    int tc0_sent;
    int tc1_sent;
    int tc0_delivered;

    sink_mode = SINK_HOLD;
    send_frames(0, MAX_LEN, MAX_LEN, 8);
    send_frames(1, MAX_LEN, MAX_LEN, 5);
    wait_cycles(300);
    tc0_sent = scoreboard.line_next[0];
    if (scoreboard.pending(0) != 8 || scoreboard.line_lengths[0].size() - tc0_sent != 1)
      fail($sformatf("tc 0 has %0d frames buffered and %0d waiting for credit, expected 7 and 1",
                     scoreboard.pending(0) - (scoreboard.line_lengths[0].size() - tc0_sent),
                     scoreboard.line_lengths[0].size() - tc0_sent));

    // start just after a poll, so that the lost AFC is the first tc 0 AFC after it
    nacs = nac_count;
    limit = cycle + poll + 500;
    while (nac_count == nacs && cycle < limit) @(posedge core_clk);
    if (nac_count == nacs) fail("no credit poll while a tc 0 frame waits for credit");
    wait_cycles(150);

    forged = u_phy.forge_count;
    u_phy.forge_tc = 0;
    u_phy.forge_mode = u_phy.FORGE_AFC_LOST;
    sink_mode = SINK_ONE_FRAME;
    limit = cycle + 2000;
    while (u_phy.forge_count == forged && cycle < limit) @(posedge core_clk);
    if (u_phy.forge_count == forged) begin
      fail("no tc 0 AFC after a tc 0 frame left net_rx");
      u_phy.forge_mode = u_phy.FORGE_NONE;
      return;
    end
    lost_cycle = cycle;
    tc0_delivered = scoreboard.frames_delivered[0];
    tc1_sent = scoreboard.line_next[1];
    start_traffic(1, 12, MAX_LEN, 0, -1);
    sink_mode = SINK_SLOW;

    // the poll of tc 0 goes out although tc 1 frames are in flight, and tc 0 then gets a turn
    // between the tc 1 frames that the sink lets through
    nacs = nac_count;
    limit = cycle + poll + 300;
    while (nac_count == nacs && cycle < limit) @(posedge core_clk);
    if (nac_count == nacs) fail($sformatf("no credit poll within %0d cycles of the lost AFC under tc 1 traffic", poll + 300));
    else note($sformatf("credit poll NAC %0d cycles after the lost tc 0 AFC, %0d tc 1 frames sent meanwhile",
                        cycle - lost_cycle, scoreboard.line_next[1] - tc1_sent));
    limit = cycle + 2000;
    while (scoreboard.line_next[0] == tc0_sent && cycle < limit) @(posedge core_clk);
    if (scoreboard.line_next[0] == tc0_sent) fail("tc 0 did not resume after the credit poll under tc 1 traffic");
    else note($sformatf("tc 0 resumed %0d cycles after its credit AFC was lost", cycle - lost_cycle));
    if (scoreboard.frames_delivered[0] != tc0_delivered)
      fail("a tc 0 frame left net_rx after the lost AFC, so the credit did not depend on the poll");
    if (scoreboard.line_next[1] - tc1_sent < 4) fail("tc 1 traffic did not go on while tc 0 waited");
    stop_traffic();
  endtask

  // lane skew
  task automatic burst_with_skew(input int skew0, input int skew1, input real fraction1, input int frames, input string what);
    stop_traffic();
    wait_delivered(20000, what);
    wait_burst_off(20000, what);
    u_phy.skew_bits = '{skew0, skew1};
    u_phy.skew_fraction = '{0.0, fraction1};
    u_phy.offset_bits = random_range(0, 129);
    send_frames(2, 1, MAX_LEN, frames);
  endtask

  task automatic test_deskew();
    int block = 130;
    longint delivered;
    int depth_bits = (DESKEW_DEPTH - 1) * block;

    // lane 0 late by the largest skew at the first burst
    u_phy.offset_bits = 29;
    u_phy.skew_bits = '{depth_bits, 0};
    u_phy.skew_fraction = '{0.0, 0.0};
    apply_reset();
    wait_link_up(8000);
    write_reg(REG_REPLAY_TIMEOUT, 1500);
    send_frames(2, 1, MAX_LEN, 10);
    wait_delivered(6000, "lane 0 late by DESKEW_DEPTH-1 blocks");

    // smaller skews, either lane late
    burst_with_skew(block + 7, 0, 0.0, 6, "lane 0 late by one block");
    burst_with_skew(0, 2 * block, 0.6, 6, "lane 1 late by two blocks");

    // lane 1 late by the largest skew
    burst_with_skew(0, depth_bits, 0.0, 10, "lane 1 late");
    wait_delivered(10000, "lane 1 late by DESKEW_DEPTH-1 blocks");

    // one block more must not deliver wrong data
    burst_with_skew(0, depth_bits + block, 0.0, 10, "skew beyond depth");
    delivered = rx_frames;
    wait_cycles(6000);
    note($sformatf("%0d frames delivered with lane 1 late by %0d blocks", rx_frames - delivered, DESKEW_DEPTH));
    wait_burst_off(30000, "skew beyond depth");

    // without skew the replay delivers the rest
    u_phy.skew_bits = '{0, 0};
    u_phy.skew_fraction = '{0.0, 0.0};
    wait_delivered(20000, "after the skew is removed");
    final_checks();
  endtask

  // resets
  task automatic first_access_after_reset(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] expected,
                                          input string what);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00 || (data & mask) != (expected & mask))
      fail($sformatf("%s: first access reads %h (%b), expected %h", what, data, response, expected));
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] errors_before;
    longint delivered;
    longint falls;
    longint rises;
    longint preambles;

    u_phy.offset_bits = 113;
    u_phy.skew_bits = '{0, 150};
    apply_reset();
    wait_link_up(8000);
    write_reg(REG_REPLAY_TIMEOUT, 1500);
    write_reg(REG_SOS_INTERVAL, 32);
    write_reg(REG_SCRATCH, 32'hC0DE_0001);

    // saturated, so that a stream word waits in the first cycle after every reset
    start_traffic(2, 1, MAX_LEN, 0, -1);
    wait_cycles(1500);

    // aresetn alone drops a write whose data never came, and nothing else
    note("aresetn");
    read_reg(REG_ERR_COUNT, errors_before);
    fork
      begin
        bit [1:0] response;
        axi_write(REG_SCRATCH, 32'hBAD0_0BAD, 4'hF, AXI_ADDRESS_ONLY, response);
      end
    join_none
    while (!write_address_done) @(posedge core_clk);
    @(posedge aclk);
    #(0.3ns);
    aresetn = 1'b0;
    repeat (6) @(posedge aclk);
    #(0.3ns);
    aresetn = 1'b1;
    first_access_after_reset(REG_SCRATCH, 32'hFFFF_FFFF, 32'hC0DE_0001, "aresetn");
    expect_reg(REG_SOS_INTERVAL, 32'hFFFF, 32);
    expect_reg(REG_ERR_COUNT, 32'hFFFF_FFFF, errors_before);
    expect_reg(REG_STATUS, STATUS_LINK_UP, STATUS_LINK_UP);
    wait_cycles(500);

    // each lane's receive reset alone
    for (int lane = 0; lane < 2; lane++) begin
      note($sformatf("rx_rst%0d_n", lane));
      wait_cycles(random_range(100, 300));
      #(0.37ns);
      if (lane == 0) rx_rst0_n = 1'b0;
      else rx_rst1_n = 1'b0;
      wait_cycles(200);
      expect_reg(REG_STATUS, lane == 0 ? (STATUS_LOCKED0 | STATUS_ALIGNED) : (STATUS_LOCKED1 | STATUS_ALIGNED), 32'h0);
      @(posedge aclk);
      #(0.2ns);
      if (lane == 0) rx_rst0_n = 1'b1;
      else rx_rst1_n = 1'b1;
      @(posedge aclk);
      first_access_after_reset(REG_SCRATCH, 32'hFFFF_FFFF, 32'hC0DE_0001, "rx reset");
      wait_link_up(8000);

      // the lost frames come back by replay, possibly in a new burst behind a full preamble
      delivered = rx_frames;
      limit = cycle + 8000;
      while (rx_frames == delivered && cycle < limit) @(posedge core_clk);
      if (rx_frames == delivered) fail($sformatf("no frame delivered after rx_rst%0d_n", lane));
    end

    // tx_rst_n alone ends the burst without an EOB and starts again with a full preamble
    note("tx_rst_n");
    falls = burst_falls;
    rises = burst_rises;
    preambles = line_preambles;
    while (!(phy_tx_burst && u_phy.tx_running)) @(posedge core_clk);
    wait_cycles(300);
    #(0.41ns);
    burst_abort_expected = 1;
    u_phy.decoder.abandon();
    tx_rst_n = 1'b0;
    #(10ns);
    tx_rst_n = 1'b1;
    @(posedge aclk);
    first_access_after_reset(REG_SCRATCH, 32'hFFFF_FFFF, 32'hC0DE_0001, "tx reset");
    limit = cycle + 200;
    while (burst_falls == falls && cycle < limit) @(posedge core_clk);
    if (burst_falls == falls) fail("phy_tx_burst did not fall after tx_rst_n");
    limit = cycle + 8000;
    while (line_preambles == preambles && cycle < limit) @(posedge core_clk);
    if (line_preambles == preambles) fail("no full preamble after tx_rst_n");
    wait_link_up(8000);
    delivered = rx_frames;
    wait_cycles(1500);
    if (rx_frames == delivered) fail("no frame delivered after tx_rst_n");

    // core_rst_n alone loses the frames in flight and restarts the link
    note("core_rst_n");
    wait_cycles(random_range(50, 150));
    #(0.3ns);
    burst_abort_expected = 1;
    u_phy.decoder.abandon();
    core_rst_n = 1'b0;
    fork
      first_access_after_reset(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "core reset");
    join_none
    wait_cycles(3);
    drain_line_events();
    scoreboard.clear();
    wait_cycles(20);
    if (net_rx_valid || net_tx_ready) fail("a stream port is active during core reset");
    if (phy_tx_burst || phy_pwr_mode != 0 || phy_hibern8) fail("PHY controls are not 0 during core reset");
    #(0.3ns);
    core_rst_n = 1'b1;
    expect_reg(REG_STATUS, STATUS_LINK_UP | STATUS_HIBERN8 | STATUS_PACP_BUSY, 32'h0);
    u_phy.decoder.preamble_len = 512;
    u_phy.decoder.set_sos_interval(256);
    expect_reg(REG_SOS_INTERVAL, 32'hFFFF_FFFF, 256);
    expect_reg(REG_FRAME_COUNT, 32'hFFFF_FFFF, 0);
    wait_link_up(10000);
    write_reg(REG_REPLAY_TIMEOUT, 1500);
    wait_cycles(1500);
    if (scoreboard.frames_delivered[0] + scoreboard.frames_delivered[1] == 0)
      fail("no frame delivered after core_rst_n");
    final_checks();
  endtask

  // relock after a lane reset, released where the first word that the lane takes starts a block
  localparam int RELOCK_LANE_EDGES = 265;
  localparam int RELOCK_CORE_EDGES = 2;
  localparam int READ_SAMPLE_ACLK_EDGES = 2;

  function automatic longint stream_mod(longint value, longint base);
    return ((value % base) + base) % base;
  endfunction

  // edges of a clock from one known edge and its period
  function automatic realtime edge_at_or_before(realtime reference, realtime period, realtime time_point);
    real steps = (time_point - reference) / period;
    longint whole = longint'($floor(steps + 1.0e-6));
    return reference + whole * period;
  endfunction

  function automatic bit near_edge(realtime reference, realtime period, realtime time_point);
    real steps = (time_point - reference) / period;
    return steps - $floor(steps) < 0.002 || $ceil(steps) - steps < 0.002;
  endfunction

  task automatic lane_relock(input int lane, input bit read_after);
    string what = $sformatf("rx_rst%0d_n relock, STATUS sampled before the lock", lane);
    bit [31:0] locked_bit = (lane == 0) ? STATUS_LOCKED0 : STATUS_LOCKED1;
    realtime lane_period = LANE_PERIOD_NS * 1ns;
    realtime core_period = core_period_ns * 1ns;
    realtime core_edge;
    realtime aclk_edge;
    realtime release_edge;
    realtime lock_edge;
    realtime status_change;
    realtime sample;
    realtime accepted = 0;
    longint delay;
    longint boundary;
    longint edges = 0;
    int tries = 0;
    bit [31:0] data;
    bit [1:0] response;

    if (read_after) what = $sformatf("rx_rst%0d_n relock, STATUS sampled after the lock", lane);
    wait_link_up(8000);
    if (!u_phy.rx_running[lane] || u_phy.decoder.lanes[lane].hunting) begin
      fail({what, ": no burst on the lane, the relock was not measured"});
      return;
    end

    // reset held for 50 core cycles with the lane clock running
    @(posedge core_clk);
    #(0.37ns);
    if (lane == 0) rx_rst0_n = 1'b0;
    else rx_rst1_n = 1'b0;
    wait_cycles(50);

    // released 0.3 ns after a rising edge of rx_clkN, chosen so that the word driven after the second
    // rising edge from here starts a block
    delay = u_phy.delay_bits[lane];
    boundary = u_phy.decoder.lanes[lane].window_position;
    if (stream_mod(delay + boundary, 2) != 0) begin
      fail($sformatf("%s: blocks start at odd bits of the lane's words (delay %0d bits), the relock was not measured", what, delay));
      if (lane == 0) rx_rst0_n = 1'b1;
      else rx_rst1_n = 1'b1;
      return;
    end
    do begin
      if (lane == 0) @(posedge rx_clk0);
      else @(posedge rx_clk1);
      release_edge = $realtime;
      #(0.3ns);
      edges = u_phy.rx_clock_edges[lane];
      tries++;
    end while (stream_mod(32 * (edges + 1) - delay - boundary, 130) != 0 && tries <= 65);
    if (lane == 0) rx_rst0_n = 1'b1;
    else rx_rst1_n = 1'b1;
    if (stream_mod(32 * (edges + 1) - delay - boundary, 130) != 0) begin
      fail({what, ": no rx_clk edge puts a block start at a word start, the relock was not measured"});
      return;
    end

    // the lock edge of the lane, then the core_clk edge on which STATUS changes, then the aclk edge
    // on which the read samples STATUS
    @(posedge core_clk);
    core_edge = $realtime;
    #(0.01ns);
    aclk_edge = aclk ? core_edge : core_edge - core_period;
    lock_edge = release_edge + RELOCK_LANE_EDGES * lane_period;
    if (near_edge(core_edge, core_period, lock_edge)) begin
      fail({what, ": the lock edge meets a core_clk edge, the relock was not measured"});
      return;
    end
    status_change = edge_at_or_before(core_edge, core_period, lock_edge) + RELOCK_CORE_EDGES * core_period;
    sample = edge_at_or_before(aclk_edge, 2 * core_period, status_change);
    if (read_after) sample += 2 * core_period;

    fork
      begin
        #(lock_edge - $realtime + 0.3ns);
        if (u_phy.rx_clock_edges[lane] != edges + RELOCK_LANE_EDGES)
          fail($sformatf("%s: rx_clk%0d gave %0d edges up to the lock edge, not %0d", what, lane,
                         u_phy.rx_clock_edges[lane] - edges, RELOCK_LANE_EDGES));
      end
      begin
        wait (read_busy && read_address_done);
        accepted = $realtime;
      end
    join_none
    #(sample - (READ_SAMPLE_ACLK_EDGES + 2) * 2 * core_period - $realtime);
    axi_read(REG_STATUS, data, response);
    if (accepted < sample - READ_SAMPLE_ACLK_EDGES * 2 * core_period - 0.001ns
        || accepted > sample - READ_SAMPLE_ACLK_EDGES * 2 * core_period + 0.001ns)
      fail($sformatf("%s: the read address was accepted at %0.3f ns, not at %0.3f ns", what, accepted / 1ns,
                     (sample - READ_SAMPLE_ACLK_EDGES * 2 * core_period) / 1ns));
    else if ((data & locked_bit) != (read_after ? locked_bit : 32'h0))
      fail($sformatf("%s: STATUS reads %h at %0.3f ns, with the lock due in STATUS at %0.3f ns", what, data,
                     sample / 1ns, status_change / 1ns));
    else
      note($sformatf("%s: STATUS reads %h at %0.3f ns, the lock due at %0.3f ns", what, data, sample / 1ns,
                     status_change / 1ns));
  endtask

  task automatic test_relock();
    u_phy.offset_bits = 0;
    u_phy.skew_bits = '{0, 260};
    u_phy.rx_phase_ns = '{0.310, 0.830};
    apply_reset();
    wait_link_up(8000);
    write_reg(REG_REPLAY_TIMEOUT, 1500);
    write_reg(REG_SOS_INTERVAL, 32);

    // the burst must not end while a lane is unlocked, or its clock stops
    write_reg(REG_BURST_IDLE, 8000);
    start_traffic(2, 1, MAX_LEN, 0, -1);
    wait_cycles(800);
    for (int lane = 0; lane < 2; lane++) begin
      lane_relock(lane, 0);
      lane_relock(lane, 1);
    end
    wait_link_up(8000);
    wait_cycles(500);
    final_checks();
  endtask

  // power modes
  task automatic count_pacp(input bit [3:0] op, output int count, output bit [7:0] tag, output bit [1:0] mode);
    count = 0;
    foreach (pacp_ops[i]) begin
      if (pacp_ops[i] == op) begin
        count++;
        tag = pacp_tags[i];
        mode = pacp_modes[i];
      end
    end
  endtask

  task automatic check_pacp_tags(input string what);
    bit [7:0] tag;
    bit have = 0;
    foreach (pacp_ops[i]) begin
      if (!have) tag = pacp_tags[i];
      have = 1;
      if (pacp_tags[i] != tag) fail($sformatf("%s: PACP tokens carry tags %h and %h", what, tag, pacp_tags[i]));
    end
  endtask

  task automatic power_change(input bit [1:0] mode, input bit [3:0] corrupt_op, input string what);
    int requests;
    int confirms;
    bit [7:0] tag;
    bit [1:0] token_mode;
    bit [31:0] status;
    longint changes = mode_changes;

    pacp_ops.delete();
    pacp_tags.delete();
    pacp_modes.delete();
    u_phy.add_rule(ROLE_TOKEN, TYPE_PACP, corrupt_op, -1, -1, 22, 0, 0, 0);
    write_reg(REG_CTRL, {26'h0, mode, 4'b0010});
    wait_status(32'h0C0 | STATUS_PACP_BUSY, {24'h0, mode, 6'h0}, 20000, what);
    read_reg(REG_STATUS, status);
    if (status & STATUS_PACP_FAIL) fail({what, ": pacp_fail set"});
    if (phy_pwr_mode != mode) fail($sformatf("%s: phy_pwr_mode is %0d", what, phy_pwr_mode));
    if (mode_changes == changes) fail({what, ": phy_pwr_mode did not change"});
    count_pacp(PACP_PWR_REQ, requests, tag, token_mode);
    if (requests != 2) fail($sformatf("%s: %0d PWR_REQ sent, expected the first and one retry", what, requests));
    if (token_mode != mode) fail($sformatf("%s: PWR_REQ asks for mode %0d", what, token_mode));
    count_pacp(PACP_PWR_CNF, confirms, tag, token_mode);
    if (confirms != ((corrupt_op == PACP_PWR_CNF) ? 2 : 1))
      fail($sformatf("%s: %0d PWR_CNF sent", what, confirms));
    foreach (pacp_ops[i])
      if (pacp_ops[i] == PACP_PWR_CNF && pacp_modes[i] != mode)
        fail($sformatf("%s: PWR_CNF carries mode %0d", what, pacp_modes[i]));
    check_pacp_tags(what);
    note($sformatf("%s: %0d requests, %0d confirms", what, requests, confirms));
  endtask

  task automatic hibernate(input bit by_wake, input string what);
    int requests;
    bit [7:0] tag;
    bit [1:0] token_mode;
    longint rises;

    pacp_ops.delete();
    pacp_tags.delete();
    pacp_modes.delete();
    write_reg(REG_CTRL, 32'h4);
    wait_status(STATUS_HIBERN8, STATUS_HIBERN8, 20000, what);
    count_pacp(PACP_HIB_REQ, requests, tag, token_mode);
    if (requests != 1) fail($sformatf("%s: %0d HIB_REQ sent", what, requests));
    count_pacp(PACP_HIB_CNF, requests, tag, token_mode);
    if (requests != 1) fail($sformatf("%s: %0d HIB_CNF sent", what, requests));

    // traffic waits while the link sleeps
    rises = burst_rises;
    wait_cycles(1500);
    if (!phy_hibern8) fail({what, ": left hibernate by itself"});
    if (burst_rises != rises) fail({what, ": a burst started during hibernate"});
    if (by_wake) begin
      #(0.45ns);
      phy_wake = 1'b1;
      limit = cycle + 200;
      while (phy_hibern8 && cycle < limit) @(posedge core_clk);
      #(0.45ns);
      phy_wake = 1'b0;
    end else write_reg(REG_CTRL, 32'h1);
    wait_status(STATUS_HIBERN8, 32'h0, 2000, {what, " exit"});
    limit = cycle + 500;
    while (burst_rises == rises && cycle < limit) @(posedge core_clk);
    if (burst_rises == rises) fail({what, ": no burst after hibernate exit with frames waiting"});
  endtask

  task automatic test_pacp();
    u_phy.offset_bits = 71;
    u_phy.skew_bits = '{0, 23};
    u_phy.skew_fraction = '{0.0, 0.75};
    apply_reset();
    wait_link_up(8000);
    write_reg(REG_PACP_TIMEOUT, {12'h0, 4'd4, 16'd900});
    write_reg(REG_REPLAY_TIMEOUT, 2000);
    start_traffic(2, 1, MAX_LEN, 30, -1);
    wait_cycles(500);

    power_change(2'd1, PACP_PWR_REQ, "mode change with a lost request");
    wait_cycles(300);
    power_change(2'd2, PACP_PWR_CNF, "mode change with a lost confirm");
    wait_cycles(300);
    power_change(2'd3, PACP_PWR_REQ, "mode change to 3");
    wait_cycles(300);
    hibernate(0, "hibernate left by register");
    wait_link_up(10000);
    wait_cycles(300);
    hibernate(1, "hibernate left by phy_wake");
    wait_link_up(10000);
    wait_cycles(500);
    final_checks();
    if (phy_pwr_mode != 3) fail("phy_pwr_mode lost its value");
    if (u_phy.rules.size() != 0) fail("an error injection did not find its target");
  endtask

  // idle
  task automatic test_idle();
    bit [31:0] data;
    int tx_edges;
    int rx_edges0;
    int rx_edges1;
    longint rises;
    realtime idle_end;

    u_phy.offset_bits = 127;
    u_phy.skew_bits = '{0, 91};
    apply_reset();
    wait_link_up(8000);
    send_frames(2, 1, MAX_LEN, 20);
    wait_delivered(6000, "before idle");
    wait_burst_off(4000, "idle entry");

    $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
    tx_edges = u_phy.tx_clock_edges;
    rx_edges0 = u_phy.rx_clock_edges[0];
    rx_edges1 = u_phy.rx_clock_edges[1];
    rises = burst_rises;
    wake_watch = 1;
    idle_end = $realtime + 3000ns;
    while ($realtime < idle_end) begin
      expect_reg(REG_STATUS, STATUS_LINK_UP | STATUS_TX_BURST | STATUS_HIBERN8, STATUS_LINK_UP);
      read_reg(REG_FRAME_COUNT, data);
      read_reg(REG_ERR_COUNT, data);
      wait_cycles(20);
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    if (burst_rises != rises || phy_tx_burst) fail("a burst started while idle");
    if (u_phy.tx_clock_edges != tx_edges || u_phy.rx_clock_edges[0] != rx_edges0 || u_phy.rx_clock_edges[1] != rx_edges1)
      fail("a lane clock ran while idle");
    read_reg(REG_FRAME_COUNT, data);
    if (data[15:0] != 20 || data[31:16] != 20) fail($sformatf("FRAME_COUNT %h after 20 frames", data));

    // a frame wakes the link
    send_frames(2, 1, MAX_LEN, 1);
    if (wake_watch) fail("net_tx took no word after idle");
    wake_watch = 0;
    wait_delivered(8000, "after idle");
    wake_phases();
    final_checks();
  endtask

  // the wake-up again in four consecutive cycles modulo 12, which covers every phase of a pattern
  // of two, three or four cycles inside the block
  task automatic wake_phases();
    for (int phase = 0; phase < 4; phase++) begin
      wait_burst_off(8000, "before a wake");
      wake_watch = 1;
      wait_cycles(100);
      do begin
        @(posedge core_clk);
        post_delay();
      end while (cycle % 12 != phase);
      send_frames(2, 1, MAX_LEN, 1);
      if (wake_watch) fail($sformatf("net_tx took no word after idle in wake phase %0d", phase));
      wake_watch = 0;
      wait_delivered(8000, "after a wake");
    end
  endtask

  // register port
  task automatic check_rw(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] reset_value);
    bit [31:0] data;
    bit [1:0] response;
    read_reg(address, data);
    if (data != reset_value) fail($sformatf("register %h resets to %h, expected %h", address, data, reset_value));
    write_reg(address, 32'hA5C3_5A3C);
    expect_reg(address, 32'hFFFF_FFFF, 32'hA5C3_5A3C & mask);
    @(posedge aclk);
    axi_write(address, 32'h1234_5678, 4'b0101, 0, response);
    expect_reg(address, 32'hFFFF_FFFF, {8'hA5, 8'h34, 8'h5A, 8'h78} & mask);

    // each byte lane alone
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] expected;
      read_reg(address, data);
      expected = data;
      expected[8 * lane +: 8] = ~data[8 * lane +: 8];
      @(posedge aclk);
      axi_write(address, ~data, 4'b0001 << lane, 0, response);
      expect_reg(address, 32'hFFFF_FFFF, expected & mask);
    end
    write_reg(address, reset_value);
  endtask

  task automatic check_ro(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] reset_value);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (reset_value & mask))
      fail($sformatf("register %h resets to %h, expected %h", address, data, reset_value));
    write_reg(address, ~data);
    expect_reg(address, mask, reset_value);
  endtask

  task automatic test_axi();
    bit [31:0] data;
    bit [31:0] read_data;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit [11:0] unmapped[6] = '{12'h038, 12'h03C, 12'h100, 12'h830, 12'hFFC, 12'h7F0};

    apply_reset();

    // reset values and access types, before the link has come up
    check_ro(REG_ID, 32'hFFFF_FFFF, 32'h5041_444C);
    check_ro(REG_STATUS, 32'h0000_03E8, 32'h0);
    check_ro(REG_ERR_COUNT, 32'hFFFF_FFFF, 32'h0);
    check_ro(REG_REPLAY_COUNT, 32'hFFFF_FFFF, 32'h0);
    check_ro(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0);
    check_ro(REG_REPLAY_LAT, 32'hFFFF_FFFF, 32'h0);
    check_rw(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0);
    check_rw(REG_BURST_IDLE, 32'h0000_FFFF, 64);
    check_rw(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, 8192);
    check_rw(REG_SOS_INTERVAL, 32'h0000_FFFF, 256);
    check_rw(REG_PREAMBLE_LEN, 32'h0000_FFFF, 512);
    check_rw(REG_PACP_TIMEOUT, 32'h000F_FFFF, 32'h0004_2000);
    check_rw(REG_CREDIT_POLL, 32'h0000_FFFF, 8192);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
    write_reg(REG_CTRL, 32'h0000_0031);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0030);
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0);

    // unmapped addresses read 0 and take no write
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0);
    end
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0);

    // address before data, data before address
    @(posedge aclk);
    axi_write(REG_SCRATCH, 32'h1111_0001, 4'hF, 1, write_response);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h1111_0001);
    @(posedge aclk);
    axi_write(REG_SCRATCH, 32'h2222_0002, 4'hF, 2, write_response);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h2222_0002);

    // a write and a read of one register in one cycle, write first
    for (int order = 0; order < 3; order++) begin
      @(posedge aclk);
      fork
        axi_write(REG_SCRATCH, 32'h3333_0000 + order, 4'hF, order, write_response);
        axi_read(REG_SCRATCH, read_data, read_response);
      join
      if (write_response != 0 || read_response != 0) fail("concurrent access not OKAY");
      if (order == 0 && read_data != 32'h3333_0000) fail($sformatf("read beside a write returned %h", read_data));
      if (order != 0 && read_data != 32'h3333_0000 + order - 1 && read_data != 32'h3333_0000 + order)
        fail($sformatf("read beside a split write returned %h", read_data));
    end

    // a read right behind a write
    @(posedge aclk);
    fork
      axi_write(REG_SCRATCH, 32'h4444_0004, 4'hF, 0, write_response);
      begin
        @(posedge aclk);
        axi_read(REG_SCRATCH, read_data, read_response);
      end
    join
    if (read_data != 32'h4444_0004) fail($sformatf("read behind a write returned %h", read_data));

    // responses held back by the master
    @(posedge aclk);
    #(0.2ns);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      axi_write(REG_SCRATCH, 32'h5555_0005, 4'hF, 0, write_response);
      begin
        repeat (6) @(posedge aclk);
        #(0.2ns);
        s_axi_bready = 1'b1;
        repeat (6) @(posedge aclk);
        #(0.2ns);
        s_axi_rready = 1'b1;
      end
      begin
        repeat (2) @(posedge aclk);
        axi_read(REG_SCRATCH, read_data, read_response);
      end
    join
    if (read_data != 32'h5555_0005) fail($sformatf("read behind a stalled write returned %h", read_data));

    // back-to-back writes to different registers and reads
    write_reg(REG_SCRATCH, 32'h6666_0006);
    write_reg(REG_BURST_IDLE, 32'h0000_0080);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h6666_0006);
    expect_reg(REG_BURST_IDLE, 32'hFFFF_FFFF, 32'h0000_0080);
    write_reg(REG_BURST_IDLE, 64);
    wait_link_up(8000);
  endtask

  // line errors
  task automatic corrupt_and_recover(input int role, input int token_type, input bit header, input int lane,
                                     input string what);
    longint rss = line_rss;
    longint nacs = nac_count;
    int injected = u_phy.injected_count;
    int bit_index = (role == ROLE_EOF) ? random_range(0, 15) : random_range(16, 63);

    // the receiver checks only the type, class, sequence number and CRC of an EOF
    u_phy.add_rule(role, token_type, -1, -1, -1, bit_index, header, lane, 0);
    limit = cycle + 4000;
    while (u_phy.injected_count == injected && cycle < limit) @(posedge core_clk);
    if (u_phy.injected_count == injected) begin
      fail({what, ": no target for the error"});
      u_phy.clear_rules();
      return;
    end
    limit = cycle + 4000;
    while (!(line_rss > rss && nac_count > nacs) && cycle < limit) begin
      // one invalid header is far from the 8 in a row that lose lock
      if (header) begin
        bit [31:0] status;
        read_reg(REG_STATUS, status);
        if ((status & (STATUS_LOCKED0 | STATUS_LOCKED1 | STATUS_ALIGNED)) != (STATUS_LOCKED0 | STATUS_LOCKED1 | STATUS_ALIGNED))
          fail($sformatf("%s: STATUS %h, lock or alignment lost for one invalid header", what, status));
      end else @(posedge core_clk);
    end
    if (line_rss == rss || nac_count == nacs) fail({what, ": no NAC and replay"});
    else note({what, ": NAC and replay"});
    wait_cycles(400);
  endtask

  // a lost first AFC is repaired by the credit poll: a NAC, then an RSS with an empty replay and
  // AFCs of both classes
  task automatic first_afc_lost(input bit [1:0] classes, input int poll);
    longint lost_cycle;
    longint nacs;
    longint rss;
    longint replayed;
    longint accepts[2];
    int lost = (classes == 2'b11) ? 2 : 1;

    limit = cycle + 12000;
    while (afc_corrupted < lost && cycle < limit) @(posedge core_clk);
    if (afc_corrupted < lost) begin
      fail("no first AFC to lose at link start");
      return;
    end
    lost_cycle = afc_last_cycle;
    for (int tc = 0; tc < 2; tc++)
      if (classes[tc] && afc_since_start[tc]) fail($sformatf("an AFC of tc %0d came before the one lost", tc));
    limit = cycle + 3000;
    while (nac_corrupted == 0 && cycle < limit) @(posedge core_clk);
    if (nac_corrupted == 0) fail("the lost AFC drew no NAC");

    nacs = nac_count;
    limit = lost_cycle + poll + 100;
    while (nac_count == nacs && cycle < limit) @(posedge core_clk);
    if (nac_count == nacs) begin
      fail("no NAC within CREDIT_POLL + 100 cycles of the lost first AFC");
      return;
    end
    note($sformatf("credit poll NAC %0d cycles after the lost first AFC", nac_last_cycle - lost_cycle));

    rss = line_rss;
    replayed = line_replayed_frames;
    accepts = tx_class_accepts;
    limit = cycle + 1000;
    while (!(line_rss > rss && (afc_since_start[0] || !classes[0]) && (afc_since_start[1] || !classes[1])) && cycle < limit)
      @(posedge core_clk);
    if (line_rss == rss) fail("no RSS after the credit poll NAC");
    for (int tc = 0; tc < 2; tc++)
      if (classes[tc] && !afc_since_start[tc]) fail($sformatf("no AFC of tc %0d after the credit poll NAC", tc));
    if (line_replayed_frames != replayed) fail("frames replayed after a credit poll NAC with nothing unacknowledged");

    // net_tx takes frames of the starved classes
    limit = cycle + 2000;
    while (!((tx_class_accepts[0] > accepts[0] || !classes[0]) && (tx_class_accepts[1] > accepts[1] || !classes[1]))
           && cycle < limit) @(posedge core_clk);
    for (int tc = 0; tc < 2; tc++)
      if (classes[tc] && tx_class_accepts[tc] == accepts[tc]) fail($sformatf("net_tx takes no frame of tc %0d after the credit poll", tc));
  endtask

  // an AFC is corrupted and so is the NAC that answers it, so the receiver discards until the next
  // SOS, and then a sequence gap draws a NAC that gets through
  task automatic lost_nac_after_afc(input int sos_interval, input int replay_timeout);
    longint lost_cycle;
    longint sos_cycle = -1;
    longint sos;
    longint nacs;
    longint rss;
    longint afcs = afc_corrupted;
    longint corrupted = nac_corrupted;
    longint accepts = tx_class_accepts[0] + tx_class_accepts[1];

    u_phy.add_rule(ROLE_TOKEN, TYPE_AFC, -1, -1, -1, 30, 0, 0, 0);
    u_phy.add_rule(ROLE_TOKEN, TYPE_NAC, -1, -1, -1, 41, 0, 0, 0);
    limit = cycle + 4000;
    while (afc_corrupted == afcs && cycle < limit) @(posedge core_clk);
    sos = line_sos;
    limit = cycle + 2000;
    while (nac_corrupted == corrupted && cycle < limit) begin
      if (sos_cycle < 0 && line_sos > sos) sos_cycle = cycle;
      @(posedge core_clk);
    end
    if (afc_corrupted == afcs || nac_corrupted == corrupted) begin
      fail("DR-4: no AFC and NAC to corrupt");
      u_phy.clear_rules();
      return;
    end
    lost_cycle = nac_last_cycle;
    nacs = nac_count;
    rss = line_rss;

    // the first SOS behind the lost AFC ends the discard state
    limit = cycle + 6 * sos_interval + 200;
    while (sos_cycle < 0 && cycle < limit) begin
      if (line_sos > sos) sos_cycle = cycle;
      @(posedge core_clk);
    end
    if (sos_cycle < 0) begin
      fail("DR-4: no SOS after the lost AFC");
      return;
    end
    limit = (sos_cycle + 600 > cycle) ? sos_cycle + 600 : cycle + 1;
    while (!(nac_count > nacs && line_rss > rss) && cycle < limit) @(posedge core_clk);
    if (nac_count == nacs || line_rss == rss) fail("DR-4: no NAC and replay after the SOS that ends the discard state");
    else note($sformatf("DR-4: NAC %0d cycles after the SOS, RSS %0d cycles after the lost NAC",
                        nac_last_cycle - sos_cycle, rss_last_cycle - lost_cycle));
    limit = lost_cycle + replay_timeout + 6 * sos_interval;
    while (tx_class_accepts[0] + tx_class_accepts[1] == accepts && cycle < limit) @(posedge core_clk);
    if (tx_class_accepts[0] + tx_class_accepts[1] == accepts) fail("DR-4: net_tx takes no frame after the lost NAC");
    wait_cycles(500);
  endtask

  // an EOB stripe in place of a stripe inside a frame: the receiver drops the partial frame and hunts
  // again, and the frames come back by replay once it has relocked, at worst after the replay timer
  task automatic eob_in_frame(input int replay_timeout);
    int forged = u_phy.forge_count;
    longint rss = line_rss;
    longint forged_cycle;
    start_traffic(2, 20, MAX_LEN, 0, -1);
    u_phy.forge_mode = u_phy.FORGE_EOB_IN_FRAME;
    limit = cycle + 3000;
    while (u_phy.forge_count == forged && cycle < limit) @(posedge core_clk);
    if (u_phy.forge_count == forged) begin
      fail("no stripe inside a frame to replace with an EOB");
      u_phy.forge_mode = u_phy.FORGE_NONE;
      return;
    end

    // the burst may end and start again with a full preamble before the replay timer expires
    forged_cycle = cycle;
    limit = cycle + 2 * 2854 + replay_timeout;
    while (line_rss == rss && cycle < limit) @(posedge core_clk);
    if (line_rss == rss) fail("no replay after an EOB inside a frame");
    else note($sformatf("EOB inside a frame: replay %0d cycles later", rss_last_cycle - forged_cycle));
    start_traffic(2, 1, MAX_LEN, 10, -1);
    wait_cycles(500);
  endtask

  task automatic test_errors();
    longint nacs;
    longint rss;
    bit [31:0] errors;

    // the first INIT_REQ of the link start is lost, and so are the first AFC of tc 0 and the NAC
    // that its loss draws, while frames wait from the first cycle after the reset
    u_phy.offset_bits = 0;
    u_phy.skew_bits = '{0, 5};
    u_phy.add_rule(ROLE_TOKEN, TYPE_INIT, -1, -1, -1, 50, 0, 0, 0);
    u_phy.add_rule(ROLE_TOKEN, TYPE_AFC, -1, 0, -1, 27, 0, 0, 0);
    u_phy.add_rule(ROLE_TOKEN, TYPE_NAC, -1, -1, -1, 45, 0, 0, 0);
    last_tc = 1;
    alternate_tc = 1;
    start_traffic(2, 1, MAX_LEN, 10, 12);
    apply_reset();
    write_reg(REG_CREDIT_POLL, 600);
    write_reg(REG_BURST_IDLE, 3000);
    wait_link_up(9000);
    first_afc_lost(1, 600);
    if (u_phy.rules.size() != 0) fail("no INIT token, first AFC or NAC at link start");
    wait_delivered(6000, "frames offered at link start");
    alternate_tc = 0;
    write_reg(REG_BURST_IDLE, 64);
    write_reg(REG_REPLAY_TIMEOUT, 1500);
    write_reg(REG_SOS_INTERVAL, 61);
    start_traffic(2, 1, MAX_LEN, 10, -1);
    hole_percent = 10;
    sink_mode = SINK_RANDOM;
    wait_cycles(400);

    corrupt_and_recover(ROLE_NONE, -1, 1, 0, "sync header on lane 0");
    corrupt_and_recover(ROLE_NONE, -1, 1, 1, "sync header on lane 1");
    corrupt_and_recover(ROLE_SOF, -1, 0, 0, "SOF");
    corrupt_and_recover(ROLE_EOF, -1, 0, 0, "EOF");
    corrupt_and_recover(ROLE_PAYLOAD, -1, 0, 0, "payload");
    corrupt_and_recover(ROLE_TOKEN, TYPE_AFC, 0, 0, "AFC token");
    start_traffic(2, 1, 6, 60, -1);
    corrupt_and_recover(ROLE_TOKEN, TYPE_IDLE, 0, 0, "IDLE token");

    // the NAC that answers an error is lost too, and framing returns at the next SOS or RSS
    start_traffic(2, 1, MAX_LEN, 10, -1);
    nacs = nac_count;
    rss = line_rss;
    u_phy.add_rule(ROLE_PAYLOAD, -1, -1, -1, -1, 12, 0, 0, 0);
    u_phy.add_rule(ROLE_TOKEN, TYPE_NAC, -1, -1, -1, 40, 0, 0, 0);
    limit = cycle + 6000;
    while (line_rss == rss && cycle < limit) @(posedge core_clk);
    if (line_rss == rss) fail("no replay after an error whose NAC was lost");
    else note($sformatf("lost NAC: replay after %0d NAC on the line", nac_count - nacs));
    wait_cycles(500);

    lost_nac_after_afc(61, 1500);
    eob_in_frame(1500);

    hole_percent = 0;
    final_checks();
    read_reg(REG_ERR_COUNT, errors);
    if (errors[15:0] < 8) fail($sformatf("ERR_COUNT counts %0d NACs sent for 8 errors", errors[15:0]));
    if (u_phy.rules.size() != 0) fail("an error injection did not find its target");
  endtask

  // burst start at every gearbox offset
  task automatic test_offsets();
    longint rises;
    u_phy.offset_bits = 65;
    u_phy.skew_bits = '{0, 0};
    apply_reset();
    wait_link_up(8000);
    for (int offset = 0; offset < 130; offset++) begin
      stop_traffic();
      wait_delivered(10000, "offsets");
      wait_burst_off(10000, "offsets");
      u_phy.offset_bits = offset;
      u_phy.skew_bits = '{0, random_range(0, 60)};
      rises = burst_rises;
      send_frames(2, 1, MAX_LEN, 2);
      wait_delivered(8000, $sformatf("burst with the stream delayed by %0d bits", offset));
      if (burst_rises == rises) fail($sformatf("no new burst for the stream delayed by %0d bits", offset));
      if (error_count > 0) break;
    end
    final_checks();
  endtask

  // mode search against a silent far end
  task automatic test_search();
    longint interval;
    longint rises;
    bit [31:0] status;

    u_phy.offset_bits = 47;
    u_phy.skew_bits = '{19, 0};
    u_phy.far_silent = 1;
    search_steps = 0;
    search_step_cycles.delete();
    searching = 1;
    apply_reset();

    // one round, back to mode 0
    limit = release_cycle + 4 * STEP_CYCLES + 400;
    while (search_steps < 4 && cycle < limit) @(posedge core_clk);
    if (search_steps < 4) begin
      fail($sformatf("%0d mode steps in %0d cycles of link start with no answer", search_steps, 4 * STEP_CYCLES + 400));
      return;
    end
    if (search_step_cycles[0] - release_cycle > STEP_CYCLES + 200)
      fail($sformatf("first mode step %0d cycles after the reset, bound %0d", search_step_cycles[0] - release_cycle,
                     STEP_CYCLES + 200));
    for (int k = 1; k < 4; k++) begin
      interval = search_step_cycles[k] - search_step_cycles[k - 1];
      if (interval < LINK_START_TIMEOUT + 64 || interval > STEP_CYCLES)
        fail($sformatf("mode %0d held for %0d cycles, expected %0d to %0d", k, interval, LINK_START_TIMEOUT + 64,
                       STEP_CYCLES));
    end

    // the stay in mode 0, then one step more
    rises = burst_rises;
    limit = cycle + STAY_CYCLES + 400;
    while (search_steps < 5 && cycle < limit) @(posedge core_clk);
    if (search_steps < 5) begin
      fail($sformatf("no mode step within %0d cycles of the return to mode 0", STAY_CYCLES + 400));
      return;
    end
    interval = search_step_cycles[4] - search_step_cycles[3];
    note($sformatf("mode 0 held for %0d cycles after the round", interval));
    if (interval < 5 * LINK_START_TIMEOUT + 64 || interval > STAY_CYCLES)
      fail($sformatf("mode 0 held for %0d cycles after the round, expected %0d to %0d", interval,
                     5 * LINK_START_TIMEOUT + 64, STAY_CYCLES));
    if (burst_rises - rises != 1) fail($sformatf("%0d bursts in mode 0 after the round, expected one", burst_rises - rises));

    // in loopback the far end answers in whatever mode the block is in, here mode 1
    u_phy.far_silent = 0;
    wait_link_up(8000);
    searching = 0;
    read_reg(REG_STATUS, status);
    if (status[7:6] != 2'd1 || phy_pwr_mode != 2'd1 || search_steps != 5)
      fail($sformatf("link up in mode %0d (phy_pwr_mode %0d) after %0d steps, expected mode 1 after 5", status[7:6],
                     phy_pwr_mode, search_steps));
    send_frames(2, 1, MAX_LEN, 6);
    final_checks();
  endtask

  // a frame that ends in the last stripe before an EOB must leave net_rx from that same burst
  localparam int BURST_END_TRIES = 4;
  localparam int BURST_END_DELIVERY_CYCLES = 1000;

  string end_close[$];
  int end_skew0[$];
  int end_skew1[$];
  real end_phase0[$];
  real end_phase1[$];

  task automatic read_burst_end_cases(input string path);
    int file;
    int line_number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read the burst-end cases from ", path});
      return;
    end
    while ($fgets(line, file) > 0) begin
      string close;
      int skew0;
      int skew1;
      real phase0;
      real phase1;
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if ($sscanf(line, "%s", close) < 1 || close[0] == "#") continue;
      if ($sscanf(line, "%s %d %d %f %f", close, skew0, skew1, phase0, phase1) != 5 || (close != "idle" && close != "pacp")
          || skew0 < 0 || skew1 < 0 || skew0 >= DESKEW_DEPTH || skew1 >= DESKEW_DEPTH || phase0 < 0.0 || phase1 < 0.0) begin
        fail($sformatf("%s line %0d is not a burst-end case: %s", path, line_number, line));
        continue;
      end
      end_close.push_back(close);
      end_skew0.push_back(skew0);
      end_skew1.push_back(skew1);
      end_phase0.push_back(phase0);
      end_phase1.push_back(phase1);
    end
    $fclose(file);
    if (end_close.size() == 0) fail({"no burst-end case in ", path});
  endtask

  task automatic burst_end_case(input int number, input string close, input int skew0, input int skew1, input real phase0,
                                input real phase1);
    string what = $sformatf("case %0d (%s close, skew %0d and %0d blocks, rx_clk phases %0.2f and %0.2f ns)", number, close,
                            skew0, skew1, phase0, phase1);
    bit reached = 0;

    for (int attempt = 0; attempt < BURST_END_TRIES && !reached; attempt++) begin
      longint eobs;
      longint nacs;
      longint rss;
      longint preambles;
      longint eob_cycle;
      bit [1:0] mode;
      bit tc;
      int index;

      stop_traffic();
      wait_delivered(20000, what);
      wait_burst_off(20000, what);
      u_phy.skew_bits = '{skew0 * 130, skew1 * 130};
      u_phy.skew_fraction = '{0.0, 0.0};
      u_phy.rx_phase_ns = '{phase0, phase1};
      eobs = line_eobs;
      nacs = nac_count;
      rss = line_rss;
      mode = phy_pwr_mode + 2'd1;

      // one frame in a burst of its own, closed after one cycle of IDLE; each try moves its EOF one word
      if (close == "idle") begin
        write_reg(REG_BURST_IDLE, 1);
        send_frames(number % 2, 19 - attempt, 19 - attempt, 1);
      end

      // saturated traffic, and a power-mode change that ends the burst behind the frame in flight
      if (close == "pacp") begin
        write_reg(REG_BURST_IDLE, 64);
        preambles = line_preambles;
        start_traffic(2, 1, MAX_LEN, 0, -1);
        limit = cycle + 8000;
        while (line_preambles == preambles && cycle < limit) @(posedge core_clk);
        if (line_preambles == preambles) begin
          fail({what, ": no burst for the traffic"});
          return;
        end
        wait_cycles(100 + 53 * attempt);
        write_reg(REG_CTRL, {26'h0, mode, 4'b0010});
      end

      limit = cycle + 20000;
      while (line_eobs == eobs && cycle < limit) @(posedge core_clk);
      if (line_eobs == eobs) begin
        fail({what, ": no EOB on the line"});
        return;
      end
      eob_cycle = cycle;
      tc = eob_tc;
      index = eob_index;
      traffic_on = 0;
      frames_left = 0;

      // a replay must not end its own burst as closely, or a lost frame is lost again
      if (close == "idle") write_reg(REG_BURST_IDLE, 64);

      if (eob_gap == 1 && index >= 0) begin
        reached = 1;
        while (scoreboard.frames_delivered[tc] <= index && cycle < eob_cycle + BURST_END_DELIVERY_CYCLES) @(posedge core_clk);
        if (scoreboard.frames_delivered[tc] > index)
          note($sformatf("%s: tc %0d frame %0d, its EOF in word %0d of the stripe before the EOB, left net_rx %0d cycles after the EOB",
                         what, tc, index, eob_word, cycle - eob_cycle));
        else
          fail($sformatf("%s: tc %0d frame %0d, its EOF in word %0d of the stripe before the EOB, not delivered within %0d cycles of the EOB",
                         what, tc, index, eob_word, BURST_END_DELIVERY_CYCLES));
      end else begin
        note($sformatf("%s: the last frame ends %0d stripes ahead of the EOB, tried again", what, eob_gap));
      end

      if (close == "pacp") wait_status(32'h0C0 | STATUS_PACP_BUSY, {24'h0, mode, 6'h0}, 20000, {what, ", mode change"});
      stop_traffic();
      wait_delivered(20000, what);
      wait_burst_off(20000, what);
      if (reached && (nac_count != nacs || line_rss != rss))
        fail($sformatf("%s: %0d NAC and %0d RSS on the line after the frame", what, nac_count - nacs, line_rss - rss));
    end
    if (!reached) fail($sformatf("%s: no frame ended in the stripe before the EOB in %0d tries", what, BURST_END_TRIES));
  endtask

  task automatic test_burst_end();
    string path = "tests/cases/burst_end.txt";
    void'($value$plusargs("cases=%s", path));
    read_burst_end_cases(path);
    if (error_count > 0) return;
    u_phy.offset_bits = 37;
    apply_reset();
    wait_link_up(8000);

    // the default replay timeout is kept: the acknowledgement of a frame that closes a burst waits for
    // the next burst's preamble, and a shorter timeout replays a frame that was delivered
    foreach (end_close[k]) burst_end_case(k, end_close[k], end_skew0[k], end_skew1[k], end_phase0[k], end_phase1[k]);
    final_checks();
  endtask

`ifdef PADL_PEER
  // frames of the peer, and the frames that a core reset of the block may lose: direction 0 runs
  // from the block to the peer, direction 1 back
  padl_scoreboard scoreboard_back;
  int lossy[2][2] = '{'{0, 0}, '{0, 0}};
  int lost_frames[2] = '{default: 0};
  bit peer_window = 0;
  bit peer_restart_pending = 0;
  longint peer_inits = 0;

  function automatic void drop_head(padl_scoreboard board, bit tc);
    repeat (board.lengths[tc][0]) void'(board.words[tc].pop_front());
    void'(board.lengths[tc].pop_front());
  endfunction

  // the peer may still deliver frames that it had accepted before the link start, as a prefix of
  // those in flight, while the block delivers none of them
  function automatic string receive_checked(int direction, bit tc, bit [63:0] data, bit sof, bit eof);
    padl_scoreboard board;
    board = (direction == 0) ? scoreboard : scoreboard_back;

    // a handshake seen before the boards exist comes from random start values, ahead of any reset
    if (board == null) return "";
    if (sof && lossy[direction][tc] > 0) begin
      // a frame other than the next one in flight ends the prefix, and the rest of the class is lost
      if (direction == 0 && board.lengths[tc].size() > 0 && board.words[tc][0] == data) lossy[direction][tc]--;
      else begin
        while (lossy[direction][tc] > 0 && board.lengths[tc].size() > 0) begin
          drop_head(board, tc);
          lossy[direction][tc]--;
          lost_frames[direction]++;
        end
        lossy[direction][tc] = 0;
      end
    end
    return board.receive(tc, data, sof, eof);
  endfunction

  function automatic void restart_sequence(padl_scoreboard board);
    for (int tc = 0; tc < 2; tc++) begin
      board.line_words[tc].delete();
      board.line_start[tc].delete();
      board.line_lengths[tc].delete();
      board.line_next[tc] = 0;
      board.credits_consumed[tc] = 0;
    end
  endfunction

  function automatic void forget_credit(padl_scoreboard board);
    board.credit_limit = '{0, 0};
    board.credit_known = '{0, 0};
  endfunction

  // a core reset of the block: what is in flight either way may be lost
  function automatic void lose_in_flight();
    // a frame that the peer is delivering at the reset is finished, so it is not in flight
    for (int tc = 0; tc < 2; tc++)
      lossy[0][tc] = scoreboard.pending(tc) - int'(scoreboard.receiving && scoreboard.receive_tc == tc);
    restart_sequence(scoreboard);
    forget_credit(scoreboard);
    if (scoreboard_back.receiving) begin
      bit tc = scoreboard_back.receive_tc;
      repeat (scoreboard_back.lengths[tc][0] - scoreboard_back.receive_count) void'(scoreboard_back.words[tc].pop_front());
      void'(scoreboard_back.lengths[tc].pop_front());
      scoreboard_back.receiving = 0;
      lost_frames[1]++;
    end
    for (int tc = 0; tc < 2; tc++) lossy[1][tc] = scoreboard_back.pending(tc);
    forget_credit(scoreboard_back);
    peer_window = 1;
    peer_restart_pending = 1;
  endfunction

  function automatic void drop_lossy();
    for (int direction = 0; direction < 2; direction++) begin
      for (int tc = 0; tc < 2; tc++) begin
        padl_scoreboard board;
        board = (direction == 0) ? scoreboard : scoreboard_back;
        while (lossy[direction][tc] > 0 && board.lengths[tc].size() > 0) begin
          drop_head(board, tc);
          lossy[direction][tc]--;
          lost_frames[direction]++;
        end
        lossy[direction][tc] = 0;
      end
    end
  endfunction

  // the peer's transmit line: its frames, and the AFCs for the block's frames
  function automatic void peer_line_event(padl_line_event item);
    if (verbose) trace_event("peer line", item);
    case (item.kind)
      EV_ERROR: fail({"peer transmit line: ", item.message});
      EV_FRAME: begin
        bit first;
        string message;
        if (!peer_restart_pending) begin
          message = scoreboard_back.line_frame(item.tc, item.seq, item.payload, first);
          if (message != "") fail({"peer transmit line: ", message});
        end
      end
      EV_TOKEN: begin
        // the INIT_ACK for the last INIT_REQ may leave after net_tx has opened again, so only the
        // tokens ahead of the block's first AFC restart the sequence
        if (item.token_type == TYPE_INIT) begin
          if (peer_window || peer_restart_pending) restart_sequence(scoreboard_back);
          peer_restart_pending = 0;
          peer_inits++;
        end
        if (item.token_type == TYPE_AFC && !item.corrupted && !peer_restart_pending) begin
          scoreboard.line_afc(item.tc, item.credit);
          afc_since_start[item.tc] = 1;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge core_clk) begin
    while (u_phy_back.decoder.events.size() > 0) peer_line_event(u_phy_back.decoder.events.pop_front());
  end

  // the peer's streams, saturated both ways
  bit peer_traffic_on = 0;
  bit peer_presenting = 0;
  bit peer_frame_tc = 0;
  bit peer_frame_lossy = 0;
  int peer_index = 0;
  int peer_split = -1;
  bit [63:0] peer_frame[$];

  always @(posedge core_clk) begin
    // a frame still arriving at the peer's net_tx when the block is reset loses the words taken so far
    if (peer_window && peer_presenting && peer_index > 0) peer_frame_lossy = 1;

    if (peer_net_tx_valid && peer_net_tx_ready && peer_presenting) begin
      if (peer_index == 0) begin
        peer_frame_lossy = peer_window;
        peer_split = -1;
      end
      if (peer_frame_lossy && !peer_window && peer_split < 0) peer_split = peer_index;
      peer_index++;
      if (peer_index == peer_frame.size()) begin
        if (verbose)
          note($sformatf("peer net_tx frame tc %0d len %0d first word %h%s", peer_frame_tc, peer_frame.size(), peer_frame[0],
                         (peer_split > 0) ? $sformatf(", words before %0d dropped", peer_split) : peer_frame_lossy ? ", lossy" : ""));
        // the peer's link start drops the words of a frame taken before it, and the rest of that frame,
        // which comes without net_tx_sof, starts a frame of its own
        if (peer_split > 0) begin
          repeat (peer_split) void'(peer_frame.pop_front());
          scoreboard_back.add_frame(peer_frame_tc, peer_frame);
        end else if (peer_frame_lossy) begin
          foreach (peer_frame[i]) scoreboard_back.words[peer_frame_tc].push_back(peer_frame[i]);
          scoreboard_back.lengths[peer_frame_tc].push_back(peer_frame.size());
          lossy[1][peer_frame_tc]++;
        end else scoreboard_back.add_frame(peer_frame_tc, peer_frame);
        peer_presenting = 0;
      end
    end
    if (!peer_presenting && peer_traffic_on) begin
      int len;
      len = random_range(1, MAX_LEN);
      peer_frame_tc = random32() % 2;
      peer_frame.delete();
      for (int i = 0; i < len; i++) peer_frame.push_back({random32(), random32()});
      peer_index = 0;
      peer_presenting = 1;
    end
    peer_net_tx_valid <= peer_presenting;
    peer_net_tx_data <= peer_presenting ? peer_frame[peer_index] : 64'h0;
    peer_net_tx_sof <= peer_presenting && peer_index == 0;
    peer_net_tx_eof <= peer_presenting && peer_index == peer_frame.size() - 1;
    peer_net_tx_tc <= peer_frame_tc;

    if (peer_net_rx_valid && peer_net_rx_ready && peer_core_rst_n) begin
      string message;
      message = receive_checked(0, peer_net_rx_tc, peer_net_rx_data, peer_net_rx_sof, peer_net_rx_eof);
      if (message != "") fail({"peer net_rx: ", message});
    end
    peer_net_rx_ready <= peer_core_rst_n;
  end

  initial begin
    scoreboard_back = new();
    peer_core_rst_n = 1'b0;
    peer_aresetn = 1'b0;
    peer_rx_rst0_n = 1'b0;
    peer_rx_rst1_n = 1'b0;
    peer_tx_rst_n = 1'b0;
    peer_net_tx_valid = 1'b0;
    peer_net_rx_ready = 1'b0;
  end

  function automatic longint delivered_both(int direction);
    padl_scoreboard board;
    board = (direction == 0) ? scoreboard : scoreboard_back;
    return board.frames_delivered[0] + board.frames_delivered[1];
  endfunction

  task automatic wait_both_ways(input int frames, input int timeout_cycles, input string what);
    longint base[2];
    base[0] = delivered_both(0);
    base[1] = delivered_both(1);
    limit = cycle + timeout_cycles;
    while ((delivered_both(0) < base[0] + frames || delivered_both(1) < base[1] + frames) && cycle < limit)
      @(posedge core_clk);
    if (delivered_both(0) < base[0] + frames || delivered_both(1) < base[1] + frames)
      fail($sformatf("%s: %0d and %0d frames delivered to the peer and back in %0d cycles, expected %0d", what,
                     delivered_both(0) - base[0], delivered_both(1) - base[1], timeout_cycles, frames));
  endtask

  // the link start after a core reset of the block alone, timed from the end of the reset
  task automatic peer_core_reset(input bit [1:0] mode, input string what);
    bit [31:0] status;
    longint released;

    // after a mode change an end whose new burst ends idle before the peer's first AFC arrives needs a
    // second preamble, so the wait covers three
    wait_both_ways(4, 12000, {what, ", before the reset"});
    note({what, ": core_rst_n of the block alone"});
    wait_cycles(random_range(20, 120));
    #(0.3ns);
    burst_abort_expected = 1;
    u_phy.decoder.abandon();
    core_rst_n = 1'b0;
    fork
      first_access_after_reset(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, {what, ", core reset"});
    join_none
    wait_cycles(3);
    drain_line_events();
    lose_in_flight();
    wait_cycles(20);
    if (net_rx_valid || net_tx_ready) fail({what, ": a stream port is active during core reset"});
    if (phy_tx_burst || phy_pwr_mode != 0 || phy_hibern8) fail({what, ": PHY controls are not 0 during core reset"});
    #(0.3ns);
    search_steps = 0;
    searching = 1;
    core_rst_n = 1'b1;
    released = cycle;

    // the link comes up in the peer's mode within the bound, which counts up to the read that shows it
    forever begin
      read_reg(REG_STATUS, status);
      if ((status & (STATUS_LINK_UP | STATUS_ALIGNED)) == (STATUS_LINK_UP | STATUS_ALIGNED)) break;
      if (cycle - released > LINK_START_CYCLES) break;
      wait_cycles(20);
    end
    searching = 0;
    if ((status & STATUS_LINK_UP) == 0 || cycle - released > LINK_START_CYCLES) begin
      fail($sformatf("%s: link not up %0d cycles after the reset (bound %0d), STATUS %h, phy_pwr_mode %0d, the peer's %0d",
                     what, cycle - released, LINK_START_CYCLES, status, phy_pwr_mode, peer_phy_pwr_mode));
      return;
    end
    note($sformatf("%s: link up in mode %0d %0d cycles after the reset, %0d steps", what, status[7:6],
                   cycle - released, search_steps));
    if (search_steps != mode) fail($sformatf("%s: %0d mode steps to reach mode %0d", what, search_steps, mode));
    if (status[7:6] != mode) fail($sformatf("%s: STATUS shows mode %0d, the peer is in mode %0d", what, status[7:6], mode));
    if (phy_pwr_mode != mode || peer_phy_pwr_mode != mode)
      fail($sformatf("%s: phy_pwr_mode %0d, the peer's %0d, expected %0d", what, phy_pwr_mode, peer_phy_pwr_mode, mode));
    if (peer_restart_pending) fail({what, ": no INIT token from the peer"});

    // frames accepted after the restart arrive both ways
    wait_both_ways(6, 8000, {what, ", after the restart"});
    note($sformatf("%s: %0d frames lost to the peer and %0d back", what, lost_frames[0], lost_frames[1]));
  endtask

  task automatic test_peer();
    bit [31:0] status;
    u_phy.cut_check = 0;
    u_phy_back.cut_check = 0;
    u_phy.offset_bits = 41;
    u_phy.skew_bits = '{0, 29};
    u_phy.skew_fraction = '{0.0, 0.4};
    u_phy_back.offset_bits = 87;
    u_phy_back.skew_bits = '{53, 0};
    u_phy_back.skew_fraction = '{0.3, 0.0};
    // both ends reset, the peer released 8,000 cycles after the block: up in mode 0 without a step
    apply_reset();
    searching = 1;
    wait_cycles(8000);
    #(0.3ns);
    peer_rx_rst0_n = 1'b1;
    peer_rx_rst1_n = 1'b1;
    peer_tx_rst_n = 1'b1;
    peer_aresetn = 1'b1;
    peer_core_rst_n = 1'b1;
    wait_link_up(LINK_START_CYCLES);
    searching = 0;
    if (search_steps != 0 || phy_pwr_mode != 0 || peer_phy_pwr_mode != 0)
      fail($sformatf("link start after both resets: %0d steps, modes %0d and %0d", search_steps, phy_pwr_mode,
                     peer_phy_pwr_mode));
    start_traffic(2, 1, MAX_LEN, 0, -1);
    peer_traffic_on = 1;

    // in mode 0, where the reset leaves the block
    peer_core_reset(2'd0, "mode 0");
    if (error_count > 0) return;

    // in mode 3, which the block reaches by the mode search
    write_reg(REG_CTRL, {26'h0, 2'd3, 4'b0010});
    wait_status(32'h0C0 | STATUS_PACP_BUSY, {24'h0, 2'd3, 6'h0}, 20000, "mode change to 3");
    limit = cycle + 2000;
    while (peer_phy_pwr_mode != 3 && cycle < limit) @(posedge core_clk);
    if (phy_pwr_mode != 3 || peer_phy_pwr_mode != 3)
      fail($sformatf("mode change to 3: phy_pwr_mode %0d, the peer's %0d", phy_pwr_mode, peer_phy_pwr_mode));
    peer_core_reset(2'd3, "mode 3");
    if (error_count > 0) return;

    // both ends drain
    stop_traffic();
    peer_traffic_on = 0;
    while (peer_presenting) @(posedge core_clk);
    wait_cycles(3000);
    drop_lossy();
    limit = cycle + 20000;
    while ((scoreboard.pending(0) + scoreboard.pending(1) + scoreboard_back.pending(0) + scoreboard_back.pending(1) > 0)
           && cycle < limit) @(posedge core_clk);
    if (cycle >= limit)
      fail($sformatf("%0d frames to the peer and %0d back not delivered", scoreboard.pending(0) + scoreboard.pending(1),
                     scoreboard_back.pending(0) + scoreboard_back.pending(1)));
    note($sformatf("delivered to the peer %0d, back %0d, lost %0d and %0d", delivered_both(0), delivered_both(1),
                   lost_frames[0], lost_frames[1]));
  endtask
`else
  task automatic test_peer();
    fail("the peer run needs the bench built with PADL_PEER");
  endtask
`endif

endmodule
