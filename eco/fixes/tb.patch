--- a/tb/padl_tb.sv
+++ b/tb/padl_tb.sv
@@ -284,6 +284,7 @@
 
   string test_name;
   string next_test = "";
+  string follow_tests[$];
   real core_period_ns = 0;
   longint cycle = 0;
   longint limit = 0;
@@ -879,6 +880,23 @@
     s_axi_araddr <= read_address;
   end
 
+  // a response that the master holds back keeps every ready low until it is taken
+  longint held_responses = 0;
+  bit held_reported = 0;
+
+  always @(posedge aclk) begin
+    automatic bit held = (s_axi_bvalid && !s_axi_bready) || (s_axi_rvalid && !s_axi_rready);
+    if (resets_acted && aclk_sync[1] && held) begin
+      held_responses++;
+      if ((s_axi_awready || s_axi_wready || s_axi_arready) && !held_reported) begin
+        fail($sformatf("a ready is high while a %s response waits (awready %0d, wready %0d, arready %0d)",
+                       s_axi_bvalid ? "write" : "read", s_axi_awready, s_axi_wready, s_axi_arready));
+        held_reported = 1;
+      end
+    end
+    if (!held) held_reported = 0;
+  end
+
   // commands are posted a little after an edge and start at the next one
   task automatic post_delay();
     #(0.1ns);
@@ -1059,20 +1077,33 @@
     scoreboard = new();
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("then=%s", next_test));
+    // +then takes a list, each test run after the one before it
+    begin
+      int start = 0;
+      for (int i = 0; i <= next_test.len(); i++) begin
+        if (i < next_test.len() && next_test[i] != ",") continue;
+        if (i > start) follow_tests.push_back(next_test.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
     verbose = $test$plusargs("verbose");
     u_phy.verbose = verbose;
   end
 
   // watchdog, over both tests of a run that names a second one with +then
   function automatic int test_limit_us(input string name);
-    return (name == "offsets") ? 700 : 150;
+    if (name == "offsets") return 700;
+    if (name == "axi_hold") return 20;
+    if (name == "eob_nac") return 120;
+    if (name == "restart" || name == "lane_stop" || name == "nac_pair") return 60;
+    return 150;
   endfunction
 
   initial begin
     int limit_us;
     #(1ns);
     limit_us = test_limit_us(test_name);
-    if (next_test != "") limit_us += test_limit_us(next_test);
+    foreach (follow_tests[k]) limit_us += test_limit_us(follow_tests[k]);
     #(limit_us * 1us);
     fail($sformatf("watchdog: test did not finish within %0d us", limit_us));
     finish_run();
@@ -1107,6 +1138,11 @@
       "search": test_search();
       "burst_end": test_burst_end();
       "peer": test_peer();
+      "eob_nac": test_eob_nac();
+      "restart": test_restart();
+      "axi_hold": test_axi_hold();
+      "lane_stop": test_lane_stop();
+      "nac_pair": test_nac_pair();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -1119,9 +1155,11 @@
       if (message != "") fail({"reference model disagrees with the specification's check values: ", message});
     end
     run_test(test_name);
-    // sign-off's bench takes twelve runs, so a run may go on with a second test: the first has
-    // delivered every frame by then, and the second starts from its own reset of the whole block
-    if (next_test != "" && error_count == 0) begin
+    // sign-off's bench takes twelve runs, so a run may go on with more tests: each test before has
+    // delivered every frame by then, and the next starts from its own reset of the whole block
+    foreach (follow_tests[k]) begin
+      if (error_count != 0) break;
+      next_test = follow_tests[k];
       note($sformatf("test %s done, test %s follows", test_name, next_test));
       stop_traffic();
       wait_burst_off(20000, {"end of test ", test_name});
@@ -1379,6 +1417,136 @@
     if (nac_count < injected) fail($sformatf("%0d NAC on the line for %0d errors", nac_count, injected));
   endtask
 
+  // a NAC that reaches the transmitter around the EOB of an idle close: answered in the same burst
+  // it is measured, answered in the next burst it leaves REPLAY_LAT as it was
+  task automatic test_eob_nac();
+    bit [31:0] latency_before;
+    bit [31:0] latency;
+    longint nacs;
+    longint rss;
+    longint eobs;
+    int same_burst = 0;
+    int next_burst = 0;
+
+    u_phy.offset_bits = 19;
+    u_phy.skew_bits = '{0, 0};
+    u_phy.skew_fraction = '{0.0, 0.0};
+    apply_reset();
+    wait_link_up(8000);
+
+    // idle closes from just after to just before the NAC's return, one cycle apart
+    for (int idle = 48; idle >= 40; idle--) begin
+      write_reg(REG_BURST_IDLE, idle);
+      wait_burst_off(8000, "before a NAC at the burst end");
+      read_reg(REG_REPLAY_LAT, latency_before);
+      nacs = nac_count;
+      rss = line_rss;
+
+      // the NAC for a damaged frame is the last word before the idle close
+      u_phy.add_rule(ROLE_PAYLOAD, -1, -1, -1, -1, random_range(0, 63), 0, 0, 0);
+      send_frames(0, 2, 2, 1);
+      limit = cycle + 20000;
+      while (nac_count == nacs && cycle < limit) @(posedge core_clk);
+      eobs = line_eobs;
+      while (line_rss == rss && cycle < limit) @(posedge core_clk);
+      if (cycle >= limit) begin
+        fail($sformatf("BURST_IDLE %0d: no NAC and replay after a payload bit error", idle));
+        u_phy.clear_rules();
+        break;
+      end
+      wait_delivered(8000, "after a NAC at the burst end");
+      wait_cycles(30);
+      read_reg(REG_REPLAY_LAT, latency);
+      if (line_eobs != eobs) begin
+        next_burst++;
+        if (latency != latency_before)
+          fail($sformatf("BURST_IDLE %0d: a NAC answered after the EOB, in the next burst, changed REPLAY_LAT from %h to %h",
+                         idle, latency_before, latency));
+      end else begin
+        same_burst++;
+        if (latency[7:0] < 3 || latency[7:0] > 9)
+          fail($sformatf("BURST_IDLE %0d: replay latency %0d cycles for a NAC answered in its burst", idle, latency[7:0]));
+      end
+      if (verbose) note($sformatf("BURST_IDLE %0d: %s burst, REPLAY_LAT %h", idle, (line_eobs != eobs) ? "next" : "same", latency));
+    end
+    if (same_burst == 0 || next_burst == 0)
+      fail($sformatf("the NACs did not straddle the burst end (%0d answered in their burst, %0d in the next)",
+                     same_burst, next_burst));
+    read_reg(REG_REPLAY_LAT, latency);
+    if (latency[15:8] > 9) fail($sformatf("largest replay latency %0d cycles", latency[15:8]));
+    write_reg(REG_BURST_IDLE, 64);
+    final_checks();
+  endtask
+
+  // two NACs a few stripes apart under saturated traffic: an RSS already owed answers the second
+  // as well, a later one needs its own, and REPLAY_COUNT counts the RSS stripes either way
+  task automatic test_nac_pair();
+    bit [31:0] errors_before;
+    bit [31:0] errors;
+    bit [31:0] replays_before;
+    bit [31:0] replays;
+    longint rss;
+    longint nacs;
+    int forged;
+    int single = 0;
+
+    u_phy.offset_bits = 83;
+    u_phy.skew_bits = '{0, 29};
+    u_phy.skew_fraction = '{0.0, 0.5};
+    apply_reset();
+    wait_link_up(8000);
+    write_reg(REG_SOS_INTERVAL, 16);
+    start_traffic(0, 1, 1, 0, -1);
+    wait_cycles(400);
+
+    // an SOS every 16 stripes, so that some rewinds meet an SOS in the stripe stage
+    for (int attempt = 0; attempt < 12; attempt++) begin
+      int distance = (attempt % 4 == 3) ? 2 : 1;
+      read_reg(REG_ERR_COUNT, errors_before);
+      read_reg(REG_REPLAY_COUNT, replays_before);
+      drain_line_events();
+      rss = line_rss;
+      nacs = nac_count;
+      forged = u_phy.forge_count;
+      u_phy.forge_pair_distance = distance;
+      u_phy.forge_mode = u_phy.FORGE_NAC_PAIR;
+      limit = cycle + 3000;
+      while (u_phy.forge_count < forged + 2 && u_phy.forge_mode != u_phy.FORGE_NONE && cycle < limit) @(posedge core_clk);
+      if (u_phy.forge_count < forged + 2) begin
+        u_phy.forge_mode = u_phy.FORGE_NONE;
+        if (cycle >= limit) fail($sformatf("no stripes for two NACs %0d apart", distance));
+        wait_cycles(600);
+        continue;
+      end
+      limit = cycle + 2000;
+      while (line_rss == rss && cycle < limit) @(posedge core_clk);
+      if (line_rss == rss) begin
+        fail($sformatf("NACs %0d stripes apart: no RSS", distance));
+        break;
+      end
+
+      // the cut frame may draw one NAC more from the receiver
+      wait_cycles(300);
+      drain_line_events();
+      if (replay_head_pending) fail($sformatf("NACs %0d stripes apart: no frame after the last RSS", distance));
+      read_reg(REG_ERR_COUNT, errors);
+      read_reg(REG_REPLAY_COUNT, replays);
+      if (errors[31:16] - errors_before[31:16] != nac_count - nacs)
+        fail($sformatf("NACs %0d stripes apart: ERR_COUNT counts %0d NACs received for %0d on the line", distance,
+                       errors[31:16] - errors_before[31:16], nac_count - nacs));
+      if (replays[15:0] - replays_before[15:0] != line_rss - rss)
+        fail($sformatf("NACs %0d stripes apart: REPLAY_COUNT rose by %0d for %0d RSS stripes on the line", distance,
+                       replays[15:0] - replays_before[15:0], line_rss - rss));
+      if (line_rss - rss > nac_count - nacs)
+        fail($sformatf("NACs %0d stripes apart: %0d RSS stripes for %0d NACs", distance, line_rss - rss, nac_count - nacs));
+      if (line_rss - rss < nac_count - nacs) single++;
+      note($sformatf("NACs %0d stripes apart: %0d NACs, %0d RSS", distance, nac_count - nacs, line_rss - rss));
+      wait_cycles(200);
+    end
+    note($sformatf("%0d of 12 attempts with fewer RSS stripes than NACs", single));
+    final_checks();
+  endtask
+
   // replay timer
   task automatic test_timeout();
     bit [31:0] errors_before;
@@ -1895,6 +2063,53 @@
     final_checks();
   endtask
 
+  // a receive lane reset while that lane's clock is stopped in mid-burst is seen by the core side
+  // at once, and the lane takes it when its clock runs again
+  task automatic test_lane_stop();
+    bit [31:0] status;
+    longint delivered;
+
+    u_phy.offset_bits = 71;
+    u_phy.skew_bits = '{0, 45};
+    u_phy.skew_fraction = '{0.0, 0.25};
+    apply_reset();
+    wait_link_up(8000);
+    write_reg(REG_REPLAY_TIMEOUT, 1500);
+    start_traffic(2, 1, MAX_LEN, 0, -1);
+    wait_cycles(1000);
+    if (!(phy_tx_burst && `RX_MODEL.rx_running[0])) fail("no burst to stop rx_clk0 in");
+
+    @(negedge rx_clk0);
+    force rx_clk0 = 1'b0;
+    wait_cycles(100);
+    read_reg(REG_STATUS, status);
+    note($sformatf("rx_clk0 stopped, STATUS %h", status));
+    #(0.37ns);
+    rx_rst0_n = 1'b0;
+    wait_cycles(20);
+    read_reg(REG_STATUS, status);
+    if ((status & (STATUS_LOCKED0 | STATUS_ALIGNED)) != 32'h0)
+      fail($sformatf("STATUS reads %h 20 cycles after rx_rst0_n with rx_clk0 stopped; lane 0 lock and alignment must be 0",
+                     status));
+    wait_cycles(100);
+    read_reg(REG_STATUS, status);
+    if ((status & (STATUS_LOCKED0 | STATUS_ALIGNED)) != 32'h0)
+      fail($sformatf("STATUS reads %h 120 cycles after rx_rst0_n with rx_clk0 stopped", status));
+
+    // the clock runs again under the reset, then the lane relocks in the same burst
+    release rx_clk0;
+    wait_cycles(40);
+    @(posedge aclk);
+    #(0.2ns);
+    rx_rst0_n = 1'b1;
+    wait_link_up(8000);
+    delivered = rx_frames;
+    limit = cycle + 8000;
+    while (rx_frames == delivered && cycle < limit) @(posedge core_clk);
+    if (rx_frames == delivered) fail("no frame delivered after rx_rst0_n with rx_clk0 stopped");
+    final_checks();
+  endtask
+
   // power modes
   task automatic count_pacp(input bit [3:0] op, output int count, output bit [7:0] tag, output bit [1:0] mode);
     count = 0;
@@ -2208,6 +2423,64 @@
     wait_link_up(8000);
   endtask
 
+  // a response held back while a transfer of the other kind is offered, which must wait for it
+  task automatic test_axi_hold();
+    bit [31:0] data;
+    bit [1:0] response;
+    longint held;
+
+    apply_reset();
+    wait_cycles(20);
+    write_reg(REG_SCRATCH, 32'h7777_0000);
+
+    // write response held, read offered
+    held = held_responses;
+    @(posedge aclk);
+    #(0.2ns);
+    s_axi_bready = 1'b0;
+    fork
+      axi_write(REG_SCRATCH, 32'h7777_0001, 4'hF, AXI_TOGETHER, response);
+    join_none
+    limit = cycle + 200;
+    while (!s_axi_bvalid && cycle < limit) @(posedge aclk);
+    fork
+      axi_read(REG_SCRATCH, data, response);
+    join_none
+    repeat (16) @(posedge aclk);
+    if (read_address_done) fail("a read address was taken while a write response waited");
+    if (held_responses - held < 16) fail("the write response did not wait");
+    #(0.2ns);
+    s_axi_bready = 1'b1;
+    limit = cycle + 200;
+    while ((write_busy || read_busy) && cycle < limit) @(posedge aclk);
+    if (write_busy || read_busy) fail("a transfer did not complete after the write response was taken");
+    if (read_data != 32'h7777_0001) fail($sformatf("read behind a held write response returned %h", read_data));
+
+    // read response held, write offered
+    held = held_responses;
+    @(posedge aclk);
+    #(0.2ns);
+    s_axi_rready = 1'b0;
+    fork
+      axi_read(REG_ID, data, response);
+    join_none
+    limit = cycle + 200;
+    while (!s_axi_rvalid && cycle < limit) @(posedge aclk);
+    fork
+      axi_write(REG_SCRATCH, 32'h7777_0002, 4'hF, AXI_TOGETHER, response);
+    join_none
+    repeat (16) @(posedge aclk);
+    if (write_address_done || write_data_done) fail("write address or data taken while a read response waited");
+    if (held_responses - held < 16) fail("the read response did not wait");
+    #(0.2ns);
+    s_axi_rready = 1'b1;
+    limit = cycle + 200;
+    while ((write_busy || read_busy) && cycle < limit) @(posedge aclk);
+    if (write_busy || read_busy) fail("a transfer did not complete after the read response was taken");
+    if (read_data != 32'h5041_444C) fail($sformatf("held read of ID returned %h", read_data));
+    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h7777_0002);
+  endtask
+
   // line errors
   task automatic corrupt_and_recover(input int role, input int token_type, input bit header, input int lane,
                                      input string what);
@@ -2431,6 +2704,56 @@
     if (u_phy.rules.size() != 0) fail("an error injection did not find its target");
   endtask
 
+  // the far end restarts while the first frame of a burst waits behind the preamble: nothing of it
+  // is on the line, so the restart sends no RSS and the frame is dropped
+  task automatic test_restart();
+    bit [31:0] data;
+    longint rss;
+    int forged;
+
+    u_phy.offset_bits = 41;
+    u_phy.skew_bits = '{0, 23};
+    u_phy.skew_fraction = '{0.0, 0.0};
+    apply_reset();
+    wait_link_up(8000);
+    send_frames(2, 1, 8, 6);
+    wait_delivered(6000, "before the restart");
+    wait_burst_off(8000, "before the restart");
+    drain_line_events();
+    rss = line_rss;
+    read_reg(REG_REPLAY_COUNT, data);
+
+    forged = u_phy.forge_count;
+    u_phy.forge_preamble_left = 24;
+    u_phy.forge_mode = u_phy.FORGE_INIT_IN_PREAMBLE;
+    send_frames(0, 4, 4, 1);
+    limit = cycle + 8000;
+    while (u_phy.forge_count == forged && cycle < limit) @(posedge core_clk);
+    if (u_phy.forge_count == forged) begin
+      fail("no preamble to place the INIT_REQ in");
+      u_phy.forge_mode = u_phy.FORGE_NONE;
+      return;
+    end
+
+    // the restart drops the frame and starts the sequence numbers and credit again
+    drain_line_events();
+    scoreboard = new();
+    afc_since_start = '{0, 0};
+    wait_cycles(1000);
+    drain_line_events();
+    if (line_rss != rss)
+      fail($sformatf("%0d RSS stripes after a restart that met no frame on the line", line_rss - rss));
+    read_reg(REG_REPLAY_COUNT, data);
+    if (data[15:0] != 0) fail($sformatf("REPLAY_COUNT is %0d after a restart that met no frame on the line", data[15:0]));
+    expect_reg(REG_STATUS, STATUS_LINK_UP, STATUS_LINK_UP);
+
+    send_frames(2, 1, 8, 10);
+    final_checks();
+    if (scoreboard.frames_delivered[0] + scoreboard.frames_delivered[1] != 10)
+      fail($sformatf("%0d frames delivered after the restart for 10 sent",
+                     scoreboard.frames_delivered[0] + scoreboard.frames_delivered[1]));
+  endtask
+
   // burst start at every gearbox offset
   task automatic test_offsets();
     longint rises;
--- a/tb/padl_phy_model.sv
+++ b/tb/padl_phy_model.sv
@@ -70,6 +70,8 @@
   localparam int FORGE_NAC_NEXT_STRIPE = 3;
   localparam int FORGE_EOB_IN_FRAME = 4;
   localparam int FORGE_AFC_LOST = 5;
+  localparam int FORGE_INIT_IN_PREAMBLE = 6;
+  localparam int FORGE_NAC_PAIR = 7;
 
   int forge_mode = FORGE_NONE;
   int forge_afc_position = -1;
@@ -79,6 +81,10 @@
   bit [4:0] forge_ack[2];
   longint forge_stripe = 0;
   bit [4:0] afc_seq[2] = '{default: 5'd31};
+  int forge_preamble_left = 24;
+  int forge_pair_distance = 1;
+  longint forge_pair_first = -1;
+  int forge_pair_missed = 0;
 
   inject_rule_t rules[$];
   int injected_count = 0;
@@ -262,6 +268,42 @@
       return;
     end
 
+    // a restart of the far end: an INIT_REQ over the first IDLE token of a preamble stripe
+    if (forge_mode == FORGE_INIT_IN_PREAMBLE) begin
+      if (!decoder.in_preamble || decoder.preamble_stripe != decoder.preamble_len - forge_preamble_left) return;
+      flip_word(0, stripe.position0 + 2, make_init(INIT_REQ) ^ stripe.word0);
+      afc_seq = '{5'd31, 5'd31};
+      if (verbose) $display("[%0.1f ns] INIT_REQ forged in preamble stripe %0d", $realtime / 1ns, decoder.preamble_stripe);
+      forge_count++;
+      forge_mode = FORGE_NONE;
+      return;
+    end
+
+    // two NACs, over the first IDLE or AFC token of a stripe and of the stripe a set distance later
+    if (forge_mode == FORGE_NAC_PAIR) begin
+      int token = -1;
+      if (decoder.in_preamble) return;
+      if (forge_pair_first >= 0 && stripe.index < forge_pair_first + forge_pair_distance) return;
+      if (forge_pair_first < 0 || stripe.index == forge_pair_first + forge_pair_distance)
+        for (int k = 3; k >= 0; k--) if (is_token(k, TYPE_IDLE) || is_token(k, TYPE_AFC)) token = k;
+      if (token < 0) begin
+        if (forge_pair_first >= 0) begin
+          forge_pair_missed++;
+          forge_pair_first = -1;
+          forge_mode = FORGE_NONE;
+        end
+        return;
+      end
+      forge_ack = afc_seq;
+      if (is_token(token, TYPE_AFC)) forge_ack[decoder.role_tc[token]] = stripe_word(stripe, token)[52:48];
+      forge_nac(stripe, token);
+      if (forge_pair_first < 0) begin
+        forge_pair_first = stripe.index;
+        forge_mode = FORGE_NAC_PAIR;
+      end else forge_pair_first = -1;
+      return;
+    end
+
     // an EOB stripe in place of a stripe that holds payload
     if (forge_mode == FORGE_EOB_IN_FRAME) begin
       if (decoder.role[0] != ROLE_PAYLOAD) return;
--- a/design.json
+++ b/design.json
@@ -103,15 +103,15 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=replay",
-      "+test=timeout",
+      "+test=replay +then=eob_nac",
+      "+test=timeout +then=nac_pair",
       "+test=credit",
       "+test=deskew +then=burst_end",
-      "+test=resets +then=relock",
+      "+test=resets +then=relock,lane_stop",
       "+test=pacp",
       "+test=idle",
-      "+test=axi",
-      "+test=errors",
+      "+test=axi +then=axi_hold",
+      "+test=errors +then=restart",
       "+test=offsets",
       "+test=search"
     ]
