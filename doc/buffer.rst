Packet buffer and egress
========================

Each slice has one packet buffer unit (``nf_buffer_unit``). It stores the frames of the
slice's four receive streams and of host injection, joins each frame with its parser
result, grants the records to the slot chain, ends every record in the egress slot, and
streams the queued frames to the four transmitters and the host. The rules it implements
are those of :doc:`datapath` and :doc:`frames`. This note gives the structure as built and
the choices that those documents leave open.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Role
   * - ``nf_buffer``
     - the RAM, byte parity, the write arbiter and the read arbiter
   * - ``nf_cell_alloc``
     - free list, cell cache, free-list build after reset, and the walker that finds the
       last cell of a dropped frame
   * - ``nf_write_engine``
     - one writer for the five frame streams (four ports and injection), with a one-word
       stage for each and their frame contexts in distributed RAM
   * - ``nf_ingress_arbiter``
     - joins parser and writer results per port, round robin over five sources, stamps
       ``desc.arrival``
   * - ``nf_egress_slot``
     - last slot: queue, host queue under the token bucket, or drop
   * - ``nf_egress_reader``
     - one read sequencer for the four port queues and the host queue, which reads each
       frame's cells, frees them and feeds the output FIFOs, and the four port output FIFOs
       in one shared block RAM
   * - ``nf_egress_fifo``
     - the host queue's output FIFO, 16 words in LUT RAM
   * - ``nf_rewrite``
     - address, port and checksum rewrite on the read returns, shared by the four ports
   * - ``nf_buffer_regs``
     - the +0x60000 register window
   * - ``nf_buffer_pkg``
     - read tags, frame word fields and the cell count of a length

RAM and its ports
-----------------

The RAM is 8,192 words of 72 bits in 32 DP16KD blocks, each in its 2,048 x 9 mode. A block
holds one byte lane of a quarter of the address space, so lane i is data byte i with its
even parity bit, and a write can carry a byte strobe at no cost. The RAM is used as one
write port and one read port.

The write port has three writers in fixed priority: the egress slot, the free list and the
frame writer. The slot and the free list request straight from their state registers, so
the frame writer's grant is a short decode of flip-flops. The slot is granted in the cycle
it asks, and a record never waits for its writes. The frame writer absorbs the wait in its
stages and the MACs' receive FIFOs.

The read port has three requesters: the free list, the walker and the egress read
sequencer. The sequencer is served first, so its step never depends on a grant. After a
cycle in which it kept another requester waiting it yields for one cycle (``rd_yield``),
and the free list and the walker are served in that order. Each of those two waits for
its own return before it reads again, so the sequencer loses at most two cycles in six. A read
returns four cycles after its grant, tagged with the requester, the queue and a kind (link,
frame word 0 or 1, data, peek).

Each quarter of the address space (eight blocks) is read into a register of its own. The
blocks of a quarter that the read does not address clear their output latch with their own
synchronous reset, so the four registers are simply ORed ahead of the parity check, and no
quarter multiplexer is needed. The block RAM's clock-to-output delay is 4.3 ns, which
leaves no room for logic in the same cycle at 133 MHz.

A write granted in cycle t is in the RAM for a read granted in cycle t + 1 or later. A read
granted in the same cycle as a write to the same word sees undefined data, and no unit
depends on it. The RAM is marked ``no_rw_check`` for that reason, so Yosys adds no bypass
logic for the collision.

Bandwidth
~~~~~~~~~

Per frame of L stored bytes, w = ceil(L / 8) data words and c cells, the ports carry:

- writes: w data words, c - 1 links, frame words 0 and 1, the destination MAC address
  (a strobed write into data word 0), the tail link and one free, so w + c + 4;
- reads: frame words 0 and 1, w data words, c - 1 links, c allocations, and one peek for a
  rewritten frame, so w + 2c + 1 (+ 1).

=================  ===  ==  ==============  ======  ======  ===========  ===========
Stored bytes L     w    c   Cycles a frame  Writes  Reads   Write load   Read load
=================  ===  ==  ==============  ======  ======  ===========  ===========
60                 8    1   16.8            13      11-12   77%          65-71%
105                14   2   25.8            20      19-20   78%          74-78%
1,518              190  13  308.4           207     217     67%          70%
=================  ===  ==  ==============  ======  ======  ===========  ===========

Cycles a frame is the slice's share of the 100 MHz core clock at line rate on four ports,
from :doc:`budgets`. The link write for a frame's first cell is free, the last cell's link
word is never read, and an egress port frees a whole frame with one write.

Cells and frame words
---------------------

Cell c holds words 16c to 16c + 15. Word 0 is the link word, [8:0] the next cell of the
frame or of the free list. Its other bits are never read, and the frame writer leaves the
staged data word in them. The frame's data starts at word 3 of its first cell and word 1
of later cells. The egress slot writes words 1 and 2 of the first cell, and the
destination MAC address into bytes 0 to 5 of word 3, when it queues the frame.

.. list-table:: Frame word 0
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - [8:0]
     - first cell of the next frame in the queue
   * - [9]
     - next frame valid
   * - [13:10]
     - cells of this frame
   * - [26:16]
     - length in bytes
   * - [27]
     - rewrite, set when ``meta.rewrite`` is set and the class is TCP or UDP
   * - [28]
     - VLAN tagged, the IPv4 header starts at byte 18
   * - [29]
     - UDP
   * - [30]
     - host queue: exception code
   * - [34:32]
     - host queue: global ingress port
   * - [63:32]
     - port queues: ``meta.src_ip``

Frame word 1 holds ``meta.dst_ip`` in [63:32], ``meta.src_port`` in [31:16] and
``meta.dst_port`` in [15:0]. Linking a frame behind the queue's tail writes bytes 0 and 1 of
the tail's frame word 0 with a strobe, so the slot keeps each tail's first cell and cell
count, in LUT RAM, to write them back.

We store both rewritten sides because the metadata does not say which side the balancer
changed. Egress writes all four address halves and both ports, as the reference model does,
and a word that did not change is written with its own value. The destination MAC address
goes into the frame itself, which frees frame word 1 for the second side.

Free list
---------

The free list is a stack of cell chains threaded through the link words. Freeing a chain
from its first to its last cell writes the last cell's link with the old head, and taking a
cell reads the head's link. The allocator keeps up to eight cells in a cache, whose first
cell sits in a register (``cell_valid``, ``cached_cell``), so the frame writer takes a cell
in the cycle it needs one and the next is loaded behind it. ``FREE_CELLS`` counts the
list, the cache and that register. The empty flag (``none_free``) is registered, so a frame
can be refused in the cycle in which a cell comes back. After a
core reset the allocator writes the 512 link words, which takes 512 cycles, and the writers
accept nothing until it has finished.

A frame dropped at egress is freed by the walker, which follows c - 1 links to its last
cell. The read sequencer and the frame writer know the last cell and free directly.

Receive side
------------

One frame writer serves the four receive streams and injection. Each source has a stage of
one word, which takes a word from the stream only while it is empty, and the writer runs a
three-stage pipeline:

- pick: a source with a staged word is chosen round robin, skipping the sources in the two
  later stages;
- context: the source's frame context (current and first cell, cell count, word index,
  length, drop flags) is read from distributed RAM with its staged word, and a start of
  frame clears the context;
- execute: one step, which is at most one buffer write, and the context is written back.

A step writes one data word. When the current cell is full it takes a cell from the cache
instead: for the first cell of a frame it also writes the word (at word 3), and for a later
cell it writes the link of the previous cell and leaves the word staged for the source's
next step. A step that is refused the write port, needs a cell while the cache refills, or
must free a chain while the last free request waits, leaves the context and the word as
they were, and the source is picked again. Because a source is skipped while it is in the
pipeline, every step reads the state that the source's last step left. A stage empties with
the step that stores its word, and ``in_ready`` comes from the registered stage alone, so
one source is served at most once in four cycles, 1.6 Gb/s against its 1 Gb/s. The writer
takes up to one word a cycle over all sources.

When no cell is cached and the list is empty, the frame is dropped whole: the cells taken so
far are freed, the rest of the frame is discarded, and ``rx_no_cell`` and ``count_no_cell``
pulse at its end.

A frame that the MAC closed itself, after a lost receive clock, a receive-domain reset or a
start of frame inside a frame, ends with an abort word marked by ``rx_cut``. The writer
does not store that word, frees the cells that the frame holds and reports it as not
stored, so it makes no record. ``rx_no_cell`` does not pulse for it, because the MAC counts
it in ``RX_ABORT``, and this holds for a refused frame that is then cut too.

The ingress join holds one parser result and one writer result per port. The parser must
deliver exactly one result for every frame end it sees on the stream. A source takes no word
from its stream from the end of a frame until the join has granted or discarded that
frame's result. Without this stop a one-word frame behind a frame that waits for its grant
would end at once, and its parser result would overwrite the one that waits. The stop lasts
until the record is granted, which at line rate is a few cycles and at most the 32 cycles
that :doc:`mac` allows for. Because of this stop the parser's own output registers stay
unchanged until the grant, so the join keeps only the writer result and a valid flag per
port and reads the parser result in place. An assertion in the arbiter fails if a parser
result arrives while the previous one of its port still waits. A result pair with
``stored`` clear is discarded. The writer
reports every frame end on one result bus (``done`` per source, with a shared first cell,
length and ``stored``).

The arbiter registers its round-robin choice, and registers it once more as a one-hot
select, because the select fans out to every bit of the record. It grants one record in four
cycles at best. The output register loads in the cycle after the grant, straight from the
parser results and join registers of the five sources. None of them can change
before then, because a granted port takes its next word in the cycle after the grant at the
earliest, and its parser result trails that word by four cycles. An assertion fails if a
parser result arrives while its port is selected. The record still leaves two cycles after
the grant.

The parser leaves the fields that a class does not use as captured, so each field group
(MAC addresses, VLAN ID, addresses and protocol, source port, destination port, TCP
sideband) has a select of its own. It is loaded with the grant from the result's
``frame_class`` and, for the MAC addresses, from the writer's length. A group's select is
three wires, which pick port 0 (000), 1 (010), 2 (101) or 3 (111), or zero (100), so that a
bit maps to two LUT4s. The first LUT picks port 0 or 1, or passes the middle wire as a
constant, and the second picks port 2 or 3 with that constant. A one-hot AND-OR of four
ports and zero takes three LUT4s a bit. The fields outside the groups and the injected
record keep the AND-OR.

Five offer registers that copied their source and cleared otherwise did this job before.
Synthesized alone with the whole-design steps and packed:

=====================================  ===========  ==========
Arbiter                                Logic cells  Flip-flops
=====================================  ===========  ==========
five offer registers                   2,169        2,231
AND-OR select in place                 1,235        597
with the field-group selects           1,267        625
selects as three-wire codes            1,058        619
=====================================  ===========  ==========

Alone, the arbiter selects every field of its four meta inputs. In the whole design the
fields that the parser leaves at zero fall away.

The injection stream has the frame stream format plus ``inj_port``, valid with the first
word. ``inj_answer`` pulses when the frame became a record (``inj_accepted``) or was refused
for want of a cell.

Egress slot
-----------

The slot takes one record at a time in a fixed sequence of steps. The record's fields are
registered first, the queue's room (``QUEUE_CAP`` or 32 minus the depth) and its link state
are registered in the next cycle, and the decision follows from a single compare. A
forwarded record takes seven cycles, a host record eight and a dropped record four, plus
any wait for the walker.

- A record with a drop reason, or any stage other than 5 or 6, is freed and counted once.
  Stage 7 without a reason counts as ``DROP_POLICY`` and stages 0 to 4 as ``DROP_CONFIG``.
- Stage 5 goes to queue ``out_port[1:0]``. It is dropped with ``DROP_QUEUE_CAP`` when the
  port's link-up or transmit-enable input is low, or when the queue depth plus the frame's
  cells would pass ``QUEUE_CAP``.
- Stage 6 is dropped with ``DROP_EXCEPTION`` before the bucket when the host queue would
  pass 32 cells. Otherwise the bucket refills by rate x ticks since its last record,
  saturated at 2^16, caps at the depth and gives one token or drops with
  ``DROP_EXCEPTION``. ``exc_rate_load`` fills the bucket to its depth. The exception code
  is ``meta.acl_host``, which the classifier sets for a host action of a rule or of
  ``ACL_DEFAULT``.

The product rate x ticks is built one hexadecimal digit of ticks a cycle, most significant
first, by adding a multiple of the rate from a 16-entry table in LUT RAM to the running sum
shifted by four bits. Each step is one adder and a saturation at 2^16. A running sum of 2^12
or more saturates whatever is added, so the step adds only the low 12 bits and saturates on
that flag or the adder's carry out. The four steps run while the record passes its queue
checks and frame word 0. The table is filled in 16
cycles after reset and after every ``exc_rate_load``, and a host record waits for it.

Queueing uses a hold protocol. The slot raises ``hold`` for the queue, writes the frame
words, and looks at the queue's ``empty`` output through a register. Under ``hold`` the flag
settles two cycles after the decision, and the link step comes at least four cycles after
it. An empty queue
takes the frame as its head directly. Otherwise the tail's frame word 0 is linked. The push
then counts the frame into the queue. The queue starts no frame while ``hold`` is high, so
its head and the tail link are never read half written.

Egress queues
-------------

One read sequencer serves the four port queues and the host queue. Each queue's state is
the sequence step, head, first and current cell, word index, words and cells left, the
frame's size and link results, and the output credits. The fields that only the step writes
(first and current cell, word index, words and cells left, flags) sit in a LUT RAM that the
step writes back whole. Frame word 0's size and rewrite flag and the last link sit in LUT
RAMs written by the returns. The head, the counts and the flags that pushes and returns set
stay in registers. The sequencer runs three stages. In the
first it picks one queue that has work, round robin, skipping the queues in the two later
stages. In the second it copies that queue's state into the service registers, and in the
third it serves it with one step, which is at most one read. Every copy therefore holds the
state left by the queue's last step, and one queue is served at most once in three cycles.
A port needs a read every 6.4 cycles at line rate. Returns and pushes that arrive after the
copy only add work or room, and a step writes back only the fields that it owns, so a late
frame word 0 or link is never overwritten. A step in a cycle in which the read port yields
does nothing, and the queue is picked again later.

Every frame, cell and credit count of a queue takes one adder, fed with the signed change of
the cycle, and so does the host output FIFO's word count. The host queue's frame and cell
counts are six bits wide, because the slot admits at most ``HOST_CAP`` (32) cells to it.

A queue's frame starts with a read of frame word 0, then frame word 1, a wait for frame
word 0 to return, and the data words in order. It reads a cell's link word before that
cell's data, so the next cell is known when the cell ends. Data reads are issued only
against free places in the queue's 16-word output FIFO. With the last data read the frame's
cells are handed to a free register, which pushes them to the free list as one chain, and
the depth drops by the frame's cell count in the next cycle.

While link-up or transmit enable is low, a queue frees each frame at its head without
reading its data, walking the links of multi-cell frames. A frame already started is sent
to its end. ``busy`` is high while the queue holds cells with link and transmitter on,
``tx_gap_short`` while the depth is above ``HIGH_WATER``, and ``progress`` flips every 16
frames handed to the MAC.

A parity error on any word read for a frame sets the abort status on its last word.

Output FIFOs
~~~~~~~~~~~~

Every queue has an output FIFO of 16 words, which its credits track. The host queue's FIFO
is an ``nf_egress_fifo`` in LUT RAM. The four port FIFOs share one block RAM of 64 words of 70
bits (two DP16KD), 16 words a port, and each port has an output register that drives its
transmit stream.

The RAM's read port serves the ports in turn, one a cycle. At its turn a port is read if it
has a word in the RAM and its output register is empty. The word goes from the RAM's read
register straight into the output register, because the block RAM's output delay leaves no
room for logic at 133 MHz. It is valid there from the second cycle after the turn, so a port
moves at most one word in four cycles, 1.6 times its line rate. A queue is served once in
three cycles, so a busy port's FIFO fills and its credits then pace the queue.

Each port has a five-bit fill and drain pointer, and the port holds a word in the RAM while
the two differ. A word that has left the output register returns its credit, so the RAM
words and the output register together never exceed 16 words. The reader writes a place in the RAM only
after the word it held has been read, and reads a place only from the cycle after its
write, so a read and a write of the same word never meet. The RAM is marked ``no_rw_check``
for that reason, and Yosys adds no bypass logic.

A word reaches its port two to five cycles later than it did from the LUT RAM FIFOs, which
could be read in the cycle after the write. In the unit testbench the line-rate phase went
from 13.0 to 13.1 cycles a frame, and the longest wait from a frame's last word into the
unit to its first word out at an idle port stayed at 68 cycles.

Rewrite
-------

``nf_rewrite`` sits on the read returns and keeps a context per queue. It writes the four
address halves and both ports, and patches the IPv4 header checksum and the TCP or UDP
checksum with equation 3 of RFC 1624 over all of them. With ~m = -m modulo 0xFFFF the new
checksum is HC + sum(m + ~m') modulo 0xFFFF. The unit keeps that sum as a plain 20-bit
integer per frame and folds it once at the checksum word, where 0xFFFF becomes 0. A UDP
checksum of 0 stays 0, and a new UDP checksum of 0 is sent as 0xFFFF.

The IPv4 checksum lies in data word 3, ahead of the last address half in data word 4. The
queue therefore reads data word 4 once more before word 3 (a peek), whose address halves
enter the sum without producing output. The TCP or UDP checksum always follows the ports.
The IPv4 header length is taken from data word 1 or 2. The returns are registered once
more at the unit's input, because they come from the far side of the buffer and fan out to
every queue's context. The pipeline has eight stages, and
the whole per-queue context (flags, word count, rewrite values, halfword indexes and sums)
sits in distributed RAM. A queue's returns start with frame word 0, which sets its context,
so the RAM needs no reset. The first fold of the sum is
registered, and the last stage decides the special values from it: the first fold is at
most 0x1001E, so the second fold is 0xFFFF only for a first fold of 0xFFFF and zero only
for a first fold of zero. Each lane's role (old value,
address half or port) is decoded and registered one stage ahead of the new value and its
term, so the halfword compares and the term adders are timed apart.

Every lane chooses its new value from three, because the header layout fixes what a lane
can hold. The source port starts at an odd halfword, so it lies in lane 1 or 3 and the
destination port in lane 0 or 2. With the address halves numbered 0 to 3 from the high half
of ``src_ip`` to the low half of ``dst_ip``, lane k holds half (k + 3) mod 4 in an untagged
frame and half (k + 1) mod 4 in a tagged one. Both candidates of a lane sit at the same
place in frame words 0 and 1, so each lane keeps its own address half in a LUT RAM a queue,
written from whichever frame word the tag selects.

Interfaces
----------

Beyond the record bus and the frame streams of :doc:`datapath`, the unit has these ports.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Port
     - Dir
     - Meaning
   * - ``rx_cut[3:0]``
     - in
     - with ``rx_eop``, the MAC closed the frame itself (``rx_cut`` of ``nf_mac_port``), so
       the frame makes no record
   * - ``parse_valid``, ``parse_meta``, ``parse_tcp``, ``parse_status``
     - in
     - one result per frame and port
   * - ``rx_no_cell[3:0]``
     - out
     - pulse to the MAC's ``RX_NO_CELL``
   * - ``host_valid``, ``host_ready``, ``host_data``, ``host_sop``, ``host_eop``, ``host_bytes``
     - out, in
     - exception frames as a word stream
   * - ``host_port``, ``host_code``, ``host_length``
     - out
     - global ingress port, exception code and length, valid with every word
   * - ``host_abort``
     - out
     - with ``host_eop``, a parity error hit the frame
   * - ``link_up[3:0]``, ``tx_enable[3:0]``
     - in
     - ``CONFIG[2]`` and ``CONFIG[1]`` of each port's MAC, from its ``link_up`` and
       ``tx_enable`` outputs
   * - ``exc_rate``, ``exc_rate_load``
     - in
     - the slice's ``EXC_RATE`` register and a pulse when it is written
   * - ``count_record``, ``count_injected``, ``count_forwarded``, ``count_to_host``,
       ``count_drop``, ``drop_reason``, ``count_no_cell``
     - out
     - one-cycle strobes for the slice statistics
   * - ``queue_busy[3:0]``, ``tx_progress[3:0]``, ``ingress_waiting``, ``ingress_progress``
     - out
     - levels and toggles for the watchdog

Results
-------

The smoke testbench in ``tb/unit/buffer`` drives the unit with frames on all four ports,
injected frames and host frames, loops the record bus back to the egress slot, and checks
every byte sent against the reference model's parse and egress code (``buffer_ref.cpp``
calls ``parse.cpp`` and ``egress.cpp`` through DPI). It is the designer's own test of the
unit, not an independent testbench written from the specification. It runs with
``make -C tb/unit buffer-ci`` in about 40 seconds, builds under ``build/unit-buffer``, and
exits non-zero on any error, a missing ``PASS`` line or a time-out.

Its last run passed with 464 frames forwarded, 6 to the host and 40 dropped, and
``FREE_CELLS`` back at 512 after drops, cut frames, a link-down flush and a phase that ran
out of cells.

- 100 rewritten TCP and UDP frames, tagged and untagged, with IPv4 options up to 16 bytes,
  some with a wrong header checksum and some with a UDP checksum of 0, matched the model
  byte for byte.
- 240 frames of 60 bytes on four ports, offered faster than line rate, passed in 13.6 cycles
  a frame against the 16.8 of line rate (14.1 before the changes below, 13.0 before the
  port FIFOs moved to block RAM, 13.1 before the one-word stages). No record waited
  more than 3 cycles at the egress slot.
- From the last word into the unit to the first word out took at most 72 cycles (0.72 µs)
  for a frame whose port was idle, in every phase in which the testbench does not hold the
  records itself. The limit checked is 300 cycles. It was 68 cycles with the two-word
  staging FIFOs, because the testbench offers words faster than a port delivers them and a
  source now takes one word in four cycles instead of three.
- Host frames carried exception code 1 exactly when ``meta.acl_host`` was set, including a
  host action from ``ACL_DEFAULT`` with ``acl_result`` zero.
- Injected frames of 1 to 7 bytes, driven with noise in the bytes past their end, were sent
  with their own bytes, and each record's ``dst_mac`` held those bytes and zeros beyond.
- The egress slot, the injection port and the receive ports were never ready during reset.
- Eight frames cut by the MAC, of one cell and of four, made no record, returned their
  cells and did not count as refused.
- With the records held for 400 cycles, a one-word frame behind a 200-byte frame on every
  port left both records intact.
- The driven parser results carry random values in every field that the class does not use,
  MAC addresses of the one-word frames included, and every record had those fields zero
  and no TCP sideband.
- After a link-down with 30 cells queued, the queue was empty within 432 cycles of the
  transmitter starting again.

The latency check over all phases and the cell count after cut frames were seen to fail on
a copy of the design whose writer never frees a cut frame's cells (492 free cells, and a
latency limit lowered to 50 cycles for the run).

Parity abort, reset in mid-traffic, token-bucket saturation and the watchdog outputs were
not exercised.

Synthesis and timing
~~~~~~~~~~~~~~~~~~~~

Each run below was synthesized and placed out of context the way ``flow/ooc_unit.sh`` does
it (``synth_ecp5`` after the fabric stand-ins, ``nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context``, the clock constrained to 133.33 MHz), with an explicit seed.
The first row is the unit as it stood before this work, run the same way. Logic cells are
nextpnr's ``TRELLIS_COMB`` count, which includes the cells taken by distributed RAM. Each
run was started from the worst path of the run before.

.. list-table::
   :header-rows: 1
   :widths: 44 11 11 34

   * - Change
     - Logic cells
     - Fmax (MHz)
     - Worst path after it
   * - starting point
     - 7,076
     - 113.3
     - rewrite checksum folds into the output word
   * - first checksum fold registered
     - 7,063
     - 111.6
     - read sequencer copy through the write arbiter and the slot's link request into the
       write address
   * - one shared frame writer, write port of three writers in fixed priority
     - 6,469
     - 109.3
     - writer's execute step into the staging registers' enables
   * - slot link request from a registered empty flag, sequencer first on the read port
     - 6,364
     - 111.6
     - cell cache refill through the writer's step into the staging registers
   * - staging as a two-word FIFO with a read pointer, start of frame applied in the context
       stage, empty list flag registered
     - 6,372
     - 114.6
     - read sequencer pick into the copy registers
   * - read sequencer pick registered (three stages)
     - 6,311
     - 127.7 (seed 2: 123.6)
     - slot token-bucket table read through the adder and the saturation compare
   * - saturation from the adder's carry out
     - 6,287
     - 132.1 (seed 2: 130.9)
     - block RAM output through the quarter multiplexer
   * - one register a quarter, quarter chosen after it
     - 6,550
     - 120.1
     - read return tag through the rewrite's context decode, mostly routing
   * - returns registered at the rewrite's input
     - 6,509
     - 124.1 (seed 2: 128.9)
     - rewrite lane decode, the checksum's halfword index formed with an adder before the
       compare
   * - checksum and destination port halfword indexes kept per queue
     - 6,548
     - 133.3 (seeds 2 and 3: 124.5 and 126.2)
     - read sequencer step through the word index into the queue's registers
   * - the same sources by ``flow/ooc_unit.sh``, default seed
     - 6,544
     - 130.8
     - read sequencer serve register into the served queue's flush and pending state
   * - port output FIFOs in one block RAM, default seed
     - 6,160
     - 116.0
     - egress slot state through the write port's priority, the frame writer's commit and
       the free list's refill into the ingress arbiter's pick enable, 6.79 ns of its 8.62 ns
       in routing

The unit does not meet the out-of-context target. The last run reaches 133.30 MHz on seed
1, against the 133.33 MHz that the flow constrains, so nextpnr reports it as failing by
2 ps. Its worst path is the read sequencer's serve step: from the copied word index through
the next-state logic and the queue select into the registers of the served queue (7.50 ns,
about half of it routing). The fix keeps the fields that only the step writes (first and
current cell, word index, word and cell counts, flags) in distributed RAM written once a
step, so the step no longer fans out to five sets of registers. It was later made for area
(see Logic cells), and its timing has not been measured. The same netlist reaches only 124.5 and 126.2 MHz on seeds 2 and 3,
so the seed 1 figure is a favourable placement and the design is about 7% short of the
target on a typical seed.

The shared frame writer removed about 600 logic cells and both of the writer paths, and
the write arbiter has left the worst paths. The logic count is still far above its budget.
The staging FIFOs, the quarter registers and the per-queue copies added flip-flops, and
the read sequencer, the ingress arbiter's record merge and the rewrite are unchanged in
structure.

The port output FIFOs moved from four FIFOs in LUT RAM (72 ``TRELLIS_DPR16X4``) to the
shared block RAM of two DP16KD. Out of context that took 384 logic cells and 72 LUT RAMs off
and added 289 flip-flops, most of them the four output registers.

========================  ==========  ==========
Figure                    Before      After
========================  ==========  ==========
LUT4                      4,646       4,694
CCU2C                     370         370
LUTs                      5,386       5,434
Logic cells               6,544       6,160
Flip-flops                7,849       8,138
``TRELLIS_DPR16X4``       146         74
DP16KD                    32          34
Fmax                      130.8 MHz   116.0 MHz
========================  ==========  ==========

The frequency fell by 15 MHz, and the write port's priority path, which the shared writer
had taken out of the worst paths, is the worst path again. It passes through none of the
changed logic and is mostly routing. The new output FIFOs move the placement, and this unit
has spread by 9 MHz across seeds before. ``nf_egress_reader`` placed alone reaches
134.75 MHz, and its worst path is the read sequencer's step again, so the output FIFOs are
not the limit. Only the default seed was run, so how much of the loss is placement is not
known.

::

  Info:   clk-to-q  0.40  0.40 Source slot.state_TRELLIS_FF_Q_1.Q
  Info:    routing  1.88  2.27 Net buffer.next_wdata_LUT4_Z_10_C_LUT4_Z_B_LUT4_Z_B[2] (13,12) -> (45,9)
  Info: 1.84 ns logic, 6.79 ns routing
  ERROR: Max frequency for clock 'clk': 115.98 MHz (FAIL at 133.33 MHz)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Result
     - Budget
     - Status
   * - block RAMs
     - 34 DP16KD
     - 32
     - not met, two more for 72 LUT RAMs
   * - logic cells (LUT4, carry and distributed RAM)
     - 6,160
     - about 2,500
     - not met
   * - maximum frequency, out of context, default seed
     - 116.0 MHz
     - 133.33 MHz
     - not met

The budget counts the requirements' 1,500 LUTs of the buffer and queues, plus the part of
the 1,800 LUTs of the L2 switch and egress unit that the switch leaves, which we take as
1,000.

Logic cells
~~~~~~~~~~~

We count logic cells for the area work the way the whole design is built: each module is
synthesized alone with the steps of ``flow/synth.sh`` (adders of up to 12 bits in logic,
every synchronous reset in logic) and packed by nextpnr out of context. The figure is
``TRELLIS_COMB``. ``nf_buffer`` alone keeps its default of seven writers and seven readers,
so its count is above its share of the unit.

.. list-table::
   :header-rows: 1
   :widths: 52 20 14 14

   * - Change
     - Module
     - Before
     - After
   * - buffer RAM without collision logic, quarters ORed after the block RAM reset
     - ``nf_buffer``
     - 1,213
     - 732
   * -
     - ``nf_buffer_unit``
     - 7,514
     - 7,068
   * - rewrite lanes choosing from three values, halfword indexes in LUT RAM, second fold
       on five bits
     - ``nf_rewrite``
     - 1,476
     - 1,150
   * - one adder a queue count, host counts on six bits, port FIFO levels from pointers
     - ``nf_egress_reader``
     - 1,457
     - 1,352
   * - link words keep the staged data bits
     - ``nf_write_engine``
     - 841
     - 785
   * - queue tails in LUT RAM
     - ``nf_egress_slot``
     - 686
     - 678
   * -
     - ``nf_buffer_unit``
     - 7,068
     - 6,668
   * - one-word stages in the frame writer
     - ``nf_write_engine``
     - 785
     - 466
   * - read sequencer fields with a single writer in LUT RAM
     - ``nf_egress_reader``
     - 1,352
     - 1,238
   * - rewrite context in LUT RAM
     - ``nf_rewrite``
     - 1,150
     - 1,094
   * -
     - ``nf_buffer_unit``
     - 6,668
     - 6,183
   * - credits and the host FIFO count with one adder each
     - ``nf_egress_reader``
     - 1,238
     - 1,199
   * -
     - ``nf_buffer_unit``
     - 6,183
     - 6,131

Yosys kept the RAM's read port in read-first order against the write port and emulated it
with a bypass register and compare, which no unit needs. The quarter multiplexer gave way to
a four-input OR, since the blocks of an unaddressed quarter output zero.

The rewrite's lane multiplexers had seven inputs, one for each address half and port, where
the layout leaves three. Its halfword indexes were registers a queue with three adders each,
and the second checksum fold was a 16-bit carry chain for a carry that stops at bit 4.

The frame writer's two-word staging FIFOs put a ten-input multiplexer on each of the 69 bits
of the staged word, about 480 logic cells. With one word a source it has five inputs. The
cost is the source rate, which falls from one word in three cycles to one in four, still
1.6 times a port's line rate. In the unit testbench, which offers words faster than a port
delivers them, the line-rate phase went from 13.1 to 13.6 cycles a frame and the longest
wait at an idle port from 68 to 70 cycles. At line rate the words of a port come 6.4 cycles
apart, so a word normally finds its stage empty.

The read sequencer and the rewrite kept each queue's fields in registers behind five-way
multiplexers. Fields with a single writer now sit in LUT RAM, read by the copy stage or by
the returned queue, and none of them needs a reset because each frame writes them before
they are read.

Only the logic cells above were measured. None of these changes has been placed or timed,
in or out of context, so the frequency figures earlier in this section predate them. We
expect no path to get longer: the writer's staged word passes a five-way multiplexer instead
of a ten-way one, the buffer's read data an OR instead of a multiplexer, and each LUT RAM
read replaces a multiplexer of registers. The one new path is the block RAM reset, a
two-bit compare of the registered read address. The top-level testbench passed all 59 CI
tests after each change, the unit testbench passed, and the four-state run passed on the
last sources (286 pins, no unknown output after the last reset release).
