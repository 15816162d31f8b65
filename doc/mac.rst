RGMII MAC
=========

Each of the eight ports has one ``nf_mac_port``. It receives frames from its PHY on the
PHY's own receive clock, checks them, and hands them to its slice as 64-bit words in the
core domain. In the other direction it takes words from the slice's egress in the core
domain and sends them on the common 125 MHz transmit clock. The port also forms the
counting events and keeps the configuration of its register window. The counters
themselves are held for all four ports of a slice in one counter bank (see Counters).

Units
-----

======================  ===========================  ==========================================
Unit                    Clock                        Contents
======================  ===========================  ==========================================
``nf_rgmii_rx``         ``rgmii_rxc``                DELAYG and IDDRX1F on RXD and RX_CTL
``nf_mac_rx``           ``rgmii_rxc``                preamble, SFD, FCS check, length checks,
                                                     word assembly
``nf_async_fifo``       ``rgmii_rxc`` to core        receive FIFO, 512 words of 72 bits
``nf_mac_port``         core                         receive staging and framing, clock
                                                     watch, counting events, register window
``nf_mac_tx_fifo``      core to ``tx_clk``           transmit FIFO, 32 words of 70 bits, with
                                                     the start rule
``nf_mac_tx``           ``tx_clk``                   preamble, padding, FCS, gap
``nf_rgmii_tx``         ``tx_clk``                   ODDRX1F on TXD, TX_CTL and TXC
``nf_mac_counters``     core                         counters of the slice's four ports, one
                                                     ``nf_counter_bank`` in one DP16KD
======================  ===========================  ==========================================

The clock-crossing library in ``rtl/common`` is used by the rest of the design:

* ``nf_sync`` is a two-flop synchronizer for levels, with a reset value.
* ``nf_reset_sync`` asserts its output asynchronously and releases it after three clock
  edges.
* ``nf_pulse_sync`` carries single events with a toggle and an acknowledge. The source
  must wait while ``src_busy`` is high. An event that arrives while the destination is in
  reset is dropped, and a reset of either side never creates an event.
* ``nf_async_fifo`` is a first-word-fall-through FIFO with Gray-coded pointers. Depths of
  128 words and more are placed in block RAM, smaller ones in LUT RAM.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Either side of ``nf_async_fifo`` may be reset alone. The side in reset raises a request
and holds it until the far side acknowledges. Each side flushes (pointers to zero, output
dropped, ``wr_ready`` and ``rd_valid`` low) while it is in reset, while either request is
up, and while the far side still acknowledges its own request. Release therefore follows
a full four-phase handshake, and the first transfer after a reset of either side finds
both ends empty and the pointers equal, however short the reset was.

A transfer can still complete on the far side in the two or three cycles that the request
takes to cross. That transfer is flushed with the rest. A side whose clock has stopped keeps
its request up, because the request flop is set asynchronously by the reset, so the far
side stays flushed until the clock returns and the reset ends. The transmit FIFO
``nf_mac_tx_fifo`` carries its own copy of this handshake. The write ports of both FIFOs are
closed by a hold before the read side's reset asserts (``core_hold`` for the receive FIFO,
``tx_hold`` for the transmit FIFO), so neither takes a word in that window (see Resets).

Receive path
------------

The PHY runs with its receive clock delay on, so data arrives centred on RXC. A DELAYG in
``SCLK_CENTERED`` mode on every input removes the global clock insertion delay. In the
IDDRX1F, Q0 holds the bit sampled on the rising edge (the low nibble and RX_DV) and Q1 the
bit sampled on the following falling edge (the high nibble and RX_DV xor RX_ER). Both
appear one RXC cycle after the rising edge, and the byte is registered once more in the
fabric.

``nf_mac_rx`` accepts any number of preamble bytes before the SFD. It holds the last four
bytes back as a possible FCS and runs the CRC over every byte after the SFD. A frame ends
when RX_DV falls, and its status is then fixed:

==================  ===================================================================
Status bit          Set when
==================  ===================================================================
``RXS_FCS_BAD``     the CRC over data and FCS does not leave the residue 0xDEBB20E3
``RXS_RUNT``        the frame, FCS included, has fewer than 64 bytes
``RXS_OVERSIZE``    the frame, FCS included, has more than 1,522 bytes; only the first
                    1,518 bytes are passed on
``RXS_ABORT``       RX_ER during the frame, FIFO overflow, a receive-domain reset or a
                    lost receive clock cut the frame; no other bit is set with it
==================  ===================================================================

The FCS is never passed on. Runts, oversize and bad-FCS frames are passed with their
status, and the slice drops them. A fragment with no byte beyond its FCS (four bytes or
fewer after the SFD) is dropped by the MAC and not counted.

Frames are written as 64-bit words, first byte in bits 7:0. The receive FIFO holds 72
bits, so the start, end, byte count and status are packed into 8 control bits. The end
word carries the runt and oversize bits as a length class, which also marks a frame of a
single word. The port unpacks them again, so the slice sees the stream of the internal
interface. In an end word the bytes beyond ``rx_bytes`` are zero, and ``rx_bytes`` is zero
in every other word.

A frame whose first word finds the FIFO full is dropped whole and counted in
``RX_ABORT``. RX_ER within the first 12 bytes after the SFD also drops the frame whole
(``RX_ABORT`` alone, no record). A frame cut later by a full FIFO or by RX_ER ends with an
abort word, a single zero byte with ``RXS_ABORT``. Until that word is written, new frames are dropped
whole and counted the same way. The receive FIFO takes its full flag from a register
(``REGISTERED_FULL`` of ``nf_async_fifo``), so the pointer compare is not on the path into
the write enable. The flag may stay up one cycle after a word has been read, which costs
nothing at 512 words.

On the core side one register stage sits between the FIFO and the slice. The port drops
words outside a frame that carry no start, which are tails of frames cut by a flush. It
closes a frame in progress with an abort word when the receive domain is in reset, when
the receive clock is lost, or when a new start arrives before the end.

The receive MAC writes the bytes of an end word beyond its count, and every byte of its
abort word, as they happen to be. The staging register keeps a byte mask beside the word,
taken from the word's count and abort bit, and the port zeroes the masked bytes in the
gate that also zeroes its own abort word. So the slice sees zero bytes as stated above.

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

The slice back-pressures a port in two places:

* The packet buffer takes one word a cycle from four ports, so a word waits at most three
  core cycles.
* At a frame's last word the parser waits for the ingress arbiter, which takes one record
  from each port in turn and passes at most one every 8 cycles. Our port's record waits
  behind three others, at most 32 cycles.

A port delivers a word every 64 ns, 6.4 core cycles. A stall of 35 cycles (350 ns) lets 6
words arrive, and the write pointer needs another 3 cycles to cross, so 8 words is the
need in normal operation. A 72-bit FIFO in block RAM takes two DP16KD at 512 words each,
and a smaller depth saves nothing, so we keep 512 words (4,096 bytes). That holds 2.7
maximum frames, or 32.8 µs at line rate, which is the longest stall the slice may impose
before a frame is aborted.

Transmit path
-------------

Egress words cross into ``tx_clk`` through ``nf_mac_tx_fifo``, a FIFO of 32 words of 70 bits
in two DP16KD. Besides the word pointers, its write side counts frame ends in a Gray counter
of its own, which crosses beside the write pointer. The read side thus knows how many words
and how many frame ends it holds, and ``rd_frame_ready`` is high while it holds a frame end
or at least 16 words. ``nf_mac_tx`` starts a frame only when its start word is at the head
and ``rd_frame_ready`` is high. A frame longer than 16 words then gives the egress the wire
time of 16 words and the preamble, 1.09 µs or 109 core cycles, to deliver its next word. If a
word is late the frame ends with a bad FCS, and its remaining words, which carry no start,
are dropped.

The two crossings can be a ``tx_clk`` cycle apart, because each Gray counter goes through its
own synchronizer. An end that is seen first only moves the start ahead by a cycle, while the
rest of the frame is visible within a cycle and is needed only after the 8 preamble bytes.
An end that is seen late delays the start by a cycle, and the end count is only taken as a
count from 1 to 32, so it can never be read as a negative number.

A word leaves the block RAM's read register straight into the FIFO's head register, and the
transmitter's logic works only from that register. The RAM's clock-to-output delay of about
4.3 ns is more than half of the 8 ns period, which leaves no room for logic behind it. The
read side fetches ahead into both registers, so the head can move every cycle, and the
write side judges space against the words popped from the head. The FIFO therefore never
holds more than 32 words, the RAM and both registers included.

The start word leaves the FIFO when the preamble starts and waits in the transmitter's own
registers. A core reset flushes the whole FIFO through the reset handshake, head register
included. A frame on the wire then underruns at its next word and ends with a bad FCS, and
one whose preamble has started still sends its first word and then underruns. Words of a cut
frame that arrive later carry no start and are dropped. A drain that finds a start word
ends there, since the rest of its frame was flushed.

Beyond its egress queue a port holds at most 48 words in FIFOs, 16 in the egress output
FIFO and 32 here, and one more in the transmitter. The queue cap and ``tx_gap_short`` are
taken from the queue depth alone, so this figure sets how much a port holds beyond its cap,
and it must not grow.

The transmitter sends 7 preamble bytes and the SFD, the frame, zero padding up to 60
bytes, and the FCS. The FCS is sent from the CRC register itself. During the FCS bytes the
CRC is stepped over its own low byte, which shifts it right by a byte, so one CRC step
serves data, padding and FCS. When the egress marks the end word with abort
(``tx_status[0]``, after a buffer parity error) the FCS is sent uninverted, which can never
match. ODDRX1F samples D0 and D1 on a rising edge and drives D0 for the high phase two
edges later and D1 for the low phase after it. TXC is forwarded by an ODDRX1F with D0 high
and D1 low, edge-aligned with the data, and the PHY's transmit clock delay centres it.
TX_ER is never driven.

Gap rule
~~~~~~~~

The gap after the FCS is 12 bytes, or 11 bytes while ``tx_gap_short`` is high. The level
is sampled at the end of each frame. IEEE 802.3 lets the gap shrink to 64 bit times on its
way to a receiver, so 88 bit times is safe.

A 64-byte frame takes 84 byte times on the wire with the long gap and 83 with the short
one, so the short gap gains one frame in 84, 11,900 ppm. The PHY receive clocks and the
transmit PLL may differ by 200 ppm, which at 1,488,095 frames a second is 298 frames a
second more than the port can send. The short gap adds 17,900 frames a second, 60 times
the excess. For maximum frames (1,542 byte times) the gain is 650 ppm, still 3.2 times
the offset.

Clock loss
----------

The receive domain keeps a 4-bit counter that is never reset. Its top bit toggles every 8
RXC cycles. The core synchronizes it and counts core cycles since its last change. At 200
cycles (2 µs) the clock is declared lost:

* The receive domain is held in reset, asserted asynchronously because its clock is gone.
* The FIFO's read side is held flushed by the reset handshake.
* A partial frame is closed at once with an abort word and counted in ``RX_ABORT``.
* ``PORT_STATUS[0]`` and the ``rx_clock_active`` output go low.

The slice is never stalled. When the clock returns, the first toggle of the counter
releases the hold within about 100 ns, the receive domain leaves reset three RXC cycles
later, and the next frame that starts with a preamble is received.

Resets
------

Each domain has its own reset, and a reset of one domain alone does the following.

=================  ======================================================================
Reset              Effect on the port
=================  ======================================================================
Receive domain     ``rx_reset`` or a lost clock. The receive MAC and the FIFO write side
                   reset, and the FIFO read side flushes. A frame in progress is closed
                   with an abort word and counted in ``RX_ABORT``. Frames that arrive
                   during the reset are not seen. Counters, configuration and the
                   transmit path are untouched.
Transmit domain    ``tx_ready`` falls with ``tx_hold``, before ``tx_rst`` asserts. The
                   transmit MAC resets, and a frame on the wire stops short, so its
                   receiver sees a bad frame. The transmit FIFO flushes and ``tx_ready``
                   stays low until the handshake ends. Words of the cut frame written
                   later carry no start and are dropped. The frames lost count in
                   ``TX_ABORT`` (below), and in ``TX_FRAMES`` and ``TX_BYTES`` as taken.
Core domain        Counters and ``CONFIG`` return to their reset values, and the clock
                   watch restarts. Both FIFOs flush. A received frame with words already
                   in the FIFO is lost, because the receive MAC finds its FIFO refusing
                   and ends it, and the next frame arrives whole. A frame whose preamble
                   has started underruns and ends with a bad FCS, and frames not yet
                   started are lost.
=================  ======================================================================

``rx_reset`` must be asserted at power-up together with the other resets. Neither stream
port takes a transfer while the core domain is in reset. The receive FIFO's write side
closes on ``core_hold``, which the port forms from the core reset request (``core_request``)
in a two-flop synchronizer on ``rgmii_rxc``, set by the receive reset. The core reset must
assert only while ``core_hold`` is high, and the reset controller waits for it from all
eight ports, for two ``wd_clk`` cycles at most (see Clocks and resets). The transmit port also closes on
``tx_hold``, a core-side level that must rise before ``tx_rst`` asserts and stay high for at
least five core cycles, by which time the FIFO's own handshake keeps the port closed until
the read side runs again. The reset controller forms both from one request
(``nf_reset_ordered``), so the port never takes a word while the transmit domain is in
reset. A receive-domain reset reaches the port through a two-flop synchronizer, so the
receive stream can still hand on words already in the FIFO in the next two or three core
cycles, and the frame is then closed with an abort word.

Frames cut by a transmit reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transmit reset adds to ``TX_ABORT`` every frame whose start word the port has taken since
the last core reset and that the transmitter has not finished when the reset asserts:

* the frame on the wire, which stops short
* the frames held whole in the transmit FIFO, which are flushed before they start
* a frame of which the port has taken only the first words. Its other words are taken after
  the release and dropped.

A frame is finished when the output DDR takes its last FCS byte, or, with transmit disabled,
when the transmitter has discarded it. Frames still in the egress queue are sent after the
release and do not count. Every frame counted here is also in ``TX_FRAMES`` and
``TX_BYTES``, which count at the stream, and a frame taken with ``tx_status[0]`` and then
lost to a transmit reset counts twice.

The transmit domain is in reset when the frames are cut, so the count is taken on the core
side. The transmitter keeps two Gray counts of 6 bits, frames started (start word taken)
and frames finished, which no reset clears, and the port counts the start words it takes
(``opened``). At the fourth core edge after ``tx_hold`` rises the transmitter's counts have
stopped and crossed, and the port adds ``opened`` less the finished count to ``TX_ABORT``
in one step and sets ``opened`` to the started count. In the second ``tx_clk`` cycle after
the release the transmitter sets its finished count to its started count, which closes the
cut frame. The reset controller holds a request for at least 16 ``wd_clk`` cycles, far
above the five core cycles that the count needs.

When the transmit FIFO's flush after a core reset ends, the port sets ``opened`` to the
started count, because the flushed frames never start. A frame that the transmitter holds
at that moment was taken before the core reset. It is marked stale and left out of a count
until it finishes.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rgmii_rxc``
     - in
     - 1
     - PHY receive clock, also the receive domain's clock
   * - ``rgmii_rxd``
     - in
     - 4
     -
   * - ``rgmii_rx_ctl``
     - in
     - 1
     -
   * - ``rgmii_txc``
     - out
     - 1
     - forwarded ``tx_clk``
   * - ``rgmii_txd``
     - out
     - 4
     -
   * - ``rgmii_tx_ctl``
     - out
     - 1
     -
   * - ``rx_reset``
     - in
     - 1
     - asynchronous, resets the receive domain
   * - ``tx_clk``
     - in
     - 1
     - 125 MHz
   * - ``tx_rst``
     - in
     - 1
     - transmit-domain reset, released synchronously to ``tx_clk``
   * - ``tx_hold``
     - in
     - 1
     - core-side level, closes ``tx_ready``; high from before ``tx_rst`` asserts, for at
       least five core cycles
   * - ``core_clk``
     - in
     - 1
     - 100 MHz
   * - ``core_rst``
     - in
     - 1
     - core-domain reset, released synchronously to ``core_clk``
   * - ``core_request``
     - in
     - 1
     - asynchronous, a core reset is requested
   * - ``core_hold``
     - out
     - 1
     - receive side, the receive FIFO's write port closed; set by the receive reset
   * - ``rx_*``
     - out
     -
     - receive frame stream (valid, ready, data, sop, eop, bytes, status), FCS stripped
   * - ``rx_no_cell``
     - in
     - 1
     - pulse, the slice dropped one of this port's frames for want of a cell or queue space
   * - ``tx_*``
     - in
     -
     - transmit frame stream, ``tx_status[0]`` is abort
   * - ``tx_gap_short``
     - in
     - 1
     - level, the port's queue is above its high-water mark
   * - ``link_up``
     - out
     - 1
     - ``CONFIG[2]``
   * - ``rx_clock_active``
     - out
     - 1
     - the receive clock is present
   * - ``reg_*``
     -
     -
     - register bus slave for the port's window
   * - ``count_step``
     - out
     - 16 x 11
     - increment of each counter by word offset, one cycle after its transfer
   * - ``count_read``
     - out
     - 1
     - a read of a counter offset, to be answered by the slice's counter bank

The parameter ``PORT`` (0 to 7) selects the window at 0x080000 + ``PORT`` x 0x10000.

Registers
---------

Counters are 32 bits, wrap, and are cleared only by a core reset. A counter changes one
cycle after the transfer that it counts. A counter read is answered by the slice's counter
bank 4 to 67 cycles after the port sees the request. Every other access, writes to counter
offsets included, is acknowledged by the port one cycle after the request, and addresses
not listed read zero.

======  ===============  ======  ============================================================
Offset  Name             Access  Contents
======  ===============  ======  ============================================================
0x00    RX_FRAMES        RO      frames handed to the slice, aborted ones included
0x04    RX_BYTES         RO      bytes handed to the slice, without FCS; an abort word counts
                                 one byte
0x08    RX_FCS_ERR       RO      frames with ``RXS_FCS_BAD``
0x0C    RX_RUNT          RO      frames with ``RXS_RUNT``
0x10    RX_OVERSIZE      RO      frames with ``RXS_OVERSIZE``
0x14    RX_ABORT         RO      frames handed on with ``RXS_ABORT``, plus frames dropped
                                 whole by the MAC
0x18    RX_NO_CELL       RO      ``rx_no_cell`` pulses
0x20    TX_FRAMES        RO      frames taken from the transmit stream
0x24    TX_BYTES         RO      bytes sent, zero padding included and FCS excluded
0x28    TX_ABORT         RO      frames taken with ``tx_status[0]`` set, and frames cut by a
                                 transmit reset (see Resets)
0x30    CONFIG           RW      [0] receive enable, [1] transmit enable, [2] link up; reset 0x7
0x34    PORT_STATUS      RO      [0] receive clock active, [1] receive domain in reset
======  ===============  ======  ============================================================

Receive enable is applied at the next SFD, so a frame in progress finishes. With transmit
enable low the transmitter takes whole frames from its FIFO and discards them, so the
egress never stalls.

Counters
--------

The port registers its counting events (word taken with its byte count, frame end with its
status, transmit frame end with its padded length and abort bit, frames cut by a transmit
reset) and turns them into one increment for each counter, ``count_step``, indexed by word
offset. The slice's ``nf_mac_counters`` adds the increments of its four ports in one
``nf_counter_bank``, the same bank that holds the slice statistics (:doc:`host`). Slot
``16 lport + offset`` holds the counter at that word offset of local port ``lport``, so the
bank has 64 slots, 40 of them counters, and its RAM of 64 words of 32 bits fits one DP16KD.

Each counter keeps its low bits in a short counter of flip-flops and the rest in the RAM,
where its low bits stay zero. A carry out of the low bits is held in a flag. A scan visits
one slot a cycle, reads its RAM word, adds the held carry at the weight of the low part and
writes the word back three cycles later. A counter therefore loses no event as long as its
low part wraps at most once in the 64 cycles between two visits.

============  ================================  ============  ==========
Offset        Counter                           Most a cycle  Low bits
============  ================================  ============  ==========
0x00          ``RX_FRAMES``                     1             6
0x04          ``RX_BYTES``                      8             9
0x08 to 0x10  ``RX_FCS_ERR``, ``RX_RUNT``,      1             6
              ``RX_OVERSIZE``
0x14          ``RX_ABORT``                      2             7
0x18          ``RX_NO_CELL``                    1             6
0x20          ``TX_FRAMES``                     1             6
0x24          ``TX_BYTES``                      2,047         13
0x28          ``TX_ABORT``                      33            7
============  ================================  ============  ==========

``RX_ABORT`` can gain 2 in one cycle, when an abort word and a frame dropped whole by the
receive domain arrive together. ``TX_ABORT`` gains up to 33 at a transmit reset (32
one-word frames in the FIFO and one in the transmitter) and then at most one a cycle, 96 in
a round. ``TX_BYTES`` adds a frame's whole padded length at its end, which the 11-bit
length limits to 2,047. The stream takes at most one word a cycle, and a frame of w words
adds at most the larger of 60 and 8w bytes, so after the first frame end in a round the
counter gains at most 60 bytes a cycle. A round of 64 cycles therefore adds at most
2,047 + 63 x 60 = 5,827, and 13 low bits (8,192) carry at most once.

A counter read is passed to the bank with its port and offset (``count_read``). The bank
waits for the scan to reach the slot and answers with the RAM word being written back and
the low bits taken in the same cycle as the carry. The value holds every event before that
cycle, which comes after the request. The answer comes 4 to 67 core cycles after the port
sees the request, well inside the 256 cycles that the register decoder allows. Writes to
counter offsets and reads of other offsets are answered by the port itself.

A core reset clears the low counters and the held carries. The RAM is not cleared, so the
scan's first round after the reset writes every word with its carry alone, and every
counter counts from 0 from the first cycle after the reset.

Clock crossings
---------------

==========================  ==================  =============================================
Signal                      Direction           Method
==========================  ==================  =============================================
receive words               rx to core          ``nf_async_fifo``, 512 x 72
transmit words              core to tx          ``nf_mac_tx_fifo``, 32 x 70
transmit frame ends         core to tx          Gray counter beside the write pointer in
                                                ``nf_mac_tx_fifo``
frames started, finished    tx to core          Gray counts through ``nf_sync``
FIFO reset requests         both ways           ``nf_sync`` inside each FIFO
frame lost                  rx to core          ``nf_pulse_sync``
clock activity              rx to core          ``nf_sync``
receive domain in reset     rx to core          ``nf_sync``
``CONFIG[0]``               core to rx          ``nf_sync``
``CONFIG[1]``, gap level    core to tx          ``nf_sync``
clock lost                  core to rx          asynchronous reset through ``nf_reset_sync``
==========================  ==================  =============================================

Results
-------

``nf_mac_port`` was synthesized and then placed and routed out of context by
``flow/ooc_unit.sh`` (nextpnr-ecp5 ``--85k --package CABGA756 --speed 8
--out-of-context``, default seed), with every clock constrained a third above its
frequency. nextpnr cannot place DELAYG, IDDRX1F and ODDRX1F without pins, so that run
replaced them with fabric registers. Their own timing is part of the top-level I/O budget.

===============  ==================  =========================
Figure           Port                Specification, a port
===============  ==================  =========================
LUTs             1,166               2,000 LUTs
Logic cells      1,244
Flip-flops       889
LUT RAMs         0
Block RAMs       4                   2
``rgmii_rxc``    194.3 MHz           166.7 MHz target
``tx_clk``       166.8 MHz           166.7 MHz target
``core_clk``     155.5 MHz           133.3 MHz target
===============  ==================  =========================

The LUT figure is the flow's count after synthesis, LUT4 cells plus two for each CCU2C.
The logic-cell figure is nextpnr's ``TRELLIS_COMB`` count after packing, which includes the
carry cells. The log lists no hold violation. The port's counters are not in these figures,
because they live in the slice's counter bank (see Counters in block RAM below). The port
uses two block RAMs more than the specification's estimate, which buy back the 36 LUT RAMs
of the transmit path (below).

Counter events
~~~~~~~~~~~~~~

With the counters fed straight from the stream handshakes, ``core_clk`` reached only
130.9 MHz. The critical path ran from the receive FIFO's output flag through
``close_now``, ``rx_valid`` and ``rx_take`` into the carry chain of ``RX_ABORT``. The
port now registers each counting event (word taken, frame end with its status, transmit
frame end with its padded length) and adds it a cycle later.

==============  ===========  ===========
Figure          Before       After
==============  ===========  ===========
``core_clk``    130.9 MHz    156.5 MHz
``rgmii_rxc``   181.1 MHz    183.9 MHz
``tx_clk``      181.8 MHz    201.4 MHz
LUTs            1,588        1,668
Flip-flops      1,170        1,193
==============  ===========  ===========

Prefetch flush
~~~~~~~~~~~~~~

The flush of the prefetch buffer on a core reset added a select to its pointers and counts,
which were still formed as ``count + push - pop``. The first run of that change missed
``rgmii_rxc`` at 162.3 MHz on the receive FIFO's path from the synchronized read pointer
through the full flag to the write enable, which the change does not touch, so that path
moves by about 20 MHz with the placement alone. A trial with a three-stage synchronizer
missed ``tx_clk`` at 163.0 MHz, because ``pop`` depends on the LUT RAM read of the head
word and then ran through the adder's carry chain. The counts now add or subtract one
from the register alone, and ``pop`` only selects the result.

==============  ===========  =====================  ===========
Figure          Before       Flush, adder counts    After
==============  ===========  =====================  ===========
``core_clk``    156.5 MHz    162.0 MHz              161.4 MHz
``rgmii_rxc``   183.9 MHz    162.3 MHz              179.9 MHz
``tx_clk``      201.4 MHz    173.4 MHz              194.7 MHz
LUTs            1,668        1,656                  1,660
Flip-flops      1,193        1,197                  1,197
==============  ===========  =====================  ===========

Transmit FIFO in block RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit FIFO and the prefetch buffer were two FIFOs of 16 words in LUT RAM, 36
``TRELLIS_DPR16X4`` a port, and each of those costs about 8.7 logic cells in the packed
design. They are now the one FIFO of 32 words in two DP16KD described above, which keeps
the pair's 32 words and the start rule. The write side of the FIFO is driven by the port's
own transfer (``tx_valid`` and ``tx_ready``), the one the counters count.

The first run of the change missed ``rgmii_rxc`` at 161.2 MHz. Its worst path ran from the
receive FIFO's synchronized read pointer through the full compare and ``nf_mac_rx`` into the
write enable, with 4.88 ns of its 6.20 ns in routing. The change does not touch that path,
which has moved with placement before (see above), so the receive FIFO now takes its full
flag from a register. ``tx_clk`` is now limited by the block RAM's output straight into the
FIFO's head register, with no logic in between. It passes by 0.3% at the out-of-context
target and has 2 ns of slack at 125 MHz.

::

  Info:   clk-to-q  4.26  4.26 Source tx_fifo.memory.0.1.DOB4
  Info:    routing  1.72  5.98 Net tx_fifo.ram_data[58] (22,22) -> (40,9)
  Info: Max frequency for clock    'tx_clk': 167.17 MHz (PASS at 166.69 MHz)
  Info: Max frequency for clock  'core_clk': 155.96 MHz (PASS at 133.33 MHz)
  Info: Max frequency for clock 'rgmii_rxc': 189.65 MHz (PASS at 166.69 MHz)

===================  ===========  ================  ===================
Figure               Before       Block RAM FIFO    Registered full
===================  ===========  ================  ===================
LUT4                 1,214        1,217             1,236
CCU2C                223          232               232
LUTs                 1,660        1,681             1,700
Logic cells          1,982        1,799             1,818
Flip-flops           1,197        1,237             1,238
``TRELLIS_DPR16X4``  36           0                 0
DP16KD               2            4                 4
``core_clk``         161.4 MHz    158.4 MHz         156.0 MHz
``rgmii_rxc``        179.9 MHz    161.2 MHz         189.7 MHz
``tx_clk``           194.7 MHz    179.8 MHz         167.2 MHz
===================  ===========  ================  ===================

Over the eight ports this takes off 288 LUT RAMs and 1,312 logic cells out of context, and
adds 16 block RAMs and 328 flip-flops. Each figure is from one run on the default seed.

The unit testbench (``make -C tb/unit mac-ci``) gained the phases below. They were written
with the FIFO, so they are not independent of it. Each check was seen to fail on a copy of
the design with the fault in the last column.

=============================  ===============================================  =====================================
Phase                          Checked                                          Fault that failed it
=============================  ===============================================  =====================================
receive FIFO overflow          four maximum frames against a held slice: each   full flag held low
                               arrives whole, as an aborted prefix or not at
                               all, and the counters agree (2, 1 and 1)
start rule                     no frame starts before its 16th or last word is  start at 8 words
                               taken
start latency                  a frame on an idle wire starts at most 160 ns    start only with two frame ends held
                               after its release (77.5 ns measured)
underrun                       a frame offered slower than the wire leaves as   no bad FCS on an underrun
                               a prefix of whole words, at least 128 bytes,
                               with a bad FCS
port capacity                  at most 34 words taken and not yet on the wire   FIFO of 64 words
                               (33 measured)
transmit disabled              frames are taken and discarded whole             enable ignored
core reset in a frame and in   the frame leaves with a bad FCS, and a slow      pop pointer kept through a flush
a preamble                     frame offered just after waits for its end
=============================  ===============================================  =====================================

The landed design passes the same phases, with a start latency of 75.5 ns and 34 words
held, so the change adds 2 ns, a quarter of a ``tx_clk`` cycle, to the start.

Counters in block RAM
~~~~~~~~~~~~~~~~~~~~~

The full design packed into 93.1% of the logic cells and 90% of the flip-flops, and
nextpnr could not legalise it. Each port kept its ten counters as 32-bit registers with
their own carry chains and a read multiplexer. They now live in one counter bank a slice
(see Counters), which uses one of the device's spare block RAMs for each slice. The port
keeps its registered events, and the bank adds 85 flip-flops of low counters and carries a
port and its scan and read pipeline.

The port's figures below are from ``flow/ooc_unit.sh`` as above, before the change and
after it, and the slice's from ``flow/synth.sh`` run on ``nf_slice`` alone, which includes
both counter banks.

===================  ===========  ===========  ============  ============
Figure               Port before  Port after   Slice before  Slice after
===================  ===========  ===========  ============  ============
LUT4                 1,231        1,022        28,841        28,240
CCU2C                232          72           2,580         2,139
LUTs                 1,695        1,166        34,001        32,518
Logic cells          1,813        1,244
Flip-flops           1,238        889          36,755        35,837
DP16KD               4            4            100           101
``core_clk``         163.0 MHz    155.5 MHz
``rgmii_rxc``        180.9 MHz    194.3 MHz
``tx_clk``           183.7 MHz    166.8 MHz
===================  ===========  ===========  ============  ============

A slice loses 1,483 LUTs and 918 flip-flops and gains one block RAM, so the design loses
about 2,970 LUTs and 1,840 flip-flops for two block RAMs. The slice figures include the
statistics bank, which now uses the same module and lost a few flip-flops of its own with
it. Out of context the MAC bank (``nf_mac_counters``) takes 916 LUTs and 552 flip-flops and
reaches 159.3 MHz against the 133.3 MHz target, though its figures there are high because
the unused bits of its increment inputs are not constant. The ``tx_clk`` path, which the
change does not touch, moved with the placement as it has before.

Logic cells
~~~~~~~~~~~

The port was then measured with the synthesis steps of the whole design (``flow/synth.sh``,
carry chains of up to 12 bits in logic and every synchronous reset in logic) and packed out
of context by nextpnr-ecp5. Three kinds of waste were found and removed:

* The receive MAC kept a full word in a register of its own until the next byte showed
  it was not the last, copied it into the output register, and cleared the unused bytes
  of end words and the abort word in two 64-bit multiplexers. The full word now goes
  straight to the output register, and the port clears the bytes (see Receive path),
  where its output gate already spent one LUT a bit.
* The receive MAC wrote its partial word through an indexed part-select, which Yosys
  built as a multiplexer on every bit. It now uses one enable a byte.
* The transmitter kept a copy of the FCS with a byte multiplexer behind it, and two CRC
  steps, one over data and one over padding. One step now serves all three (see Transmit
  path). The top byte of the shift register is no longer cleared, because it is always
  loaded again before it is sent.

``TX_BYTES`` also takes its length from a count of whole words, since the byte count of the
words before the last is always a multiple of eight. Its low part in the slice's counter
bank was 17 bits, sized for a frame end of 2,047 bytes on every cycle. A frame takes a
cycle for each word, so 13 bits are enough (see Counters), which takes four bits of adder
and of read multiplexer off each port's counter.

===================  ===========  ===========
Logic cells          Before       After
===================  ===========  ===========
``nf_mac_rx``        333          162
``nf_mac_tx``        324          197
``nf_mac_port``      1,091        780
Port flip-flops      889          795
``nf_mac_counters``  886          856
===================  ===========  ===========

The ``nf_mac_counters`` figures are a slice's, with the unused bits of its increment inputs
tied to zero as in the slice.

Counted in LUT levels of the mapped netlist, the receive MAC alone went from 5 to 4 levels
and the transmitter alone stayed at 4. In the port the deepest path stays at 7 levels, in
the core domain. Below that depth ABC trades levels for area, so some receive paths of the
port went from 6 to 7 levels there. Place and route out of context was not run again for
this change, so the clock figures above are from before it.
