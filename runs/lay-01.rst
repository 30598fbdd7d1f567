lay-01: first layout of release 1.3's RTL as a new run
======================================================

The RTL of release 1.3 (release 1.1's RTL with the register-file port gates and the fixes FR-1 to FR-4
folded into ``rtl/``) laid out from synthesis by ``make final NUM_CORES=8`` in a fresh clone of commit
d2a1fe4 with an empty build folder, on 2026-12-24 from 06:48 UTC. It was the first run of the flow
with the port gates in the RTL, and its purpose was to see the clock stage place and balance them.

Synthesis gave 48,635 cells with the 24 ``ICGx5_ASAP7_75t_SL`` port gates. The clock stage
(``cts_post.tcl``, which now places each gate beside its macro's clock pin and drives the two gates of a
macro from one clock buffer) balanced the tree as before::

   [INFO FLW-0953] always-on core_clk: 6 delay cells, 325 registers at 286.1 ps against 7226 gated at 287.4 ps
   [INFO FLW-0955] core_clk registers: 6 delay buffers of the tree builder removed, 1 groups delayed, spread 38.9 ps, was 73.7 ps
   [INFO FLW-0950] clk_mem: 3 delay cells, register-file clock pins at 246.9 ps against 281.8 ps
   [INFO FLW-0951] tx_clk_out0: 5 delay cells, margins slow hold 11.9 setup 9.4 ps, fast hold 26.6 setup 19.0 ps
   [INFO FLW-0951] tx_clk_out1: 6 delay cells, margins slow hold 7.8 setup 12.3 ps, fast hold 21.0 setup 24.0 ps

The register-file clock pins lead the core_clk registers by 34.9 ps, inside the 25 to 40 ps that the
flow sets. The tree stage inserted 2,935 hold buffers and the global-route stage 1,962, and the global
route ended with no overflow (M3 at 53.5%, the fullest layer).

Detailed routing was stopped twice. At 12 minutes the kernel's out-of-memory killer ended the router
(17.2 GB) while several simulation builds ran beside it, and the stage was started again. Once the mends
of the port faults were merged, run lay-02 started from the new RTL, and lay-01 was stopped in its second
pass (14,232 markers after the first), so that the two routes and the simulations would not exhaust the
48 GB again. No figure of lay-01 beyond global route exists.
