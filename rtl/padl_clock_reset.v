module padl_clock_reset (
  input  wire core_clk,
  input  wire core_rst_n,
  input  wire aclk,
  input  wire aresetn,
  input  wire rx_clk0,
  input  wire rx_rst0_n,
  input  wire rx_clk1,
  input  wire rx_rst1_n,
  input  wire tx_clk,
  input  wire tx_rst_n,
  input  wire scan_en,
  input  wire scan_mode,
  output wire core_rst_n_sync,
  output wire aclk_rst_n_sync,
  output wire rx0_rst_n_sync,
  output wire rx1_rst_n_sync,
  output wire tx_rst_n_sync,
  output wire core_in_reset_aclk,
  output wire rx0_in_reset,
  output wire rx1_in_reset,
  input  wire rx0_locked_raw,
  input  wire rx1_locked_raw,
  output wire rx0_locked,
  output wire rx1_locked,
  input  wire rx0_lock_lost_raw,
  input  wire rx1_lock_lost_raw,
  output wire rx0_lock_lost,
  output wire rx1_lock_lost,
  input  wire rx_busy,
  input  wire rx_flushing,
  input  wire tx_busy,
  input  wire tx_wake,
  output wire clk_rx,
  output wire clk_tx,
  output wire clk_mem
);

  wire core_rst_n_aclk;
  wire tx_rst_n_core;
  wire rx0_rst_n_core;
  wire rx1_rst_n_core;
  wire rx0_locked_sync;
  wire rx1_locked_sync;

  reg       tx_rst_n_seen;
  reg [3:0] tx_reset_hold;
  reg [3:0] rx_lock_hold;
  reg       rx_enable;
  reg       tx_enable;
  reg       mem_enable;

  // reset synchronizers
  padl_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n_sync)
  );

  padl_reset_sync u_aclk_reset (
    .clk(aclk),
    .rst_n_async(aresetn),
    .scan_mode(scan_mode),
    .rst_n(aclk_rst_n_sync)
  );

  padl_reset_sync u_rx0_reset (
    .clk(rx_clk0),
    .rst_n_async(rx_rst0_n),
    .scan_mode(scan_mode),
    .rst_n(rx0_rst_n_sync)
  );

  padl_reset_sync u_rx1_reset (
    .clk(rx_clk1),
    .rst_n_async(rx_rst1_n),
    .scan_mode(scan_mode),
    .rst_n(rx1_rst_n_sync)
  );

  padl_reset_sync u_tx_reset (
    .clk(tx_clk),
    .rst_n_async(tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n(tx_rst_n_sync)
  );

  // core reset released into aclk no earlier than in core_clk, because the
  // aclk synchronizer needs two aclk edges against two core_clk edges
  padl_reset_sync u_core_reset_aclk (
    .clk(aclk),
    .rst_n_async(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n_aclk)
  );

  assign core_in_reset_aclk = ~core_rst_n_aclk;

  // lane state into ungated core_clk
  padl_sync #(
    .WIDTH(4)
  ) u_lock_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d({rx1_lock_lost_raw, rx0_lock_lost_raw, rx1_locked_raw, rx0_locked_raw}),
    .q({rx1_lock_lost, rx0_lock_lost, rx1_locked_sync, rx0_locked_sync})
  );

  // a lane reset asserts its synchronizer at once, also with the lane clock
  // stopped, so the core side takes the lane as unlocked from this copy
  padl_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_rx_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d({rx1_rst_n_sync, rx0_rst_n_sync}),
    .q({rx1_rst_n_core, rx0_rst_n_core})
  );

  assign rx0_in_reset = ~rx0_rst_n_core;
  assign rx1_in_reset = ~rx1_rst_n_core;
  assign rx0_locked = rx0_locked_sync & rx0_rst_n_core;
  assign rx1_locked = rx1_locked_sync & rx1_rst_n_core;

  padl_sync #(
    .WIDTH(1),
    .RESET_VALUE(1)
  ) u_tx_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d(tx_rst_n_sync),
    .q(tx_rst_n_core)
  );

  // the lane buffers see the tx reset only on clk_tx, so keep that branch
  // running for 16 cycles after the tx reset changes
  always @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      tx_rst_n_seen <= 1'b1;
      tx_reset_hold <= 4'd0;
    end else begin
      tx_rst_n_seen <= tx_rst_n_core;
      if (tx_rst_n_core != tx_rst_n_seen) begin
        tx_reset_hold <= 4'd15;
      end else if (tx_reset_hold != 4'd0) begin
        tx_reset_hold <= tx_reset_hold - 4'd1;
      end
    end
  end

  // the last words of a burst reach the elastic buffers after block sync drops
  // lock, and rx_busy sees them only through clk_rx, so keep that branch running
  // for 16 cycles after the last lock bit falls
  always @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      rx_lock_hold <= 4'd0;
    end else if (rx0_locked | rx1_locked) begin
      rx_lock_hold <= 4'd15;
    end else if (rx_lock_hold != 4'd0) begin
      rx_lock_hold <= rx_lock_hold - 4'd1;
    end
  end

  // branch enables, all on during core reset
  wire rx_enable_next = rx0_locked | rx1_locked | (rx_lock_hold != 4'd0) | rx_flushing | rx_busy;
  wire tx_enable_next = tx_busy | tx_wake | (tx_rst_n_core != tx_rst_n_seen) | (tx_reset_hold != 4'd0);

  always @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      rx_enable <= 1'b1;
      tx_enable <= 1'b1;
      mem_enable <= 1'b1;
    end else begin
      rx_enable <= rx_enable_next;
      tx_enable <= tx_enable_next;
      mem_enable <= rx_enable_next | tx_enable_next;
    end
  end

  // root clock gates
  padl_clock_gate u_gate_rx (
    .clk(core_clk),
    .en(rx_enable),
    .test_en(scan_en),
    .gclk(clk_rx)
  );

  padl_clock_gate u_gate_tx (
    .clk(core_clk),
    .en(tx_enable),
    .test_en(scan_en),
    .gclk(clk_tx)
  );

  padl_clock_gate u_gate_mem (
    .clk(core_clk),
    .en(mem_enable),
    .test_en(scan_en),
    .gclk(clk_mem)
  );

endmodule
