=============================
Riversdale-PADL design review
=============================

The plan was reviewed before design work against the requirements, by working concrete cases through it
and recomputing its budgets. Every finding below was shown with a failing case, and the plan was fixed
unless the table gives the reason for no change. DR-1 to DR-14 come from the first review of the plan.
DR-15 to DR-20 come from a second review, and their fixes are stated in the specification. DR-21 to DR-24
are counterexamples of the Murphi protocol models, and DR-25 was found while writing them. Their rules are
stated in the specification, section Protocol models. DR-26 to DR-28 were found in the frozen RTL, and
DR-29 was found while testing the fix of DR-26 against a separate peer. DR-30 was found in release 1.0.
PR-1 to PR-4 come from a review, by reading, of the plan for the power recovery ECO of release 1.2
(register-file port clock gates and a threshold-voltage swap on release 1.1's routed database). FR-1 to
FR-5 come from a functional review of release 1.2's RTL, by reading it against the specification and the
interface document, and EC-1 to EC-5 from a review, by reading, of the plan for the functional ECO of
release 1.3 that fixes them. PF-1 to PF-7 come from driving release 1.3's RTL at every port against the
specification and the interface document, with both supported values of ``DESKEW_DEPTH``. PF-8 was
found by driving release 1.4's RTL at its ports, PF-9 by the bench runs written for its fix, and PF-10 by
driving release 1.5's RTL at its ports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - The merge sends the four words of a stripe out one per cycle. A NAC in word 3 is therefore seen in
       cycle 4, and its first replayed word reaches the lane buffer in cycle 10, above the limit of 9.
     - high
     - The four words at the deskew output are decoded in parallel with the merge, and every token's CRC-16
       is checked in one cycle. The NAC event is registered in cycle 2 for any position.
     - replay run with a NAC in each word position, ``replay_latency_cycles`` taken as the largest
   * - DR-2
     - During a burst the frame mux offers 1.0 word per cycle and the lanes drain 0.72, so 8-entry lane
       buffers stay full. The RSS and the replayed SOF then wait 12 to 21 cycles for block reads.
     - high
     - Lane buffers have 12 entries, of which ordinary traffic fills at most 8. Four per lane are kept for
       the closing IDLE, the RSS and the first replayed word. A NAC cuts a frame in progress short.
     - replay run with NACs during saturated traffic
   * - DR-3
     - With the sink always ready, ``net_rx`` runs at the link's payload rate of about 0.66 to 0.68 words
       per cycle, so the locked goal of 1.0 fails whatever the RTL does.
     - high
     - ``words_per_cycle`` measures the capacity of the stream ports, ``net_tx`` until replay space or
       descriptors run out and ``net_rx`` while a backlog held back by the sink drains. The sustained rate
       is the separate figure ``line_words_per_cycle``, held to the capacity derived in the
       specification.
     - workload run, both figures
   * - DR-4
     - Y finds an error, sends a NAC and discards until an RSS. The NAC is corrupted, and X, with nothing
       unacknowledged, never sends an RSS. Y keeps ignoring X's AFCs, its frames are not freed, and
       its ``net_tx_ready`` stays low.
     - high
     - SOS and RSS are sent only between frames, though an RSS may cut a frame, so a receiver regains
       framing at the next SOS or RSS. While discarding it acts on NACs with a good CRC only. Every NAC is
       answered by an RSS and a replay, which may be empty.
     - Murphi message model with a corrupted NAC in each direction, and its counterexamples as cases in
       the errors run
   * - DR-5
     - PACP tokens are not replayed. A PWR_REQ lost to one bit error leaves the requester waiting for a
       confirm for ever, and ``phy_pwr_mode`` or ``phy_hibern8`` never changes.
     - high
     - Each request has a timer and is sent again with the same tag. The responder answers a repeat with
       the same confirm, and a retry limit reports the failure in ``STATUS.pacp_fail``.
     - pacp run with a corrupted request and a corrupted confirm
   * - DR-6
     - A preamble of identical unscrambled SOS blocks shows a valid sync header at every bit transition of
       its pattern. Block sync can lock at a false offset and lose up to 256 stripes (1.4 us) of the
       burst.
     - high
     - The preamble is scrambled IDLE stripes with an SOS every 16 stripes, and lock needs 64 valid
       headers in a row.
     - offsets run, burst start at every gearbox offset
   * - DR-7
     - In a run of SOS blocks the deskew unit cannot tell one SOS from another. With 2 blocks of lane skew
       it pairs the wrong blocks and garbles traffic until the next SOS.
     - high
     - The same preamble. Its SOS spacing of 16 stripes is more than the range of skews at
       ``DESKEW_DEPTH`` = 6 (-5 to +5 blocks), so only one pairing fits.
     - deskew run at the largest skew and one block beyond, at burst start
   * - DR-8
     - ``tx_rst_n`` alone deadlocks the transmitter, which waits for a burst start that never comes while
       the core side fills the lane buffers. ``core_rst_n`` alone resets only one side of each
       asynchronous FIFO, and a reader then counts 10 entries in an 8-entry FIFO.
     - high
     - Lane resets are synchronized into core_clk. After ``tx_rst_n`` the core side drops
       ``phy_tx_burst``, rewinds and starts a new burst with a full preamble. Every asynchronous FIFO is
       flushed by request and acknowledge across both sides and reads as empty until both are done.
     - resets run, each of the five resets alone in mid-traffic, with an access in the first cycle after
       it ends
   * - DR-9
     - With 41.2 ps of setup and 8 ps of hold uncertainty, the 60 ps limit leaves the data edge between
       52 ps before and 18.8 ps after the forwarded clock. Flops launched 40 ps either side of the mean,
       as 80 ps of skew allows, cannot all pass.
     - high
     - Each lane's data flops and the gate of its forwarded clock hang on one leaf net, which keeps the
       launch skew below 30 ps. Each launch row drives its scan loads through one buffer, and the
       forwarded-clock delay is chosen after the last legalization to give the larger of the two
       smaller margins at SS and FF, with the derates and the common-path credit as sign-off applies
       them. The locked limits stay as they are, because 3% applies to the period of each clock.
     - sign-off timing of ``tx_data*`` in func, and the per-lane transmit-skew script, which equals
       sign-off's slack to 0.1 ps on frz-04 (run tx-01). frz-04 missed lane 1's setup by 24.5 ps at
       SS, through the scan wire on the launch flops' outputs. The release runs pass on both lanes,
       rel-01 with 8.9 to 11.7 ps of margin at SS and 20.0 to 25.7 ps at FF, rel-02 with 9.2 to 11.6
       ps at SS and 18.3 to 27.6 ps at FF
   * - DR-10
     - The channel between the two replay columns, 11.6 by 134 um, would be 76% full with the transmit
       link, the descriptors and the replay registers, before hold buffers and 1,680 macro pins.
     - medium
     - R1 moves east, which widens the channel to about 22 um, and the descriptor queues sit north and
       south of the columns.
     - first placement, utilization per region and congestion map recorded in runs/
   * - DR-11
     - The locked ceiling of 100,000 cells would pass 150,000 logic cells, three times the estimate.
     - medium
     - No change. The requirements give 50,000 cells as an estimate, the planned size is reached with
       ``DESKEW_DEPTH`` and reported per unit from the first synthesis, and the ceiling is twice the
       estimate because synthesis settings alone move the count by half.
     - first synthesis table in the specification
   * - DR-12
     - With the register file in the aclk domain, ``aresetn`` alone would reset the link's configuration
       under a running link.
     - medium
     - The configuration and status registers are in the core_clk domain and reached over the timed 2:1
       paths. ``aresetn`` resets only the slave's channel state, and the slave accepts nothing while
       ``core_rst_n`` is asserted.
     - resets run
   * - DR-13
     - A power-mode change that waits for the next burst end never takes effect under sustained traffic.
     - medium
     - After the confirm, each end finishes the frame in progress and ends its burst, the new mode is
       applied in burst-off, and bursts start again.
     - pacp run under traffic
   * - DR-14
     - OpenROAD's scan insertion puts the 64 falling-edge capture flops on separate chains, which gives
       10 chains against the planned 8.
     - medium
     - Each receive chain starts with its lane's 32 falling-edge capture flops, ahead of the rising-edge
       flops, stitched by a script of the project.
     - scan shift simulation through every chain; passed on the final netlists of runs frz-02 and
       frz-04, both receive chains starting with their 32 falling-edge capture flops
   * - DR-15
     - A reset of the core_clk domain alone leaves the peer with its old sequence numbers. The reset end
       expects 0, so the peer's next frames are taken as duplicates, dropped and acknowledged, and are
       lost without an error.
     - high
     - Fixed by the INIT link-start handshake. After a core reset the block sends INIT_REQ until it is
       answered, and the peer resets its data link state, drops its unacknowledged frames and answers with
       INIT_ACK.
     - resets run, in which the block in loopback is its own peer, and peer run, against a separate
       peer that is not reset
   * - DR-16
     - One lost AFC that returns credit can stop a traffic class for good. With nothing unacknowledged the
       replay timer does not run, and the receiver has no reason to send another AFC.
     - high
     - Fixed. The AFC carries a cumulative ``credit_limit``. When a class has waited ``CREDIT_POLL``
       cycles short of credit with none of its frames unacknowledged, the transmitter sends a NAC, which
       makes the peer send its AFCs again.
     - credit run
   * - DR-17
     - A lost power-mode confirm leaves the two ends in different modes. The responder changes after
       sending the confirm, while the requester keeps the old mode and retries.
     - high
     - Fixed. The requester keeps its burst open until the confirm arrives, the responder stays in the old
       mode and answers repeats, and both change only when both directions are in burst-off.
     - pacp run with a corrupted confirm
   * - DR-18
     - The lane clocks may stop before the end of a burst has drained. If ``phy_tx_burst`` falls when the
       EOB is written, the PHY can stop tx_clk while the EOB is still in the lane buffer or the gearbox,
       and the far end never sees it.
     - high
     - Fixed. ``phy_tx_burst`` falls only after both lanes report the EOB sent with at least 16 lane
       cycles of zeros after it, and the PHY keeps rx_clk running for at least 16 cycles after an EOB.
     - idle and pacp runs, in which bursts end and restart
   * - DR-19
     - The fast NAC path overtakes an earlier AFC in the same stripe. The rewind then replays frames that
       the AFC frees while they are being read, and their replay space is reused under the read.
     - high
     - Fixed. The NAC carries both classes' last accepted sequence numbers, the transmitter frees those
       frames before it rewinds, and replay space is released only when no transmission of its frame is
       in progress.
     - replay run, and the Murphi pipeline model
   * - DR-20
     - The plan described two different burst preambles, one of them a run of identical SOS blocks that
       can cause false lock.
     - medium
     - Fixed. There is one preamble, scrambled IDLE stripes with an SOS every 16 stripes, stated once in
       the specification.
     - offsets run, burst start at every gearbox offset, and deskew run
   * - DR-21
     - Message model, 7 steps. Y sends INIT_REQ twice. X goes up on the first, answers and takes a frame
       at ``net_tx``, and the second INIT_REQ then resets X and drops the frame. In loopback the block's
       own repeated INIT_REQs do the same.
     - high
     - Fixed. ``net_tx`` takes no word until the first AFC of each class after link start. The peer sends
       its first AFC only after its last INIT_REQ, so an INIT_REQ can only reset a transmit state that
       holds no frame.
     - errors and credit runs, frames offered from the first cycle after the reset
   * - DR-22
     - Message model, 12 steps, with the fix of DR-21. The first AFCs of both classes are lost. No class
       has credit, ``net_tx`` takes no frame, no frame waits for credit, and no end sends another AFC.
     - high
     - Fixed. The credit poll also runs while a class has had no AFC since link start.
     - errors and credit runs, first AFC of one class and of both classes lost
   * - DR-23
     - Pipeline model, 7 cycles. A NAC rewinds to frame 0 and its replay starts. An AFC then frees frame
       0, and stream in writes frame 2 into its descriptor while frame 0 is still in the mux, so frame 0
       leaves with the sequence number and CRC of frame 2.
     - high
     - Fixed. A descriptor is released together with its replay space, once no transmission of its frame
       is in progress, and stream in counts free descriptors from the older of the oldest unacknowledged
       frame and the frame being sent.
     - replay run, a stale NAC ahead of an AFC while one-word frames fill the descriptor queue
   * - DR-24
     - Pipeline model with an AFC allowed 5 cycles behind the NACs that followed it. With sequence numbers
       modulo 4 the stale AFC looks like two new acknowledgements and frees a frame that the far end does
       not have. At full size the same needs an AFC 16 frames stale.
     - low
     - No change. An AFC trails a later NAC by at most 3 cycles, against 48 or more cycles for 16 new
       frames. An acknowledgement that reaches past the frames sent is ignored as stale, and its
       ``credit_limit`` is still taken.
     - replay run, an AFC in word 0 or 2 with a NAC in a later word, and an AFC in word 3 with a NAC in
       the next stripe
   * - DR-25
     - With one credit poll for both classes, sustained tc 1 traffic keeps a tc 1 frame unacknowledged at
       all times, so a lost AFC that returns tc 0 credit is never repaired and tc 0 stops. The bounded
       model cannot show it, because its traffic ends.
     - medium
     - Fixed. The credit poll runs for each class on its own.
     - credit run, a lost credit AFC with tc 0 traffic only, and one under sustained tc 1 traffic
   * - DR-26
     - INIT does not exchange the power mode. A core reset of one end taken in mode 2 returns its
       ``phy_pwr_mode`` to 0, while the peer, which was not reset, stays in mode 2. The PHYs pass no
       burst between ends in different modes, so the INIT_REQ is never answered and the link stays down.
     - high
     - Fixed in the RTL after the freeze. An end whose link is down and that receives no INIT_REQ or
       INIT_ACK within ``LINK_START_TIMEOUT`` cycles of the end of its preamble ends its burst, steps
       ``phy_pwr_mode`` to the next mode in burst-off and starts a new burst. A peer that was not reset
       is reached within three steps, and the link is up within 40 us of the reset at the defaults.
     - peer run, a core reset of the block with the peer in mode 3, in which the link comes up in mode 3
       after three steps, 39,378 cycles after the release against the bound of 39,788. A two-end harness
       outside the testbench brought the link up with the peer in modes 1 and 2 within the bound as well
   * - DR-27
     - A NAC cuts a frame whose EOF is due in the stripe being closed. A closing IDLE falls in the
       EOF's word, and a far receiver that is not discarding finds a bad EOF and sends a second NAC
       before the RSS arrives, which draws a second replay.
     - low
     - No change. Nothing is lost, and the cost is bounded. For each cut frame the far end sends at most
       one NAC beyond the one that caused the cut, and the transmitter replays the frame at most twice
       for it, as the specification states under Transmitter.
     - testbench assertion of the bound for every cut frame in every loopback run; cut frames were
       judged in the replay, errors, resets and deskew runs, and two drew a second NAC
   * - DR-28
     - The stripe stage sees an SOS due one cycle after the stripe before it is complete, so an AFC or
       NAC token can take the first word of the stripe in which the SOS is due. The SOS then follows one
       stripe after the interval.
     - low
     - No change. The receiver needs only that every SOS is in the same stripe on both lanes. Outside
       frames, SOS stripes are at most ``SOS_INTERVAL`` + 1 stripes apart, and after a frame the SOS
       comes at most one stripe after the next frame boundary, as the specification states under Burst
       start.
     - testbench assertion of the bound on every SOS stripe of every run; no run has yet shown an SOS
       one stripe late, so the allowance itself is not exercised
   * - DR-29
     - Both ends are reset, and the second is released 15,000 cycles after the first. The first end has
       then stepped to mode 1, and the two mode searches step at the same rate one or two modes apart,
       so the link never comes up.
     - medium
     - Fixed. After each round of the four modes an end stays in mode 0 for five timeouts, so two
       searches overlap in mode 0 for at least 10,208 cycles of every round.
     - testbench run search: one full round against a silent far end, with the stay in mode 0 bounded
       to five timeouts in one burst. A two-end harness outside the testbench released the resets 9,000
       to 89,000 cycles apart in 21 runs, and every link came up in mode 0.
   * - DR-30
     - A frame ends in the stripe just before an EOB stripe. Block sync drops lock after the EOB block,
       and the synchronized lock flag reaches core_clk while that stripe is still in the deskew FIFOs.
       The deskew unit flushes the lane, the frame is lost, and it comes back only by the replay timer
       in a later burst, after a preamble and up to ``REPLAY_TIMEOUT`` cycles.
     - medium
     - Fixed in the RTL after release 1.0. Block sync keeps a lock-loss flag, set in reset and on a
       loss of lock to invalid headers and cleared on lock, and only that flag or the lane reset flushes
       a deskew lane. The EOB block ends the burst in order behind every block written before it. The
       Block sync, Deskew and Burst end sections of the specification state the rule.
     - testbench case burst_end: six scenarios with the EOF in the stripe before the EOB, after an
       idle close and after a power-mode confirm, at lane skews of 0 and 3 blocks, with the receive
       clocks at different phases. All six failed on the release 1.0 RTL (run burst-end-01) and pass on
       the fix, with the frame out of ``net_rx`` 45 to 65 cycles after the EOB and no NAC or RSS. It ran
       in an extra bench up to release 1.1 and runs in the design's own bench behind the deskew case
       from commit ee0594c
   * - PR-1
     - The released tree delays ``clk_mem`` at its root so that the register files are clocked 25 to 40
       ps ahead of the core_clk registers, because every register-file input needs about 50 ps of hold.
       An ICGx2 RVT between the per-macro buffer and the 25 fF clock pin adds about 87 ps at SS and 38 ps
       at FF net of the buffer's lighter load. Macro-input hold then fails at FF in both modes, the hold
       ECO skips macro pins, and the macro pins become the latest core_clk sinks (skew 82 to 90 ps
       against 80).
     - high
     - Each port gets its own ICGx5 SLVT gate (``padl_sram_clock_gate``) beside the macro's clock pin.
       The ECO measures the register files' mean arrival against the core_clk registers before and
       after the gates, and takes ``clk_mem`` root delay cells out until the lead is back within 2 ps
       (one cell: 259.7 ps before, 282.2 ps with the gates, 261.7 ps after, against 265.1 ps).
     - runs pwr-01 and rel-09: paths into and out of the macros at SS and FF in func and shift before
       and after (``scripts/macro_paths.tcl``), sign-off slack, and the own clock report
   * - PR-2
     - ICGx2 RVT into a 26 fF clock pin gives about 110 ps of rise transition at TT against the 60 ps
       clock-pin limit, so all 24 new clock pins would fail sign-off's clocks check. A swap of clock
       cells can also push the tree over it: an RVT BUFx12 switches about a quarter more slowly than
       SLVT, which takes the 52.4 ps leaf of release 1.1 to about 65 ps.
     - high
     - A strong SLVT gate (ICGx5, about 40 ps into that load) in a wrapper of its own, so that the
       released root gates do not change. The swap leaves every cell that drives a clock net in its
       flavour, because a trial that swapped clock cells moved the port budgets' reference register.
     - sign-off clocks and electrical checks on the ECO's database (runs pwr-01 and rel-09). The swap
       judges clock-pin slew at TT itself, and from rel-09 also a 300 ps slew guard on every swapped
       cell's pins, which took back the OAI22x1 that sign-off had read at 321.5 ps (rel-09's record)
   * - PR-3
     - The start database is filled. The ECO removes fillers to place the gates, and [frozen] placement
       counts every removed cell, root delay cells included.
     - low
     - The removed delay cell, the buffer it fed, the new gates and the macros whose clock pins they
       drive stand under ``frozen.except`` in ``signoff/padl_eco.toml``. The check does not count fillers
       and decaps (a trial that listed them failed on names matching nothing).
     - sign-off frozen check on the ECO configuration (runs pwr-01 and rel-09)
   * - PR-4
     - A fault of the locked bench listed as pending ends the run SIGNOFF OPEN, and ``--release``
       accepts nothing open, so the release could never be made.
     - low
     - With a pending row the release goes on from the ECO's best routed database as SIGNOFF OPEN, the
       README says that release 1.2 is not signed off and why, and no ``--release`` pass is claimed.
     - rel-09's record, whose run ended SIGNOFF OPEN on the equiv tool row and claimed no release; rel-10,
       with the ordered resynthesis, ended SIGNOFF PASS with no pending row
   * - FR-1
     - A NAC that arrives while the EOB's second half is written finds the stripe stage still in RUN, so
       the transmit link starts the replay latency count. The burst ends, the replay follows a new
       preamble, and REPLAY_LAT reads 0xFFFF, against the interface document (Fields), which measures no
       NAC that arrives while the EOB drains.
     - medium
     - The stripe stage tells the link when the EOB's second half is written (``eob_drain``), and a
       rewind by NAC in that cycle loads the count without starting it (``eco/fixes/rtl.patch``).
     - bench run ``test=replay,then=eob_nac``: BURST_IDLE stepped from 48 to 40 so that the burst's idle
       close falls just before and just after a NAC's return. It fails on release 1.2 (REPLAY_LAT from
       0x0707 to 0xffff) and passes on the fix
   * - FR-2
     - An INIT_REQ that arrives while a loaded SOF still waits in the frame mux register (in the
       preamble, for lane-buffer room or behind an SOS) finds the loader past its frame boundary, so the
       link takes a frame as cut, sends an RSS and counts it, although nothing of the frame reached the
       line. The specification (Link start) and the interface document (Fields) send no RSS then.
     - medium
     - An SOF that waits in the mux register and is not taken in that cycle does not count as a frame
       on the line (``sof_waiting`` in ``padl_tx_link``).
     - bench run ``test=errors,then=restart`` (INIT_REQ over a preamble with a tc 0 frame loaded): 1 RSS
       and REPLAY_COUNT 1 on release 1.2, none on the fix. The waits for lane-buffer room and behind an
       SOS are not reached from the ports
   * - FR-3
     - A write accepted while the master holds ``bready`` low clears the address and data holders, so
       ``awready``, ``wready`` and ``arready`` rise on the next aclk edge while ``bvalid`` waits, and a
       read or second write is accepted, against the interface document (Register access).
     - medium
     - No ready rises while a transfer is in progress, up to its response handshake (``busy_next`` in
       ``padl_axi_slave``).
     - a check of the readies in every bench run, and the run ``test=axi,then=axi_hold`` (responses held
       back for writes and reads): it fails on release 1.2 and passes on the fix
   * - FR-4
     - Only ``tx_rst_n`` reached core_clk through a synchronizer. A lane reset asserted while its
       rx_clk is stopped left STATUS reading the lane locked and the lanes aligned (0x1f 20 and 120
       cycles after ``rx_rst0_n``), against the specification (Resets) and the integration manual
       (Resets).
     - medium
     - Each lane's synchronized reset, asserted at once by its reset synchronizer, passes into core_clk
       through ``padl_sync``. While it is seen, the lane's lock and the aligned bit in STATUS read 0. The
       deskew is flushed when the lane clock next runs. Four new core_clk registers, made scan flops by
       the ECO.
     - bench run ``test=resets,then=relock,lane_stop``: fails on release 1.2, passes on the fix
   * - FR-5
     - Two rewinds before the first RSS is sent get one RSS, while the interface document (Fields)
       counted one RSS for each rewind.
     - low
     - No RTL change. The specification (Transmitter) asks only that a replay be preceded by an RSS, a
       receiver discards until the next RSS, and the message model's NAC rule leaves one RSS due for
       any number of NACs before it is sent (``make model``: no error, 1,493,614 states). The interface
       document now counts the RSS stripes sent, a rewind before an earlier rewind's RSS sharing it.
     - bench run ``test=timeout,then=nac_pair`` (two NACs one or two stripes apart; REPLAY_COUNT equals
       the RSS stripes on the line). It passes on release 1.2 and on the fix, and no pair in it reached
       the transmitter before the first RSS was sent, so the shared case itself is not exercised
   * - EC-1
     - Release 1.2's rule applies every ``eco/*.patch`` to its own source copy, so a second patch beside
       the first would change release 1.2's synthesis and break its build.
     - high
     - Release 1.3's patches live in ``eco/fixes/`` and go to their own copy (``build/eco_fix``) with
       its own design.json and flow variant, after the register-file gates' patch.
     - the release build, which rebuilds release 1.2 with rel-10's SHA-256 before release 1.3
   * - EC-2
     - Goals rounded from release 1.2's figures would fail an unchanged block.
     - low
     - ``signoff/padl_eco_fix.toml`` takes setup and hold to the digit of runs/signoff.csv (0.012102 and
       0.005336 ns), with ``nets_rerouted`` at most 2,000 and power at most 60 mW.
     - sign-off goals on the ECO configuration
   * - EC-3
     - An extra bench runs neither in the bench check nor on a netlist, and counts only for coverage and
       mutants.
     - medium
     - The finding tests go in a patch of the bench's copy (``eco/fixes/tb.patch``) and run as follow-on
       tests of existing runs, so the ECO's own bench, its gate-level runs and the release bars take them.
       The locked bench files stay as they are.
     - sign-off bench, gatesim and mutants on the ECO configuration
   * - EC-4
     - A count of owed RSS stripes for FR-5 would add a register, and a plain flop added by an ECO breaks
       full scan while the scan shift simulation, which counts only scan cells, still passes.
     - medium
     - FR-5 needs no register (above). A new register becomes a scan flop clocked from the leaf of its
       nearest register of the same clock and enable and stitched into that register's chain
       (``scripts/eco_patch.py``, ``flow/scripts/eco_fix.tcl``); FR-4's four synchronizer flops are such.
     - the scan shift simulation on the ECO's database
   * - EC-5
     - The router, given a routed database, marks about 1,100 spacing faults that it cannot mend, so an
       ECO route that keeps the other wires stalls, and the incremental global route does not change that.
     - high
     - The markers come from the router reading the clock tree's tapered non-default-rule wires back at
       double spacing (drt-04). The ECO's route lifts the rule off the clock nets outside the changed set
       for the route and puts their wires back, and routes only the changed nets.
     - drt-04's whole-block trials and the ECO's own frozen figure ``nets_rerouted``
   * - PF-1
     - A write or read held valid at the aclk edge where ``core_rst_n`` is asserted is taken by the
       slave, whose own readies fall only at that edge, while the port readies are already low. The
       response comes without a handshake and stays, and no ready rises while it waits.
     - high
     - The slave's takes are gated with the core reset as the port readies are. The stream ports
       were checked and do not share the split.
     - bench run ``test=resets,then=relock,lane_stop,axi_reset``
   * - PF-2
     - With CREDIT_POLL 1 or 2 the poll sends a NAC in every stripe while a class waits for credit, the
       peer rewinds and sends an RSS at every stripe boundary, and its AFCs never get a word. The link
       stops for good.
     - high
     - A poll NAC is sent no sooner than 512 cycles after the last poll NAC left (specification,
       Replay timer and credit poll).
     - bench run ``test=credit,then=short_poll`` (CREDIT_POLL 1 and 2)
   * - PF-3
     - A confirm lost on the requester's last attempt leaves the requester in its old mode and the
       responder in the new one, both up, and no burst passes again.
     - high
     - A failed handshake takes the link down at the end that fails, which restarts it with the mode
       search, and an INIT_REQ drops a pending confirm or change (specification, Failed handshake).
     - bench run ``test=search,then=lost_confirm`` (the PHY model acts as the far end, with its own
       mode, for inputs A and B)
   * - PF-4
     - A PWR_REQ of the peer that meets the block's own PWR_REQ waiting in the mux register gets no
       confirm, because one sent strobe for both kinds clears the confirm when the request leaves, and
       the block's request goes out twice.
     - medium
     - One sent strobe for each PACP token kind, decoded from the word that left.
     - bench run ``test=pacp,then=pacp_meet`` (ten offsets, with the burst on and in burst-off)
   * - PF-5
     - The AXI4-Lite slave raises the other direction's ready in the edge after an acceptance, so a read
       is accepted during a write, or a write during a read, against the interface document (Register
       access).
     - medium
     - A holder that fills lowers the other direction's readies. A write and a read offered together
       to an idle slave may still be accepted at one edge.
     - bench run ``test=axi,then=axi_hold,axi_order``
   * - PF-6
     - A new frame picked in the cycle of a rewind joins the replay and is never counted in
       FRAME_COUNT[31:16].
     - low
     - Every new pick counts.
     - bench run ``test=timeout,then=nac_pair,frame_count``
   * - PF-7
     - ``clk_rx`` stops when both lanes lose lock on an EOB that follows an SOS, before the EOB block's
       words are read from the elastic buffers, so STATUS shows the lanes aligned with no lock until the
       next burst. After ``core_rst_n`` the branch can also stop while a read side waits for its flush.
     - low
     - ``clk_rx`` runs 16 cycles after the last lock bit falls and while an elastic buffer's read side
       is in flush.
     - bench run ``test=idle,then=sos_eob`` (release 1.3's RTL fails it at one of the five offsets)
   * - PF-8
     - A bit error destroys the block's only PWR_REQ while 7 of 24 frames taken at ``net_tx`` wait for
       credit. The request fails, the block takes the link down and starts it again with INIT_REQ, and
       the link start resets the sequence numbers of both ends, so the 7 frames never reach the peer,
       although both ends are still in mode 0.
     - high
     - A failed handshake starts a resume, which keeps the data link state of both ends, finds the peer
       with the mode search and ends with a replay and a NAC (specification, Failed handshake). The
       message model checks it (specification, Protocol models).
     - bench runs ``test=resume_keep,then=resume_ignore`` (one and two attempts) and
       ``test=search,then=lost_confirm`` (a failure at either end, one mode or two); release 1.4's RTL
       fails both
   * - PF-9
     - The peer's RESUME_REQ reaches the block two cycles after the peer's PWR_REQ. The block's PWR_CNF
       is already in the frame mux register and leaves, but the block records no change and leaves
       ``pacp_fail`` clear.
     - low
     - None in the RTL of release 1.5. The peer ignores the confirm, because its request has ended, so
       both ends keep their mode. The specification (Failed handshake) states the behaviour.
     - bench run ``test=search,then=lost_confirm``, first case
   * - PF-10
     - ``PACP_TIMEOUT`` is one attempt of 33 cycles, below a round trip, and the user repeats a request
       after each ``pacp_fail``. RESUME_ACKs that the peer sent for one resume are still in the receive
       path when the next resume starts, and they end it before any RESUME_REQ leaves. The peer keeps
       the change that it confirmed in between and applies it, while the block stays in mode 0 with the
       link up, and no frame passes again.
     - high
     - RESUME_REQ carries a tag for each resume, which RESUME_ACK returns. A resume ends only on its own
       answer or on a RESUME_REQ of a new resume of the peer, and an INIT_REQ no longer ends it
       (specification, Failed handshake). The message model checks the rules with a failure allowed at
       any time.
     - bench run ``test=search,then=resume_stale``; release 1.5's RTL fails it

The ECO's new parts are covered as follows. The 24 port gates (``padl_sram_clock_gate`` under each
``padl_sram_128x64``) are covered by ``make rf-clocks`` (tests/cases/padl_rf_clocks.sv: every port's
clock edges against its accesses, in the workload and idle, on the patched RTL and on the ECO's final
netlist, seen to fail with one gate held open), by the gate unit checks extra bench
(tests/cases/padl_rf_gate_checks.sv) and by sign-off's equiv, rtl and gatesim on the ECO
configuration. The threshold-voltage swap (``flow/scripts/vt_swap.tcl``) is covered by the
frozen check of ``signoff/padl_eco_swap.toml`` (no cell moved and no wire changed), by its slew guard
(seen to take back a cell that sign-off had read over the limit) and by sign-off's slack, electrical and clocks checks. The
transmit window step (``flow/scripts/tx_window.tcl``) is covered by its judges at SS, TT and FF
alone (seen to fail on a list that moved lane 0's forwarded clock the wrong way) and by sign-off's
slack and the own transmit skew check. Runs pwr-01, rel-09 and rel-10 give the figures. The
resynthesis of the patched RTL for the equivalence check (``make eco-synth``, ``scripts/abc_order.py``)
is covered by sign-off's equiv and size on the ECO configuration (rel-10) and by the wrapper's own
checks, each seen to fail once: on a reference with one gate changed (signals left unmatched) and on a
written file with one gate's inputs swapped (rel-10's record).
