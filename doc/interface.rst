=========================
Riversdale-PADL interface
=========================

``padl`` has two parameters, which change no port. ``DESKEW_DEPTH`` (4, from 3 to 6) sets the lane skew
tolerated. ``LINK_START_TIMEOUT`` (8192) sets the core cycles that a link start waits in each power mode
for an answer, and must exceed the peer's preamble by the margin that the specification derives in its
section Link start. All outputs are driven from flops, apart from the forwarded clocks ``tx_clk_outN``,
which come from a clock gate, and ``scan_out``, which the flow connects to the scan chains. The handshake
outputs ``net_tx_ready``, ``net_rx_valid`` and the AXI4-Lite ready and valid outputs are also gated by the
synchronized reset of their domain, so they fall as soon as that reset is asserted. The AXI4-Lite readies
are gated by the core reset as well. No input has a combinational path to an output. The link's behaviour
behind these ports is specified in the Riversdale-PADL specification.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 24 34

   * - name
     - dir
     - width
     - clock
     - timing budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.000 ns, insertion 350 ps max, skew 80 ps max
     - core clock, from the chip PLL
   * - ``core_rst_n``
     - in
     - 1
     - async
     - asserted asynchronously, released through a synchronizer
     - reset of the core_clk domain, active low
   * - ``aclk``
     - in
     - 1
     - 
     - 2.000 ns, rising edges with every second core_clk rising edge
     - AXI4-Lite clock, core_clk divided by 2
   * - ``aresetn``
     - in
     - 1
     - async
     - as ``core_rst_n``
     - reset of the aclk domain, active low
   * - ``rx_clk0``, ``rx_clk1``
     - in
     - 1
     - 
     - 1.372 ns
     - receive clock forwarded by the PHY with each lane's data, stopped between bursts
   * - ``rx_rst0_n``, ``rx_rst1_n``
     - in
     - 1
     - async
     - as ``core_rst_n``
     - reset of a receive lane domain, active low
   * - ``tx_clk``
     - in
     - 1
     - 
     - 1.372 ns
     - transmit clock from the PHY's transmit PLL, stopped between bursts
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - as ``core_rst_n``
     - reset of the tx_clk domain, active low

PHY lanes
---------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 24 34

   * - name
     - dir
     - width
     - clock
     - timing budget
     - meaning
   * - ``rx_data0``, ``rx_data1``
     - in
     - 32
     - rx_clkN
     - changes 150 to 600 ps after the rising edge of rx_clkN at the pins
     - lane data, bit 0 earliest, captured on the falling edge of rx_clkN
   * - ``tx_data0``, ``tx_data1``
     - out
     - 32
     - tx_clk
     - within 60 ps of the edge of ``tx_clk_outN`` at the pins
     - lane data, bit 0 earliest, launched on the rising edge of tx_clk
   * - ``tx_clk_out0``, ``tx_clk_out1``
     - out
     - 1
     - tx_fwd_clkN
     - 
     - tx_clk through a clock gate per lane, running while the lane is out of reset. The PHY samples
       ``tx_dataN`` on its falling edge.

PHY control
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 24 34

   * - name
     - dir
     - width
     - clock
     - timing budget
     - meaning
   * - ``phy_tx_burst``
     - out
     - 1
     - core_clk
     - registered
     - request for a transmit burst. tx_clk must run while it is high.
   * - ``phy_pwr_mode``
     - out
     - 2
     - core_clk
     - registered
     - power mode for the PHY, changed only while both directions are in burst-off. Bursts pass only
       between ends in the same mode.
   * - ``phy_hibern8``
     - out
     - 1
     - core_clk
     - registered
     - hibernate
   * - ``phy_wake``
     - in
     - 1
     - async
     - two-flop synchronizer into core_clk
     - request to leave hibernate, a level held by the PHY until ``phy_hibern8`` falls

Network-layer streams
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 24 34

   * - name
     - dir
     - width
     - clock
     - timing budget
     - meaning
   * - ``net_tx_valid``
     - in
     - 1
     - core_clk
     - input delay 0 to 400 ps
     - a transmit word is offered
   * - ``net_tx_ready``
     - out
     - 1
     - core_clk
     - output delay 0 to 400 ps
     - the block accepts the word in this cycle
   * - ``net_tx_data``
     - in
     - 64
     - core_clk
     - input delay 0 to 400 ps
     - payload word
   * - ``net_tx_sof``, ``net_tx_eof``
     - in
     - 1
     - core_clk
     - input delay 0 to 400 ps
     - first and last word of a frame
   * - ``net_tx_tc``
     - in
     - 1
     - core_clk
     - input delay 0 to 400 ps
     - traffic class, read with the first word
   * - ``net_rx_valid``
     - out
     - 1
     - core_clk
     - output delay 0 to 400 ps
     - a receive word is offered
   * - ``net_rx_ready``
     - in
     - 1
     - core_clk
     - input delay 0 to 400 ps
     - the sink accepts the word in this cycle
   * - ``net_rx_data``
     - out
     - 64
     - core_clk
     - output delay 0 to 400 ps
     - payload word
   * - ``net_rx_sof``, ``net_rx_eof``
     - out
     - 1
     - core_clk
     - output delay 0 to 400 ps
     - first and last word of a frame
   * - ``net_rx_tc``
     - out
     - 1
     - core_clk
     - output delay 0 to 400 ps
     - traffic class, on every word of the frame

AXI4-Lite
---------

Every ``s_axi_*`` port is timed against aclk with input and output delays of 0 to 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - name
     - dir
     - width
     - meaning
   * - ``s_axi_awaddr``
     - in
     - 12
     - write byte address, bits [1:0] ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes, applied to RW registers
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - always OKAY (2'b00)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - read byte address, bits [1:0] ignored
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - always OKAY (2'b00)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - read data handshake

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 24 34

   * - name
     - dir
     - width
     - clock
     - timing budget
     - meaning
   * - ``scan_en``
     - in
     - 1
     - 
     - shift mode, 10 ns
     - shift enable, drives the test enable of all clock gates
   * - ``scan_mode``
     - in
     - 1
     - 
     - static
     - test mode, takes each domain's reset straight from its pin
   * - ``scan_in``
     - in
     - 8
     - per chain
     - shift mode, 10 ns
     - chain inputs, bits 0 to 3 core_clk, 4 aclk, 5 rx_clk0, 6 rx_clk1, 7 tx_clk
   * - ``scan_out``
     - out
     - 8
     - per chain
     - shift mode, 10 ns
     - chain outputs in the same order, 0 in the RTL until the chains are stitched


Streams
=======

Both streams use valid and ready. A word moves in a core_clk cycle in which both are high. A source must
not wait for ready before raising valid, and once valid is high it holds the word, the marks and the
class until the word is accepted.

Transmit stream
---------------

A frame is 1 to 36 words. ``net_tx_sof`` marks its first word and ``net_tx_eof`` its last, and a one-word
frame has both. The class is taken from the first word, and ``net_tx_tc`` is ignored on the others. A
frame is sent on the link once its last word has been accepted, because its SOF carries the length. Any
word between frames opens a frame, with or without ``net_tx_sof``.

``net_tx_ready`` is high in every cycle in which all of the following hold:

* the link is up, and the first AFC of each class has been received since the last link start (an
  INIT_REQ received while the link is up starts it again)
* the transmit side is awake, because ``net_tx_valid`` is high or it has frames, tokens or timers to serve
* no accepted word is held inside

A word is held when it opens a frame of a class that has no free descriptor or fewer than 37 free words in
its replay buffer (a 36-word frame and one more, because the count lags a write by a cycle), and when it
carries ``net_tx_sof`` inside an open frame, for the cycle in which the open frame is closed. Ready is low
from the cycle after the word is accepted until the held word has been written. Ready can therefore be
high while neither class has room, and the first word offered then is taken and held.

While the transmit side is idle its branch of core_clk is stopped and ``net_tx_ready`` is low. A word
offered then (``net_tx_valid`` high in cycle n) wakes the branch, and ready is high from cycle n + 2 if
the other conditions hold. ``net_tx_ready`` is low while ``core_rst_n`` is asserted and does not depend on
the lane resets. An accepted word is not dropped, except by a core reset or by a link start that the
peer begins. A failed PACP handshake drops none, and ``net_tx_ready`` follows the rules above while the
block resumes (specification, section Failed handshake).

Receive stream
--------------

Only payload words are delivered. ``net_rx_sof`` is high on the first word of a frame and ``net_rx_eof``
on the last, and ``net_rx_tc`` gives the class on every word. A frame is offered only after its EOF has
passed its checks, so it is delivered whole, with no word of another frame inside it. Frames of one
class leave in the order in which they were accepted. The class of the next frame is chosen when the last
word of the current frame is read from the receive buffer, a few cycles before it leaves the port, and a
waiting tc 1 frame is chosen before a tc 0 frame.

While committed words are waiting, ``net_rx_valid`` is high in every cycle, within a frame and from one
frame to the next. ``net_rx_valid`` is low while ``core_rst_n`` is asserted and stays low after it until
a frame has been accepted. The sink may hold ``net_rx_ready`` low for any time. Nothing is lost, because a
frame's credits are freed only when its last word has left, so the peer stops sending when the buffer of a
class is full.


Registers
=========

The registers are 32 bits wide at 12-bit byte addresses and are held in the core_clk domain. Bits that the
table does not name read 0 and ignore writes. Other addresses read 0 and ignore writes, and each access
gets an OKAY response. ``s_axi_wstrb`` selects the bytes written in RW registers.

.. list-table::
   :header-rows: 1
   :widths: 8 17 6 13 56

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5041_444C
     - [31:0] the characters "PADL"
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ``hib_exit``, [1] ``pwr_req``, [2] ``hib_req``, each started by writing 1 and read as 0.
       [5:4] ``req_mode``, the mode for the next power-mode request.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000 in reset
     - [0] lane 0 locked, [1] lane 1 locked, [2] lanes aligned, [3] link up, [4] ``phy_tx_burst``,
       [5] ``phy_hibern8``, [7:6] ``phy_pwr_mode``, [8] ``pacp_busy``, [9] ``pacp_fail``
   * - 0x00C
     - BURST_IDLE
     - RW
     - 0x0000_0040
     - [15:0] core cycles of IDLE before a burst ends
   * - 0x010
     - REPLAY_TIMEOUT
     - RW
     - 0x0000_2000
     - [15:0] core cycles of the replay timer
   * - 0x014
     - SOS_INTERVAL
     - RW
     - 0x0000_0100
     - [15:0] stripes from one SOS to the next
   * - 0x018
     - PREAMBLE_LEN
     - RW
     - 0x0000_0200
     - [15:0] stripes of preamble at each burst start
   * - 0x01C
     - PACP_TIMEOUT
     - RW
     - 0x0004_2000
     - [15:0] core cycles before a PACP request is sent again, [19:16] attempts before ``pacp_fail``
   * - 0x020
     - CREDIT_POLL
     - RW
     - 0x0000_2000
     - [15:0] core cycles that a class waits for credit before a NAC is sent
   * - 0x024
     - ERR_COUNT
     - RO
     - 0x0000_0000
     - [15:0] errors that made a NAC pending, [31:16] NAC events received, both saturating
   * - 0x028
     - REPLAY_COUNT
     - RO
     - 0x0000_0000
     - [15:0] RSS stripes sent, saturating
   * - 0x02C
     - FRAME_COUNT
     - RO
     - 0x0000_0000
     - [15:0] frames accepted, [31:16] frames sent for the first time, both wrapping
   * - 0x030
     - SCRATCH
     - RW
     - 0x0000_0000
     - [31:0] no function
   * - 0x034
     - REPLAY_LAT
     - RO
     - 0x0000_0000
     - [7:0] latency of the last replay started by a NAC, [15:8] largest since core reset

Fields
------

``pwr_req`` starts a power-mode change to ``req_mode``, and ``hib_req`` starts hibernate entry. They act
only when ``s_axi_wstrb[0]`` is set, no request of the block is in progress, no hibernate entry is
pending and ``phy_hibern8`` is low. ``hib_exit`` acts only while ``phy_hibern8`` is high. ``req_mode`` is
stored by every write with ``s_axi_wstrb[0]`` set, and a request in the same write uses the new value.

``pacp_busy`` is high while a request of the block is in progress, while a confirm to the peer waits to be
sent, and while a confirmed change waits to be applied. ``pacp_fail`` is set when a request gets no
confirm after ``PACP_TIMEOUT[19:16]`` expiries of its timer, and when a confirmed change is not applied
within as many expiries. The change is then dropped. In both cases the block resumes the link with the
mode search and keeps every frame (specification, section Failed handshake). Bit 3 stays high, bits [7:6]
may step, and bit 4 falls and rises again at each step. ``pacp_fail`` is also set when an INIT_REQ or a
RESUME_REQ from the peer drops a confirmed change. It is cleared by the next accepted request. The lock
and alignment bits are synchronized copies and lag the lanes by a few cycles. While ``core_rst_n`` is
asserted STATUS reads 0, and bit 4 rises soon after the reset ends, because a link that is down requests a
burst. While the link is down, ``phy_pwr_mode`` in bits [7:6] follows the mode search of the link start,
and bit 4 falls and rises again at each step.

ERR_COUNT[15:0] counts every cause of a NAC found outside the discard state, a sequence number ahead
included. NACs sent by the credit poll are not counted. ERR_COUNT[31:16] counts NAC events, the stripes
that carry a NAC taken by the receiver, in the discard state too. REPLAY_COUNT counts the RSS stripes
sent. Each rewind by NAC, by the replay timer or after a dropped burst is answered by an RSS, also with
nothing to replay, and so is an INIT_REQ that cuts a frame on the line. A rewind that arrives before the
RSS of an earlier rewind has been sent shares that RSS, so REPLAY_COUNT can be lower than the number of
rewinds. A link start without a frame on the line sends no RSS. FRAME_COUNT[15:0] counts new frames
accepted, not duplicates.

REPLAY_LAT counts core cycles from the cycle in which the stripe with the NAC is at the deskew output
(cycle 0) to the cycle in which the first replayed SOF is written into a lane buffer. Only a NAC that
arrives while a burst carries traffic is measured, not one that arrives in burst-off, in the preamble or
while the EOB drains. Rewinds by the replay timer or after a dropped burst, and replays of an empty queue,
are not measured. A second NAC before the first replayed SOF is written restarts the count.

Supported values
----------------

A new value of BURST_IDLE or PACP_TIMEOUT applies from the next comparison. REPLAY_TIMEOUT, CREDIT_POLL
and SOS_INTERVAL are loaded when their count next starts or restarts, and PREAMBLE_LEN at the next burst
start. The following values are supported. Smaller values are not.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - register
     - smallest value
     - reason
   * - BURST_IDLE
     - 1
     - 
   * - REPLAY_TIMEOUT
     - longer than the acknowledgement round trip
     - a shorter timer replays frames that are still being acknowledged, which wastes line time but loses
       nothing
   * - SOS_INTERVAL
     - 16
     - SOS blocks closer than 16 stripes could be paired wrongly at the largest skew
   * - PREAMBLE_LEN
     - 16
     - one SOS in the preamble. Lock at every gearbox offset within the preamble needs about 400, and the
       default is 512.
   * - PACP_TIMEOUT[15:0]
     - 1
     - 
   * - PACP_TIMEOUT[19:16]
     - 1
     - 0 acts as 1
   * - CREDIT_POLL
     - 1
     - 

Register access
---------------

The AXI4-Lite slave serves one transfer at a time and has no transfer outstanding beyond it, apart from a
read accepted in the same cycle as a write. It raises no new ready while a response is waiting. The slave
may accept AW and W in either order, or both in the same cycle, and may hold the first of them until the
second arrives. The write is performed when both have been accepted, and ``bvalid`` follows. A master must
not depend on the order in which ``s_axi_awready`` and ``s_axi_wready`` rise. The response latency is not
fixed.

Each access reaches the register file in core_clk over the timed 2:1 paths, and the read data is
registered there one core cycle later.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - an AXI write (AW and W present) and a read pending in the same aclk cycle, to the same register or
       not
     - An idle slave may accept both in the same cycle. The write is performed first, and the read
       returns the new value of a RW register. A read accepted with only one of AW and W is performed
       first. A bit written as a start pulse reads 0.
   * - AW before W
     - The slave may accept AW at once or wait. The write uses that address with the W data that arrives
       later, and the order of the two ready signals is free.
   * - W before AW
     - The same, with the roles of the channels exchanged.
   * - AXI access in the first cycle after ``aresetn`` ends
     - No ready is raised until the synchronized reset is released two aclk cycles later. The access then
       completes normally.
   * - AXI access in the first cycle after ``core_rst_n`` ends
     - No ready is raised until the core reset, seen in aclk, is released. The access then completes, and
       a read returns the reset value of a RW register.
   * - ``aresetn`` during a transfer
     - The transfer is dropped and ``bvalid`` and ``rvalid`` are cleared. A write whose AW and W had both
       been accepted may or may not have been performed.
   * - ``core_rst_n`` during a transfer
     - An accepted transfer completes with OKAY. Its write may be lost and its read data is not defined.
   * - stream transfer in the cycle ``core_rst_n`` ends
     - ``net_tx_ready`` stays low until the link is up after the INIT handshake and the first AFC of each
       class has arrived, so the word waits. ``net_rx_valid`` stays low until a frame is accepted.
   * - stream transfer in the cycle a lane reset or ``aresetn`` ends
     - The handshake is unaffected. ``net_tx`` accepts words within the usual limits while a lane reset is
       asserted, and the frames are sent in the next burst.
   * - both traffic classes have a frame ready to send
     - After any RSS, INIT, NAC, PACP and AFC words, the tc 1 frame is sent first. A steady stream of tc 1
       frames holds back tc 0.
   * - both classes have a committed frame waiting at ``net_rx``
     - The tc 1 frame is delivered first, unless the tc 0 frame had already been chosen when the tc 1
       frame was committed. The frame in progress is not interrupted.
   * - ``net_rx_ready`` held low
     - The word is held. The link keeps accepting frames within the credit of each class, and then the
       peer waits for credit. AFCs keep flowing, so traffic resumes without a replay when the sink accepts
       again.
   * - ``net_tx_sof`` on a word inside an open frame
     - The open frame ends with the word before, as if that word had carried ``net_tx_eof``, and the new
       word starts a frame with the class on ``net_tx_tc``. ``net_tx_ready`` is low in the cycle after,
       while the open frame is closed.
   * - a word without ``net_tx_sof`` between frames
     - It starts a frame, with the class on ``net_tx_tc``.
   * - a frame longer than 36 words
     - The 36th word ends the frame. The next word starts a new frame, of the same class unless it carries
       ``net_tx_sof``. The words are delivered in order, with an added frame boundary.
   * - a write of ``pwr_req`` or ``hib_req`` while a request is in progress, a hibernate entry is pending
       or ``phy_hibern8`` is high
     - The request is ignored. ``req_mode`` is still stored.
   * - ``pwr_req`` and ``hib_req`` in one write
     - The power-mode request starts and the hibernate request is ignored.
   * - ``hib_exit`` while ``phy_hibern8`` is low
     - Ignored.
   * - a request from the peer while a request of the block is in progress
     - It is answered. When both ends request a power-mode change, both apply the higher of the two modes.
   * - a request from the peer while a confirm of the block waits to be sent
     - It is ignored, and the peer sends it again after its timeout.
   * - a PACP token while ``phy_hibern8`` is high
     - Ignored.
   * - ``phy_wake`` during hibernate entry
     - It has no effect until ``phy_hibern8`` rises. If it is still high then, ``phy_hibern8`` falls again
       at once. A pulse that ends before ``phy_hibern8`` rises is lost.
   * - an AFC ahead of a NAC in one stripe, or an AFC in word 3 and a NAC in word 0 of the next
     - The ``ack_seq`` values in the NAC free frames before the rewind. The AFC reaches the transmit link
       up to 3 cycles after the NAC. Its ``ack_seq`` then frees nothing more, and its ``credit_limit`` is
       taken. The result does not depend on the order.
   * - INIT_REQ or INIT_ACK received while a step of the link start's mode search waits for burst-off
     - The step is dropped. The burst that was ending still ends, and the link comes up in the mode in
       use.
   * - RESUME_REQ received while the link is up
     - The peer resumes after a failed PACP handshake. The block answers with RESUME_ACK in its current
       mode, returning the request's tag, drops a PACP confirm that waits to be sent and a confirmed
       change, and keeps its frames, sequence numbers and credit. The peer's NAC that ends its resume
       then makes the block replay its unacknowledged frames. While the block resumes itself, the
       RESUME_REQ also ends its resume unless its tag is that of the peer's last RESUME_REQ.
   * - RESUME_ACK received while resuming, with a tag other than that of the resume
     - Ignored. It answers an earlier resume, and the resume goes on.
   * - RESUME_REQ or RESUME_ACK received while the link is down, or RESUME_ACK received while up and
       not resuming
     - Ignored.
   * - INIT_REQ received while the link is up, also while resuming
     - The peer has restarted after a reset, or the INIT_REQ repeats one of a link start that has ended.
       The block drops its
       unacknowledged frames and a frame in progress at ``net_tx``, restarts its sequence numbers and
       credit, drops a PACP confirm that waits to be sent and a confirmed change, and answers with
       INIT_ACK in its current mode. A frame that has started on the line is cut and followed by an RSS.
       ``net_tx_ready`` is low until the first AFC of each class arrives. A resume goes on after the
       INIT_ACK.


Integration notes
=================

Clocks and resets
-----------------

The controller must supply aclk as core_clk divided by 2, with its rising edges at the pins coinciding
with every second rising edge of core_clk. The block's constraints declare aclk a generated clock of
core_clk with single-cycle paths both ways, so the controller must close the phase between the two pins
in its clock tree. The core_clk insertion inside the block is at most 350 ps, so that it balances with
the controller's other blocks. rx_clk0, rx_clk1 and tx_clk are asynchronous to core_clk and to each other.

Each reset may be asserted at any time and released at any time, and the five may be released in any
order. Because the functional flops have synchronous resets, a domain's flops are reset only while its
clock runs. core_clk and aclk must run for at least 4 cycles while their resets are asserted. A lane
reset asserted while its lane clock is stopped is seen by the core side at once and takes effect in the
lane when its clock next runs.

PHY obligations
---------------

The PHY must:

* run tx_clk while ``phy_tx_burst`` is high, and stop it only after ``phy_tx_burst`` has fallen
* keep rx_clkN running for at least 16 cycles after the last bit of an EOB block, which it does by
  forwarding the cycles of zeros that follow each EOB (at least 16)
* deliver ``rx_dataN`` changing 150 to 600 ps after the rising edge of rx_clkN at the pins
* sample ``tx_dataN`` on the falling edge of ``tx_clk_outN``
* keep the lane order, because each lane has its own scrambler seed
* hold ``phy_wake`` high until ``phy_hibern8`` falls
* take ``phy_pwr_mode`` at the next burst start, since the block changes it only in burst-off
* deliver a burst only to a far end whose PHY is in the same mode, and deliver nothing (no valid blocks)
  from a burst sent in another mode, because the link start finds the peer's mode by this rule

Scan
----

``scan_en`` and ``scan_mode`` come from the chip's test controller. In shift mode each clock port is
driven at 100 MHz, including rx_clk0, rx_clk1 and tx_clk, so the chip must route the tester's clocks to the
lane clock pins in test mode. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3 are in
core_clk, chain 4 in aclk, chains 5 and 6 in rx_clk0 and rx_clk1, and chain 7 in tx_clk. The receive
chains begin with their lane's 32 falling-edge capture flops. With ``scan_mode`` high each domain's reset
comes straight from its pin, so the resets must be held high during shift. ``tx_clk_outN``, ``tx_dataN``
and the ``phy_*`` outputs toggle during shift, and the PHY must ignore them in test mode. Capture cycles
are applied to one clock domain at a time.
