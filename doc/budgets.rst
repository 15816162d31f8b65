Budgets
=======

This note derives the rates, latencies and resources that the architecture rests on. A
minimum frame occupies 84 bytes of wire time (7 bytes of preamble, the start delimiter, 64
bytes of frame and a 12-byte gap), which is 672 ns at 1 Gb/s. All figures below are for
minimum frames unless a row says otherwise, because they are the worst case for every
per-frame cost.

Frame rate
----------

One port carries 10^9 / 672 = 1,488,095 frames a second and a slice of four ports
5,952,381. At 100 MHz a slice therefore has 100 / 5.952 = 16.8 core cycles a frame. Every
slot accepts a record at least every 8 cycles, which leaves a factor of 2.1.

The datapath moves 64 bits a core cycle, 6.4 Gb/s, against 4 Gb/s of traffic a slice in
each direction.

Packet buffer
-------------

A stored frame of L bytes takes w = ceil(L / 8) data words and c cells (one up to 104 bytes,
then one more per 120 bytes, see :doc:`datapath`). Per frame the write port carries the data
words, c - 1 link words, two frame words, one update of the queue tail and one free, and the
read port carries two frame words, the data words, c - 1 link words for the transmit walk and
c allocations. Four ports deliver a frame every 0.2 x (L + 24) core cycles.

=================  ======  =====  ===========  ===========  ===============  ============
Stored bytes L     w       c      Writes       Reads        Cycles a frame   Port load
=================  ======  =====  ===========  ===========  ===============  ============
60                 8       1      12           11           16.8             71%, 65%
105                14      2      19           19           25.8             74%, 74%
1,518              190     13     206          217          308.4            67%, 70%
=================  ======  =====  ===========  ===========  ===============  ============

A frame of 105 bytes, just over one cell, is the worst case over all lengths at 74% on both
ports. Host injection at the bridge's full 60 MB/s adds at most 11% to the write port.

The buffer is 8,192 x 72 bits = 589,824 bits, exactly 32 block RAMs of 18,432 bits. The
links and the free list live in the cells' own link words, so no 33rd RAM is needed.

Connection table and SRAM
-------------------------

The SRAM pair is 2^20 words of 72 bits. A way spans 2^19 words and holds 104,857 entries of
five words (524,285 words), so the table has 209,714 entries of 40 bytes. At 64K connections
a slice its load is 65,536 / 209,714 = 31%.

A frame costs at most 10 beats: 4 to read both candidates' key words, 3 to read the hit's
state words, and 3 to write back key word 1 and two state words (an insert writes all 5
words instead of the last 3 reads and 3 writes, 4 + 5 = 9 beats). The engine adds at most 4
displacement beats after each record's command, so a record costs at most 14 beats.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Beats a second
     - Share of 133.33 M
   * - lookups and closing commands, 10 x 5.952 M
     - 59.5 M
     - 45%
   * - displacement, 4 x 5.952 M
     - 23.8 M
     - 18%
   * - total demand
     - 83.3 M
     - 62%
   * - budget at 70% bus efficiency
     - 93.3 M
     -

The demand uses 89% of the 70% budget. The controller also leaves the bus idle for one beat
at every change of direction, which the SRAM interface budget needs (:doc:`pins`). A record
turns the bus at most six times, when the state reads of a later record split its close's
writes, and four times otherwise, so the bus is busy for up to 83.3 + 35.7 = 119 M cycles a
second (89% of its cycles), or 107 M (80%) with four turns. The useful beats stay within the
70% figure and the busy cycles fit the bus, but the busy cycles exceed the 70% figure, which
:doc:`pins` lists as open. The background sweep uses only cycles that are left idle, so it
never competes with records. Invalidating the table after an SRAM-domain reset takes 209,714
writes, 1.57 ms at 133.33 MHz.

The 16 credits cover about 1.2 us from lookup issue to close at one record every 168 ns (7
lookups) plus a burst of five records at once, 12 in all.

Latency
-------

The requirement is that egress starts within 3 us of a frame's last byte whenever its port
is idle. We measure from the last FCS byte on ``rgmii_rxd`` to the first preamble nibble on
``rgmii_txd``. The worst case for an idle egress port is a record that finds the four other
sources of its slice (three ports and the injection path) granted just ahead of it. The
engine then serves four records of up to 20 bus cycles before it reaches this one.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Step
     - Clock
     - Cycles
     - ns
   * - FCS check, last word written into the receive FIFO
     - rx
     - 4
     - 32
   * - receive FIFO pointer synchronization and read
     - core
     - 4
     - 40
   * - last word stored, record released by the parser
     - core
     - 2
     - 20
   * - arbiter and dispatcher, lookup issued
     - core
     - 4
     - 40
   * - command FIFO into the SRAM domain
     - SRAM
     - 4
     - 30
   * - engine busy with four earlier records of up to 20 bus cycles
     - SRAM
     - 80
     - 600
   * - own lookup (idle beat, 4 key beats, 11 cycles from grant to read data, compare,
       idle beat, 3 state beats, 11 cycles)
     - SRAM
     - 32
     - 240
   * - response of 6 beats and FIFO into the core
     - SRAM, core
     - 6 + 3
     - 75
   * - firewall and balancer
     - core
     - 6
     - 60
   * - L2 switch
     - core
     - 4
     - 40
   * - egress queueing
     - core
     - 4
     - 40
   * - scheduler reads frame words and first data words into the transmit FIFO
     - core
     - 8
     - 80
   * - transmit FIFO synchronization, start threshold, first preamble nibble
     - tx
     - 6
     - 48
   * - total
     -
     -
     - 1,345

The classifier runs while the lookup is in flight. It adds nothing as long as its latency
stays under the 945 ns from lookup issue to response, and its 32 cycles do. The estimate
leaves 1.7 us of margin, so the testbench checks the requirement itself and not this
table.

Clock offset
------------

The PHY receive clocks and the oscillator can each be 100 ppm off, so a port can receive 200
ppm faster than its transmitter sends. With 12-byte gaps the transmitter then falls behind by
1,488,095 x 200 x 10^-6 = 298 frames a second. With all four receive clocks of a slice fast
and the shared transmit clock slow, a slice gains 1,190 frames a second, each in a cell of its
own, and the 512 cells would fill in 512 / 1,190 = 0.43 s.

While a queue is above its high-water mark its transmitter uses an 11-byte gap. A frame then
takes 83 bytes of wire time, which gains 84 / 83 - 1 = 1.2%, or 12,048 ppm, 60 times the
worst offset. A queue therefore drains as soon as it passes its mark and stays within a few
cells of ``HIGH_WATER``. With the reset values, 64 cells of high-water mark and a cap of 128,
the four queues of a slice hold about 260 cells in the worst case and never reach a cap. Under
the 200 ppm offset only 1.7% of the frames use the short gap.

A port whose queue stands at its mark is not idle, so the 3 us limit does not apply to it.
Its standing delay is ``HIGH_WATER`` frames, 43 us for 64 minimum frames. A host that cares
about that delay can lower the mark.

The caps sum to the 512 cells, so a port that fills its queue (for example with host
injection beyond line rate) leaves at least 384 cells to the others. The cap keeps its
drops on its own traffic, where without it the drops would fall on whichever frame met an
empty free list.

Logic and memory
----------------

The per-unit figures are those of the requirements, except the classifier, whose
double-banked tables take 21 block RAMs for five fields (:doc:`classifier`).

.. list-table::
   :header-rows: 1
   :widths: 40 8 13 13 13 13

   * - Unit
     - Count
     - LUTs each
     - LUTs
     - RAMs each
     - RAMs
   * - RGMII MAC, FIFOs, counters
     - 8
     - 2,000
     - 16,000
     - 2
     - 16
   * - parser and field extractor
     - 8
     - 1,100
     - 8,800
     - 0
     - 0
   * - packet buffer, queues
     - 2
     - 1,500
     - 3,000
     - 32
     - 64
   * - dispatcher, flow lookup, SRAM controller
     - 2
     - 3,000
     - 6,000
     - 8
     - 16
   * - classifier
     - 2
     - 3,000
     - 6,000
     - 21
     - 42
   * - firewall and balancer
     - 2
     - 3,500
     - 7,000
     - 4
     - 8
   * - L2 switch, egress
     - 2
     - 1,800
     - 3,600
     - 8
     - 16
   * - host bridge, registers, statistics, MDIO, watchdog
     - 1
     - 3,500
     - 3,500
     - 8
     - 8
   * - total
     -
     -
     - 53,900
     -
     - 170
   * - LFE5U-85F
     -
     -
     - 83,640
     -
     - 208

Logic use is 64% of the device. Block RAM use is 170 of 208 (82%), against 152 (73%) with
the requirements' figure of 12 RAMs a classifier. The six-field classifier takes 23 RAMs, 174
in all. The sixth field may add at most a tenth to its unit, that is 300 LUTs and 2 RAMs of
21, and :doc:`classifier` derives how it stays inside.

Global clocks
-------------

The device has 16 global clock networks.

==================================  =====
Clock                               Nets
==================================  =====
``rx_clk[0]`` to ``rx_clk[7]``      8
``tx_clk``                          1
``sram_clk``                        1
``core_clk``                        1
``host_clk``                        1
``wd_clk``                          1
``clk_25m`` to the second PLL       1
``core_rst``, ``tx_rst``            2
total                               16
==================================  =====

``clk_25m`` reaches one PLL through its dedicated input and the other through the primary
network (:doc:`pins`), which takes the fourteenth net. The two widest resets take the last
two (:doc:`clocks_resets`), so no primary net is left for another clock or reset.
