`timescale 1ns/1ps
module padl_power_top;

  padl_tb tb ();

  string dump_file;
  real from_ns;
  real to_ns;

  // the code that Verilator 5.046 makes of the bench's clock loop marks no
  // trace activity after the falling edge of core_clk, so the dump would miss
  // every falling edge of core_clk and of the always-on tree with it; writing
  // the same value again from here records the edge and changes nothing else
  always @(negedge tb.core_clk) tb.core_clk = 1'b0;

  // activity over one window of the run
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)
        && $value$plusargs("dump_from_ns=%f", from_ns)
        && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns * 1ns);
      $dumpfile(dump_file);
      $dumpvars(0, tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
