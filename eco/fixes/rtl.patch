diff -ruN a/rtl/padl.v b/rtl/padl.v
--- a/rtl/padl.v
+++ b/rtl/padl.v
@@ -64,6 +64,8 @@
   wire rx1_rst_n_sync;
   wire tx_rst_n_sync;
   wire core_in_reset_aclk;
+  wire rx0_in_reset;
+  wire rx1_in_reset;
   wire net_rx_valid_core;
   wire net_tx_ready_core;
   wire axi_awready;
@@ -216,6 +218,8 @@
     .rx1_rst_n_sync(rx1_rst_n_sync),
     .tx_rst_n_sync(tx_rst_n_sync),
     .core_in_reset_aclk(core_in_reset_aclk),
+    .rx0_in_reset(rx0_in_reset),
+    .rx1_in_reset(rx1_in_reset),
     .rx0_locked_raw(rx0_locked_raw),
     .rx1_locked_raw(rx1_locked_raw),
     .rx0_locked(rx0_locked),
@@ -489,7 +493,8 @@
     .credit_poll(credit_poll),
     .lane0_locked(rx0_locked),
     .lane1_locked(rx1_locked),
-    .aligned(aligned),
+    // the lanes read as not aligned while the core side sees a lane reset
+    .aligned(aligned & !rx0_in_reset & !rx1_in_reset),
     .link_up(link_up),
     .tx_burst(phy_tx_burst),
     .phy_hibern8(phy_hibern8),
diff -ruN a/rtl/padl_axi_slave.v b/rtl/padl_axi_slave.v
--- a/rtl/padl_axi_slave.v
+++ b/rtl/padl_axi_slave.v
@@ -66,6 +66,8 @@
   wire aw_full_next = aw_take | (aw_full & ~start_write);
   wire w_full_next = w_take | (w_full & ~start_write);
   wire ar_full_next = ar_take | (ar_full & ~start_read);
+  wire response_taken = (bvalid & s_axi_bready) | (rvalid & s_axi_rready);
+  wire busy_next = start_write | start_read | (busy & ~response_taken);
 
   // address and data holding
   always @(posedge aclk) begin
@@ -94,9 +96,9 @@
       aw_full <= aw_full_next;
       w_full <= w_full_next;
       ar_full <= ar_full_next;
-      awready <= ~core_in_reset & ~aw_full_next;
-      wready <= ~core_in_reset & ~w_full_next;
-      arready <= ~core_in_reset & ~ar_full_next;
+      awready <= ~core_in_reset & ~aw_full_next & ~busy_next;
+      wready <= ~core_in_reset & ~w_full_next & ~busy_next;
+      arready <= ~core_in_reset & ~ar_full_next & ~busy_next;
     end
   end
 
@@ -117,7 +119,7 @@
       if (start_write | start_read) begin
         busy <= 1'b1;
         issue_write <= start_write;
-      end else if ((bvalid & s_axi_bready) | (rvalid & s_axi_rready)) begin
+      end else if (response_taken) begin
         busy <= 1'b0;
       end
       if (respond & issue_write) begin
diff -ruN a/rtl/padl_clock_reset.v b/rtl/padl_clock_reset.v
--- a/rtl/padl_clock_reset.v
+++ b/rtl/padl_clock_reset.v
@@ -17,6 +17,8 @@
   output wire rx1_rst_n_sync,
   output wire tx_rst_n_sync,
   output wire core_in_reset_aclk,
+  output wire rx0_in_reset,
+  output wire rx1_in_reset,
   input  wire rx0_locked_raw,
   input  wire rx1_locked_raw,
   output wire rx0_locked,
@@ -35,6 +37,10 @@
 
   wire core_rst_n_aclk;
   wire tx_rst_n_core;
+  wire rx0_rst_n_core;
+  wire rx1_rst_n_core;
+  wire rx0_locked_sync;
+  wire rx1_locked_sync;
 
   reg       tx_rst_n_seen;
   reg [3:0] tx_reset_hold;
@@ -96,9 +102,26 @@
     .clk(core_clk),
     .rst_n(core_rst_n_sync),
     .d({rx1_lock_lost_raw, rx0_lock_lost_raw, rx1_locked_raw, rx0_locked_raw}),
-    .q({rx1_lock_lost, rx0_lock_lost, rx1_locked, rx0_locked})
+    .q({rx1_lock_lost, rx0_lock_lost, rx1_locked_sync, rx0_locked_sync})
   );
 
+  // a lane reset asserts its synchronizer at once, also with the lane clock
+  // stopped, so the core side takes the lane as unlocked from this copy
+  padl_sync #(
+    .WIDTH(2),
+    .RESET_VALUE(2'b11)
+  ) u_rx_reset_sync (
+    .clk(core_clk),
+    .rst_n(core_rst_n_sync),
+    .d({rx1_rst_n_sync, rx0_rst_n_sync}),
+    .q({rx1_rst_n_core, rx0_rst_n_core})
+  );
+
+  assign rx0_in_reset = ~rx0_rst_n_core;
+  assign rx1_in_reset = ~rx1_rst_n_core;
+  assign rx0_locked = rx0_locked_sync & rx0_rst_n_core;
+  assign rx1_locked = rx1_locked_sync & rx1_rst_n_core;
+
   padl_sync #(
     .WIDTH(1),
     .RESET_VALUE(1)
diff -ruN a/rtl/padl_tx_core.v b/rtl/padl_tx_core.v
--- a/rtl/padl_tx_core.v
+++ b/rtl/padl_tx_core.v
@@ -100,6 +100,7 @@
   wire        burst_abort;
   wire        hold;
   wire        first_written;
+  wire        eob_drain;
   wire        rss_sent;
   wire        link_cut;
   wire        link_work;
@@ -203,6 +204,7 @@
     .m_first(m_first),
     .take(take),
     .burst_run(burst_run),
+    .eob_drain(eob_drain),
     .burst_abort(burst_abort),
     .hold(hold),
     .first_written(first_written),
@@ -238,6 +240,7 @@
     .link_flight(link_flight),
     .replay_wait(replay_wait),
     .burst_run(burst_run),
+    .eob_drain(eob_drain),
     .burst_abort(burst_abort),
     .hold(hold),
     .first_written(first_written),
diff -ruN a/rtl/padl_tx_link.v b/rtl/padl_tx_link.v
--- a/rtl/padl_tx_link.v
+++ b/rtl/padl_tx_link.v
@@ -52,6 +52,7 @@
   output wire        m_first,
   input  wire        take,
   input  wire        burst_run,
+  input  wire        eob_drain,
   input  wire        burst_abort,
   input  wire        hold,
   input  wire        first_written,
@@ -680,7 +681,8 @@
 
   // link start
   // an init cuts only a frame already started on the line, so a link start sends no rss
-  wire frame_open = !at_boundary | (m_valid_q & (m_kind == KIND_EOF));
+  wire sof_waiting = m_valid_q & (m_kind == KIND_SOF) & !take;
+  wire frame_open = (!at_boundary & !sof_waiting) | (m_valid_q & (m_kind == KIND_EOF));
 
   // no frame is taken before the first afc of both classes, since until then a repeated
   // init request still on the line would reset a class that holds frames
@@ -759,7 +761,8 @@
       if (init_event || (rewind && !(nac_event && burst_run))) begin
         lat_run <= 1'b0;
       end else if (rewind) begin
-        lat_run <= 1'b1;
+        // a nac that meets the eob's second half is answered in the next burst, so it is not measured
+        lat_run <= !eob_drain;
         lat_count <= 8'd3;
       end else if (rewind_done && !replay_pending) begin
         lat_run <= 1'b0;
diff -ruN a/rtl/padl_tx_stripe.v b/rtl/padl_tx_stripe.v
--- a/rtl/padl_tx_stripe.v
+++ b/rtl/padl_tx_stripe.v
@@ -15,6 +15,7 @@
   input  wire        link_flight,
   input  wire        replay_wait,
   output wire        burst_run,
+  output wire        eob_drain,
   output reg         burst_abort,
   output wire        hold,
   output reg         first_written,
@@ -195,6 +196,7 @@
   assign take = action == ACT_WORD;
   assign hold = end_req;
   assign burst_run = running;
+  assign eob_drain = set_half & (set_type == SET_EOB);
 
   wire set_b_done = action == ACT_SET_B;
   wire stripe_done = set_b_done
