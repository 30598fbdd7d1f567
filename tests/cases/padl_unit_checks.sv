package padl_unit_pkg;

  localparam int GATE_RX = 0;
  localparam int GATE_TX = 1;
  localparam int GATE_MEM = 2;

  // pins seen at the unit boundaries, written by the probes below
  bit gate_enable[3];
  int gate_probes[3];
  bit replay_read[8];
  bit replay_write[8];
  bit receive_read[4];
  bit receive_write[4];
  int replay_probes[8];
  int receive_probes[4];
  int reset_sync_probes;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic int bank_index(string path, int banks);
    for (int tc = 0; tc < 2; tc++)
      for (int bank = 0; bank < banks; bank++)
        if (holds(path, $sformatf("u_tc%0d_bank%0d", tc, bank))) return tc * banks + bank;
    return -1;
  endfunction

endpackage

module padl_gate_probe (
  input wire ENA
);
  import padl_unit_pkg::*;

  int index = -1;

  initial begin
    string path = $sformatf("%m");
    if (holds(path, "u_gate_rx")) index = GATE_RX;
    else if (holds(path, "u_gate_tx")) index = GATE_TX;
    else if (holds(path, "u_gate_mem")) index = GATE_MEM;
    if (index >= 0) gate_probes[index]++;
  end

  always @* if (index >= 0) gate_enable[index] = ENA;
endmodule

module padl_macro_probe (
  input wire ren_in,
  input wire wen_in
);
  import padl_unit_pkg::*;

  int index = -1;
  bit replay = 0;

  initial begin
    string path = $sformatf("%m");
    replay = holds(path, "u_replay_buffer");
    if (replay) index = bank_index(path, 4);
    else if (holds(path, "u_rx_buffer")) index = bank_index(path, 2);
    if (index >= 0 && replay) replay_probes[index]++;
    if (index >= 0 && !replay) receive_probes[index]++;
  end

  always @* begin
    if (index >= 0 && replay) begin
      replay_read[index] = ren_in;
      replay_write[index] = wen_in;
    end
    if (index >= 0 && !replay) begin
      receive_read[index] = ren_in;
      receive_write[index] = wen_in;
    end
  end
endmodule

// a reset synchronizer releases its domain on the second clock edge after its input rises; in a
// flattened netlist it has no boundary left and this probe is not placed
module padl_reset_sync_probe (
  input wire clk,
  input wire rst_n_async,
  input wire scan_mode,
  input wire rst_n
);
  import padl_unit_pkg::*;

  string path;
  int edges = 0;
  bit asserted = 0;
  bit unsure = 0;
  realtime released = 0;

  initial begin
    path = $sformatf("%m");
    reset_sync_probes++;
  end

  // only a reset asserted during the run is judged, since the simulator clears no flop for a reset
  // that is low from time zero until a clock edge comes
  always @(negedge rst_n_async) begin
    asserted = 1;
    edges = 0;
    unsure = 0;
    #(0.001ns);
    if (rst_n && !scan_mode) padl_tb.fail($sformatf("%s: rst_n is high while rst_n_async is asserted", path));
  end

  always @(posedge rst_n_async) released = $realtime;

  // an edge in the same instant as the release may fall on either side of it
  always @(posedge clk) begin
    automatic realtime rise = $realtime;
    #(0.001ns);
    if (asserted && rst_n_async && !scan_mode) begin
      if (released == rise) unsure = 1;
      if (released < rise && edges < 3) edges++;
      if (!unsure && rst_n != (edges >= 2))
        padl_tb.fail($sformatf("%s: rst_n is %0d after %0d clock edges since the release", path, rst_n, edges));
    end
  end
endmodule

module padl_unit_monitor;
  import padl_unit_pkg::*;

  int idle_cycles = 0;

  // boundaries that every build keeps: the clock gate cells and the register files
  initial begin
    #(1ns);
    foreach (gate_probes[i])
      if (gate_probes[i] != 1) padl_tb.fail($sformatf("unit checks: %0d probes on root clock gate %0d", gate_probes[i], i));
    foreach (replay_probes[i])
      if (replay_probes[i] != 1) padl_tb.fail($sformatf("unit checks: %0d probes on replay register file %0d", replay_probes[i], i));
    foreach (receive_probes[i])
      if (receive_probes[i] != 1) padl_tb.fail($sformatf("unit checks: %0d probes on receive register file %0d", receive_probes[i], i));
    if (reset_sync_probes != 0 && reset_sync_probes != 6)
      padl_tb.fail($sformatf("unit checks: %0d reset synchronizer probes, expected 6", reset_sync_probes));
    if (reset_sync_probes == 0) padl_tb.note("unit checks: the design is flattened, so the reset synchronizers are not probed");
  end

  // at most one register file read and one written in each buffer
  always @(negedge padl_tb.core_clk) begin
    if (padl_tb.resets_acted && padl_tb.core_sync[1]) begin
      automatic int replay_reads = 0;
      automatic int replay_writes = 0;
      automatic int receive_reads = 0;
      automatic int receive_writes = 0;
      foreach (replay_read[i]) replay_reads += replay_read[i];
      foreach (replay_write[i]) replay_writes += replay_write[i];
      foreach (receive_read[i]) receive_reads += receive_read[i];
      foreach (receive_write[i]) receive_writes += receive_write[i];
      if (replay_reads > 1 || replay_writes > 1)
        padl_tb.fail($sformatf("%0d replay register files read and %0d written in one cycle", replay_reads, replay_writes));
      if (receive_reads > 1 || receive_writes > 1)
        padl_tb.fail($sformatf("%0d receive register files read and %0d written in one cycle", receive_reads, receive_writes));
    end
  end

  // idle: every root branch of core_clk stopped and every register file disabled; the enables are
  // registered behind the synchronized lane state, so a few cycles are allowed after the lanes stop
  localparam int IDLE_SETTLE = 4;
  localparam string GATE_NAME[3] = '{"clk_rx", "clk_tx", "clk_mem"};

  always @(negedge padl_tb.core_clk) begin
    if (padl_tb.wake_watch && padl_tb.wake_age < 0) idle_cycles++;
    else idle_cycles = 0;
    if (idle_cycles > IDLE_SETTLE) begin
      foreach (gate_enable[i])
        if (gate_enable[i]) padl_tb.fail($sformatf("the enable of %s is high in idle", GATE_NAME[i]));
      foreach (replay_read[i])
        if (replay_read[i] || replay_write[i]) padl_tb.fail($sformatf("replay register file %0d is enabled in idle", i));
      foreach (receive_read[i])
        if (receive_read[i] || receive_write[i]) padl_tb.fail($sformatf("receive register file %0d is enabled in idle", i));
    end
  end
endmodule

bind ICGx2_ASAP7_75t_R padl_gate_probe u_gate_probe (.ENA(ENA));
bind fakeregfile_128x64 padl_macro_probe u_macro_probe (.ren_in(ren_in), .wen_in(wen_in));
bind padl_reset_sync padl_reset_sync_probe u_reset_sync_probe (.clk(clk), .rst_n_async(rst_n_async), .scan_mode(scan_mode), .rst_n(rst_n));
bind padl_tb padl_unit_monitor u_unit_monitor ();
