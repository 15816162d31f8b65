Host unit
=========

The host unit joins the USB bridge, the register decoder, the global registers, MDIO, the
watchdog and the reset controller. It spans four clock domains. The bridge's pin logic and
command decoder run on ``host_clk``, the decoder and every register on ``core_clk``, and the
watchdog and reset controller on ``wd_clk``. The behaviour seen at the pins and registers is
specified in :doc:`interface`, :doc:`clocks_resets` and :doc:`fail_to_wire`. This note
covers how the unit is built and what those documents leave to it.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Module
     - Clocks
     - Role
   * - ``nf_host``
     - all
     - unit top, instantiated once by the chip top
   * - ``nf_bridge``
     - host, core
     - byte protocol, register requests, injection and exception paths, bridge window
   * - ``nf_usb_port``
     - host
     - 245-style FIFO pins, receive skid buffer, transmit strobe
   * - ``nf_exc_fifo``
     - core, host
     - exception FIFO shared by both slices, published a whole frame at a time
   * - ``nf_reg_decode``
     - core
     - window decode, one request at a time, time-out
   * - ``nf_global_regs``
     - core
     - global window and the time base ``now``
   * - ``nf_mdio``
     - core
     - MDIO window and the clause 22 master
   * - ``nf_watchdog``
     - wd
     - relay drive, release causes and latches
   * - ``nf_clock_monitor``
     - wd
     - heartbeat watch, 32 ``wd_clk`` cycles
   * - ``nf_heartbeat``
     - any
     - free-running 9-bit counter whose bit 8 is the heartbeat
   * - ``nf_reset_ctrl``
     - wd and every domain
     - reset controller, instantiated by the chip top
   * - ``nf_slice_stats``
     - core
     - statistics window, instantiated once in each slice

The reset controller sits beside ``nf_host`` at the chip top, because every domain's reset
leaves it. The statistics sit in the slices, because their events come from there, and the
slice decoder routes the ``+0x7`` window to them. ``EXC_DROPS_A`` is answered by forwarding
the read to ``DROPS[14]`` of slice A (byte address 0x170038).

The unit uses four block RAMs of the eight in the budget: one for the exception FIFO, one
for the injection FIFO and one in each slice's statistics.

Bridge
------

Pins
~~~~

Every USB pin is registered in its I/O cell in both directions, as the timing budget of
:doc:`pins` assumes. The FIFO therefore sees ``usb_rd_n`` and ``usb_wr_n`` a cycle after the
bridge decides them, and the bridge sees ``usb_rxf_n`` and ``usb_txe_n`` a cycle late. The
activity LED is driven from the bridge's fabric copy of RD# and WR#, because an I/O register
can have no load but its pad.

- A byte counts as read when ``usb_rd_n`` was low in a cycle in which ``usb_rxf_n`` was low.
  Both are registered together, so no byte is lost or read twice.
- Read bytes enter an 8-byte skid buffer. Up to two bytes are in flight when the bridge
  raises ``usb_rd_n``, so reads stop while fewer than four places are free. ``usb_oe_n``
  goes low one cycle before ``usb_rd_n``, and the bus is left undriven for a cycle at each
  turn.
- A write holds ``usb_wr_n`` low for one cycle and reads the outcome from ``usb_txe_n`` in
  the next cycle before it sends anything else. A refused byte is sent again. Writes with
  ``usb_wr_n`` low in consecutive cycles could be accepted out of order when ``usb_txe_n``
  rises for a single cycle, so the bridge writes at most 30 MB/s.
- While a command byte waits in the FIFO, reads and writes take turns byte by byte, so a run
  of exception messages never holds off the next command.
- ``usb_siwu_n`` is pulsed low for one cycle after the last byte of each message has been
  accepted, when no further byte is waiting, so short answers leave without waiting for the
  FIFO's latency timer.

Up to three bytes of the next command may be taken into the skid buffer early. The host
must therefore send nothing after a reset command that holds the host domain until the
``84`` answer has arrived, because the reset empties the buffer.

Commands and answers
~~~~~~~~~~~~~~~~~~~~

The decoder reads a command byte and its argument bytes (7, 3, 3 and 2 for commands 01 to
04), acts, writes the answer and only then reads the next command byte.

- Every argument byte is written to a place of its own, the address bytes to one register
  and the data bytes to another, so nothing is shifted. These registers are not reset and
  serve as the register bundle together with a write flag. A register command flips the
  request toggle, and the answer is sent when the acknowledgment toggle returns. The four
  data bytes of a read answer are taken straight from the core's answer register, which
  stays unchanged until the next request.
- An injected frame is written to the injection FIFO as 36-bit entries: a header entry with
  the port, then four frame bytes to an entry, byte i in bits [8i+7:8i], with bit 34 marking
  the last entry and bits [33:32] its byte count less one. The answer waits for the slice's
  result. A length of 0 or above 1,518, or a port above 7, is refused at once and counted as
  a protocol error, and the frame's bytes are read and dropped.
- A core reset seen at any time while an injected frame is written or waits for its result
  makes the answer ``C3``. The bridge does not wait for a result that the reset has lost.
- The reset command flips its toggle with the 13-bit mask held. The answer is sent when the
  reset controller returns the toggle. A mask that holds the host domain waits until the
  exception message on the link has ended and its last byte has left for the FIFO chip, and
  no exception message starts from then until the answer, so the reset never cuts a
  message. The toggles and bundles of the host side are not
  reset, so after its own reset the decoder finds the command still open, waits for the
  release and answers ``84``.

Messages
~~~~~~~~

An arbiter gives the USB link to one whole message at a time: an answer or an exception
frame. An answer goes first when both are ready. An exception message is taken from the
head of the exception FIFO, whose header entry carries the port, the code and the length.

Exception FIFO
~~~~~~~~~~~~~~

Both slices share one FIFO of 512 entries of 36 bits, 2,048 bytes of frame data. A slice
that shows a first word is given the write side from the next cycle until its last word has
been taken, and the slices take turns when both wait, so their frames alternate. The other
slice sees ``exc_ready`` low and keeps its frame in its host queue meanwhile. A word of a
slice without the write side that is not a first word is taken and dropped. The USB link
drains 30 MB/s against 400 MB/s that the core can write, so one FIFO gives up no
throughput. It saves a block RAM and about 330 LUTs against one FIFO a slice. Note that a
slice which started a frame and never ended it would hold the write side until a core
reset. Egress always ends its frames, so this needs a fault in the slice.

A frame of 1,518 bytes takes 380 entries and a header, 381 in all, so the largest frame
always fits. The core side reserves the header entry at a frame's first word, writes the
words as two entries each (one for an end word of 4 bytes or fewer), writes the header with
the counted length after the last word, and then commits. The bridge sees only committed
frames. A frame longer than 1,518 bytes is dropped, and so is the unfinished frame when a
new first word arrives. A frame whose last word carries ``exc_abort`` (egress met a buffer
parity error) is dropped the same way, so the host never sees damaged bytes. The length before the last word is always a multiple of 8, so the
length check compares with constants (1,520 written, or 1,512 and an end word of 7 or 8
bytes) instead of adding, which keeps an adder off the path to ``exc_ready``.

A commit travels to the host side as a held bundle (the committed pointer and a toggle).
The read pointer returns as a Gray code. Because a commit moves the pointer by a whole frame,
a Gray code cannot carry it.

When a domain is reset, its side raises a request, and the far side acknowledges once it
has flushed. The host side flushes for a core reset only between messages, so a message
that has started always ends whole. The core side acknowledges only when no commit bundle
is in flight, so no stale commit can arrive after a flush. While either side flushes, the
core side holds ``exc_ready`` low. Egress then fills the host queue and drops further host
frames with ``DROP_EXCEPTION``, as :doc:`clocks_resets` requires.

Injection path
~~~~~~~~~~~~~~

The injection FIFO is an ``nf_async_fifo`` of 512 entries of 36 bits. One frame is in flight
at a time, so the FIFO is empty whenever a frame starts and 381 entries always fit. The core
side pairs entries into 64-bit words and drives the frame stream of the port's slice. Each
entry is written straight into its half of the output register while that register is free,
so there is no separate assembly register. A host reset in mid-frame, or a header where the
frame should go on, ends the frame with an extra end word that carries ``RXS_ABORT`` in
``inj_status``. The slice must then free the frame's cells and make no record.

Register decoder
----------------

The decoder takes one request at a time from the bridge and forwards it to one window. The
global, MDIO and bridge windows each have their own request. MAC and slice windows share one
request, ``reg_req``, which both slices see, and the decoder takes the answer only from the
slice that owns the address (ports 0 to 3 and window 0x10 to slice A, ports 4 to 7 and window
0x20 to slice B). Windows 0x18 to 0x1F, 0x28 to 0x2F and every other unlisted window are
answered at once with 0. A request that is not answered within 256 core cycles is closed
with 0. A late answer from a faulty unit is ignored unless it coincides with a later request
to the same window. Write answers carry 0.

Global registers
----------------

A read decodes the offset into a one-hot select in the cycle after the request and forms
the answer as an AND-OR of the registers in the next, so the window answers two cycles
after the request. This maps to fewer LUTs than a multiplexer on the offset.

The time base counts from ``TICK_PERIOD`` down to 1, ticks there and reloads the period,
so a new period starts at the next tick and ``NOW`` keeps its value. A count of 0 means
stopped. ``TICK_PERIOD`` of 0 is loaded at the next tick and stops the time base, and a later
non-zero value is loaded at once.

Writes to ``WATCHDOG`` and ``WATCHDOG_LIMIT`` travel to ``wd_clk`` as one held bundle. Re-arm
bits written while a bundle is in flight are collected and sent together. After a core
reset the register returns to 4,840 and is sent again, because the watchdog keeps its own
copy through a core reset.

``EXC_RATE_A`` and ``EXC_RATE_B`` are outputs, and a write pulses ``exc_rate_load`` for the
slice, which fills its bucket.

MDIO
----

One engine serves both buses, so one transaction runs at a time. A frame is 32 preamble
bits and 32 frame bits. The engine starts in the cycle of the ``MDIO_CMD`` write and shifts
only the frame bits, because the preamble is sent from the bit count. MDIO changes when MDC
falls and is sampled by the PHY when MDC rises, and read data is sampled on the rising edges
of bits 48 to 63. MDC is released (high) between transactions, and the other bus stays idle.
An ``MDIO_DIV`` of 0 acts as 1, and ``MDIO_CMD`` writes with op 00 or 11 are ignored.

Statistics
----------

Each slice has 30 counters of 32 bits. The high part of every counter is kept in one block
RAM and the low bits in a short counter of its own, 7 bits for the eight ``CT_*`` counters
and 5 bits for the others. A carry out of the low bits is held in a flag. A scan visits one
counter a cycle, 32 cycles a round, reads its RAM word, adds the held carry at bit 7 or 5
and writes the word back three cycles later. The RAM word's low bits therefore stay zero,
and the counter's value is the RAM word with the low bits filled in. The scan, the RAM and
the read path are ``nf_counter_bank``, which also holds each slice's MAC counters
(:doc:`mac`).

Between two visits a counter gains at most 32 from a one-bit event and at most 96 from the
connection engine's 2-bit increments, which arrive every cycle at most. That is less than
one wrap of 5 and 7 bits, so at most one carry is ever held and no event is lost at any
event rate. The RAM word is registered once before the adder, because the block RAM's output
is too slow to feed a 27-bit carry chain at 133 MHz.

A read waits for the scan to reach its counter and answers with the word being written back
and the low bits taken in the same cycle, at most 35 cycles after the request. The value
holds every event before the cycle in which the slot was read, which comes after the
request. ``DROPS[0]`` and offset 0x7C have no counter and read 0 the same way. Writes and
offsets above 0x7C are answered with 0 at once. After a core reset the first round writes
the held carries alone, because the RAM is not cleared.

The record-end event is ``end_valid`` with ``end_kind`` 0 (forwarded), 1 (to the host) or 2
(dropped, ``DROPS[end_reason]``). Kind 3 and reason 0 are not counted.

Watchdog
--------

The watchdog synchronizes its inputs with two flops each and latches the causes of
:doc:`fail_to_wire`. Decisions the other documents leave open:

- The clock causes are armed once both PLLs have locked and both heartbeats have been
  seen, so power-up latches nothing.
- A ``WATCHDOG_LIMIT`` of 0 turns both stall measures off.
- A port stalls when ``WATCHDOG_LIMIT`` cycles have passed without a progress toggle
  while its queue is busy. The ingress measure works the same way on the arbiter's waiting
  level and grant toggle.
- A ``WATCHDOG_LIMIT`` write that changes the value restarts all ten measures.

The measures do not count on their own. A shared 16-bit count of ``wd_clk`` cycles runs
freely, and each measure keeps a deadline that is set to the count plus the limit in every
cycle in which its level is idle or its toggle moves. The measure expires when the count
reaches its deadline, and a stall is reported from the next cycle while the level stays busy
without a move. This is exact to the cycle and takes a 16-bit compare for each measure in
place of a 16-bit counter and compare.

Reset controller
----------------

Each domain has a cause level and a 2-bit quiet count. A shared count marks every 16th
``wd_clk`` cycle. The request of a domain rises with any cause and falls once the cause has
been absent across two marks, that is for 16 to 32 cycles, its flushed input is high and its
order gate is open. The quiet time gives both the minimum reset time and the 2 µs of clock
activity that a receive domain must see, because 16 cycles last at least 5.5 µs.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Domain
     - Causes
     - Released after
   * - ``core_clk``
     - core PLL unlocked, no core heartbeat, mask bit 11
     - both PLLs have locked once
   * - SRAM A, SRAM B
     - core PLL unlocked, no core heartbeat, mask bit 9 or 10
     - the core is released
   * - ``tx_clk``
     - transmit PLL unlocked, no transmit heartbeat, mask bit 8
     - the core is released
   * - ``host_clk``
     - no host heartbeat, mask bit 12
     - the core is released
   * - ``rx_clk[p]``
     - port clock inactive (from the core), mask bit p
     - the core is released

The reset command asserts its domains for one cycle, and the quiet count then holds them.
The answer waits until each domain of the mask is released or is held only by a missing
clock, so a port without a PHY clock cannot hang the bridge. ``domain_flushed`` is an input
for each domain. Crossings built from ``nf_async_fifo``, ``nf_exc_fifo`` and the held
bundles above flush by themselves, so the chip top ties an input high unless a neighbour
needs the controller to wait.

``reset_request[7:0]`` go to the MACs, which synchronize them in their receive clocks. The
controller synchronizes the other resets itself. The power-up count of the watchdog domain
and the requests start from their configuration values, all asserted.

Ports
-----

``nf_host``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``host_clk``, ``core_clk``, ``wd_clk``, ``tx_clk``
     - in
     - 1 each
     - clocks
   * - ``host_rst``, ``core_rst``, ``wd_rst``
     - in
     - 1 each
     - domain resets from ``nf_reset_ctrl``
   * - ``host_hold``, ``core_hold``
     - in
     - 1 each
     - from ``nf_reset_ctrl``, close the exception FIFO (``core_clk``) and the injection
       FIFO (``host_clk``) before the far side's reset asserts
   * - ``usb_d``
     - inout
     - 8
     - FIFO data, driven only while writing
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1 each
     - FIFO flags
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1 each
     - FIFO strobes, high in reset
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - out
     - 1, 1, 22, 32
     - register request for MAC and slice windows, seen by both slices
   * - ``slice_ack``, ``slice_rdata``
     - in
     - 2, 2 x 32
     - answers of slice A and B
   * - ``now``
     - out
     - 16
     - time base
   * - ``exc_rate``, ``exc_rate_load``
     - out
     - 2 x 32, 2
     - token bucket settings of each slice, load pulse
   * - ``exc_valid``, ``exc_ready``, ``exc_data``, ``exc_sop``, ``exc_eop``, ``exc_bytes``
     - in, out
     - per slice
     - exception frame stream, format of the MAC stream
   * - ``exc_port``, ``exc_code``
     - in
     - 2 x 3, 2
     - global ingress port and exception code, valid with ``exc_sop``
   * - ``exc_abort``
     - in
     - 2
     - valid with ``exc_eop``, a buffer parity error hit the frame
   * - ``inj_valid``, ``inj_ready``
     - out, in
     - 2 each
     - injected frame stream, one valid per slice
   * - ``inj_data``, ``inj_sop``, ``inj_eop``, ``inj_bytes``, ``inj_status``, ``inj_port``
     - out
     - 64, 1, 1, 3, 4, 3
     - shared by both slices, ``inj_status[RXS_ABORT]`` on a cut frame
   * - ``inj_done``, ``inj_refused``
     - in
     - 2 each
     - one pulse a frame: a record was made, or the frame was refused
   * - ``core_pll_locked``, ``tx_pll_locked``
     - in
     - 1 each
     - PLL locks, asynchronous
   * - ``table_ready``, ``rx_clock_active``
     - in
     - 2, 8
     - core levels for ``STATUS``
   * - ``queue_busy``, ``ingress_waiting``
     - in
     - 8, 2
     - core levels for the watchdog
   * - ``tx_progress``, ``ingress_progress``
     - in
     - 8, 2
     - progress toggles, every 16 frames sent or records granted
   * - ``reset_toggle``, ``reset_mask``, ``reset_ack``
     - out, out, in
     - 1, 13, 1
     - reset command bundle to ``nf_reset_ctrl``
   * - ``host_heartbeat``, ``core_alive``, ``tx_alive``
     - out
     - 1 each
     - clock watch for ``nf_reset_ctrl``
   * - ``relay``
     - out
     - 4
     - relay drive, high holds a segment inline
   * - ``mdc_low``, ``mdio_low``, ``mdio_in``
     - out, out, in
     - 2 each
     - open-drain MDIO, 1 pulls the line low
   * - ``phy_reset_hold``
     - out
     - 8
     - 1 pulls the PHY's reset low
   * - ``lamp_test``, ``host_active``
     - out
     - 1 each
     - ``LED_CONTROL[0]``, and 70 ms of light after each USB strobe

``nf_reset_ctrl``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - ``wd_clk``
   * - ``wd_rst``
     - out
     - 1
     - watchdog domain reset, 16 cycles after configuration
   * - ``core_pll_locked``, ``tx_pll_locked``, ``host_heartbeat``
     - in
     - 1 each
     - asynchronous
   * - ``core_alive``, ``tx_alive``
     - in
     - 1 each
     - from ``nf_host``
   * - ``rx_clock_active``, ``domain_flushed``
     - in
     - 8, 13
     - asynchronous levels
   * - ``cmd_toggle``, ``cmd_mask``, ``cmd_ack``
     - in, in, out
     - 1, 13, 1
     - reset command bundle
   * - ``reset_request``
     - out
     - 13
     - [7:0] receive domains, 8 transmit, 9 and 10 SRAM, 11 core, 12 host
   * - ``core_clk``, ``host_clk``, ``tx_clk``, ``sram_clk``
     - in
     - 1 each
     - clocks of the synchronized resets
   * - ``core_rst``, ``host_rst``, ``tx_rst``, ``sram_rst``
     - out
     - 1, 1, 1, 2
     - resets released in their own clocks
   * - ``tx_hold``, ``sram_hold``, ``host_hold``
     - out
     - 1, 2, 1
     - ``core_clk``, the core's write ports into the domain closed
   * - ``core_hold``
     - out
     - 1
     - ``host_clk``, the injection FIFO's write port closed
   * - ``rx_core_hold``
     - in
     - 8
     - from the MAC ports, each receive FIFO's write port closed

``nf_slice_stats``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst``
     - in
     - 1 each
     - ``core_clk`` and its reset
   * - ``end_valid``, ``end_kind``, ``end_reason``
     - in
     - 1, 2, 4
     - record end at egress
   * - ``record``, ``injected``, ``l2_learned``, ``acl_match``, ``no_cell``
     - in
     - 1 each
     - single-cycle strobes
   * - ``conn_stat``
     - in
     - ``ct_stat_t``
     - connection engine increments
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - in, out
     - bus
     - the ``+0x7`` window of the slice, ``reg_req`` only for that window

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - Kind
     - Built as
   * - register request and answer
     - held bundle
     - host toggle with the write flag and the argument registers, core toggle with the
       32-bit answer register, which the host side reads byte by byte. Neither toggle is
       reset.
   * - injection entries
     - FIFO, block RAM
     - ``nf_async_fifo``, 512 x 36
   * - injection result
     - toggle
     - two ``nf_pulse_sync``, made and refused
   * - exception entries
     - FIFO, block RAM
     - one ``nf_exc_fifo`` for both slices, commit pointer as a held bundle, read pointer in
       Gray code
   * - bridge status
     - level
     - busy bit and the Gray-coded error count, two flops
   * - core and host in reset
     - level
     - each reset sampled by two flops on the far side
   * - reset command
     - held bundle
     - toggle and 13-bit mask, toggle back from ``wd_clk``
   * - watchdog register
     - held bundle, level
     - re-arm mask and limit to ``wd_clk``, 12 status bits to ``core_clk``
   * - relay enables, queue busy, ingress waiting, PLL locks
     - level
     - two flops in ``wd_clk``
   * - progress toggles, heartbeats
     - toggle
     - two flops and an edge compare in ``wd_clk``

Resources and timing
--------------------

Each of the three modules was synthesized with ``synth_ecp5`` and placed and routed out of
context with ``nextpnr-ecp5`` on seed 1, a third above each clock (``core_clk`` 133 MHz,
``host_clk`` 80 MHz). For the out-of-context run only, the ``usb_d`` tristate was turned
into logic, because there are no pads. Logic cells are nextpnr's ``TRELLIS_COMB`` count after
packing, which includes carry cells and the LUTs that packing adds for lone flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 24

   * - Module
     - Logic cells before
     - Logic cells after
     - Flip-flops after
     - Block RAMs after
     - Fmax after (before)
   * - ``nf_host``
     - 3,003
     - 2,206
     - 1,711
     - 2 (3)
     - ``core_clk`` 171 (142) MHz, ``host_clk`` 124 (108) MHz
   * - ``nf_reset_ctrl``
     - 344
     - 158
     - 154
     - 0
     - ``wd_clk`` 252 (269) MHz
   * - ``nf_slice_stats``, each of two
     - 1,184
     - 681
     - 459
     - 1 (0)
     - 164 (209) MHz
   * - unit
     - 5,715
     - 3,726
     - 2,783
     - 4 (3)
     -

The unit's share is 3,500 LUTs and 8 block RAMs. It now takes 3,726 cells, which is still
226 (6%) over the share. The block RAMs fit.

The changes by module are listed below with Yosys's cell count before packing (LUT4 cells
plus two for each carry cell), from a run with the hierarchy kept so that each module can
be seen. These figures are higher than the packed ones, because nothing is shared across
module boundaries.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Module
     - Before
     - After
     - Change
   * - ``nf_slice_stats``
     - 958
     - 550
     - counters in block RAM behind 5- and 7-bit low counters with a held carry, in place
       of 8-bit accumulators folded into LUT RAM
   * - ``nf_exc_fifo``
     - 738 (two)
     - 366 (one)
     - one FIFO shared by both slices, length check against constants
   * - ``nf_bridge``
     - 770
     - 695
     - argument bytes in fixed places used as the register bundle, answer bytes read from
       the answer register, injection halves written straight into the output register,
       and the write-side arbiter of the shared FIFO added
   * - ``nf_global_regs``
     - 669
     - 429
     - read data from a registered one-hot select, time base without a subtractor
   * - ``nf_watchdog``
     - 572
     - 279
     - deadlines against a shared time count in place of ten 16-bit counters
   * - ``nf_mdio``
     - 188
     - 177
     - no command copy, preamble from the bit count
   * - ``nf_reset_ctrl``
     - 282
     - 148
     - shared 16-cycle mark and 2-bit quiet counts in place of 13 counters

The rest of ``nf_host`` (decoder 233, injection FIFO 97, USB pins 66, heartbeats and
monitors 65, the unit top 57) is unchanged. Further cuts that we see, in order of size:

- the global read multiplexer, still about 190 cells for eleven registers
- the decoder's answer multiplexer, which could become an OR of the local windows, because
  each of them drives zero outside its answer cycle
- the 16-bit deadline compares of the watchdog, about 110 cells.

Verification
------------

The unit testbench ``tb/unit/host/tb_host.sv`` runs ``nf_host`` with ``nf_reset_ctrl`` and
two ``nf_slice_stats`` behind slice register stubs, and drives everything through the USB
pins with a model of the 245-style FIFO. ``make -C tb/unit host-ci`` builds it with Verilator
and runs it. The build takes about a minute on two cores, and the run 4 s for 7 ms of
simulated time. It stops with a non-zero status at the first 20 failures, at a time-out of
40 ms, or at the end when any check has failed. It covers:

- register reads and writes through the byte protocol, the global, MDIO, bridge, MAC and
  slice windows, unlisted and unmapped addresses, the 256-cycle time-out, protocol errors
  and refused USB writes
- the time base at a written period, and ``TICK_PERIOD`` of 0
- an MDIO write frame and an MDIO read from a PHY model
- exception frames from both slices, their alternation, frames of 1,518 bytes, dropped
  frames of 1,519, 1,520 and 1,530 bytes, aborted frames with end words of 3 and 8 bytes,
  and a stray word outside a frame
- injected frames of 1 to 1,518 bytes with and without slice back-pressure, and the ``C3``
  answers for a refusal by the slice, a port above 7 and a length above 1,518
- every statistics counter of both slices, exact after 2,520 cycles with every input active
  in every cycle and after random events, with each read during traffic checked to lie
  between the counts at its request and at its answer
- the reset command for each of the 13 domains alone, each held for at least 16 ``wd_clk``
  cycles and followed by an access, the statistics counting from the first cycle after a core
  reset, a register access waiting in the bridge and sent by the first core edge after the
  release, the next command shown to the bridge in the first cycle after its own release,
  and a port without its clock answered without waiting
- relay releases on a stalled port at the default limit (4,843 ``wd_clk`` cycles from the
  stall), on a stalled port and a stalled ingress at a written limit, on core PLL unlock,
  transmit PLL unlock, a stopped transmit clock and a stopped core clock, each latched until
  the host re-arms, with a monitor that fails if a relay goes inline for a single cycle while
  its cause is present
- a stopped transmit clock with busy queues, released after 14 µs, and still released 8,000
  cycles after link-down has emptied the queues and the host has re-armed
- relay outputs low while the watchdog domain is in reset and during a core reset
- a host reset that asserts while the exception FIFO takes a frame word every cycle, and
  eight core resets by PLL unlock during injected frames of 1,518 bytes, with checks that
  the exception FIFO takes no word while ``host_rst`` is high and the injection FIFO no
  entry while ``core_rst`` is high
- a core reset with one receive side's hold held low, which must assert one to three
  ``wd_clk`` cycles after its request, and a host reset with the core clock stopped, which
  must assert within three.

The testbench was seen to fail on a copy of the RTL with the engine counters' low part cut
to 6 bits, and on a copy whose re-arm cleared a release while its cause was present.

Not covered: a reset in the middle of an exception message, a counter
wrapping at 2^32, the ``exc_rate_load`` pulse and the host activity LED, and a four-state
run. The first access after a reset of a receive, transmit or SRAM domain lies in those
domains' own units. Here only the controller's reset requests are checked.
