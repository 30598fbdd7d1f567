burst-end-01: the burst_end case on the release 1.0 RTL
=======================================================

The directed case ``burst_end`` (the specification's verification plan; scenarios in
``tests/cases/burst_end.txt``) closes a burst right behind a frame whose EOF falls in the stripe before
the EOB stripe, after an idle close and after a power-mode confirm, at lane skews of 0 and
``DESKEW_DEPTH`` - 1 blocks on either lane and with rx_clk0 and rx_clk1 at their own phases to
core_clk. It passes only when that frame leaves ``net_rx`` within 1,000 cycles of the EOB with no NAC
and no RSS on the line.

This record is the case run against the RTL of release 1.0, before the fix of commit 92bfc58 (review
finding DR-30). It was run again from committed files so that its log can be quoted here; the first
failing run is the one that the message of commit d038dc5 describes, in which all six scenarios
failed as here.

Sources and commands
--------------------

RTL from commit 963095e (release 1.0), testbench, reference model, register-file model and case table
from commit c26be6d, built with Verilator 5.046 as sign-off's bench check builds the bench (its command
line, with sign-off's kit-cell models ``models.sv`` copied from a bench run of this checkout)::

    mkdir src && cd src
    git -C $REPO archive 963095e rtl | tar x
    git -C $REPO archive c26be6d tb model sim tests | tar x
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir ../obj --cc --main --exe \
      --prefix Vbench --top-module padl_tb -o bench --x-initial unique --x-assign unique \
      -Isim -Imodel -Itb -Irtl -I. models.sv rtl/*.v sim/fakeregfile_128x64.v model/padl_ref_pkg.sv \
      tb/padl_phy_model.sv tb/padl_tb.sv --build
    ../obj/bench +verilator+seed+1 +test=burst_end +period_ns=1

Result
------

**BENCH FAIL, 12 checks failed**, in every one of the six scenarios (log lines shortened to the
message)::

    case 0 (idle close, skew 0 and 0 blocks, rx_clk phases 0.31 and 0.83 ns): tc 0 frame 0, its EOF in
      word 0 of the stripe before the EOB, not delivered within 1000 cycles of the EOB (7160.500 ns)
    case 0 (...): 0 NAC and 1 RSS on the line after the frame (14612.500 ns)
    case 1 (idle close, skew 0 and 3 blocks, rx_clk phases 0.77 and 0.12 ns): tc 1 frame 0, its EOF in
      word 0 ..., not delivered within 1000 cycles of the EOB (18562.500 ns)
    case 1 (...): 0 NAC and 1 RSS on the line after the frame (26048.500 ns)
    case 2 (idle close, skew 3 and 0 blocks, rx_clk phases 0.55 and 0.05 ns): tc 0 frame 1, its EOF in
      word 0 ..., not delivered within 1000 cycles of the EOB (30004.500 ns)
    case 2 (...): 0 NAC and 1 RSS on the line after the frame (37483.500 ns)
    case 3 (pacp close, skew 0 and 0 blocks, rx_clk phases 0.77 and 0.12 ns): tc 1 frame 19, its EOF in
      word 0 ..., not delivered within 1000 cycles of the EOB (48583.500 ns)
    case 3 (...): 1 NAC and 1 RSS on the line after the frame (51612.500 ns)
    case 4 (pacp close, skew 0 and 3 blocks, rx_clk phases 0.31 and 0.83 ns): tc 1 frame 53, its EOF in
      word 1 ..., not delivered within 1000 cycles of the EOB (63198.500 ns)
    case 4 (...): 1 NAC and 1 RSS on the line after the frame (66483.500 ns)
    case 5 (pacp close, skew 3 and 0 blocks, rx_clk phases 0.05 and 0.55 ns): tc 0 frame 70, its EOF in
      word 1 ..., not delivered within 1000 cycles of the EOB (70740.500 ns)
    case 5 (...): 1 NAC and 1 RSS on the line after the frame (73789.500 ns)
    frames delivered tc0 84 tc1 72, line frames 186 (30 replayed), NAC 4, RSS 7, bursts 17
    BENCH FAIL 12 checks failed in test burst_end

Each lost frame came back only through the replay timer in a later burst (the RSS), and in the three
power-mode cases the next burst also drew a NAC. The pacp cases needed a second try in cases 3 and 4
("the last frame ends 2 stripes ahead of the EOB, tried again") before a frame ended in the stripe
before the EOB.

With the fix (commit 92bfc58 onwards) the same case passes in all six scenarios; in the release run
rel-05 the frame left ``net_rx`` 45 to 65 cycles after the EOB, with its EOF in word 0 of that stripe in
the three idle-close cases and in words 3, 2 and 0 in the three power-mode cases.
