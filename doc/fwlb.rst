Firewall-balancer and L2 switch units
=====================================

This note describes how ``nf_fwlb`` and ``nf_l2`` implement the rules of :doc:`firewall`,
:doc:`conn_engine` and :doc:`frames`. Both are record-bus slots of one slice in ``core_clk``
and take one record at a time.

Firewall-balancer pipeline
--------------------------

``nf_fwlb`` works on one record from acceptance to its decision, in seven steps. A record
is accepted only together with its engine response when ``desc.lookup_open`` is set, so the
response and the record can never drift apart.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - A
     - record view registered (stage enables, key kind, UDP flag, pure SYN, path successor),
       field equalities of the key against the 15 recent writes, sequence end, server eligibility and the mask above the round-robin cursor
   * - B
     - newest place that matches in the record's mode, all five expiry sums, first eligible
       server of each group of eight
   * - C
     - place read from LUT RAM and judged against the arrival, answer registered, first
       eligible group and the reload decision
   * - D
     - first TCP stage, read of the server or service address and control word
   * - E
     - second TCP stage, which also gives the final state words of a record that the
       firewall does not check, read of the server MAC address, balancer outcome for each of
       the three cases that the TCP verdict can still select
   * - F
     - drop reason, close operation and rewrite flags registered
   * - G
     - closing command, place contents and metadata registered, round-robin state written

The place is written from the close register in the cycle after step G. The next record is
accepted at the end of that cycle, so its search in step A already sees the place. A record
with a lookup therefore takes 8 cycles, which is the slot rate that the record bus allows. A
record without a lookup passes step A, where its path successor is registered, and leaves
from step G, so it takes 3 cycles.

Each step is enabled by its own state, so a stall in step G (output or close not taken)
holds every register. Host accesses to the tables are served only in the idle state or while
step G waits, and record acceptance waits for them. Every value that step G uses was
registered in an earlier step, so a host write always falls between two records.

Every decision input is a register by the time it is used. The record view is decoded once
in step A and the round-robin reload decision is registered in step C. Step E works out the
balancer's outcome three times, for a record that the firewall does not check, for an
accepted insert and for an accepted write-back, so step F only selects by the TCP verdict.
Step G selects the expiry from five sums instead of adding the timeout itself. Steps A to E
pick the five timeouts in turn into one register, and steps B to F add each to the arrival,
so a single adder makes all five sums. The TCP stages pass the state words of a record that
the firewall does not check, or clear them for a fresh balancer entry, so their registers
hold the close words of every record. Their inputs are held until the record leaves, so the
stages keep no copies of them, and step G reads their outputs in place.

The modular compares (``seq_after`` and the expiry test) test the operands for equality
beside the subtraction, because a zero test on the difference would sit at the end of the
carry chain. Two of the four sequence compares take that inequality from the equalities of
``ack`` and the segment end with both ends, which the handshake checks need anyway.

The lookup key is not rebuilt from the metadata. The unit observes the dispatcher's accepted
lookups (``lookup_valid``, ``lookup_ready``, ``lookup``) and keeps them in a 16-entry FIFO
of 115 bits in four block RAMs. The head entry is read every cycle into a register, and an
accepted record takes that register, so no step sees the RAM's clock-to-output. The register
is one cycle old, which is safe because accepts are at least three cycles apart and a
lookup's record reaches this slot at least two cycles after the lookup (the classifier lies
between them). An assertion checks both conditions in simulation, and the unit testbench
offers a record no earlier than that. The server index of a direct or reverse key is
not part of ``ct_lookup_t``, so the dispatcher drives it on ``lookup_server`` beside each
lookup (see `Slice wiring`_). We chose this over a second key selection in this unit because
a parallel match of 64 server endpoints costs about 4,000 LUTs.

Recent-write memory
-------------------

The memory holds 15 places in a shift register, newest first. Each place keeps the identity
of the entry it wrote (key word 0 and key word 1 bits 63:21, 107 bits) and its writer's tag
in flops, and a written bit that a cancel leaves clear. The rest of the entry (``addr_b``,
key word 1 bits 47:0, words 2 and 3, word 4 bits 27:0) sits in a 16 x 236 LUT RAM addressed
by the writer's tag. Tags are unique within any 16 consecutive lookups, so the RAM slot of a
place is never reused while the place is searched. ``addr_a`` and ``port_a`` are equal in
every match mode, so they are taken from the record's own key. The same holds for an answer of
the engine, so key word 0 bits 63:32 and key word 1 bits 63:48 of every hit come from
``key``.

The search takes three cycles:

- Step A compares every place with the key and registers seven field equalities a place
  (``addr_a``, ``addr_b``, ``port_a``, ``port_b``, the two protocol nibbles, and the segment
  together with the written bit) and the kind test of the record's match mode. The
  difference of each pair of bits is a wire with the ``keep`` attribute, so it maps onto
  exactly one LUT. Without that cut abc9 spreads the 15 compares over about 230 more LUTs at
  the same depth.
- Step B combines them in the record's match mode and registers whether any place matches
  and the tag of the lowest matching position. The unit keeps its own register of the mode
  beside the places, because the shared one in ``key`` lies too far away.
- Step C reads the place from the LUT RAM and judges its valid bit and expiry against the
  record's arrival. A place that matches but is expired or invalid is a miss, whatever the
  engine answered.

Places only move in the idle cycle before a record is taken, so they are stable over the
whole search.

A write-back whose entry came from a place sets ``from_record`` and names the place's tag in
``source_tag``. ``table_reset`` clears every written bit, and a record whose response has
``lost`` set pushes no place.

Closing commands
----------------

Every record with ``lookup_open`` produces exactly one close in step G, in record order,
including records that arrived dropped, records that skip both stages and records whose
response was lost. The close register is held until ``close_ready``. The core-side port of
the engine takes a close at most every 7 cycles (one header beat and five word beats), which
is inside the 8-cycle record period. Insert commands carry a mask of 5'b11111, write-backs
word 1 plus the state words of :doc:`firewall`, and cancels a mask of zero. The engine writes
nothing for a cancel, so its words are left as the insert path makes them.

A response with ``lost`` set drops the record with ``DROP_LOOKUP`` even when an earlier slot
has already given it another reason. The reference model drops such a record at the
dispatcher before any slot acts, so this keeps ``DROPS[r]`` equal to the model.

``ct_hit`` pulses once for every record whose answer is a hit, from the recent writes or from
the engine. It is the source of ``CT_HITS``.

Tables and round robin
----------------------

Timeouts are flops, and so are three bits of each server: enabled, UDP, and ready (enabled
with a weight above zero), which the host write of the control word sets together. Service
and server words live in two block RAMs of 256 x 32 bits. Entry e (servers 0 to 63, services
64 to 79) holds two words in each RAM, so one read in step D gives address and control, and
one in step E the MAC address. ``WRR_STATE`` is a 16 x 14 LUT RAM.

The pool mask of the eligibility vector comes straight from the block RAMs, whose second
words of a service are the two pool halves. While the unit is idle and no host access runs,
both RAMs are read at the service of ``head_key``, so the mask of the record just accepted is
on the RAM outputs in step A. Its path to the eligibility register is the RAM's
clock-to-output and one LUT. A host access holds records back, so it never meets this read.

The round-robin search is split into three steps to keep each below a few LUT levels. The
eligibility vector and the mask of positions above the cursor are registered first. The mask
is built from two 3-bit decodes of the cursor, because a magnitude compare for each of the 64
positions maps onto 64 short carry chains. The first eligible server of each group of eight,
above the cursor and in all, follows. The last step picks the first group and registers
whether the cursor must move. The cursor and count are written in step G only when the
balancer really assigns a server, so a record dropped later leaves them alone.

For host reads, the block RAM output is registered before the read-data select, because the
RAM's clock-to-output (4.1 ns) leaves too little of the 7.5 ns cycle for the select behind
it. A read is therefore acknowledged two cycles after it is served. A timeout is read through
the register of the picked timeout, which no record step drives while a host access runs.

Slice wiring
------------

Only the dispatcher's ports change. ``nf_fwlb`` and ``nf_l2`` keep their ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Direction
     - Width
     - Connection in ``nf_slice``
   * - ``nf_dispatcher``
     - ``lookup_server``
     - output, new
     - 6
     - ``nf_fwlb.lookup_server``
   * - ``nf_fwlb``
     - ``lookup_server``
     - input
     - 6
     - ``nf_dispatcher.lookup_server``
   * - ``nf_fwlb``
     - ``ct_hit``
     - output
     - 1
     - ``hits`` field of the statistics increment, in place of the engine's ``stat_inc.hits``

``lookup_server`` is valid with every lookup, that is whenever ``lookup_valid`` is high, and
holds its value until the next lookup. For a forward direct key it is the lowest server whose
enabled endpoint equals the frame's destination, and for a reverse key the lowest server whose
endpoint equals the frame's source. It is zero for service and canonical keys. The dispatcher
finds the lowest index by keeping, in each of its eight comparison cycles, the lowest memory
that matched (memory r holds servers 8r to 8r + 7) and the lower of that and the earlier result.
This costs the dispatcher 124 LUTs and 36 flip-flops (2,031 to 2,155 LUTs), and it still
reaches 140.8 MHz out of context with ``flow/ooc_unit.sh``.

The engine's own hit flag is speculative for keys that the recent writes hold, so it must
not reach ``CT_HITS``. The slice takes the ``hits`` field of ``ct_stat_t`` from ``ct_hit``
and every other field from the connection unit.

L2 table
--------

The 2,048 entries are 512 sets of four ways. A set is one 215-bit word, so the table takes
six block RAMs in 512 x 36 mode.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 214
     - set epoch
   * - 213:212
     - replacement pointer
   * - 53 w + 52 .. 53 w
     - way w: valid, static, epoch, local segment, side, MAC address

A flush toggles the unit's epoch at a record boundary. A non-static entry of the other epoch
counts as absent, and a set of the other epoch has its pointer at 0. Every write of a set
stores it normalized to the current epoch. A sweep then normalizes all 512 sets in the idle
cycles between records, five cycles a set, and ``L2_CTRL[1]`` reads 1 until it ends. A flush
written while the sweep runs is held and applied when the sweep ends, so the host should poll
``L2_CTRL[1]`` before a second flush.

A record with next stage 4 takes six cycles: destination set address, source set address,
destination compare, source compare with the victim choice, and the learning write with the
output. The RAM output is registered once before any compare, because the block RAM's
clock-to-output leaves too little of the cycle. A record that the switch does not act on
passes after one register stage. An ``L2_CMD`` write takes the same read, compare and write
path between records. After a core reset the unit writes all 512 sets to zero before it
accepts a record.

The set indexes are hashed as the record or host command is taken, and the address compared
with a set is loaded into its own register one step ahead, so the table address and the
compare see only registers. Learning, host commands and the sweep share one set register
and one update. The found ways are updated in place (the side for learning, valid, side,
static and epoch for a host command), or else a new entry takes the victim way. The set
register is cleared by reset, so the clear after reset writes through the same path.

Resources and timing
--------------------

Both units were synthesized with ``synth_ecp5`` and placed and routed out of context at
133.33 MHz, a third above ``core_clk``, on nextpnr seeds 1, 2 and 3, and once more with
``flow/ooc_unit.sh``, which leaves the seed to nextpnr. LUTs count LUT4 cells and two per
carry cell, and LUT RAM blocks come on top. The seeded runs and the flow script run the
same synthesis commands, yet their LUT counts differ by about 1.4%, so the figure after the
changes is given as a range.

.. list-table::
   :header-rows: 1

   * - Unit
     - Version
     - LUTs
     - Flip-flops
     - LUT RAM blocks
     - Block RAMs
     - Fmax, seed 1 / 2 / 3 / flow
   * - ``nf_fwlb``
     - before
     - 6,615
     - 5,223
     - 108
     - 2
     - flow only, 107.2 MHz
   * - ``nf_fwlb``
     - after
     - 5,178 to 5,249
     - 5,270
     - 108
     - 2
     - 136.8 / 143.0 / 147.8 / 149.3 MHz
   * - ``nf_fwlb``
     - lookup FIFO in block RAM, flow only
     - 5,159
     - 5,274
     - 79
     - 6
     - flow only, 135.0 MHz
   * - ``nf_l2``
     - before
     - 2,030
     - 1,864
     - 0
     - 6
     - flow only, 115.9 MHz
   * - ``nf_l2``
     - after
     - 1,592 to 1,604
     - 1,940
     - 0
     - 6
     - 157.4 / 158.7 / 154.7 / 153.6 MHz

The slowest path of ``nf_fwlb`` on seed 1 runs from the field equalities of the recent writes
through the mode select and the newest match into ``found_tag`` (7.31 ns). That of ``nf_l2``
runs from the block RAM output into the ``row`` register (6.35 ns, of which 4.10 ns is the
RAM's clock-to-output).

The budget in the requirements is 3,500 LUTs and 4 RAMs for the firewall and balancer of a
slice, and 1,800 LUTs and 8 RAMs for the L2 switch with egress. ``nf_l2`` is inside its share.
``nf_fwlb`` exceeds its LUT share by about half and stays a missed target (see
`LUT budget of nf_fwlb`_).

Timing run record
-----------------

The first run of ``nf_fwlb`` closed at 107.2 MHz. Its slowest path (9.3 ns, 7.5 ns of it
routing) ran from the record's protocol field through the UDP test, the round-robin reload and
the balancer decision into ``result_shared``. We registered the record view in step A and the
reload decision in step C, which gave 125.1 MHz and 5,487 LUTs. The limit was then the
15-place compare, 8.0 ns from ``key`` through seven LUT levels into ``match_reg``.

The following changes each answered the slowest path of the run before.

.. list-table::
   :header-rows: 1

   * - Change
     - Slowest path before it
     - LUTs after
     - Fmax after, seed 1 / 2
   * - field equalities registered in step A, place read moved to step C
     - ``key`` to ``match_reg``, 8.0 ns
     - 5,222
     - 128.9 / 128.5 MHz
   * - equality beside the subtraction in ``seq_after`` and the expiry test, RAM word
       registered before the host read select
     - ``s_own`` through ``seq_after`` to ``new_side_a``, 7.76 ns, and ``table_a`` output
       (4.10 ns clock-to-output) to ``reg_rdata``, 7.78 ns
     - 5,521
     - 138.0 / 143.6 MHz
   * - round-robin mask from two decodes, four TCP end equalities instead of six
     - none failing, LUTs only
     - 5,231
     - 137.3 / 137.4 MHz
   * - balancer outcome worked out in step E, expiry sums in step B
     - ``firewall`` through ``wrr_ok`` to ``result_side_a``, 7.64 ns, and the expiry add of
       step G, 7.46 ns
     - 5,260
     - 140.2 / 133.26 MHz, seed 2 failing
   * - the recent-write memory keeps its own copy of the match mode
     - ``key`` mode bits through the match select into ``found``, 7.50 ns
     - 5,178
     - 136.8 / 143.0 MHz

Two attempts were taken back. Registering three or four combined terms a place instead of
eight field equalities shortened the mode select, but it grew the recent-write memory from
about 1,650 to between 1,923 and 2,242 LUT4 cells, because synthesis duplicated the shared
equality trees into each term. It gained no margin either (133.99 MHz and 130.89 MHz on
seed 1).

``nf_l2`` first closed at 115.9 MHz, from the host command registers through the MAC select
of the compare into the filter flag (8.6 ns). Registering the compared address and the three
set indexes gave 151.0 to 156.6 MHz on the three seeds. Merging the learning, host and sweep
updates into one then removed the 215-bit write select and 390 LUTs, at the same speed.

LUT budget of nf_fwlb
---------------------

The cost of ``nf_fwlb`` by module, synthesized without flattening, is below.

.. list-table::
   :header-rows: 1

   * - Part
     - LUTs
     - Flip-flops
     - LUT RAM blocks
   * - recent writes (``nf_fwlb_recent``)
     - 1,688
     - 1,807
     - 59
   * - TCP stages (``nf_fwlb_tcp``)
     - 1,219
     - 490
     - 0
   * - tables and round robin (``nf_fwlb_tables``)
     - 1,064
     - 834
     - 20
   * - decision, close, metadata and key FIFO (``nf_fwlb``)
     - 1,517
     - 2,139
     - 29

The sum (5,488) is above the flattened count, because flattening lets synthesis merge logic
across the module boundaries.

We did not time-multiplex the 15-place compare. A comparator that takes k places a cycle
must select each place out of 15, and on this fabric that select costs about as much as the
comparators it saves. From flops it is a 15:1 multiplexer for each of 107 bits, and from LUT
RAM it is one more 16 x 107 copy (27 blocks of three slices each) for every comparator.
Fitting 15 places into the 8-cycle slot needs k = 3 or 4 with the search started before the
record arrives, so the place that the previous record writes must be compared once more at
acceptance. We estimate the net saving at 200 to 300 slices, against a new dependence of the
record rate on how early the dispatcher opens the next lookup, so we left the compare
parallel.

Area pass
---------

We measured ``nf_fwlb`` in packed logic cells (``TRELLIS_COMB``, which counts LUT4 cells, two
per carry cell and the cells that LUT RAM occupies) with the synthesis steps of the whole
design and a pack out of context. Each step passed lint, the unit testbench and the top-level
testbench. The module figures above and the Fmax figures of `Resources and timing`_ are from
before these steps, and place and route was not run after them.

.. list-table::
   :header-rows: 1

   * - Step
     - Logic cells
     - Flip-flops
     - LUT RAM blocks
   * - before
     - 5,482
     - 5,274
     - 79
   * - recent-write compare from kept two-bit differences
     - 5,227
     - 5,274
     - 79
   * - TCP stages without input copies and with the final words of every record, cancel words
       left free, key halves of a hit read from ``key``
     - 4,772
     - 4,763
     - 79
   * - ready bit for each server, pool mask from the block RAMs, one expiry adder, one carry
       for SYN and FIN, kind test of the recent writes in their first cycle
     - 4,415
     - 4,774
     - 63

- abc9 spreads every wide equality over about a third more LUTs than its tree of two-bit
  differences needs. Wires with the ``keep`` attribute restore the tree at the same depth.
- A cancel used to carry zero words. Its mask is still zero, and the engine uses no word of
  a cancel.
- No path gained a LUT level. The eligibility register now follows the block RAM's
  clock-to-output and one LUT, and the expiry adder and the host read of a timeout follow a
  register of the picked timeout. Both paths must be checked in the next place and route.

Packed alone, the recent writes take 1,638 logic cells, the TCP stages 924 and the tables
925, against 1,891, 981 and 1,098 before. The unit stays about a quarter above its estimate
of 3,500 LUTs. The ten ``nf_fwlb`` mutants of ``tb/unit/fwlb/mutate.sh`` were run again after
the last step, and all ten were caught.

Verification
------------

The testbench of ``nf_fwlb`` runs the unit against ``FwlbSlice`` of the reference model with
a behavioural engine that answers from a lagging copy of the table, and checks every answer,
close and output record. It measures the longest interval between accepted records while
the input is offered without a break and every output is ready, and fails above 8 cycles.
It also sends one flow just before and just after an SRAM-domain restart, so that a place
written before the restart is searched after it. ``nf_l2`` runs against the model's L2 switch
with flushes and host commands. The dispatcher's test compares ``lookup_server`` with the
model's key selection for every lookup.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``nf_fwlb``, 200 batches
     - 0 failures, 42,959 records, 40,709 closes, 40,658 answers checked, longest interval
       8 cycles over 10,517 acceptances at full rate
   * - ``nf_l2``, 400,000 records
     - 0 failures, 65,313 filtered, 128,630 learned, 123 flushes, 1,529 host commands
   * - dispatcher, 4,000 frames, seed 21
     - 8,000 records equal to the model, among them 248 direct and 367 reverse keys
   * - planted faults
     - 17 of 17 caught

Each planted fault is a one-line change in a copy of the RTL: the newest place searched
last, 14 places, expiry ignored, written bit ignored, cursor order, cursor group, pure-SYN
test, ``seq_after`` on equal operands, initiator ends swapped, acceptance delayed after a
push, replacement pointer, filter on any side, source compared late, host set index, highest
server, server order ignored and the static bit on learned entries.

Not run: the units inside the slice and the top-level testbench, and a full-device place and
route.
