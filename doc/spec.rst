=============================
Riversdale-PADL specification
=============================

Riversdale-PADL (``padl``) is the UniPro PHY adapter (PA) and data link (DL) layer of a UFS device
controller. It connects a two-lane source-synchronous PHY interface, 23.32 Gbps per lane, to one 64-bit
network-layer stream in each direction, and it carries a 32-bit AXI4-Lite register port through which
software runs the PA control protocol (PACP). The block is the controller's only link.

``padl`` is implemented on ASAP7 as one flat hardened block of about 50,000 standard cells and twelve
two-port SRAM macros, with a 1.0 GHz core clock. A flat block was chosen because a design of this size
routes in about two hours on eight threads, and a partition would add abstracts, budgets and a flat-timing
step without shortening the run. The ports and registers are specified in the Riversdale-PADL interface
document.


Data path
=========

Both lanes always carry traffic. The link layer works in 64-bit link words. Each lane sends 130-bit
blocks, and each data block carries two link words. Four consecutive link words form a stripe, which is
sent as one block on each lane at the same block index.

Receive, per lane, in rx_clkN
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - stage
     - unit
     - function
   * - capture
     - ``padl_rx_lane``
     - The 32 data bits are captured on the falling edge of rx_clkN in flops next to the pins and are
       retimed to the rising edge.
   * - gearbox
     - ``padl_rx_gearbox``
     - A 32-bit shift-in register and a two-stage registered log shifter extract a 130-bit block at the
       current bit offset. A block is produced on 16 of every 65 cycles.
   * - block sync
     - ``padl_block_sync``
     - Hunts for and holds the block boundary from the sync headers.
   * - descrambler
     - ``padl_descrambler``
     - Additive descrambler with one 23-bit LFSR per lane, reseeded after each SOS. The keystream for the
       next block is computed a block ahead, so the data path has one XOR level.
   * - elastic buffer
     - ``padl_elastic_buffer``
     - Asynchronous FIFO of 8 entries into core_clk. Each entry is one word with its tag (data, ordered
       set or bad) and its position in the block (word A or word B).

Receive, in core_clk
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - stage
     - unit
     - function
   * - deskew
     - ``padl_deskew``
     - FIFO of ``DESKEW_DEPTH`` blocks per lane. Once an SOS is at the head of both FIFOs, the two lanes
       are read in lockstep, one stripe at a time.
   * - merge
     - ``padl_rx_merge``
     - Un-stripes the two lanes into one stream of at most one word per cycle. In parallel it decodes the
       four words of the stripe at the deskew output, tells tokens from payload by the frame parser's
       remaining length at the start of the stripe, and checks the CRC-16 of every token in one cycle, so
       a NAC is found in the same cycle whatever its word position.
   * - receive link
     - ``padl_rx_link``
     - Frame and token decode, CRC-16 over 64-bit words, sequence check, and the AFC, NAC and credit
       state of both traffic classes.
   * - receive buffer
     - ``padl_rx_buffer``
     - Payload words per traffic class, committed when the EOF passes its checks.
   * - stream out
     - ``padl_rx_stream``
     - Drives ``net_rx_*`` at one word per cycle. Frames are kept whole, and traffic class 1 goes first
       at frame boundaries.

Transmit, in core_clk
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - stage
     - unit
     - function
   * - stream in
     - ``padl_tx_stream``
     - Accepts ``net_tx_*`` at one word per cycle and writes each frame into the replay buffer of its
       class. A first word whose class has no free descriptor or no room for a 36-word frame is held in a
       register until room is freed.
   * - transmit link
     - ``padl_tx_link``
     - Assigns sequence numbers, computes the CRC-16, keeps a queue of 16 descriptors per traffic class
       (start address, length, sequence number, CRC), frees frames on AFC, rewinds on NAC or replay
       timeout, and sends a new frame only when the receiver's credit covers it.
   * - replay buffer
     - ``padl_replay_buffer``
     - Payload words of the unacknowledged frames, 512 words per traffic class.
   * - frame mux
     - ``padl_tx_link``
     - Chooses the next word by the priority in `Transmitter`_. SOF and EOF words are built from the
       descriptor, so the stream does not wait for a header write. A frame starts only once its first
       payload word has been read, because the stripe stage cannot fill a stall inside a frame. The
       first replayed SOF is the exception and goes at once, covered by the RSS ahead of it.
   * - stripe
     - ``padl_tx_stripe``
     - Packs words into stripes, fills a partly written stripe with IDLE, and inserts SOS, RSS and EOB.
   * - lane buffer
     - ``padl_tx_lane_buffer``
     - Asynchronous FIFO of 12 entries per lane into tx_clk, each entry one word with its tag. Ordinary
       traffic fills at most 8 entries.

Transmit, per lane, in tx_clk
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - stage
     - unit
     - function
   * - block build
     - ``padl_tx_lane``
     - Reads two entries and forms the 130-bit block with its sync header.
   * - scrambler
     - ``padl_scrambler``
     - The same LFSR as the receiver, reseeded after each SOS, keystream a block ahead.
   * - gearbox
     - ``padl_tx_gearbox``
     - 130 to 32 bits, one block on 16 of every 65 cycles. The lane buffer is read only when the gearbox
       will need the next block.
   * - output stage
     - ``padl_tx_lane``
     - 32 data flops next to the pins, and the forwarded clock ``tx_clk_outN`` taken through a clock gate
       on the same leaf net as the data flops.

Buffer depths
-------------

The elastic buffer receives two words per block, one block every 5.574 ns (65/16 lane cycles), and is
read by the deskew unit as soon as the write pointer has crossed, which takes two core cycles in the
synchronizer and one more for the read. The merge takes four core cycles per stripe against 5.57 cycles
between stripes, so the reader keeps up with 28% to spare. The occupancy therefore stays within two
blocks (4 entries), and 8 entries leave the same again for a stripe that waits in the merge. A block is
written only when two entries are free. Otherwise the whole block is dropped, which these rates never
allow.

The lane buffer is drained at 2 words per block, 0.359 words per core cycle per lane. The writer sees
freed entries through a two-flop synchronizer and the reader sees new ones the same way, so a refill loop
takes about 3 core cycles plus 3 lane cycles (7.1 ns), in which a lane drains at most 2 blocks (4 words).
Eight entries of ordinary traffic keep the lane from running dry with 4 entries to spare.

The four entries above the ordinary limit are kept for a replay. When a NAC arrives, the current stripe
may hold one word (w0), so lane 0 still needs w1 and lane 1 needs w2 and w3. The RSS stripe then takes
two entries on each lane, and the first replayed word (the SOF, as w0 of the next stripe) one more on
lane 0. Each lane needs at most 4 entries (lane 0 1 + 2 + 1, lane 1 2 + 2), so the replay does not wait for
space whatever the traffic.


Lane coding
===========

Block format and bit order
--------------------------

A block is 130 bits, ``blk[129:0]``, transmitted bit 0 first. Blocks follow each other on the lane with
no gap, 32 bits per lane clock cycle, and ``tx_data[0]`` (``rx_data[0]``) is the earliest of the 32
bits. Since 65 x 32 = 2,080 = 16 x 130, 65 lane cycles carry 16 blocks, and the block boundary
moves by 2 bits within the 32-bit word from one block to the next.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - ``blk[1:0]``
     - sync header
   * - ``blk[65:2]``
     - word A, with ``blk[2+i]`` = word bit i
   * - ``blk[129:66]``
     - word B, with ``blk[66+i]`` = word bit i

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - ``blk[1:0]``
     - ``blk[0]``
     - ``blk[1]``
     - block
   * - 2'b01
     - 1
     - 0
     - data block, scrambled
   * - 2'b10
     - 0
     - 1
     - ordered-set block, not scrambled
   * - 2'b00, 2'b11
     - 
     - 
     - invalid

Striping
--------

A stripe is four link words w0 to w3. The lane 0 block carries w0 as word A and w1 as word B, and the
lane 1 block carries w2 and w3. Both lanes send the blocks of one stripe at the same block index. The two
lanes start a burst within one block of each other, because each lane buffer's read side sees the first
entries through its own synchronizer, and that block counts in the skew that the far end's deskew takes.
An ordered set always fills a whole stripe, so it is sent on both lanes at the same index.

Ordered sets
------------

Both words of an ordered-set block carry the type in bits [63:56]. Word A also carries the lane index in
bits [55:48], and every other bit is 0. The receiver accepts an ordered set when the header is 2'b10 and
word A and word B carry the same known type. Any other block with header 2'b10 is a bad block. The lane
index is not checked.

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 42

   * - set
     - type
     - word A
     - use
   * - SOS
     - 8'hE1
     - ``{8'hE1, lane, 48'h0}``
     - block alignment, deskew and scrambler reseed, every ``SOS_INTERVAL`` stripes and in the preamble
   * - RSS
     - 8'hD2
     - ``{8'hD2, lane, 48'h0}``
     - start of a replay
   * - EOB
     - 8'hB4
     - ``{8'hB4, lane, 48'h0}``
     - end of burst

Word B of each set is ``{type, 56'h0}``.

Scrambler
---------

Each lane has an additive scrambler with a 23-bit state ``s[22:0]`` and the polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. The 128 payload bits of a block are taken in transmission order,
``blk[2]`` first. For each bit the key is ``s[22]``, and the state then steps to
``{s[21:0], s[22]^s[20]^s[15]^s[7]^s[4]^s[1]}``. Data blocks are XORed with the key. Ordered-set blocks
and bad blocks are not, and neither are the header bits.

The state advances by 128 steps for each block, whatever its kind, so a damaged header does not
desynchronize the descrambler. The state is loaded with the lane seed for the block that follows each SOS
block, which is itself sent in clear. The seeds are 23'h1DBFBC for lane 0 and 23'h0607BB for lane 1. The
transmitter also returns to the seed after each EOB block, and the all-zero filler blocks sent outside a
burst hold it there, so every burst that follows an EOB starts from the seed. After a burst dropped by
``core_rst_n`` the lanes continue from their state, and the far end takes the seed at the preamble's
first SOS. An all-zero block sent inside a burst because the lane buffer is empty advances the state
like any other block.

The receiver's state is valid from the first SOS it receives. It reseeds only after a block that it
recognizes as an SOS, with header 2'b10 and the SOS type in both words. When the header of an SOS is
damaged, the lane keeps its old state, its data blocks are descrambled wrongly, and the frames fail their
checks until the next good SOS.

The keystream of the first block after a seed, and the scrambled IDLE token of `Check values`_, are
given below as 64-bit values with key bit i of word A at bit i.

.. list-table::
   :header-rows: 1
   :widths: 10 24 24 21 21

   * - lane
     - key, word A
     - key, word B
     - scrambled IDLE, A
     - scrambled IDLE, B
   * - 0
     - 64'h7518AC712E1EFEDC
     - 64'hED4E71E51D85EED5
     - 64'h7518AC712E1EF0CC
     - 64'hED4E71E51D85E0C5
   * - 1
     - 64'h87A1BA71C6EEF030
     - 64'hFC76DD14673E8106
     - 64'h87A1BA71C6EEFE20
     - 64'hFC76DD14673E8F16

After that block the states are 23'h777395 (lane 0) and 23'h7E5183 (lane 1).


Block lock and deskew
=====================

Block sync
----------

While unlocked, block sync checks the header at the current gearbox offset for each 130-bit block. After
an invalid header (2'b00 or 2'b11) it slips the offset by one bit, so the next block is taken one bit
later. It counts valid headers in a row and locks when the count reaches 64. A run of 64 at a false offset
has a probability of 2^-64 in scrambled data.

While locked, lock is lost when 16 of the last 64 blocks have invalid headers. No slip is made when
lock is lost, and hunting resumes with the next invalid header. Lock is also dropped after an EOB block
and while the lane is in reset.

Block sync also keeps a lock-loss flag. It is set while the lane is in reset and when lock is lost to
invalid headers, and it is cleared when lock is gained. Dropping lock after an EOB block leaves it clear,
because the EOB block itself carries the end of the burst through the elastic buffer, behind every block
written before it.

Only blocks that arrive while the lane is locked are written into the elastic buffer. The block whose
header completes the run of 64 is not written, while the block that loses lock and the EOB block are.
Each block is written as two entries, word A and then word B, tagged by its header alone (data for
2'b01, ordered set for 2'b10, bad otherwise). Data words are descrambled. Ordered-set and bad words are
passed as received, and the LFSR still advances for them. The deskew unit checks the type of an ordered
set. The lane's lock flag and its lock-loss flag are each synchronized into core_clk.

Deskew
------

Each lane has a FIFO of ``DESKEW_DEPTH`` blocks fed from its elastic buffer. The heads of the two FIFOs
are the deskew output, with no further register. Until the lanes are aligned, blocks are discarded from
the head of each FIFO until an SOS is at the head of both. A lane whose FIFO is full with an SOS at its
head waits 3 cycles for the other lane's SOS and then drops its head block. When both heads are SOS the
lanes are aligned, and from then on one stripe is popped from both heads together.

While aligned, every SOS, RSS and EOB must appear in the same stripe on both lanes. A stripe with an
ordered set on one lane only, or with two different types, loses alignment. The deskew unit then counts a
deskew error and waits for an SOS again, and the receive link treats the stripe as a bad stripe, which
draws a NAC. A stripe is also marked bad when either lane's block is bad or carries an unknown type.

A lane whose lock-loss flag is set, or which is in reset, has its FIFO flushed and its elastic buffer
read and discarded, and alignment is lost without a NAC. The merge stops in mid-stripe, the receiver drops
a partial frame, and framing resumes at the next SOS or RSS.

The end of a burst is not a flush. Every block written into the elastic buffer before the EOB block,
the EOB block included, reaches the deskew FIFO and leaves it in order, so the stripes before the EOB
stripe are delivered in the same burst. After the EOB stripe leaves the deskew unit the lanes are no
longer aligned and the deskew unit waits for an SOS. A lane that is not aligned discards its EOB block
from the head of its FIFO like any other block that is not an SOS.

The leading lane's SOS waits at the head of its FIFO while the later blocks of that lane queue behind it,
so alignment succeeds for a skew of up to ``DESKEW_DEPTH`` - 1 blocks. A skew of one block more fills the
leading FIFO, its SOS is dropped, and the lanes never align. The link then stays down or keeps sending
NACs, and no misaligned data is delivered. One block lasts 130 / 23.32 Gbps = 5.574 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``DESKEW_DEPTH``
     - skew tolerated, blocks
     - skew tolerated, ns
   * - 3
     - 2
     - 11.1
   * - 4 (planned)
     - 3
     - 16.7
   * - 5
     - 4
     - 22.3
   * - 6
     - 5
     - 27.9

``DESKEW_DEPTH`` sets the skew that the link tolerates. The skew in the table is the whole skew at the
deskew, so it includes up to one block by which the far end's lanes start a burst apart (see `Striping`_).
It does not change throughput, because once the lanes are aligned the FIFOs are read at the stripe rate
whatever their depth.

The preamble and the SOS spacing are chosen so that only one pairing of the two lanes' SOS blocks fits.
Two SOS blocks on one lane are at least 16 stripes apart, while the skew lies between -5 and +5 blocks at
the largest depth, a range of 10 blocks. A wrong pairing would need a skew of 16 blocks or more.


Framing
=======

Between frames every word is a token or an SOF. A frame is an SOF word, its payload words (1 to 36), and
an EOF word. Frames and tokens are packed into data stripes without gaps, and a frame may span stripes.
SOS and EOB stripes are sent only between frames. An RSS stripe may cut a frame short, and the receiver
then drops the partial frame without a NAC. An SOS or EOB stripe found inside a frame ends it in the same
way. The word after an SOS or RSS stripe always starts a token or an SOF, which is how a receiver regains
framing.

Word formats
------------

The type is in bits [63:60]. Bits that the table does not name are 0.

.. list-table::
   :header-rows: 1
   :widths: 8 12 52 28

   * - type
     - word
     - fields
     - check
   * - 4'h0
     - IDLE
     - none
     - [15:0] = CRC-16 of [63:16]
   * - 4'h1
     - SOF
     - [56] tc, [52:48] seq, [37:32] len (1 to 36)
     - [7:0] = CRC-8 of [63:8]
   * - 4'h2
     - AFC
     - [56] tc, [52:48] ack_seq, [39:32] credit_limit
     - [15:0] = CRC-16 of [63:16]
   * - 4'h3
     - NAC
     - [52:48] ack_seq of tc 0, [44:40] ack_seq of tc 1
     - [15:0] = CRC-16 of [63:16]
   * - 4'h4
     - PACP
     - [59:56] op (1 PWR_REQ, 2 PWR_CNF, 3 HIB_REQ, 4 HIB_CNF), [55:48] tag, [41:40] mode
     - [15:0] = CRC-16 of [63:16]
   * - 4'h5
     - EOF
     - [56] tc, [52:48] seq, only as the last word of a frame
     - [15:0] = CRC-16 of the SOF and payload words
   * - 4'h6
     - INIT
     - [59:56] op (1 INIT_REQ, 2 INIT_ACK, 3 RESUME_REQ, 4 RESUME_ACK), [55:48] tag of RESUME_REQ and
       RESUME_ACK
     - [15:0] = CRC-16 of [63:16]

CRC
---

Both CRCs are computed most significant bit first, without reflection and without a final XOR.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - CRC
     - polynomial
     - initial
     - coverage
   * - CRC-16
     - 0x1021
     - 16'hFFFF
     - a token's bits [63:16] (48 bits), or a frame's SOF word and then each payload word, 64 bits each
       from bit 63
   * - CRC-8
     - 0x07
     - 8'hFF
     - SOF bits [63:8] (56 bits)

CRC-16 gives 16'h29B1 over the ASCII string "123456789".

Check values
------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - word
     - value
   * - IDLE
     - 64'h0000_0000_0000_0E10
   * - AFC, tc 0, ack_seq 31, credit_limit 64
     - 64'h201F_0040_0000_4716
   * - NAC, ack_seq 31 and 31
     - 64'h301F_1F00_0000_8F76
   * - INIT_REQ
     - 64'h6100_0000_0000_14A8
   * - INIT_ACK
     - 64'h6200_0000_0000_DA48
   * - RESUME_REQ, tag 1
     - 64'h6301_0000_0000_35B9
   * - RESUME_ACK, tag 1
     - 64'h6401_0000_0000_FDF8
   * - SOF, tc 0, seq 0, len 36
     - 64'h1000_0024_0000_0001
   * - SOF, tc 0, seq 0, len 1
     - 64'h1000_0001_0000_0081
   * - EOF after that SOF and the payload word 64'h0123_4567_89AB_CDEF
     - 64'h5000_0000_0000_F1A7

Receive errors
--------------

Each of the following is a receive error: a word between frames that is neither a token nor an SOF (an EOF
included), a token with a bad CRC-16, an SOF with a bad CRC-8 or a length of 0 or above 36, a new frame
that needs more credits than its class has free, an EOF with the wrong type, class, sequence number or
CRC, a bad stripe, and a deskew error.


Data link
=========

Sequence numbers
----------------

Each traffic class (tc 0 and tc 1) numbers its frames with 5 bits, starting at 0 at link start. The
value ``ack_seq`` of a class is the last sequence number accepted, and it is 31 at link start. At most 16
frames per class are unacknowledged, the size of the descriptor queue. Five bits are enough because the
receiver must tell a new frame (the expected number or up to 15 ahead of it) from a duplicate (up to 16
behind), which takes 32 values in all.

Receiver
--------

A frame with a good SOF, EOF and CRC and with the expected sequence number of its class is accepted. Its
payload is committed to the receive buffer, the expected number is incremented, and an AFC for the class
becomes pending. A frame that passes its checks with a sequence number one of the 16 below the expected
number is a duplicate. It is dropped, and an AFC for its class becomes pending so that the transmitter
learns again that it was accepted.

Anything else (a sequence number ahead of the expected one, or any receive error) makes the receiver send
one NAC, which carries the ``ack_seq`` of both classes as stated under `Credits`_, and enter the discard
state. In the discard state all words are dropped until the next RSS or SOS stripe, where the receiver
leaves the state and parses tokens again. While discarding it acts only on NACs with a good CRC-16, which
it takes from any word position, because it does not know the framing. In the stripe in which the error is
found and in the next one, a NAC at a position that the framing gives as payload may be ignored. AFC, PACP
and INIT tokens are ignored, because a payload word that looks like an AFC could free a frame that was
never delivered. No further NAC is sent while discarding. When an SOS ends the discard state before the
RSS arrives, the frames that follow show a sequence gap, so one error can draw two NACs.

Outside the discard state a NAC is recognized only at a token position. Several NACs in one stripe give
one NAC event with the fields of the last. The NAC event reaches the transmit link in cycle 2 (see
`Replay latency`_), while AFC, PACP and INIT tokens are handled in word order about two cycles later. An
AFC can therefore reach the transmit link up to 3 cycles after a NAC that followed it on the link (an AFC
in word 0 to 2 and a NAC in a later word of the same stripe or the next).

Payload words are written to the receive buffer as they arrive. They are committed when the EOF passes,
and otherwise the write pointer is rolled back. Duplicates are not written. Frames that arrive while the
link is down are dropped without an error, and so is a frame in progress when the link goes down. A
receive error while the link is down still makes a NAC pending.

Credits
-------

One credit is 4 words (32 bytes) of receive buffer, and each class has 64 credits (256 words). A frame of
``len`` payload words uses ceil(len / 4) credits, because each frame's payload starts on a 4-word boundary
in the buffer. The largest frame uses 9 credits.

``credit_limit`` is an 8-bit count, 64 plus the credits freed since link start, modulo 256. A frame's
credits are freed when its last word has left ``net_rx``. An AFC for a class is pending when frames of the
class were accepted or dropped, or its credits were freed, since its last AFC. AFCs for both classes also
become pending when a NAC is received and at link start. Because an AFC carries cumulative values
(``ack_seq`` and ``credit_limit``), a lost AFC is repaired by any later one. The transmit link also sends
an AFC for a class whenever the receiver's ``ack_seq`` or ``credit_limit`` differs from the values in the
last AFC sent for that class, so a change that lands while an AFC is on its way is not lost. An AFC, NAC
or PACP token carries the values of the cycle in which it enters the frame mux register, where it can wait
through a preamble, and a later AFC carries the current values.

Transmitter
-----------

A new frame of a class is sent only when its credit covers it, that is when
(``credit_limit`` - ``credits_consumed``) mod 256 >= ceil(len / 4). ``credits_consumed`` is an 8-bit count
of the credits of frames sent for the first time since link start. Replays consume no credit. Until the
first AFC after link start a class has no credit. The difference of the two counts lies between 0 and 64,
so 8 bits resolve it without ambiguity.

A frame is unacknowledged from the cycle in which the transmit link picks it for sending, at most two
frames before its SOF reaches the line and also while bursts are blocked, until an acknowledgement frees
it. On an AFC the transmitter frees every unacknowledged frame of the class up to and including
``ack_seq``, and takes ``credit_limit``. On a NAC it first frees frames of both classes up to the two
``ack_seq`` values, without a credit update, and then rewinds. Every frame unacknowledged at the rewind is
sent again, oldest first, the frames of tc 1 before those of tc 0, and so is one that an acknowledgement
frees before the replay reaches it. A replay is always preceded by an RSS stripe, which is sent even when
nothing is left to replay. A NAC that arrives during a frame cuts that frame short, and the RSS follows at
once.

An acknowledgement frees frames only when (``ack_seq`` + 1 - s) mod 32, with s the sequence number of the
oldest unacknowledged frame of the class, is at most the number of frames of the class sent and not yet
acknowledged. Otherwise its ``ack_seq`` is stale and is ignored. A stale AFC is an AFC overtaken by a NAC
(see `Receiver`_), and its ``credit_limit`` is still taken, because no later AFC of that class can have
been processed before it.

The descriptor of a freed frame and its space in the replay buffer are released together, and only once no
transmission or replay of that frame is in progress. A replay is in progress from its rewind, also while
its RSS waits for a preamble, so a frame freed meanwhile is released once the replay has passed it, and a
word held at ``net_tx`` for want of a descriptor waits as long. Stream in counts free descriptors from the
older of the oldest unacknowledged frame and the frame being sent.

When a frame is cut, the stripe stage closes the current stripe with IDLE words, which the receiver takes
as payload of the cut frame. One of them can fall in the word where the receiver expects the EOF. A
receiver that is not discarding, for example after a NAC of the credit poll or after a cut by the replay
timer, then finds a bad EOF one stripe before the RSS, sends a NAC and discards until that RSS. The
transmitter answers this NAC like any other, with one more RSS and replay, and nothing is lost. This is
allowed, and it is bounded. For each cut frame the far end sends at most one NAC beyond the one that
caused the cut, or at most one NAC for a cut by the replay timer. The transmitter replays the cut frame
at most twice because of the cut, once after the cut and once for that NAC.

At a frame boundary the frame mux takes the first of the following that is ready:

1. RSS and the replay
2. INIT token (INIT_REQ while the link is down, then INIT_ACK)
3. NAC
4. PACP token
5. AFC, tc 1 before tc 0
6. new frame of tc 1
7. new frame of tc 0
8. IDLE

Tokens are sent only between frames. A sustained stream of tc 1 frames therefore holds back tc 0. An SOS
or EOB stripe is also sent only at a frame boundary, an SOS before an EOB, and neither while the first
replayed SOF of a rewind is on its way to the lane buffers.

Replay timer and credit poll
----------------------------

The replay timer runs while any frame is unacknowledged. It restarts when an acknowledgement frees a frame
and at each rewind, also while its RSS waits for a preamble. When it reaches ``REPLAY_TIMEOUT`` core
cycles (8192 by default), the transmitter cuts the frame in progress and rewinds as for a NAC, with an RSS
and a replay, but frees nothing. An AFC may have to wait for the peer to start a burst, which takes a full
preamble (2,854 cycles at the default length, see `Burst start`_), so the default is set above two
preambles to leave room for the acknowledgement round trip before a replay that was not needed.

The credit poll runs for each traffic class on its own. When a class has waited ``CREDIT_POLL`` cycles
(8192 by default) with no frame of that class unacknowledged, and either a frame of it short of credit or
no AFC of it received since link start, the transmitter sends one NAC and restarts the wait. An AFC of the
class restarts the wait too. The peer answers the NAC with an RSS, an empty replay and AFCs for both
classes, which carry its current ``credit_limit``. This repairs a lost AFC that returned credit, and a
lost first AFC, which the replay timer does not cover, because with nothing unacknowledged the timer does
not run. The poll is kept per class because sustained tc 1 traffic keeps a tc 1 frame unacknowledged at
all times, so a poll that waited for no frame of either class would never repair a lost tc 0 AFC.

A poll NAC is sent no sooner than 512 cycles after the last poll NAC left, and a class whose wait is
over holds until then. The peer rewinds on every NAC and answers it a round trip later, well within 512
cycles during a burst. Closer polls, as a small ``CREDIT_POLL`` would send, would have the peer send an
RSS in every stripe and never its AFCs.

Replay buffer size
------------------

A class alone can keep the line busy while its unacknowledged frames cover the acknowledgement round
trip. At the line rate of 0.7175 words per cycle, 512 words cover 714 core cycles of round trip, and the
256 words of receive buffer cover 357 cycles of credit round trip.

Replay latency
--------------

A NAC must lead to the first replayed word in the transmit lane buffers within 9 core cycles, counted from
the cycle in which the stripe that holds the NAC is at the deskew output. The schedule below takes 7
cycles for a NAC in any word position, which leaves 2 cycles for a register that timing may need. The
entries kept free in each lane buffer make the count independent of traffic.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - The stripe with the NAC is at the deskew output, the heads of the two deskew FIFOs.
   * - 1
     - The stripe decoder finds the NAC in any of the four word positions and checks its CRC-16.
   * - 2
     - The receive link registers the NAC event (``rl_nac_valid``).
   * - 3
     - The transmit link frees up to the NAC's ``ack_seq`` values, rewinds to the oldest unacknowledged
       descriptor and loads the replay read address. The stripe stage starts closing the current stripe
       with IDLE and an RSS.
   * - 4
     - The replay buffer is read.
   * - 5
     - The frame mux registers the replayed SOF word, built from the descriptor.
   * - 6
     - The stripe stage registers the word for its lane.
   * - 7
     - The SOF is written into the lane buffer. The payload word read in cycle 4 follows in cycle 8.

The transmit link counts these cycles from cycle 2, when ``rl_nac_valid`` arrives, and reports them in
``REPLAY_LAT`` under the conditions stated in the Riversdale-PADL interface, section Registers.


Link start
==========

After ``core_rst_n`` and at power-up the data link is down. A link that is down requests a burst and sends
INIT_REQ in the first word of every data stripe after the preamble, apart from the SOS stripes, with IDLE
in the other words, until it receives INIT_REQ or INIT_ACK. While down it sends no frames, accepts none,
and holds ``net_tx_ready`` low.

An end that receives INIT_REQ with a good CRC-16, outside the discard state, resets its receive state
(expected sequence numbers 0, ``ack_seq`` 31 for both classes, ``credit_limit`` set to the free space of
the receive buffer, 64 minus the credits held) and clears a pending NAC. It also resets its transmit
state. Every frame taken at ``net_tx`` and not yet acknowledged, whether sent or still waiting for
credit, is dropped with its replay space, together with a frame still arriving at ``net_tx``, the
sequence numbers and ``credits_consumed`` return to 0, and the classes have no
credit until the next AFC. AFCs for both classes and an INIT_ACK become pending, and the link is up. An
end that receives INIT_ACK while down goes up, its state having been reset by its reset, and AFCs for both
classes become pending. INIT_ACK received while up is ignored.

A link start sends no RSS. An INIT_REQ that arrives while a frame has started on the line cuts that frame,
and an RSS follows, so that the peer drops the partial frame. An RSS owed by a rewind made before the
INIT_REQ arrived is still sent.

``net_tx`` takes no word after the link comes up until the first AFC of each class has been received.
A link start may repeat INIT_REQ many times, and the responder resets on each one. The initiator sends
its first AFC only after it is up, and therefore after its last INIT_REQ, so every INIT_REQ reaches the
responder ahead of that AFC and resets a transmit state that holds no frame. The frames that the responder
had buffered for delivery before the link start are still delivered at ``net_rx``.

In loopback the block is its own peer. It answers the INIT_REQ it sent, and the exchange completes in the
same way.

Mode search
-----------

A core reset returns ``phy_pwr_mode`` to 0, while a peer that was not reset keeps its mode. Bursts pass
only between ends in the same mode (see `Burst start`_), so after a reset taken in a mode other than 0
the INIT_REQ would never be answered. An end whose link is down therefore steps through the modes until
it is answered. A resuming end searches in the same way for an answer to its RESUME_REQ, starting in the
mode that it is in (see `Failed handshake`_).

The end counts core cycles from the end of the preamble of each burst that it sends while the link is
down or resuming, and in a burst that runs on into a resume, from the start of the resume. The preamble ends when its last stripe has been written into the lane buffers. When
``LINK_START_TIMEOUT`` cycles (a parameter of ``padl``, 8192 by default) pass without an INIT_REQ or
INIT_ACK received with a good CRC-16, the end ends its burst as at any burst end (see `Burst end`_). The
current stripe is closed with IDLE, an EOB stripe follows, and ``phy_tx_burst`` falls once both lanes
report the EOB sent. When both directions have been in burst-off for 32 core cycles, ``phy_pwr_mode``
steps to the next mode in the order 0, 1, 2, 3, 0. New bursts then stay blocked for 32 more cycles, as
after a power-mode change, and the end starts a new burst with a full preamble and goes on sending
INIT_REQ. A burst dropped by ``tx_rst_n`` restarts the count at the end of the next preamble.

An INIT_REQ or INIT_ACK received ends the search, also while a step waits for burst-off, and the link
comes up in the mode then in use, which STATUS shows. A RESUME_REQ or RESUME_ACK that ends a resume ends
its search in the same way. Any INIT or RESUME token received while resuming, also one that does not end
the resume, starts the count again, because it shows that the peer is in the same mode. An end whose link is up and not resuming never steps, so a peer that was not
reset stays in its mode. A confirmed power-mode change that waits for burst-off is applied before
any step. In loopback both ends are the same block, and when both ends are reset together both start in
mode 0, so the first burst is answered and no step is taken.

Each step takes the timeout, the burst end, 64 cycles in burst-off and a new preamble, in core cycles

::

   T_step = LINK_START_TIMEOUT + T_end + 64 + T_pre

T_end runs from the timeout to the fall of ``phy_tx_burst``. It covers the closing stripe, the EOB
stripe, at most 8 entries in each lane buffer, the 25 lane cycles of zeros after the EOB and the
synchronizer, and is at most 150 cycles. T_pre runs from the rise of ``phy_tx_burst`` to the end of the
preamble. It is ``PREAMBLE_LEN`` x 5.574 ns, 2,854 cycles at the default of 512 stripes, plus the time
that the PHY takes to start tx_clk, taken here as at most 20 cycles. At the defaults T_step is at most
8,192 + 150 + 64 + 2,874 = 11,280 cycles.

The reset end starts in mode 0 and the peer is in one of four modes, so the search reaches the peer's
mode after at most three steps. The peer answers with INIT_ACK in its next burst, which in burst-off
begins with a preamble of its own. The link is therefore up at the reset end within

::

   T_link = T_pre + 3 x T_step + T_pre + 200

core cycles of the release of ``core_rst_n``, where 200 cycles cover the reset synchronizers, the lane
pipelines and the receive link at both ends. At the defaults T_link is at most 2,874 + 33,840 + 2,874 +
200 = 39,788 cycles, so the link must be up within 40 us.

The bound holds only while the peer's answer arrives within ``LINK_START_TIMEOUT`` cycles of the end of
the preamble. A peer in burst-off needs its own preamble for that, so its ``PREAMBLE_LEN`` must be at
most 1,400 stripes (7.8 us) at the default timeout. A peer in hibernate answers only after it leaves
hibernate, and the search goes on until then.

After each round of the four modes the end stays in mode 0 for five timeouts within one burst before it
steps again. A round then lasts 3 x T_step + 5 x ``LINK_START_TIMEOUT`` + T_end + 64 + T_pre, 77,888
cycles at the defaults, of which 44,048 are spent in mode 0. Two ends that search at once, as after
resets released far apart, therefore stay in mode 0 together for at least 2 x 44,048 - 77,888 = 10,208
cycles of every round, more than a preamble and an answer need, and the link comes up in mode 0 within
two rounds and a preamble of the later release, 159 us at the defaults. The first round is unchanged, so
T_link above still holds for a reset of one end.

The search of a resume also reaches the peer's mode within three steps, but one that starts in mode 1, 2
or 3 ends its first round on the way and stays in mode 0 for four more timeouts. The resume therefore ends
within T_link + 4 x ``LINK_START_TIMEOUT`` cycles of its start, 72,556 cycles at the defaults.

Bursts
======

Burst start
-----------

The PHY runs in bursts. The transmitter raises ``phy_tx_burst`` when it has a token, a replay or a frame
with credit to send, or when the link is down, unless a power-mode change or hibernate blocks new bursts.
The PHY then runs tx_clk, and the far end's PHY runs rx_clk0 and rx_clk1. The PHYs of the two ends
exchange bursts only while both are in the same ``phy_pwr_mode``. A burst sent in one mode is not
delivered to an end in another mode, which sees no valid blocks and does not lock. After a reset the lane
buffers leave their flush only once tx_clk runs, so the burst request comes first and the preamble is
written when the flush is done.

Each burst begins with a preamble of ``PREAMBLE_LEN`` stripes (512 by default). Stripe p of the
preamble, counted from 0, is an SOS stripe when p mod 16 = 15 and four scrambled IDLE tokens otherwise.
Normal traffic follows. The preamble is not a run of identical SOS blocks, because an unscrambled
repeated pattern shows valid headers at false offsets and gives the deskew no way to pair the lanes.

The default length is set by the receiver's worst case. At a false offset a scrambled header is valid
with a probability of one half, so block sync spends on average 2 blocks at each of up to 129 false
offsets, 258 blocks with a standard deviation of 16. Lock then takes 64 blocks, the first SOS after lock up
to 16 stripes, and two SOS are kept to spare (32 stripes). The total of about 370 stripes is well inside
512, which last 512 x 5.574 ns = 2.854 us.

During a burst an SOS stripe is due every ``SOS_INTERVAL`` stripes (256 by default). The interval is
counted from one SOS stripe to the next, starting with the last SOS of the preamble, and when it ends
inside a frame the SOS is sent at the next frame boundary. The stripe stage sees the SOS due one cycle
after the last word of the stripe before, so the first word of the stripe in which the SOS is due may
already be taken, for example by an AFC or NAC token. That stripe is then closed with IDLE, and the SOS
follows one stripe late. This is allowed, with the following bounds on the stripes sent on the lanes,
where the previous SOS stripe is stripe s:

* When no frame is open at the start of stripe s + ``SOS_INTERVAL``, the next SOS stripe is stripe
  s + ``SOS_INTERVAL`` or s + ``SOS_INTERVAL`` + 1.
* When a frame is open then, or its SOF takes the first word of that stripe, the SOS comes at the next
  frame boundary and at most one stripe after it. With the EOF of that frame in stripe e, the SOS stripe
  is stripe e + 1 or e + 2.

An RSS stripe that is sent before the SOS adds one stripe to the first bound. When its replay holds a
frame, the first replayed frame counts as the open frame of the second case.

Burst end
---------

When the transmitter has sent nothing but IDLE for ``BURST_IDLE`` core cycles (64 by default) and no
frame is arriving at ``net_tx``, the stripe stage closes the current stripe with IDLE and sends one EOB
stripe. After it has built the EOB block, each transmit lane sends all-zero blocks for 25 lane cycles
without reading its lane buffer, which puts at least 16 cycles of 32'h0 on the pins after the last bit of
the EOB block, so that the far receiver's pipeline drains. The lane then reports that the EOB has been
sent, and the report crosses into core_clk through ``padl_sync``. When both lanes have reported,
``phy_tx_burst`` falls. The PHY may stop tx_clk at any time after that, and the block needs no further
tx_clk cycles.

The receive lane pipeline from the pins to the elastic buffer (capture and retime, shift-in, two shifter
stages, header check, descrambler and the two entry writes) is about 9 lane cycles deep, so 16 trailing
cycles drain it with a margin of 7. The PHY must keep rx_clkN running for at least 16 cycles after the
last bit of an EOB block. Block sync drops lock after the EOB block and hunts again, but the blocks
already in the elastic buffer are read in core_clk and pass the deskew unit in order. Every stripe up to
the EOB stripe is therefore delivered in the burst that carried it, and a frame that ends in the stripe
just before the EOB stripe needs no NAC and no replay. After the EOB stripe leaves the deskew unit the
burst is over and the deskew unit waits for an SOS.

A new burst may be requested once ``phy_tx_burst`` has been low for at least one core cycle. If a lane
buffer is empty when its gearbox needs a block, which is not expected inside a burst, the lane sends
an all-zero block, whose header is invalid.


Power modes and hibernate
=========================

PACP runs two handshakes with tokens on the link, a power-mode change (PWR_REQ and PWR_CNF) and
hibernate entry (HIB_REQ and HIB_CNF). PACP tokens are not replayed.

A request is started by a write to ``CTRL``. The requester queues the request token with a new tag, and
its timer starts again when the token is taken for sending. When ``PACP_TIMEOUT`` cycles (8192 by default)
pass without the confirm of that tag, the request is sent again with the same tag. After
``PACP_TIMEOUT[19:16]`` expiries (4 by default, so 4 sends) without a confirm, ``STATUS.pacp_fail`` is set
and the request ends. A confirm is accepted when its op and tag match the request, also while the request
still waits to be sent. The default timeout is above two preambles (2,854 cycles each), so a request that
waits for its own burst and then for the responder's burst is not sent twice. An expiry while the token
still waits to be sent counts as an attempt, so a timeout set below the preamble time uses up attempts
before the request leaves.

The responder answers every request with the matching confirm and the same tag. It keeps the op and tag
of the last request until the change is applied or dropped, so a repeat of that request gets the same
confirm and is not taken as a new one. After the change has been applied or dropped, any request is new.
A request that arrives while a confirm is still waiting to be sent is ignored. PACP tokens received while
``phy_hibern8`` is asserted are ignored.

Power-mode change
-----------------

Neither end changes ``phy_pwr_mode`` while a burst is on in either direction. A change is applied once
the requester is idle, no confirm waits to be sent, and both directions have been in burst-off for 32
core cycles, because a token can still be in the receive pipeline when the lock flags fall. New bursts
stay blocked for 32 cycles after the change, because the peer sees the end of the bursts a few cycles
later and has not yet applied its own change. The mode search of `Link start`_ steps the mode by the same
rule.

The requester keeps its burst open until it has the confirm. It then finishes the frame in progress,
sends no new frame, ends its burst with an EOB, and applies the new mode in burst-off. Frames that are
still unacknowledged go out in the next burst. The responder records the new mode when it sends the
confirm. It then ends its burst after the frame in progress and starts a new one only to answer a
repeated request, until both directions are in burst-off, when it applies the mode. Bursts then start
again on demand in the new mode. A confirmed change that still waits after as many timeouts
(a confirm that cannot leave, or a burst-off that does not come) is dropped, and ``pacp_fail`` is set.

When the confirm is lost, the requester's burst stays open, so the responder cannot reach burst-off in
both directions and keeps the old mode. The repeated request is answered with the same confirm, and both
ends change only when both directions are off. When both ends request a power-mode change at once, each
answers the other, and both apply the higher of the two requested modes.

Failed handshake
----------------

A failed handshake can leave the two ends in different modes, between which no burst passes. For example,
every confirm of a request is lost, so the requester sets ``pacp_fail`` and keeps its mode, while the
responder applies the change once both bursts have ended. The ends therefore find each other again with a
resume handshake, which keeps the data link state of both ends, so that no frame is lost. Two tokens of the
INIT type serve it, RESUME_REQ and RESUME_ACK (see `Word formats`_).

A request that ends without its confirm, or a confirmed change that is dropped after its timeouts, starts a
resume at that end if its link is up. The end drops a confirm that waits to be sent and a confirmed change,
cuts a frame that has started on the line (an RSS follows), and stops picking frames. A replay in progress
is abandoned, because the resume ends with a replay of every unacknowledged frame. Each resume takes a new
tag, one more than the last modulo 256, so the first after ``core_rst_n`` has tag 1. While it resumes, the
end sends RESUME_REQ with that tag in place of every other token, one in each data stripe, in any word,
with IDLE in the others. It runs the mode search of `Mode search`_, starting in the mode that it is in.

A resuming end keeps its sequence numbers, its unacknowledged frames and their credits, and its receive
state, and STATUS still shows the link up. It accepts frames and AFCs from the peer as when up, and
``net_tx`` takes words as long as descriptors and replay space last. NACs received while resuming are
ignored, and the replay timer and the credit poll are stopped.

An end whose link is up answers every RESUME_REQ with RESUME_ACK, which returns the tag of the latest
RESUME_REQ received. A RESUME_REQ that arrives while a RESUME_ACK waits to be sent is absorbed by it. The
answering end keeps its data link state. It drops a
confirm that waits to be sent and a confirmed change that waits for burst-off, and a confirmed change
dropped this way sets ``pacp_fail``. The PACP unit acts on a RESUME_REQ two cycles after the receive
link has taken it. A confirm that has entered the frame mux register on or before that cycle is not
withdrawn and still leaves, but the change is then neither recorded nor reported in ``pacp_fail``. The resuming end
ignores that confirm, because its own request has ended and a later request carries another tag.

The resume ends when the resuming end receives, with a good CRC-16 outside the discard state, a RESUME_ACK
that returns its tag, or a RESUME_REQ whose tag differs from that of the last RESUME_REQ received from the
peer since the link came up. Any other RESUME_ACK answers an earlier resume, and any other RESUME_REQ
repeats a request that has been answered. The resume goes on past both, and such a RESUME_REQ is answered
as at any end that is up, its RESUME_ACK going ahead of the next RESUME_REQ. The end rewinds as on a replay timeout, with an RSS and a replay of every unacknowledged
frame, makes AFCs for both classes pending, and sends one NAC. The peer answers the NAC with an RSS, a
replay of its own unacknowledged frames and AFCs for both classes. Both ends kept their sequence numbers,
so every frame is delivered once and in order, and a replayed frame that the receiver had accepted is
dropped there as a duplicate. A RESUME_REQ that is in the frame mux register when the resume ends still
leaves, after the RSS, and the peer answers it as any other. Two ends that resume at once each receive a
RESUME_REQ with a tag not seen before, and both end their resume.

An end whose link is down ignores RESUME_REQ and RESUME_ACK. A resuming end that receives INIT_REQ takes part
in that link start as an end that is up (see `Link start`_). Its INIT_ACK goes ahead of the next RESUME_REQ,
and the resume goes on, because the INIT_REQ may be a repeat from a link start that has ended, behind which
the peer holds a confirmed change that only a RESUME_REQ drops. A peer that was reset comes up on the
INIT_ACK and answers the next RESUME_REQ. The last tag received from the peer is forgotten at a link start.
A resuming end ignores INIT_ACK.

These rules are enough. While resuming, the end sends no PACP token, so no new change is confirmed, and a
confirm that it sent earlier reaches the peer ahead of its first RESUME_REQ. The peer changes its mode only
by applying a change in burst-off, and the first RESUME_REQ that it receives leaves it none, so its mode is
fixed from that RESUME_REQ or from the change, whichever comes first. The resume ends only on the answer to
one of its own RESUME_REQs or on a RESUME_REQ of a new resume of the peer, which has dropped its own
confirmed change, and a RESUME token passes only between ends in the same mode. After a failed request the requester's burst
runs on into the resume, so the peer cannot reach burst-off and normally receives the RESUME_REQ in the old
mode. When both ends fail, both search, as two ends do after their resets, and when the peer is reset
meanwhile, its link start takes over.

The tags make the rules independent of ``PACP_TIMEOUT``. A resume that starts while the RESUME, INIT and
PACP tokens of an earlier one are still on the line passes them by and ends on its own answer. A tag
comes round again only after 256 resumes, each of which waits for a token of the peer.

Hibernate entry follows the same rules.

Hibernate
---------

Hibernate entry follows the rule of a mode change. After HIB_CNF each end ends its burst and asserts
``phy_hibern8`` once both directions have been in burst-off for 32 cycles. While ``phy_hibern8`` is
asserted no burst is started, and frames offered at ``net_tx`` are held in the replay buffer. Hibernate is
left by a write of ``CTRL.hib_exit`` or when the synchronized ``phy_wake`` is high while ``phy_hibern8``
is asserted. Either clears ``phy_hibern8``, and bursts start again on demand.


Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and released through
``padl_reset_sync`` in its domain. Every control flop has a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Pure data registers, such as the lane capture and launch flops, have no reset. In
scan mode the synchronizers are bypassed. Each lane reset is also synchronized into core_clk, so the core
side knows when a lane is in reset. No port accepts a transfer while the logic behind it is in reset.

An asynchronous FIFO is flushed by a four-phase request and acknowledge between its two sides whenever
either side's reset is asserted. The reading side treats the FIFO as empty until both sides report the
flush done. The flush needs both clocks, and a side whose clock is stopped only delays it, so the pointers
cannot disagree. After ``core_rst_n`` the lane buffers stay in flush until tx_clk runs, and the elastic
buffers until rx_clkN runs.

A synchronous reset acts only on clock edges, so while tx_clk is stopped the transmit side of a lane
buffer keeps its power-up handshake state, which the core side could take for an acknowledge. The core
side of each lane buffer is therefore held in reset until its own synchronizer shows the transmit reset
released.

The configuration and status registers are held in the core_clk domain and reached from the AXI4-Lite
slave over the timed 2:1 paths. The aclk domain holds only the slave's channel state.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - effect while asserted alone
     - after release
   * - ``core_rst_n``
     - The link goes down. ``net_tx_ready`` and ``net_rx_valid`` are low, all frames in the replay and
       receive buffers and all credit are lost, PACP and the registers return to their reset values, and
       ``phy_tx_burst``, ``phy_pwr_mode`` and ``phy_hibern8`` are 0. The AXI4-Lite slave raises no ready,
       and the lane FIFOs are flushed.
     - The link starts with the INIT handshake. The peer drops its unacknowledged frames, which are lost,
       keeps delivering the frames it had accepted, and restarts its sequence numbers and credit.
       ``net_tx_ready`` rises after the link is up and the first AFC of each class has arrived.
       ``phy_pwr_mode`` starts at 0, and when the peer kept another mode the link start searches the
       modes until it reaches the peer's, within the bound of `Link start`_.
   * - ``aresetn``
     - The slave drops any transfer in progress (``bvalid`` and ``rvalid`` are cleared) and raises no
       ready. The link and its registers run on unchanged.
     - The slave accepts transfers once the synchronized reset is released.
   * - ``rx_rst0_n``, ``rx_rst1_n``
     - The lane loses block lock, its elastic buffer is flushed on both sides, and alignment is lost
       without a NAC, because the receiver could not take a replay until it is aligned again.
     - The lane hunts and locks again in the peer's burst, and the receiver regains framing at the next
       SOS. The first frame after it shows a sequence gap and draws a NAC, or the peer's replay timer
       expires, so the frames lost meanwhile are replayed.
   * - ``tx_rst_n``
     - Both lane buffers are flushed, and ``tx_dataN`` and ``tx_clk_outN`` are held at 0 once tx_clk has
       run two cycles in the reset. The launch flops have no reset, so before that ``tx_dataN`` and
       ``tx_clk_outN`` are undefined. If a burst was on, ``phy_tx_burst`` falls without an EOB and stays
       low for at least 16 core cycles, and the peer's lanes lose lock on invalid headers.
     - If a burst was dropped, the transmitter starts a new burst with a full preamble, which also covers
       the peer's relock, and replays from the oldest unacknowledged frame after an RSS. Otherwise
       nothing is resent.

The stream ports keep their handshakes while a lane reset or ``aresetn`` is asserted alone, because the
logic behind them is not in reset.

Relock after a lane reset
-------------------------

After ``rx_rstN_n`` rises, the lane's synchronizer releases the lane on the second rising edge of rx_clkN.
The gearbox counts bits from the word that the PHY drives after that edge, which the capture flops take
on the following falling edge, and its first block starts with bit 0 of that word. When that bit starts a
block and no header is invalid, block sync makes no slip and locks on the 64th block. The 64 blocks fill
260 words, and the capture, the two shifter stages and block sync add four edges, so the lane locks on
the 265th rising edge of rx_clkN after the reset rose. The lane's lock bit in STATUS rises on the second
rising edge of core_clk after that edge.

A read returns STATUS as it stood just before the aclk edge that comes two aclk cycles after the edge that
accepted its address. A read sampled on a later edge than the core_clk edge on which the lock bit rises
shows the lock, and a read sampled on that edge or an earlier one does not.


Idle and clock gating
=====================

Idle means that the link is up and in burst-off in both directions, with the lane clocks stopped by the
PHY, while core_clk and aclk run and software polls the registers. A phone's storage spends most of its
life in this state, and its standard-cell power must be at most 15% of that at full load.

The core_clk tree has three root clock gates at the clock entry, which cost one cell delay of the
insertion budget. The receive branch ``clk_rx`` runs while a lane is locked, for 16 cycles after the last
lane loses lock, while the read side of an elastic buffer is in flush, and while the receive side is busy.
The transmit branch ``clk_tx`` runs while the transmit side is busy, while ``net_tx_valid`` is high, while
an AFC, NAC or PACP token is pending, while a burst end is requested, while a receive lane is locked, and
for 16 cycles after the synchronized ``tx_rst_n`` changes, so that the lane buffers see the reset. The
memory branch ``clk_mem`` runs while either of the other two runs. Busy means that a unit has anything to
do (frames buffered, tokens pending, timers running, a burst on, the link down, starting or resuming, a
FIFO not empty, or a flush in progress). The enables are registered on the ungated core_clk and forced on during
core reset. All three branches are the same clock, and paths between them are ordinary single-cycle paths.

The always-on part of core_clk holds PACP, the registers, the power and clock control, the core side of the
AXI4-Lite slave and the stream wake-up, and is kept small. Each lane's forwarded clock has a gate of its
own, which runs while the lane is out of reset.

Each register-file port has a clock gate of its own (``padl_sram_clock_gate``, an ICGx5 SLVT cell)
below the ``clk_mem`` root gate. The read port's ``rclk`` runs only in cycles in which ``rd_en`` is high,
and the write port's ``wclk`` only in cycles in which ``wr_en`` is high. The select registers
(``write_select`` and ``read_select`` in the replay buffer, ``wr_en`` and ``rd_en`` in the receive buffer)
set each enable one cycle ahead, so the latch of the gate stops exactly the edges at which the macro would
sample a deasserted enable, and the macro's function is unchanged. ``scan_en`` opens every gate, as it
opens the root gates. The gates matter because the kit's register-file model charges internal power on
every clock edge, whatever the enables.

After routing, data cells and flops move to a higher threshold voltage wherever every path keeps its
margin (16,875 cells in run eco-06), and seven transmit-path cells are chosen for the transmit window
(`Transmit window`_). Clock-tree cells keep their flavour, so 4.0% of the cells stay SLVT, most of them in
the clock trees. In run eco-06 the sign-off power at the workload (TT) is 46.6 mW, of which 25.9 mW is
the register files' Liberty estimate. At SS and 100 C the standard-cell leakage is 0.923 mW in the idle
window and 0.735 mW in the workload window, 0.740 mW of the idle figure in the clock trees. Idle
standard-cell power is 1.645 mW, 9.4% of the 17.42 mW at full load.


Clocks and timing budgets
=========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 32

   * - clock
     - source
     - period
     - contents
   * - core_clk
     - port ``core_clk``, from the chip PLL
     - 1.000 ns
     - the core side of the PA, both DL units, both buffers, PACP and the registers
   * - aclk
     - port ``aclk``, a generated clock divided by 2 from core_clk
     - 2.000 ns
     - the channel state of the AXI4-Lite slave
   * - rx_clk0, rx_clk1
     - ports, forwarded by the PHY with each lane's data
     - 1.372 ns
     - capture, gearbox, block sync, descrambler, write side of the elastic buffer
   * - tx_clk
     - port, from the PHY's transmit PLL
     - 1.372 ns
     - read side of the lane buffers, scrambler, gearbox, output stage
   * - tx_fwd_clk0, tx_fwd_clk1
     - generated on ports ``tx_clk_out0`` and ``tx_clk_out1``
     - 1.372 ns
     - the forwarded clocks against which the transmit data is timed

The lane period is 32 bits / 23.32 Gbps = 1.372 ns (728.75 MHz). core_clk and aclk are timed together with
single-cycle paths both ways. The core_clk logic learns the aclk phase from a toggle register in the aclk
domain, which it samples on each edge. The lane clocks are asynchronous to core_clk and to each other.
Every crossing between them goes through ``padl_sync`` (two flops) or an asynchronous FIFO with Gray
pointers, and is bounded by ``set_max_delay -ignore_clock_latency`` of one source period, with
``set_false_path -hold``.

Budgets
-------

All timing holds at SS, 0.63 V and 100 C with 5% OCV, and hold is also met at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 14 14 16

   * - clock
     - setup uncertainty (3% of the period)
     - hold uncertainty
     - insertion
     - skew
     - mode
   * - core_clk
     - 30 ps
     - 8 ps
     - 350 ps max
     - 80 ps max
     - func
   * - aclk
     - 60 ps
     - 8 ps
     - 350 ps max
     - 80 ps max
     - func
   * - rx_clkN
     - 41.2 ps
     - 8 ps
     - 350 ps max
     - 80 ps across one lane's capture flops
     - func
   * - tx_clk
     - 41.2 ps
     - 8 ps
     - 350 ps max
     - 80 ps max, below 30 ps across one lane's launch flops
     - func
   * - every clock at 100 MHz
     - 300 ps
     - 8 ps
     - 
     - 
     - shift

The insertion limit of core_clk balances the block with the controller's other blocks.

The register files' clock pins lead the core_clk registers by 25 to 40 ps, because every register-file
input needs about 50 ps of hold. The tree stage places each port gate beside its macro's clock pin,
drives the two gates of a macro from one clock buffer, and delays ``clk_mem`` at its root until the
macro pins lead by that much. In run eco-06 four delay cells bring the register-file clock pins to
266.4 ps at SS against 296.2 ps for the core_clk registers, and core_clk reaches its latest sink at
334.0 ps with 53.8 ps of skew.

Transmit window
---------------

Each lane's 32 data bits and its forwarded clock must leave the pins within 60 ps of one another, and the
PHY samples the data on the falling edge. The window for the data edge, relative to the forwarded clock
edge at the pins, follows from the uncertainties.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - late side (setup)
     - early side (hold)
   * - limit at the pins
     - +60 ps
     - -60 ps
   * - uncertainty
     - -41.2 ps
     - +8 ps
   * - edge of the window
     - +18.8 ps
     - -52.0 ps
   * - nominal data position (data leads by 15 ps)
     - -15 ps
     - -15 ps
   * - room for launch skew and OCV
     - 33.8 ps
     - 37.0 ps

The centre of the window is at -16.6 ps, so the forwarded clock's path is delayed until data leads it by
about 15 ps. Each lane's data flops and the gate of its forwarded clock hang on one leaf net, which keeps
their launch skew below 30 ps, and half of that (15 ps) is taken from each side. The late side then keeps
18.8 ps for OCV, and at 5% the uncommon data and clock paths after the leaf net may add up to
18.8 / 0.05 = 376 ps. An 80 ps launch skew would not fit, because its half (40 ps) is more than the room
on the late side.

In the layout each launch flop, its inverter and its port buffer stand in a row beside the data pin, and
the next scan flop's SI hangs on a buffer at the end of that row, so that every data path of a lane has
the same load. The forwarded clock's delay is then a chain of HB and buffer cells chosen after the tree
so that the least of the setup and hold margins, at the slow and the fast corner with the derates and
the common-path credit applied as in sign-off, is as large as possible. Data and clock do not scale
alike between corners, so the chain centres the data in the window rather than at a fixed lead. At SS
each pin spends about 45 ps of the 70.8 ps window on the derates of the paths after the leaf and on the
difference between its rising and falling edges, which leaves about 22 ps to share between the two
sides (run tx-01, clock-tree stage).

The window is constrained by output delays on ``tx_dataN`` against the generated clock ``tx_fwd_clkN`` on
``tx_clk_outN``, -60 ps as the maximum and +60 ps as the minimum. Against a given forwarded clock edge,
the setup check then requires the data at the pin no later than 60 ps after that edge, and the hold check
no earlier than 60 ps before it. The data flops and the clock gate of the forwarded clock are launched by
the same rising edge of tx_clk, and ``tx_fwd_clkN`` is tx_clk delayed through the gate, so each path lies
inside one clock. Both checks therefore state exactly the requirement that each data pin changes within
60 ps of its forwarded clock's edge, provided that both are made against the forwarded edge that comes
from the same tx_clk edge as the data.

The default single-cycle relation does not make these checks. For data launched at tx_clk edge k it
checks setup against forwarded edge k + 1, which would let the data change up to a period after its clock
edge. The constraints therefore set a setup multicycle of 0, which moves the setup check to edge k. That
alone would move the hold check to edge k - 1, one period before the setup edge, and a hold multicycle of
-1 returns it to edge k. Setup and hold are then both checked on the same edge, which is the 60 ps
requirement. The PHY samples on the falling edge, half a period later, in the middle of the stable data.

The implementation flow leaves these ports out of repair (a false path in its own mode only), because with
both corners loaded the latency of a generated clock mixes them and hold repair does not converge. The
forwarded clock paths are balanced after clock-tree synthesis instead, and sign-off checks the window in
func mode.

The threshold-voltage swap after routing moves those paths again, so the flow's last step before
finishing centres each lane once more (``flow/scripts/tx_window.tcl``). With the slow corner alone
loaded, it swaps, one cell at a time, a delay cell of the lane's forwarded clock or a cell on the path of
the lane's worst pin to the flavour that widens the lane's narrower margin, or else its wider one, by at
least 0.5 ps, with neither margin below the lower of its own and 12 ps. Each of SS, TT and FF is then
judged alone. The margins document gives each lane's result.

Receive capture
---------------

The lane data changes 150 to 600 ps after each rising edge of rx_clkN at the pins, which leaves a stable
window from 600 ps to 1,372 + 150 = 1,522 ps. The falling edge is at 686 ps at the pins and reaches a
capture flop at 686 ps plus the tree insertion L (up to 350 ps). With d the delay from the pin to the
flop, the capture margins before the setup and hold time of the flop are as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - L = 0
     - L = 350 ps
   * - setup, 686 + L - (600 + d) - 41.2
     - 44.8 ps - d
     - 394.8 ps - d
   * - hold, (1,522 + d) - (686 + L) - 8
     - 828 ps + d
     - 478 ps + d

OCV takes 5% of L + d from each margin. Sampling at 686 + L falls near the centre of the stable window
(1,061 ps) for the larger insertions, and the 80 ps of skew across one lane's capture flops moves L within
the table's range. A rising-edge capture would have a hold margin of 150 + d - L - 8 ps, negative for
every insertion above about 142 ps plus d, and would need hold delay on all 64 receive pins. The path
from the falling-edge flop to the rising-edge retime flop is a half-cycle path with 686 - 41.2 = 644.8 ps.

Stream and register ports
-------------------------

The network-layer stream ports have input and output delays of 0 to 400 ps against core_clk, and the
AXI4-Lite ports 0 to 1,000 ps against aclk. Each input is driven by a BUFx4, and each output drives
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - budget at a port flop with insertion L
     - ``net_*``, 1.000 ns
     - ``s_axi_*``, 2.000 ns
   * - output, for clock-to-output and wire
     - 1,000 - 400 - 30 - L = 570 ps - L
     - 2,000 - 1,000 - 60 - L = 940 ps - L
   * - input setup, for the input path
     - 570 ps + L
     - 940 ps + L
   * - input hold, minimum input path
     - L + 8 ps
     - L + 8 ps

At the full insertion of 350 ps a stream output keeps 220 ps for the flop and the wire, so the stream
registers sit in a strip along the east edge beside the core_clk entry, where their insertion is small.
The minimum input delay of 0 ps means that each input path must be longer than its capture insertion,
and the flow's hold repair adds delay to the inputs whose paths are shorter.

Timing plan
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - path
     - clock
     - plan
   * - gearbox extract
     - rx_clkN
     - two registered shifter stages, offset decoded a cycle ahead
   * - descrambler
     - rx_clkN
     - keystream a block ahead, one XOR level
   * - CRC-16 over 64 bits
     - core_clk
     - the data term is computed in one stage and combined with the 16-bit state in the next
   * - replay read to frame mux
     - core_clk
     - registered address and data at the macro, mux registered in the channel
   * - receive capture
     - rx_clkN
     - falling-edge capture next to the pins
   * - transmit launch
     - tx_clk
     - output flops next to the pins, forwarded clock balanced with the data launch
   * - core_clk to aclk
     - both
     - single-cycle timed paths, no multicycle path

Placed timing at SS, with scan flops, clock gates, 5% OCV and the uncertainties, must be within 5% of the
period before detailed routing starts. SLVT cells are used only where timing needs them, at most 28% of
the cells.


Throughput and line capacity
============================

Each lane carries 23.32 Gbps, of which 128/130 is payload. Both lanes together carry
2 x 23.32 x 128 / 130 = 45.92 Gbps, which at 64 bits per 1.0 GHz core cycle is 0.7175 words per cycle.
The same figure follows from the clocks, since 64 words arrive on two lanes in 65 lane cycles,
(1.000 / 1.372) x 64 / 65 = 0.7176 words per core cycle. The stream ports and each core_clk stage move one
word per cycle in each direction, which leaves a factor of 1.39 over the line.

The line capacity for payload words is the link word rate times the share of words that carry payload.
SOS stripes take one stripe in ``SOS_INTERVAL``. Each frame adds its SOF and EOF, and on average a token
words (mostly AFCs). With T_core and T_lane the two clock periods and L_i the payload lengths of the frames
in the mix, the capacity in payload words per core cycle is

::

   C(a) = (T_core / T_lane) x (64 / 65) x (1 - 1 / SOS_INTERVAL) x sum(L_i) / sum(L_i + 2 + a)

In loopback the block also sends the AFCs for the frames it sends. At a frame boundary at most one AFC per
class is pending, so a lies between 0 and 2 and is close to 1. The workload run's ``line_words_per_cycle``
must lie between 0.98 x C(2) and C(0), where 0.98 allows for the IDLE that closes a stripe before an SOS and
for the edges of the measuring window. The formula holds only while credit, descriptors and replay space
cover the acknowledgement round trip, so the mix must not be dominated by short frames, which run out of
descriptors first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - frames, with SOS_INTERVAL = 256 and T_lane = 1.372 ns
     - C(0)
     - C(1)
     - C(2)
   * - all 36 words
     - 0.677
     - 0.660
     - 0.643
   * - all 20 words
     - 0.650
     - 0.622
     - 0.596
   * - all 16 words
     - 0.635
     - 0.602
     - 0.572


Memories
========

All twelve macros are the kit's two-port ``fakeregfile_128x64``, 128 words of 64 bits with one read and
one write port, 8.36 by 33.6 um, with pins on the west edge on M4. Both ports are clocked by core_clk on
the ``clk_mem`` branch, each through a clock gate of its own (section Idle and clock
gating). Each is instantiated through ``padl_sram_128x64``, which ties the write mask high
and holds its own behavioural model, because the kit's model has other port names. The read is
synchronous, and a read and a write of the same address in one cycle return the old word. The clock to
output is 218 ps typical, and the inputs need 50 ps of setup and 50 ps of hold, so read address and data
are registered next to each macro. The kit gives a typical view only, so timing through the macros
carries a 10% derate, and all figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 12 40

   * - buffer
     - macros
     - words
     - bytes
     - organisation
   * - replay, tc 0
     - 4
     - 512
     - 4 KB
     - address bits 8:7 select the macro (``u_tc0_bank0`` to ``u_tc0_bank3``)
   * - replay, tc 1
     - 4
     - 512
     - 4 KB
     - the same (``u_tc1_bank0`` to ``u_tc1_bank3``)
   * - receive, tc 0
     - 2
     - 256
     - 2 KB
     - address bit 7 selects the macro (``u_tc0_bank0``, ``u_tc0_bank1``)
   * - receive, tc 1
     - 2
     - 256
     - 2 KB
     - the same (``u_tc1_bank0``, ``u_tc1_bank1``)

The replay macros sit under ``u_tx_core/u_replay_buffer`` and the receive macros under
``u_rx_core/u_rx_buffer``, each as ``u_tcT_bankB/u_macro``. The receive buffer of each class holds 64
credits of 4 words. In any cycle at most four macros are enabled, one written and one read in each buffer.


Floorplan
=========

Outline
-------

The block is a rectangle 1.8 times as tall as it is wide, with a starting utilization of 54% counted over
standard cells and macros. The macros take 12 x 8.36 x 33.6 = 3,371 um2. With A the synthesized
standard-cell area, the core is (A + 3,371) / 0.54, its width W = sqrt((A + 3,371) / (0.54 x 1.8)) and its
height 1.8 W. The plan expects A of about 7,000 um2, which gives 19,200 um2, or 103 by 186 um. The outline
is fixed from the measured area at RTL freeze.

.. list-table:: First synthesis and the frozen RTL
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - planned
     - first synthesis (place-01)
     - frozen RTL (main-01)
   * - ``DESKEW_DEPTH``
     - 4
     - 4
     - 4
   * - cells, with the 12 macros
     - about 50,000 with repair and tree
     - 48,151
     - 48,432
   * - cells without buffers and ties
     -
     -
     - 45,051
   * - standard-cell area, synthesis
     - about 7,000 um2
     - 6,953 um2
     - 7,001 um2
   * - standard-cell area with scan flops
     -
     -
     - 7,961 um2
   * - flip-flops
     -
     - 12,147
     - 12,221 (scan flops) and 12 reset-synchronizer flops
   * - core
     - 103 x 186 um
     - 107.2 x 194.7 um
     - 107.5 x 195.2 um
   * - die
     -
     - 109.4 x 196.8 um
     - 109.7 x 197.4 um

The outline follows from the standard-cell area with scan flops, because scan replacement comes after
synthesis and before the floorplan is sized: (7,961 + 3,371) / 0.54 = 20,985 um2 of core.

Flat synthesis leaves only the flip-flops with names of their units, so the size per unit is given in
flip-flops. The receive core at ``DESKEW_DEPTH`` = 4 is larger than planned, because the deskew FIFOs alone
hold 1,048 flip-flops with their enables.

.. list-table:: Flip-flops per unit (frozen RTL)
   :header-rows: 1
   :widths: 60 40

   * - unit
     - flip-flops
   * - receive lanes, two
     - 2,874
   * - deskew
     - 1,090
   * - merge, receive link, receive buffer control and stream out
     - 1,584
   * - transmit link, stream in, stripe and replay buffer control
     - 2,827
   * - transmit lanes with their lane buffers, two
     - 3,451
   * - PACP, registers, AXI slave, clock and reset control
     - 413

Synthesis puts 48,432 cells against the planned 50,000 with repair and tree cells included, and the
clock tree and hold repair add about 4,600 more (cts-03), so the block ends near 53,000 cells. Each step
of ``DESKEW_DEPTH`` moves the receive core by about 1,300 cells. Depth 4 is the nearest to 50,000 at the
first synthesis count, which is the figure the depth was chosen on, so it stays at 4. The size is
reached by the function alone: no logic was added or removed to meet it.

``DESKEW_DEPTH`` moves the size the most. It may be set from 3 to 6 after the first synthesis, to come
nearest 50,000 cells.

The RTL is frozen at commit 83c6519. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Placement
---------

Data flows from west to east. At the planned outline the columns are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - x, um
     - contents
   * - 0 to 28
     - lane logic beside the lane pins, each lane's receive part at the outer end of its pin group and its
       transmit part toward the centre, where ``tx_clk`` enters
   * - 28 to 50
     - elastic-buffer read sides, deskew, merge, receive link, stripe stage and lane-buffer write sides
   * - 50 to 58.4
     - receive buffer, one column of four macros with their pins facing west toward the receive link
   * - 60 to 68.4
     - replay column R0 (tc 0), mirrored so that its pins face east
   * - 68.4 to 90
     - replay channel, 21.6 um wide, with the replay address and data registers, the frame mux, the CRC
       trees and the transmit link
   * - 90 to 98.4
     - replay column R1 (tc 1), pins facing west
   * - 98.4 to 103
     - stream registers, in a strip along the east edge and in the rows beside it

Four macros make a column 4 x 33.6 = 134.4 um tall. The columns are centred, which leaves rows of
(186 - 134.4) / 2 = 25.8 um above and below them. The descriptor queues sit in these rows north and south
of the replay columns, and buses that run east to west use them on the lower layers. The buses between
the stream registers and the macros cross the columns on M5 to M7, above the macros' M1 to M4
obstructions. The AXI4-Lite slave, the registers and PACP take a small area at the north edge beside
``aclk``. Each macro keeps a halo wide enough for the hold buffers that its 50 ps input hold needs. The
eight replay macros have 8 x 210 = 1,680 signal pins, which is why the channel is 21.6 um wide. The exact
positions follow from the first placement's congestion map and worst paths.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - edge
     - ports
     - count
   * - west
     - lane data and clocks, ``tx_clk``, ``phy_*``, lane resets
     - 141
   * - east
     - ``net_tx_*``, ``net_rx_*``, ``core_clk`` at the centre, ``core_rst_n``
     - 140
   * - north
     - ``aclk``, ``aresetn``, ``s_axi_*``
     - 108
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18

West-edge pins run in lane order from north to south: lane 0 receive, lane 0 transmit, ``tx_clk``, lane 1
transmit and lane 1 receive. Each lane's clock is in the middle of its data pins. Signals route on M1 to
M7 only.


Power grid and IR drop
======================

The grid has rails on M1 and M2 and straps on M5, M6 and M7. The register files' M4 supply pins take
the M5 straps that cross them, and the M7 straps carry the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 20 40

   * - layer
     - direction
     - width, um
     - pitch per rail, um
     - arrangement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - VDD and VSS 0.072 um apart, as in the kit
   * - M6
     - horizontal
     - 0.544
     - 2.7
     - VDD and VSS 0.096 um apart
   * - M7
     - vertical
     - 0.544
     - 3.6
     - VSS and VDD alternating every 1.8 um, the first VSS strap 3.78 um from the block's west edge

Most of the static drop lies along M7 between the chip's feed rows and in M6 around each feed point,
while the register files' pins, their cuts to M5 and the M5 straps carry under 2% of it (run ir-01).
M6 and M7 are therefore dense rather than wide, because 0.544 um is the widest strap that the kit's width
table allows on them.

The static drop is judged at the workload's power at the typical corner, as the sign-off power check
computes it: 104.7 mW in run frz-04, of which 20.5 mW is in standard cells and 84.2 mW in the twelve
register files. The register-file figure is the kit's Liberty, which charges 5.38 mW to every macro on a
running clock whether it is enabled or not, plus 1.5 mW for each instance. It bounds the real case, in
which at most four macros are enabled at once, and it is an estimate, since the kit gives a typical view
only. The limit is 3% of the supply on each rail (21 mV at 0.7 V). It is the block's share of the chip's
budget, because the drops of the levels add.

The register-file port gates take the sign-off power at the workload to 46.6 mW in run eco-06 (25.9 mW
of it the register files' estimate) on the same grid and its 40 feed points per rail, and the static
drop to 1.01% (7.09 mV) on VDD and 1.08% (7.59 mV) on VSS.

Supply from the chip
--------------------

The block is fed only through the chip's grid above it, and the drop is judged with feed points where
that grid meets the block's M7 straps, not along whole straps, so that the block is not credited with
more feed than the chip gives it. The chip's grid must therefore provide the following, with y measured
from the block's south edge and x from its west edge:

* horizontal M8 straps across the block, each rail every 49.2 um, VDD on y = 12.3, 61.5, 110.7 and
  159.9 um and VSS on y = 36.9, 86.1, 135.3 and 184.5 um
* a via stack from each of these straps to the block's M7 straps of its rail, at least at
  x = 9.18 + 10.8k um for VDD and x = 3.78 + 10.8k um for VSS (k = 0 to 9), the 40 points per rail at
  which sign-off feeds the block
* its own drop up to these points within the chip's share of the budget

The pitch follows from the drop along M7. Between two feed rows of one rail, the current drawn under
each strap flows along M7 to the nearer row, so that part of the drop grows with the square of the row
pitch P (on a uniformly loaded strap fed at both ends it is r i P² / 8 at the middle, with r the strap
resistance and i the current per um). With the grid above and P = 49.2 um, the drop at the placement and
power of frz-04 is estimated at 14.1 mV on VDD and 15.3 mV on VSS, of which 8.8 and 10.9 mV lie along M7
(the rest is what remains with M7 ideal, run ir-01). Scaling the M7 part with P², VSS would reach 21 mV
at a pitch of about 61 um, so 49.2 um per rail leaves the block about 6 mV of margin. Feeding the block
at every crossing of these straps with its M7 straps, which the chip's grid would also give, lowers the
drop further, but sign-off is held to the 40 points per rail.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mode
     - clocks
     - held by case analysis
   * - func
     - as in `Clocks`_
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - shift
     - every clock port at 100 MHz
     - ``scan_en`` = 1, ``scan_mode`` = 1

The design has full scan in eight chains. No chain crosses a clock domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - chain
     - domain
     - order
   * - ``scan_in[0]`` to ``scan_in[3]``
     - core_clk
     - four chains of about equal length, gated branches included
   * - ``scan_in[4]``
     - aclk
     - 
   * - ``scan_in[5]``
     - rx_clk0
     - the lane's 32 falling-edge capture flops first, then the rising-edge flops
   * - ``scan_in[6]``
     - rx_clk1
     - the same
   * - ``scan_in[7]``
     - tx_clk
     - 

Chain i ends at ``scan_out[i]``. A falling-edge flop followed by a rising-edge flop shifts correctly,
because the second flop samples half a cycle after the first has changed. The reverse order would let
data pass two flops in one cycle, so the falling-edge flops lead each receive chain. The chains are
stitched by a script of the project, because the stock scan insertion puts the falling-edge flops on
separate chains. Each clock gate's test enable is driven by ``scan_en``, so that shift reaches all
flops. The two flops of each ``padl_reset_sync`` have an asynchronous clear and are left off the chains.
With ``scan_mode`` = 1 each domain's reset comes straight from its pin. Capture cycles are applied one
domain at a time, so that no capture path crosses between asynchronous clocks.


Verification
============

A reference model of the PA and DL, written from this specification, gives the expected word streams. The
self-checking testbench is written from the specification by an engineer who did not write the RTL. Its
PHY model loops the transmit lanes back to the receive lanes with a set skew per lane, bit errors and a
chosen bit offset, so the block is its own peer in every run but peer. A run passes only when every frame
offered at ``net_tx`` has been delivered once and in order within its class at ``net_rx``, apart from the
frames that a core reset or a link start begun by the far end loses.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - stimulus
     - what it shows
   * - workload
     - both classes saturated with a mix of frame lengths, the ``net_rx`` sink held back until about 200
       words of one class are buffered and then always ready
     - ``words_per_cycle`` (the lower of the two stream rates, which must be 1.0),
       ``line_words_per_cycle`` against the capacity derived above, the activity for power, and the
       bounds on the SOS spacing of `Burst start`_
   * - replay
     - NACs in each of the four word positions, alone and during saturated traffic, an AFC followed by a
       NAC in a later word of the same stripe or the next, and a stale NAC ahead of an AFC while one-word
       frames fill the descriptor queue
     - ``replay_latency_cycles``, the largest count, at most 9, and that it matches ``REPLAY_LAT``, that
       ``REPLAY_COUNT`` equals the RSS stripes on the line, that a replayed frame leaves intact, and the
       bound of `Transmitter`_ on the NACs and replays that a cut frame draws
   * - timeout
     - an AFC lost together with the NAC that its loss draws
     - a replay by the replay timer after ``REPLAY_TIMEOUT``
   * - errors
     - bit errors in sync headers, SOF, EOF, payload and tokens, a lost INIT_REQ, first AFC and NAC at
       link start with frames offered from the first cycle after the reset, a corrupted NAC in each
       direction, and an EOB stripe inside a frame
     - recovery by NAC, discard and replay with no loss or duplication, ``net_tx_ready`` low until the
       first AFC of each class, and recovery of a lost first AFC by the credit poll
   * - offsets
     - a burst start at each of the 130 gearbox offsets
     - lock at every offset without a false lock
   * - deskew
     - lane skew from 0 to ``DESKEW_DEPTH`` - 1 blocks, and one block more, at burst start
     - alignment within the tolerated skew, and a clean failure one block beyond it with no wrong data
       delivered
   * - credit
     - the first AFC of each class lost at link start, a ``net_rx`` sink held until the credit runs out,
       a lost AFC that returns credit while nothing is unacknowledged, and a lost AFC that returns tc 0
       credit while sustained tc 1 traffic, which the sink delivers first, keeps tc 1 frames in flight
     - credit flow control without receive-buffer overflow, and recovery by the credit poll of each
       class within ``CREDIT_POLL`` cycles
   * - pacp
     - power-mode changes and hibernate under traffic, a corrupted request, a corrupted confirm, a wake
       by ``phy_wake`` and by ``CTRL.hib_exit``
     - one mode at both ends after each change, retries, and bursts that end and restart
   * - resets
     - each of the five resets alone in mid-traffic, and a stream and a register access in the first
       cycle after each reset ends
     - the effects of `Resets`_, the INIT restart after ``core_rst_n``, and that no port accepts a
       transfer while its logic is in reset
   * - peer
     - a second block as the peer, with resets of its own, and a PHY model per direction that passes a
       burst only between ends in the same mode. Both ends reset with the releases 8,000 cycles apart,
       then a core reset of the block alone in mid-traffic, once in mode 0 and once after a change to
       mode 3, with a register access and a waiting stream word in the first cycle after it
     - a link start in mode 0 without a step, the INIT restart against a peer that is not reset, the
       peer's unacknowledged frames dropped and the frames accepted after the restart delivered in
       order both ways, and the mode search with one step per mode and the link up within T_link of
       `Link start`_
   * - idle
     - the link up in burst-off with the lane clocks stopped while the registers are polled, then traffic
       again
     - the activity for the idle power ratio, bursts that end and restart, ``net_tx_ready`` low while the
       transmit side is idle, and the wake-up timing of the interface document's Transmit stream section
       (ready high from cycle n + 2) for words offered in four phases of the idle polling pattern
   * - search
     - a far end that delivers no burst after the reset, so that no INIT answer arrives, and that answers
       once the search has left mode 0 again
     - one round of the mode search (one mode up per step, each held for one timeout plus at most one
       preamble), the stay in mode 0 for five timeouts in one burst after the round, and the link up in
       mode 1 once the far end answers
   * - axi
     - every register after reset, each byte lane alone, unmapped addresses, and the AXI cases of the
       interface document's table of requests that meet
     - reset values, access types and the order of colliding transfers
   * - relock
     - each lane's reset alone in mid-traffic, twice per lane, released 0.3 ns after the rising edge of
       rx_clkN that makes the first word the lane takes start a block, with both lane clocks at fixed
       phases to core_clk
     - the relock timing of `Relock after a lane reset`_, read from STATUS on the last aclk edge that
       must not show the lock yet (first reset of each lane) and on the first that must show it (second
       reset)
   * - burst_end
     - bursts that end right behind a frame whose EOF falls in the stripe before the EOB stripe, after an
       idle close (``BURST_IDLE`` = 1) and after a power-mode confirm, at lane skews of 0 and
       ``DESKEW_DEPTH`` - 1 blocks on either lane and with rx_clk0 and rx_clk1 started at their own
       phases to core_clk (the table tests/cases/burst_end.txt)
     - that frame out of ``net_rx`` in the same burst, within 1,000 cycles of the EOB, with no NAC and
       no RSS on the line, as `Burst end`_ states
   * - resume_keep
     - 24 frames taken with the ``net_rx`` sink held and some waiting for credit, then the block's
       PWR_REQ destroyed on its one attempt, and again on each of two
     - every frame delivered once and in order within 11,327 cycles of ``pacp_fail``, RESUME_REQ and
       RESUME_ACK on the line and no INIT token, at most one RESUME_REQ in a data stripe, one tag (1) for
       the resume, and the link up in mode 0 (`Failed handshake`_)
   * - lost_confirm
     - a failed request at either end with frames held: the far end's RESUME_REQ in the stripe of its
       PWR_REQ or a stripe later, the block's confirm lost with the far end answering in mode 0, and the
       block's RESUME_REQs lost in mode 0 while the far end moves to mode 1
     - RESUME_ACK from the block with the far end's tag, which alone ends the far end's resume, the
       block's confirm and ``pacp_fail`` as `Failed handshake`_ states, one tag for the block's resume,
       one search step to the far end's mode, and every frame delivered within 73,556 cycles
   * - resume_reset
     - the far end takes the block's RESUME_REQs off the line and sends INIT_REQ, as a far end just reset
       does, until the block's INIT_ACK reaches it, and then answers the next RESUME_REQ
     - INIT_ACK within 120 cycles, RESUME_REQ going on behind it and no RSS or NAC until the far end's
       RESUME_ACK, then an RSS within 120 cycles of that RESUME_ACK at the pins and a NAC, at most one
       RESUME_REQ behind the RSS, no search step, ``net_tx_ready`` low until the first AFC of each class,
       the frames that were never sent dropped and every later frame delivered
   * - resume_ignore
     - RESUME_REQ and RESUME_ACK forged into a link start, RESUME_ACKs with tags 0, 1, 2 and 255 into
       traffic, and RESUME_REQs with tags 90 and 165
     - the link stays down, or up with no RSS, NAC or INIT-type token in answer apart from one
       RESUME_ACK with the tag of each RESUME_REQ
   * - resume_stale
     - both ends up in mode 0 with ``BURST_IDLE`` at 0xFFFF and ``PACP_TIMEOUT`` at 0x10021, a request for
       mode 2 written again 0 to 120 cycles after each ``pacp_fail``. The far end confirms each PWR_REQ
       at once and ends its burst, answers a resume after a preamble and each later RESUME_REQ about
       39 ns after it passes. The requests stop once one fails while answers to the resume before are on
       their way to the block and its resume has ended on them with no RESUME_REQ at the far end or gone
       on past them, and then both bursts end.
     - both ends in one mode and 8 frames of both classes delivered within 4,585 cycles (a preamble, the
       frames at 0.7175 words a cycle, the sink, and 1,000 cycles of AFC round trips). Release 1.5's
       RTL ends that resume on the stale RESUME_ACKs, the far end applies mode 2 and no frame passes.

The peer run holds the block twice, while sign-off's bench holds the design once, so it is built with
the define ``PADL_PEER`` as a second configuration of the testbench, which sign-off runs as an extra
bench for coverage and mutants. The other runs test the INIT restart in loopback, where a core reset
also resets the peer. After a core reset of the block, the peer must deliver the block's frames that
were in flight as a leading run of each class, followed only by frames accepted after the restart.

Sign-off's bench takes twelve runs, so a run may name a second test with ``+then=NAME``: burst_end
runs behind deskew and relock behind resets. Once the first test has delivered every frame and the
line is idle, the bench starts a new scoreboard, resets its line monitor to wait for a whole preamble
with the reset values of ``PREAMBLE_LEN`` and ``SOS_INTERVAL``, and runs the second test, which starts
with its own reset of the whole block. A second extra bench repeats the idle and resets runs with
probes bound to the root clock gates, the register files and the reset synchronizers
(tests/cases/padl_unit_checks.sv), since sign-off's bench may not reach inside the design. It checks that every root gate enable and
every register file enable is low in idle, that at most one register file is read and one written in
each buffer in any cycle, and that each reset synchronizer releases its domain on the second clock edge
after its input rises. Sign-off's mutants run on a flattened netlist in which the reset synchronizers
have no boundary, so that last check runs only on the RTL. On the netlist the relock run stands in for it
at the lane synchronizers, because a lane released one edge early takes its first block 32 bits early
and locks only after at least 32 slips.

In every run the line monitor of the PHY model also checks the SOS spacing of `Burst start`_ and, in
loopback, the NACs and replays that follow each cut frame, as bounded under `Transmitter`_. A cut whose
frame later meets an injected error or a rewind by the replay timer is not judged. It also checks the
tags of `Failed handshake`_. Every RESUME_REQ of the block carries the tag of its resume, 1 for the first
after ``core_rst_n`` and one more for each later resume. Every RESUME_ACK carries the tag of the latest
RESUME_REQ that reached the receive pins, where a RESUME_REQ less than 30 ns before the RESUME_ACK's
stripe left the pins cannot count and one more than 200 ns before must have been seen.

The configuration adds a third extra bench, with probes bound to the 24
register-file port gates and the macros' clock pins (tests/cases/padl_rf_gate_checks.sv), in the
workload and idle runs. At every falling edge of core_clk each gate's enable must equal the enable of
the port that it clocks and its test enable must equal ``scan_en``, and each macro clock pin must rise
exactly once in a cycle whose enable is high and never in one whose enable is low. It raises
``scan_en`` for five cycles during the first reset, in which every port clock must rise every cycle.
Hand-made mutants of the gates (an enable or a test enable tied, enables or gated clocks crossed) each
fail it, while the design's own bench passes six of ten of them.

Scripts of the project also run a scan shift simulation through each chain and a four-state
simulation in Icarus in which no control output is unknown after reset, on the RTL and on the
synthesized netlist with the kit's cell models. ``make rf-clocks`` runs the workload and idle tests on
the RTL and on the final netlist and counts, for each of the 24 macro ports, the cycles with an access
and the clock edges at the macro pin. A port fails with an edge in a cycle without access or an access
without an edge. It failed as it should on a copy of the RTL with one gate held open and on release
1.1's ungated netlist. Scan shift is not part of that count.

Protocol models
---------------

The data link's ordering and replay rules are model-checked with rumur by ``make model``, outside CI. Each
verifier is compiled with ``-O2 -mcx16`` and run with four threads, and a run past five minutes fails.
Both models are cut to the smallest sizes at which requests collide, and an unused field is left
undefined so that it does not multiply the states.

.. list-table::
   :header-rows: 1
   :widths: 22 40 16 22

   * - model
     - scope
     - states
     - run time
   * - ``padl_dl_messages.m``
     - messages between two ends over lossy channels, with link start and resume
     - 7,785,107
     - 250 to 280 s, of which 170 to 200 s is the liveness check
   * - ``padl_tx_pipeline.m``
     - the transmit link cycle by cycle
     - 4,609
     - under 1 s

The message model has two ends, each with a transmitter and a receiver, and a channel 2 messages deep in
each direction. A channel can corrupt the message at its head, which the receiver sees as a receive
error, or drop it. A frame is one message from SOF to EOF with its class, sequence number and a size of
1 or 2 credits. The model holds AFC with cumulative credit, NAC with both classes' ``ack_seq``, RSS, SOS,
INIT_REQ, INIT_ACK, RESUME_REQ and RESUME_ACK, the replay timer and the credit poll of each class, and
any message that a state does not expect is an error. It runs with 2 descriptors per class,
sequence numbers modulo 4 (twice the window, as 32 is twice 16) starting at 3 so that a short run crosses
the wrap, and 2 credits per class with ``credit_limit`` modulo 4. It checks that every frame is accepted
once and in order, that a duplicate was delivered before, that a frame is freed only after it was
accepted, that credit is owned once (buffered, in flight and available to the transmitter together at
most the buffer), that the receive buffer is not overrun, that no acknowledgement covers a frame not yet
sent, that the transmitter keeps every frame until it is delivered, that some rule is always enabled,
and that from every state, once faults end, every frame is delivered and freed with both ends up,
neither resuming, and both in the same mode.

A failed handshake is a rule at either end that is up and not resuming. It starts the resume of `Failed
handshake`_ and may cut a first-time frame or a replayed frame. A corrupted message, a dropped message
and a failed handshake together happen at most twice in a run. The failure may leave the peer with a
confirmed mode change, which the peer applies when nothing is on the line unless a RESUME_REQ has
dropped it first. The two ends are then in different modes and every message sent is lost, until the
mode search of a resuming end meets the peer. A resuming end may also step away from a peer in the same
mode while the link is quiet. A handshake may fail at any time, also while INIT or RESUME tokens of an
earlier link start or resume are on the line or waiting to be sent, so the model holds for any
``PACP_TIMEOUT``.

Tags take three values in the model. A tag can match only while the end that chose it still resumes
under it, so the model undefines every other copy, and it numbers the tags of an end from 0 again once
none of them is on the line. Neither changes a comparison, and together they take out about a third of
the states. Each resume spends a fault, so an end never has more than two tags in use, and the model
checks that its count never wraps.

Where `Failed handshake`_ is silent, the model takes the following rules:

* An INIT_REQ received by an end that is up drops a confirmed change, as a RESUME_REQ does.
* An RSS owed by a rewind made before the failure is still sent, and only the replay behind it is
  abandoned, as at a link start.
* An AFC or NAC that is pending at the failure, or becomes pending while resuming, waits and is sent
  after the resume. A receive error while resuming is answered by the NAC that ends the resume.
* An INIT_ACK or RESUME_ACK that is pending at the failure goes ahead of the first RESUME_REQ.
* RESUME_ACK received by an end that is up and not resuming is ignored, as it answers a repeated
  RESUME_REQ.
* RESUME_ACK takes the place of an INIT token in the frame mux order of `Transmitter`_, after INIT_ACK.
  While resuming, the RSS of a cut frame goes ahead of RESUME_REQ.

The timers of the message model expire only while both channels are empty and the peer has nothing
pending, because ``REPLAY_TIMEOUT`` and ``CREDIT_POLL`` are far longer than a round trip. An SOS is sent
only while the far receiver discards, the one state in which it has an effect. Each end sends by the
priority of `Transmitter`_, and a NAC that arrives during a first-time frame may cut it, in which case
the frame counts as sent and never arrives. The model opens ``net_tx`` for a class after the first AFC of
that class, while the block waits for the first AFC of both, which only delays the first frame.

The pipeline model follows the transmit link of one class from ``rl_afc_valid`` and ``rl_nac_valid`` to the
frame mux, with 2 descriptors, 3 replay-buffer words, frames of 1 or 2 payload words, 4 frames and 2 NACs.
Acknowledgements are applied in cycle 3, and a NAC frees, cuts the frame on the wire and selects the
oldest unacknowledged frame in the same cycle. The replay-buffer read is one cycle ahead of the mux, an
AFC and a NAC in one cycle apply the AFC first, and an AFC may trail the NACs that followed it by up to 2
cycles. The model checks that a replay restarts at the oldest unacknowledged frame, that no frame leaves
with payload of another frame or from released space, that a descriptor is not reused while its frame is
on the wire, that no frame is freed before the far end has it, and that the descriptor and space
pointers stay in order.

The message model sends frames from one end to the other only, and class 1 carries tokens but no frames,
so the replay order between classes and two-way data are not checked. It has no PACP tokens, so a
handshake and its failure are one rule, and the four modes and their search are one flag. It has no
core reset of one end while the link is up, so a link start meets a resuming end only during the first
link start. A resuming end keeps at most one RESUME_REQ on the line. The model has no burst start or
end, and no lane or deskew behaviour beyond a corrupted or lost message. It does not show that the
rewind and the NAC at the end of a resume are needed, because without them the replay timer and the
credit poll recover the same frames later. The pipeline model has one class, no credits, no stripe
stage or lane buffers and no latency count, which the replay run measures.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 30 36 34

   * - trace
     - rule that followed
     - testbench case
   * - Message model, 7 steps. Y sends INIT_REQ twice, X goes up on the first and takes a frame at
       ``net_tx``, and the second INIT_REQ resets X and drops the frame.
     - ``net_tx`` takes no word until the first AFC of each class after link start (`Link start`_).
     - errors and credit runs, frames offered from the first cycle after the reset
   * - Message model, 12 steps, with the first rule. Both first AFCs from Y are lost, X takes no frame, and
       nothing sends another AFC.
     - The credit poll also runs while a class has had no AFC since link start.
     - errors and credit runs, first AFCs lost
   * - Message model with the earlier rule that a failed handshake takes the link down, 10 steps. X
       takes a frame at ``net_tx``, its handshake fails, and X drops the frame before Y has it. With that
       check left out and stale acknowledgements ignored, 25 steps: the link start restarts the sequence
       numbers, and Y accepts X's next frame in place of the dropped one.
     - The failed handshake starts a resume that keeps the data link state (`Failed handshake`_).
     - bench runs ``test=resume_keep`` (the block's request lost with frames waiting) and
       ``test=lost_confirm`` (the block's confirm lost with frames held)
   * - Message model, 5 steps, with a resume that goes on through a link start. Y goes up on X's
       INIT_REQ, its handshake fails, and its INIT_ACK is lost. Y answers every later INIT_REQ with
       RESUME_REQ and X never comes up.
     - An INIT_REQ received while resuming is answered with INIT_ACK ahead of the next RESUME_REQ, and the
       peer, up on it, answers the next RESUME_REQ (`Failed handshake`_).
     - bench run ``test=resume_reset``
   * - Message model, 32 steps, with an answering end that keeps its confirmed change. Y's handshake
       fails, X answers its RESUME_REQ, Y's resume ends, and X applies the change. Neither end searches,
       so the modes never meet.
     - The answering end drops a confirmed change on RESUME_REQ, as `Failed handshake`_ states.
     - bench run ``test=lost_confirm``, the far end's failed request, whose RESUME_REQ must drop the
       block's confirmed change
   * - Message model, 54 steps, with a failure allowed while RESUME tokens are on the line and a resume
       that ends on any RESUME token. X answers three RESUME_REQ of Y, Y ends its resume on the first
       RESUME_ACK, fails again and ends its second resume on a later RESUME_ACK before X has seen a
       RESUME_REQ. X applies its confirmed change and the modes never meet. A repeated RESUME_REQ that
       ends a resume of X before its first RESUME_REQ leaves (47 steps), and a stale INIT_REQ that ends a
       resume in the same way (33 steps), give the same result.
     - RESUME_REQ carries a tag that RESUME_ACK returns. A resume ends only on an answer with its own
       tag or on a RESUME_REQ whose tag differs from the last one received since the link came up, and
       an INIT_REQ does not end it (`Failed handshake`_).
     - bench run ``test=resume_stale``, which release 1.5's RTL fails
   * - Pipeline model, 7 cycles. An AFC frees frame 0 while its replay is in the mux, and stream in
       writes frame 2 into the freed descriptor, so the frame leaves with another frame's sequence number
       and CRC.
     - A descriptor is released with its replay space, once no transmission of its frame is in progress.
     - replay run, stale NAC while one-word frames fill the descriptor queue
   * - Pipeline model with the AFC allowed 5 cycles behind the NACs that followed it. The stale AFC
       looks like an acknowledgement of frames not yet delivered and frees one.
     - None needed, because an AFC trails a NAC by at most 3 cycles, far less than the 48 or more that 16
       new frames take. The stale-AFC check of `Transmitter`_ states the bound.
     - replay run, AFC followed by a NAC in a later word

With the discard rules from before the design review restored (a discarding receiver ignores NACs, and no
SOS is sent between frames), the message model fails liveness after two faults, which is DR-4 of the
design review. Without the credit poll it deadlocks, and with sequence numbers modulo 3 for a window of 2
it takes a new frame for a duplicate.
