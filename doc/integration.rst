===================================
Riversdale-PADL integration manual
===================================

``padl`` is delivered as one flat hard block for the UFS controller top. The top receives GDS, a LEF
abstract, Liberty timing models at the slow and the fast corner, the final netlist, SPEF at each corner
and the SDC of each mode, all written by ``make handoff`` from the routed database of one run. This
manual states what the top must provide and what it may assume. Port lists and register maps are in the
Riversdale-PADL interface, and the protocol in the Riversdale-PADL specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - period
     - source and obligations of the top
   * - ``core_clk``
     - 1.000 ns
     - Chip PLL. The block's own tree takes at most 350 ps of insertion and 80 ps of skew, so the top
       balances its other core_clk sinks to the block's pin plus that insertion (the Liberty model gives
       the figure of the release run).
   * - ``aclk``
     - 2.000 ns
     - core_clk divided by 2 in the top. Its rising edges at the block's pin must coincide with every
       second rising edge of core_clk at the core_clk pin, because the constraints declare aclk a
       generated clock of core_clk with single-cycle paths both ways. The top closes the phase between
       the two pins in its own tree and must show it in flat timing.
   * - ``tx_clk``
     - 1.372 ns
     - The PHY's transmit PLL. It runs while ``phy_tx_burst`` is high and may stop once
       ``phy_tx_burst`` has fallen. It is asynchronous to every other clock.
   * - ``rx_clk0``, ``rx_clk1``
     - 1.372 ns
     - Forwarded by the PHY with each lane's data, running during the peer's bursts and for at least
       16 cycles after the last bit of each EOB block. Asynchronous to every other clock and to each
       other.

The lane clocks stop between bursts. Every crossing into core_clk is synchronized inside the block, and
a burst end is reported to core_clk only after the lane has sent its trailing zeros, so the top needs no
clock-stop handshake beyond the PHY obligations below.


Resets
======

Each of the five resets (``core_rst_n``, ``aresetn``, ``tx_rst_n``, ``rx_rst0_n``, ``rx_rst1_n``) is
active low, may be asserted asynchronously at any time, and is released through a synchronizer in its
own domain. They may be released in any order. Because the functional flops have synchronous resets, a
domain is reset only while its clock runs, so core_clk and aclk must run for at least 4 cycles while
their resets are asserted. A lane reset asserted while its lane clock is stopped takes effect in the lane
when its clock next runs, and is seen by the core side at once.

A reset of one domain alone has the effect stated in the specification, section Resets. In short:

* ``core_rst_n`` alone takes the link down. The block then restarts it with the INIT handshake. A peer
  that was not reset keeps its power mode, and the block searches the modes until the peer answers
  (specification, section Link start), so the link may come up in a mode other than 0.
* ``aresetn`` alone drops an AXI4-Lite transfer in progress and leaves the link running.
* ``tx_rst_n`` alone ends the current burst and starts a new one with a full preamble.
* ``rx_rst0_n`` or ``rx_rst1_n`` alone makes the lane lock again in the peer's next burst.

The usual order at power-up is to release ``core_rst_n`` and ``aresetn`` with their clocks running, and
the lane resets once the PHY runs its clocks. No other order is required.


PHY obligations
===============

The PHY must:

* run tx_clk while ``phy_tx_burst`` is high, and stop it only after ``phy_tx_burst`` has fallen
* keep rx_clkN running for at least 16 cycles after the last bit of an EOB block
* deliver ``rx_dataN`` changing 150 to 600 ps after the rising edge of rx_clkN at the pins
* sample ``tx_dataN`` on the falling edge of ``tx_clk_outN``, where the data is centred as given in
  the margins document
* keep the lane order, because each lane has its own scrambler seed
* exchange bursts only between ends in the same power mode
* hold ``phy_wake`` high until ``phy_hibern8`` falls
* take ``phy_pwr_mode`` at the next burst start, since the block changes it only in burst-off


Port budgets
============

Input and output budgets count from the mean clock arrival at the block's registers, so they hold
whatever the top's insertion is, as long as the top's own registers are balanced to the same point.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - ports
     - clock
     - budget for the top
   * - ``net_tx_*`` inputs, ``net_rx_ready``
     - core_clk
     - arrive 0 to 400 ps after the clock edge
   * - ``net_tx_ready``, ``net_rx_*`` outputs, ``phy_tx_burst``, ``phy_pwr_mode``, ``phy_hibern8``
     - core_clk
     - leave the block so that 400 ps remain for the top
   * - ``s_axi_*`` inputs
     - aclk
     - arrive 0 to 1000 ps after the clock edge
   * - ``s_axi_*`` outputs
     - aclk
     - leave the block so that 1000 ps remain for the top
   * - ``rx_data0``, ``rx_data1``
     - rx_clk0, rx_clk1
     - 150 to 600 ps after the rising edge at the pins
   * - ``tx_data0``, ``tx_data1``
     - ``tx_clk_out0``, ``tx_clk_out1``
     - within 60 ps of the forwarded clock's edge at the pins
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 400 ps in function mode, 2000 ps in shift at 100 MHz


Supply and power grid
=====================

The block has one supply, VDD and VSS at 0.7 V nominal. Its supply pins are the vertical M7 straps,
0.544 um wide, VSS and VDD alternating every 1.8 um across the whole width (each rail every 3.6 um), with
the first VSS strap centred 3.78 um from the west edge. The top joins them from M8 through V7.

The block's static IR-drop figure takes its feed points where the chip's M8 straps cross the M7 straps,
so the top must provide horizontal M8 straps across the block, each rail every 49.2 um (VDD at y = 12.3,
61.5, 110.7 and 159.9 um, VSS at y = 36.9, 86.1, 135.3 and 184.5 um, from the south edge), with a via
stack to the block's straps at least every 10.8 um along each. The specification, section Power grid and
IR drop, derives that pitch. A coarser chip grid raises the drop inside the block above the figure in
the README, and the top must add its own drop to the block's when it shares out the chip's IR-drop limit.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - side
     - layer
     - pins, in order
   * - west
     - M4
     - lane 0 receive (``rx_rst0_n``, ``rx_data0`` around ``rx_clk0``), lane 0 transmit (``tx_data0``
       around ``tx_clk_out0``), the PHY control pins, lane 1 transmit, lane 1 receive, north to south
   * - east
     - M4
     - ``net_tx`` stream to the north, ``core_clk`` and ``core_rst_n``, ``net_rx`` stream to the south
   * - north
     - M5
     - AXI4-Lite write channels, ``aclk`` and ``aresetn``, read channels, west to east
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, then each chain's ``scan_in`` and ``scan_out`` below the part of the
       die that the chain covers

Every signal pin that switches has a buffer inside the block. Signal routing inside the block uses M1 to
M7, so the top routes over the block on M8 and above only.


Scan
====

``scan_en`` and ``scan_mode`` come from the chip's test controller. In shift mode every clock port is
driven at 100 MHz, rx_clk0, rx_clk1 and tx_clk included, so the top must route the tester's clocks to
the lane clock pins in test mode. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3 are
in core_clk, chain 4 in aclk, chains 5 and 6 in rx_clk0 and rx_clk1, and chain 7 in tx_clk. The receive
chains begin with their lane's 32 falling-edge capture flops. The chains have no lockup latches, because
each chain stays in one clock domain. With ``scan_mode`` high each domain's reset comes straight from its
pin, so the resets must be held high during shift. ``tx_clk_outN``, ``tx_dataN`` and the ``phy_*``
outputs toggle during shift, and the PHY must ignore them in test mode. Capture cycles are applied to one
clock domain at a time.


Views
=====

``make handoff`` writes the views into ``build/padl/handoff/`` from the final database, and ``make
signoff`` runs it after the sign-off run, followed by ``make model-check``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``padl.gds``
     - layout, with the register files as empty cells, since the kit ships no layout for them
   * - ``padl.lef``
     - abstract with the pins, the M7 supply straps and one obstruction for each layer from M1 to M7
   * - ``padl_slow.lib``, ``padl_fast.lib``
     - timing model of mode func, one corner each
   * - ``padl.v``
     - final netlist
   * - ``padl_slow.spef``, ``padl_fast.spef``
     - extracted parasitics; the kit's extraction rules have one corner, so both hold the same extraction
   * - ``padl_func.sdc``, ``padl_shift.sdc``
     - the constraints of each mode as ``write_sdc`` gives them, in ps and fF

The SDC files give the port budgets against the mean clock arrival with a ``-reference_pin`` on a
register clock pin inside the block. That serves flat timing of the netlist. A top that reads the Liberty
model must replace them with plain ``-clock`` budgets, because the model has no such pin.


Timing model
============

Each Liberty model is written from the routed block in its own session with only its corner's libraries
loaded: slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C), in mode func with ``scan_en`` and
``scan_mode`` held at 0. The constraints are read in their variant for views (``PADL_SDC_VIEWS=1``), with
ideal clock ports, a 15 ps transition and no driving cell on the data inputs, and no load on the outputs.
``write_timing_model`` keeps a driving cell's delay in every arc and an output load in each
clock-to-output table, and the top adds its own driver and load to both.

The model holds setup and hold arcs at each synchronous input, the late clock-to-output delay at each
output as a function of load, and the clock insertion at each clock port. ``tx_clk_out0`` and
``tx_clk_out1`` are arcs from tx_clk, so a top that creates the forwarded clocks on the instance's pins
gets their latency through the model. OpenROAD also writes a fall after the rising edge of tx_clk and a
rise after the falling edge on these two ports. No path in the block produces them, and the hand-off
removes them.

``make model-check`` times the block (netlist and SPEF) and a wrapper around each model in OpenSTA with
the same port conditions and no derate, and requires input setup and hold, output delay and the late
arrival of both forwarded clocks to agree within 3 ps at both corners.

The model leaves out the following, which the top must take from the block's own sign-off or from flat
timing of ``padl.v`` with its SPEF:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - effect at the top
   * - on-chip variation and clock uncertainty
     - the top applies its own to the model's arcs
   * - early clock-to-output
     - hold on paths from the block's outputs reads optimistic, by up to 107 ps at SS on
       ``s_axi_*ready`` and 9 to 21 ps on the data buses (run frz-04)
   * - early edge of the forwarded clocks
     - the transmit window against ``tx_clk_out*`` reads optimistic by about 6 ps at SS and 3 ps at FF
       (run frz-04), so it is taken from the margins document
   * - asynchronous inputs (resets, ``phy_wake``)
     - the block bounds them with ``set_max_delay -ignore_clock_latency``, while the model's arcs add the
       capture clock's latency
   * - shift mode
     - the model is of mode func only
   * - port net resistance
     - each port net is lumped into the pin capacitance, so a load or driver behind a long port net reads
       optimistic
   * - register files
     - their 10% derate for a typical-only view goes with the other derates

The register files have a typical view only. Every figure through them, timing and power, is an
estimate, and the block's sign-off applies a 10% derate to them at every corner.


Releases
========

Release 1.1 (commit 2c487da, run rel-05) keeps the ports, pins, outline, supply straps, constraints and
register map of release 1.0 (commit 963095e, run rel-02). The top takes new views from a rebuild and
re-balances to the new clock insertion. For the top it changes:

* the receiver delivers a frame whose end falls in the stripe before an EOB stripe within the same burst.
  In release 1.0 such a frame came back only by a NAC and a replay in a later burst, so a far end that
  waited for it could wait for a whole replay timeout (specification, sections Burst end, Block sync and
  Deskew)
* the clock insertion and the port timing in the Liberty models, as the table below gives them
* the routed block holds 19 more delay cells from the hold ECO, which the netlist and SPEF carry

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, slow corner unless stated
     - release 1.0 (rel-02)
     - release 1.1 (rel-05)
   * - core_clk insertion, latest register
     - 334.2 ps
     - 320.5 ps
   * - core_clk skew, registers and register files
     - 70.1 ps
     - 68.5 ps
   * - aclk insertion
     - 302.5 ps
     - 295.0 ps
   * - rx_clk0, rx_clk1, tx_clk insertion
     - 178 to 184 ps
     - 180.1, 170.5, 178.6 ps
   * - transmit window margins
     - 9.2 to 11.6 ps at SS, 18.3 to 27.6 ps at FF
     - 2.5 to 16.2 ps at SS, 19.4 to 26.4 ps at FF
   * - worst hold inside the block
     - +0.74 ps at FF
     - +3.12 ps at FF, +2.51 ps at SS on lane 0's transmit window

Lane 0's transmit hold margin at SS (2.5 ps) is the smallest margin of release 1.1. The margins document
gives each lane's figures at both corners.

Commit db4b1af changes only the testbench and its run list after release 1.1. Run rel-06 rebuilt it from
a fresh clone and gave the same final database and netlist (the same SHA-256) and the same sign-off
figures, so the top keeps release 1.1's views.

Release 1.2 (commit 34f0761, run rel-10) is a power recovery ECO on release 1.1's final database, and
it is signed off (SIGNOFF PASS with ``--record`` and SIGNOFF PASS with ``--release``). rel-09 at 63404ce
gave the same layout and views; the top takes release 1.2's views from the release build. It keeps the ports, pins, pin order, outline, supply straps,
constraints and register map, and the placement of every cell of release 1.1 but one root delay cell of ``clk_mem``, which it takes
out. For the top it changes:

* each register-file port's clock runs only in cycles with an access to that port, through 24 new clock
  gates (``padl_sram_clock_gate``); ``scan_en`` opens them, as it opens the root gates
* 16,886 cells take a higher threshold voltage, and four transmit-path cells a lower one; no cell moves
* every signal net is routed again inside release 1.1's global-route guides, so the netlist, SPEF and
  Liberty models are new and the top takes new views from the release build
* the figures in the table below

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure, slow corner unless stated
     - release 1.1 (rel-05)
     - release 1.2 (rel-10, as rel-09)
     - release 1.4 (eco-06)
   * - power at the workload, TT (sign-off)
     - 105.2 mW
     - 46.1 mW
     - 46.6 mW
   * - standard-cell leakage at SS, idle
     - 1.395 mW
     - 0.898 mW
     - 0.923 mW
   * - core_clk insertion, latest register
     - 320.5 ps
     - 317.9 ps
     - 334.0 ps
   * - core_clk skew, registers and register files
     - 68.5 ps
     - 63.7 ps
     - 53.8 ps
   * - aclk insertion
     - 295.0 ps
     - 294.9 ps
     - 312.2 ps
   * - rx_clk0, rx_clk1, tx_clk insertion
     - 180.1, 170.5, 178.6 ps
     - 180.1, 169.9, 178.8 ps
     - 179.1, 187.8, 183.2 ps
   * - transmit window margins (hold, setup)
     - lane 0 2.5, 16.2 ps; lane 1 9.9, 11.0 ps at SS
     - lane 0 7.4, 14.0 ps; lane 1 9.9, 12.1 ps at SS; 20.0 to 26.4 ps at FF
     - lane 0 7.5, 13.2 ps; lane 1 9.2, 12.5 ps at SS; 20.4 to 25.4 ps at FF
   * - worst hold inside the block
     - +3.12 ps at FF
     - +5.34 ps at FF (a scan input)
     - +6.26 ps at FF

The register-file power figures rest on the kit's typical-only model, which charges every clock edge, and
are estimates.

Release 1.3, a functional ECO on release 1.2's final database, was not signed off and is not delivered.
Its RTL changes are part of release 1.4.

Release 1.4 is a new layout from RTL that holds release 1.2's register-file port gates, release 1.3's
fixes and the mends of PF-1 to PF-7 (design review). The flow places, routes, repairs hold and swaps
thresholds as one run, and its hold ECO on the routed block also buffers the nets whose loads come near
the slew limit. The ports, pin order, pin sides, outline, supply straps, constraints and register map
are unchanged, and every view is new; the figures are in the table above. For the top it changes:

* the AXI4-Lite slave accepts no transfer while ``core_rst_n`` is asserted, from the edge at which it
  is asserted, and raises no ready from the acceptance of a transfer until its response handshake; a
  write and a read offered together to an idle slave may be accepted at one edge, and the write is
  performed first, as the interface document (Register access) states
* REPLAY_LAT no longer measures a NAC that arrives while the EOB's second half is written; such a NAC
  is answered in the next burst
* a link start that meets a frame whose SOF has not yet reached the lane buffers sends no RSS and leaves
  REPLAY_COUNT as it was
* a lane reset asserted while the lane clock is stopped is seen in core_clk two cycles later: STATUS
  then reads that lane unlocked and the lanes not aligned
* the credit poll sends a NAC no sooner than 512 cycles after its last one, so every CREDIT_POLL value
  from 1 gets the peer's AFCs back
* a failed power-mode or hibernate handshake takes the link down at the end that failed, which restarts
  it with the mode search; frames not yet acknowledged are lost as at any link start, and ``pacp_fail``
  is also set at an end whose confirmed change an INIT_REQ drops
* a request of the peer that meets the block's own request in the frame mux register is confirmed, and
  the block's request leaves once
* FRAME_COUNT[31:16] counts every frame sent for the first time, also one picked in the cycle of a
  rewind
* ``clk_rx`` runs for 16 core_clk cycles after the last lane loses lock and while an elastic buffer's
  read side is in flush, so STATUS reads 0 in bits 2:0 a few cycles after every EOB
* release 1.4 is signed off: ``signoff run --release`` in run rel-11 (commit ad6baf2) on the layout of
  run eco-06 ended SIGNOFF PASS with 29 passed

Release 1.5 is a new layout from the RTL of 8afb8f2, built in one run from an empty build folder (run
lay-03). Its RTL mends PF-8. The ports, pin order, pin sides, outline, supply straps, constraints and
register map are those of release 1.4, and every view is new. For the top it changes:

* a failed power-mode or hibernate handshake starts a resume at the end that failed, which finds the
  peer with the mode search and keeps the frames of both ends, so ``net_tx`` drops no accepted word;
  STATUS keeps the link up meanwhile, and ``pacp_fail`` is also set at an end whose confirmed change a
  RESUME_REQ or INIT_REQ drops
* the link carries two more INIT-type tokens, RESUME_REQ and RESUME_ACK, and a peer must follow the
  specification's Failed handshake section; a release 1.4 block as the peer ignores them and would
  never answer a resume

Release 1.6 is a new layout from the RTL of 025c13c (run lay-04). Its RTL mends PF-10. The ports, pin
order, pin sides, outline, supply straps, constraints and register map are those of release 1.5, and
every view is new. For the top it changes:

* RESUME_REQ and RESUME_ACK carry a tag in bits [55:48], and a resume ends only on the answer to its own
  tag or on a RESUME_REQ of a new resume of the peer, so every supported ``PACP_TIMEOUT`` leaves the
  ends in one mode after failed handshakes
* an INIT_REQ received while resuming is answered and the resume goes on, where release 1.5 ended it
* a release 1.5 block as the peer returns no tag, so a resume of release 1.6 does not end on its
  RESUME_ACK; the two releases must not be paired
