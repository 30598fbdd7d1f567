`timescale 1ns/1ps
module padl_power_top;

  padl_tb tb ();

  string dump_file;
  real from_ns;
  real to_ns;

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
