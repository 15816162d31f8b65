Connection engine
=================

Each slice has one connection engine and one SRAM controller in the ``sram_clk``
domain (133.33 MHz), and a core-side port in the ``core_clk`` domain. The engine
keeps the slice's connection table in a pair of 1M x 36 pipelined NoBL SRAMs run
as one 72-bit bus (64 data bits, 8 SECDED check bits). The dispatcher opens a
lookup for a record, the firewall-balancer closes it in record order with a
write-back, an insert or a cancel, and the engine applies the closes in that
order. Lookups are speculative reads. The rules below make every forwarding
decision depend only on record order, so the reference model reproduces the
engine without knowing its timing.

We number records by lookup: record ``r`` is the ``r``-th lookup the slice
opened since the last reset of the engine. Records that open no lookup take no
number.

Entry and address map
---------------------

An entry is five 64-bit words. Words 0 and 1 are the key words (layout in
``nf_pkg::ct_key_t``). Words 2, 3 and 4 are the state words. Their layout
belongs to the firewall-balancer (:doc:`firewall`) and the engine never looks
inside them.

.. list-table:: Key word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - ``port_a``
   * - 47:32
     - ``port_b``
   * - 31:24
     - ``proto``
   * - 23:22
     - ``kind`` (0 canonical, 1 service, 2 direct)
   * - 21
     - ``segment`` (local)
   * - 20
     - ``valid``
   * - 19:16
     - connection state
   * - 15:0
     - ``expiry`` (tick at which the entry expires)

Key word 0 holds ``addr_a`` in bits 63:32 and ``addr_b`` in bits 31:0. The
*identity* of an entry is key word 0 with bits 63:21 of key word 1. Two entries
are the same connection when their identities are equal.

Way ``w`` (0 or 1) and bucket ``b`` (0 to 104,856) give the word address
``w * 2^19 + 5 * b + i`` for word ``i``. The table holds 209,714 entries. The
three words at the top of each way (addresses 524,285 to 524,287 and their way 1
counterparts) are never used.

Hash and bucket
---------------

The 128-bit hash key is ``{key word 0, key word 1}`` with bits 20:0 of key
word 1 cleared. For kinds 1 and 2 the kind field is also forced to 1, and
``addr_b``, ``port_b`` and ``proto[7:4]`` are cleared, so every client-half entry
of one client endpoint, protocol and segment has the same two buckets.

Both hashes are CRC-32 in the non-reflected form, initial value 0xFFFFFFFF, no
final XOR, fed with the hash key from bit 127 down to bit 0:

- ``h0`` uses the polynomial 0x1EDC6F41,
- ``h1`` uses the polynomial 0x741B8CD7.

The bucket in way ``w`` is ``b_w = (h_w * 104857) >> 32``, which is always
below 104,857. The RTL forms the product from shifts and adds, using
104,857 = 2^16 + 9 * 17 * 257.

Two vectors fix the bit order:

.. list-table::
   :header-rows: 1

   * - Hash key
     - ``h0``
     - ``h1``
     - ``b0``
     - ``b1``
   * - all zero
     - 0xA8A6F1BD
     - 0x1BB5D23D
     - 69,079
     - 11,350
   * - 0x0A000001_C0A80002_1F900050_06000000
     - 0x42C2C1FF
     - 0x5F4617CE
     - 27,345
     - 39,023

The second key is the canonical TCP flow 10.0.0.1:8080 to 192.168.0.2:80 in
segment 0.

Match modes
-----------

A lookup carries the key and a match mode. A stored entry matches when it is
valid, not expired against the record's arrival (see Expiry), and its fields
agree as follows.

.. list-table::
   :header-rows: 1

   * - Mode
     - Value
     - Fields compared
   * - Exact
     - 0
     - identity (canonical flows and forward direct flows)
   * - Service
     - 1
     - kind = 1, ``addr_a``, ``port_a``, ``proto``, ``segment``
   * - Reverse
     - 2
     - kind 1 or 2, ``addr_a``, ``port_a``, ``addr_b``, ``port_b``, ``proto[3:0]``,
       ``segment``

Where more than one stored entry matches, the pending-insert buffer wins over
the SRAM, and way 0 wins over way 1.

Expiry
------

An entry with expiry ``e`` is expired at tick ``t`` when ``(t - e) mod 2^16``
lies between 1 and 32,767. An entry is therefore live up to and including its
expiry tick. An entry left idle for more than 32,767 ticks past its expiry
would look live again, which the background sweep prevents while it is enabled.

Lookups use the record's arrival tick. An insert judges its two buckets against
its own record's arrival. A displacement step and the sweep use the arrival of
the last record whose close the engine has executed (``now_ct`` below). Arrival
ticks never decrease in record order, so an entry that the sweep may reclaim is
already expired for every open and later record.

SRAM bus
--------

The SRAMs are pipelined NoBL parts. The address and control are sampled at an
SRAM clock edge ``n``. Read data is driven after edge ``n + 1`` and holds until just
after edge ``n + 2``, and write data is sampled at edge ``n + 2``. The parts themselves
allow a read right after a write and a write right after a read, but the FPGA's
drivers switch on whole cycles, and both ends would drive the bus for up to 2.97 ns
(:doc:`pins`). Byte writes are tied active on the board, so every write stores a
whole 72-bit word.

Every SRAM signal is registered in its I/O cell. Address, control and the forwarded
clocks use ``ODDRX1F``. Each DQ pin has an SDR output register (``OFS1P3DX``), an SDR
tristate register (``OFS1P3BX``) and an SDR input register (``IFS1P3DX``), with a
``DELAYG`` of 16 steps (``DEL_MODE=USER_DEFINED``, about 0.4 ns) in front of the input
register. One further register stage sits on each side between the I/O cells and the
engine.

The schedule follows the latencies of the device's own simulation library for these
primitives, which ``tb/sim/ecp5_io_sim.sv`` reproduces:

- ``ODDRX1F`` samples D0 and D1 on a rising edge of its clock and drives D0 for the
  high phase that starts two rising edges later, then D1 for the low phase after it.
- The SDR registers sample on a rising edge and drive or present the sample from
  that edge on.

The pins are used as follows:

- Both forwarded clocks (``sram_clk[1:0]``, one per chip) are ``ODDRX1F`` outputs
  with D0 = 0 and D1 = 1. The SRAMs therefore sample on the falling edge of
  ``sram_clk``, half a cycle after the address leaves the I/O register, which
  gives address setup and hold of about 3.75 ns each.
- Write data and its driver enable leave their registers two cycles after the
  address, for one cycle. The word waits four cycles in the controller, because
  ``ODDRX1F`` drives two edges after it samples and the SDR register at once. The
  enable register powers up set, so the DQ pins float from configuration.
- Read data is captured on the rising edge three cycles after its address leaves,
  which the interface budget finds inside the data's valid window at every corner.
- The write pipeline has no reset, so a write whose command has reached the address
  register before a reset of the SRAM domain still drives its data, for at most five
  cycles after the reset begins. A reset stops new accesses at the issue stage.

The engine grants at most one access a cycle. The grant is registered with the source
of its data, the data is read from that source in the next cycle, and both go to the
access register, which carries the way, bucket, word and data. Counted from the
access register, the controller forms the word address in its issue stage (cycle 1),
``ODDRX1F`` samples the address in cycle 2 and drives it from cycle 4, and the SRAMs
sample it half a cycle later. The input register samples the read data in cycle 7,
and the decoded and corrected word reaches the engine in cycle 9 (``CT_RD_LATENCY``),
11 cycles after the grant. Write data and its enable are sampled in cycle 6 and
driven for that cycle. The controller adds no reordering.

The arbiter leaves the bus idle for one cycle at every change of direction. An access
whose direction differs from that of the access granted in the cycle before is held
back a cycle, and its source keeps asking. Snapshot reads and state reads still run
back to back, because only the first read of each group can follow a write. The
invalidation after a reset only writes, so it is never held.

The SRAM figures assumed by this schedule are a clock-to-output of at most
4.2 ns and an output hold of at least 1.5 ns. They are assumed, not measured,
and the interface timing budget carries them.

ECC
---

Every word is stored with 8 check bits in ``dq[71:64]``, the data in
``dq[63:0]``. Chip 0 holds ``dq[35:0]`` and chip 1 holds ``dq[71:36]``.

The code is a Hsiao SECDED code. Every data bit has an 8-bit column of odd
weight:

- data bits 0 to 55 take the 56 columns of weight 3 in increasing numeric order
  (bit 0 takes 0x07, bit 1 takes 0x0B, bit 2 takes 0x0D),
- data bits 56 to 63 take the eight smallest columns of weight 5 in increasing
  numeric order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57).

Check bit ``j`` is the XOR of every data bit whose column has bit ``j`` set, and
check bit ``j``'s own column is ``1 << j``. On a read the syndrome is the
recomputed check bits XORed with the stored ones.

- A zero syndrome means no error.
- A syndrome equal to one column means a single error in that bit, which is
  corrected.
- Any other syndrome (even weight, or an odd weight that is no column) is a
  double error.

Any one flipped bit of the 72 is a single error and any two flipped bits are a
double error, so the testbench injects errors by flipping stored bits and needs
no knowledge of the code.

A corrected word is written back with a scrub write, queued behind the current
access. The scrub is dropped when a write to that address was granted after the
read, when another write to it is granted before the scrub, and when the scrub
register (one entry) is full, because a later read will find the error again. A
double error makes the whole entry invalid: a lookup or displacement
step treats it as an invalid entry, a move writes the destination with key word
1 cleared, and the sweep writes key word 1 as zero. A lookup does not count errors in key word
0 of an entry whose key word 1 says invalid, because that word may never have
been written since power-up. Such errors are still corrected.

A walk step, a move and a host delete read key word 0 before key word 1 of the
same entry. An error found in key word 0 is counted when key word 1 has come back
valid and free of a double error, under the same rule as a lookup. Every single error
is still scrubbed.

A displacement search reads only key words, so a double error in a state word
is seen by lookups at once but by a walk only when it moves the entry. A test
that compares with the reference model therefore injects double errors into key
words only, where every reader sees them at once.

``CT_ECC_CORRECTED`` and ``CT_ECC_DOUBLE`` count detections, that is every read
that finds an error. The same bad word can be read several times before it is
rewritten, so these two counts depend on timing and the reference model does not
predict them.

Core-side interface
-------------------

The core-side interface is the package ``nf_conn_pkg`` and the ports of
``nf_conn_unit``. All core-side signals are in ``core_clk``. Every channel is a
valid/ready pair that transfers when both are high.

.. list-table:: nf_conn_unit ports
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     - core clock and its reset (active high, released synchronously)
   * - ``sram_clk``, ``sram_rst``
     - in
     - 1
     - SRAM clock and its reset (active high, released synchronously)
   * - ``sram_hold``
     - in
     - 1
     - core side, closes the lookup and command FIFOs; high from before ``sram_rst`` asserts
   * - ``lookup_valid``, ``lookup_ready``
     - in, out
     - 1
     - lookup request from the dispatcher
   * - ``lookup``
     - in
     - ``ct_lookup_t``
     - key, match mode, arrival
   * - ``lookup_tag``
     - out
     - 4
     - tag given to the accepted lookup, for ``desc.lookup_tag``
   * - ``resp_valid``, ``resp_ready``
     - out, in
     - 1
     - response to the firewall-balancer, one per lookup, in order
   * - ``resp``
     - out
     - ``ct_resp_t``
     - see below
   * - ``close_valid``, ``close_ready``
     - in, out
     - 1
     - closing command from the firewall-balancer, one per lookup, in order
   * - ``close``
     - in
     - ``ct_close_t``
     - see below
   * - ``table_reset``
     - out
     - 1
     - high while the engine restarts (clear recent writes, no credits)
   * - ``table_ready``
     - out
     - 1
     - invalidation finished (global STATUS bit)
   * - ``reg_req``, ``reg_we``, ``reg_addr[13:0]``, ``reg_wdata[31:0]``
     - in
     - 
     - register bus, qualified for window +0x50000, word offset
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 
     - register answer
   * - ``stat_inc``
     - out
     - ``ct_stat_t``
     - counter increments for the slice statistics
   * - ``sram_dq[71:0]``
     - inout
     - 72
     - data and check bits
   * - ``sram_addr[19:0]``
     - out
     - 20
     - word address
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld_n``, ``sram_oe_n``
     - out
     - 1 each
     - control (ADV/LD low every access, OE low)
   * - ``sram_clk_out[1:0]``
     - out
     - 2
     - forwarded clocks

``ct_lookup_t`` contains ``key`` (``ct_key_t``; ``valid``, ``state`` and ``expiry``
are ignored), ``mode`` (match mode) and ``arrival`` (the record's tick).

``ct_resp_t`` contains:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``tag``
     - 4
     - tag of the lookup
   * - ``lost``
     - 1
     - the lookup was lost to an engine restart, the record must be dropped
       (``DROP_LOOKUP``)
   * - ``hit``
     - 1
     - a live matching entry was found
   * - ``held``
     - 1
     - the hit came from the pending-insert buffer
   * - ``way``
     - 1
     - way of an SRAM hit
   * - ``free``
     - 2
     - bit ``w`` set when the way-``w`` bucket was invalid or expired at the read
   * - ``ecc_double``
     - 1
     - a double error made a candidate invalid
   * - ``words``
     - 5 x 64
     - the hit entry, word 0 first (zero on a miss)

``hit`` and ``words`` follow the exactness rule below. ``held``, ``way``,
``free`` and ``ecc_double`` describe the speculative read and may differ from
run to run, so no forwarding or state decision may use them.

``ct_close_t`` contains:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``op``
     - 2
     - 0 cancel, 1 write-back, 2 insert
   * - ``tag``
     - 4
     - tag of the record being closed (checked by an assertion)
   * - ``from_record``
     - 1
     - write-back only: the entry is the one written by an earlier record
   * - ``source_tag``
     - 4
     - that earlier record's tag
   * - ``mask``
     - 5
     - write-back only: words to write (bit ``i`` for word ``i``, bit 0 ignored)
   * - ``words``
     - 5 x 64
     - entry words, word 0 first

``ct_stat_t`` has one 2-bit increment a core cycle for each of ``lookups``,
``hits``, ``inserts``, ``insert_fails``, ``walks``, ``ecc_corrected``,
``ecc_double`` and ``lost``, which feed ``CT_LOOKUPS`` to ``CT_LOST`` in the slice
statistics window. ``CT_INSERTS`` is the exception. It counts every close with
``CLOSE_INSERT`` that the firewall-balancer hands over, when the handshake completes,
whether the engine then places the entry, fails it or discards it in a restart. Only that
count follows from record order, because a restart discards closes that the engine has not
yet run. The slice therefore takes ``inserts`` from the close handshake, and the engine's
own count of placed entries feeds no register.

Credits and order
-----------------

The core side holds 16 credits. A lookup is accepted only while a credit is
free and ``table_reset`` is low, and the lookup takes the next tag (record
number mod 16). The credit of record ``r`` returns when the engine has executed
record ``r``'s close and the displacement beats that follow it. Record ``r``'s
speculative read is therefore never issued before record ``r - 16`` is
finished.

Responses come back in lookup order. Closes must be given in lookup order, one
for every lookup, whatever happened to the record (a classifier drop, a path
that skips the firewall, a host rewrite). A record whose response had ``lost``
set is closed too, and that close is discarded.

A close is taken with its last beat into the crossing, six core cycles after the
core side starts to send it at the earliest, so ``close`` must stay unchanged while
``close_valid`` is high and ``close_ready`` low. No new close is started while four
taken closes wait for the engine to execute them, so the time from a close to its
execution stays bounded. During a restart closes are taken at once and discarded. A
host delete holds ``lookup_ready`` low from the command write until it has been executed,
and ``close_ready`` low only once it has been sent (see Host delete).

Exactness rule
--------------

The engine's answer to record ``r`` is exact for a key that none of records
``r - 15`` to ``r - 1`` wrote with a write-back or insert. For such a key, every
event between the close of ``r - 16`` and the close of ``r - 1`` either leaves the
key's ``hit`` and ``words`` alone or is covered by a rule below:

- moves keep the entry findable with unchanged words,
- the sweep only reclaims entries that are expired for ``r``,
- a failed insert stays findable up to record ``Y + 15`` (see Pending inserts).

The firewall-balancer must therefore keep the entries written by its last 15
write-backs and inserts, search them by key with the record's match mode, and
use the newest match over the engine's answer. When a write-back's entry came
from that memory, the write-back sets ``from_record`` and names the record that
wrote it. The reference model follows the same rule, so it computes a record's
answer from the table as it stands after the close of ``r - 1`` and its beats.

Commands
--------

The engine runs one sequence of steps. Each close is one step and is followed by
the displacement beats it grants. Host deletes are inserted between steps in record
order (see Host delete), ECC scrubs between any two accesses, and the sweep and
speculative reads fill the bus around them.

Lookup
~~~~~~

A lookup hashes its key, then reads key words 0 and 1 of bucket ``b0`` in way 0
and bucket ``b1`` in way 1 in four consecutive beats with no write between them
(the snapshot). While the snapshot is out, the engine also searches the
pending-insert buffer with the lookup's key and mode. When the snapshot returns,
the engine picks the hit by the precedence above, ignoring the *stale* bucket of
the walk in progress (see Moves), and reads state words 2, 3 and 4 of an SRAM hit
(3 beats) at the entry's current location. A buffer hit takes the words from the
buffer and reads nothing more. A miss sends its response without further reads.

The engine keeps for every open record the location of its hit (a way, a buffer
slot, or none) and, for each way, the valid bit and expiry of the candidate bucket.
A hit location names only the way, because it always holds the record's own key and
an entry is only ever stored in one of its two buckets. The location that a record
wrote also keeps its bucket, because later records name it after the record's own
tracking entry has passed to the record 16 later. Every later write of key word 1
by a close, a move, a placement, an abort or a host delete to a candidate bucket
replaces that valid bit and expiry, and every move and every placement of a pending
insert updates the locations that pointed at its source. This covers writes that
happen while the snapshot is still in flight. Sweep and scrub writes are not tracked:
a scrub rewrites the word that the read already found, and a sweep reclaim clears an
entry that every open record already judges expired, so neither changes a decision.

Write-back
~~~~~~~~~~

A write-back writes the words set in ``mask`` to the entry's current location,
at most 3 beats. The location is record ``source_tag``'s written location when
``from_record`` is set, and the record's own hit location otherwise. When the
location is a waiting or walking buffer slot, the slot's words are updated and
nothing is written to SRAM. When the entry no longer exists (its insert failed, so
its slot is failed, or it was deleted), or the record had no hit, the write-back is
discarded and counted as a ``stale_close`` in the engine's own status.

Insert
~~~~~~

The insert decides its bucket when it is executed, from the valid bit and expiry
that the engine tracks for the record's two candidates. A bucket is free when it
is invalid or expired against the record's arrival, and it is not the walk's
target (see Moves).

1. Way 0 free: write the entry into way 0, bucket ``b0``.
2. Otherwise way 1 free: write it into way 1, bucket ``b1``.
3. Otherwise a buffer slot is free: hold the entry there and queue a walk.
4. Otherwise the insert fails and is counted.

A direct placement writes the five words in the order 2, 3, 4, 0, 1, so that
key word 1 is written last. The insert's written location (bucket, slot or none)
is kept for later write-backs that name this record. The engine inserts whatever
it is given, so the firewall-balancer must not insert a key it has found.

Cancel
~~~~~~

A cancel writes nothing. It ends the record and grants the displacement beats
like any other close.

Beats a frame
~~~~~~~~~~~~~

A hit costs 4 + 3 reads and at most 3 writes, and a miss that inserts costs 4
reads and 5 writes, so a frame costs at most 10 beats. A held insert costs 4
reads at its close, and its five writes are displacement beats.

Pending inserts and walks
-------------------------

The buffer has 4 slots, numbered 0 to 3. An insert takes the lowest free slot,
and where several slots match a lookup, the lowest wins. Each slot holds a
complete entry, its two buckets and the arrival of its record. A slot is *waiting*
until its walk runs, *walking* while it runs, and *failed* after its search
fails. Walks run one at a time in insert order. CT_STATUS counts waiting and
walking slots.

A waiting or walking slot is searched by every lookup and resolves write-backs
like any entry. A slot whose search fails after the close of record ``Y`` is still
found by the lookups of records up to ``Y + 15`` and is freed after the close of
record ``Y + 15``. Without this rule, the lookup of a record after ``Y`` could find
or miss the entry depending on when it was read.

Pacing
~~~~~~

The walk has a beat budget ``B``. After every close, while a slot is waiting or
walking, ``B`` grows by 4. The walk then runs units, in order, while the next
unit's cost is at most ``B``, and subtracts each cost:

.. list-table::
   :header-rows: 1

   * - Unit
     - Beats
   * - search step
     - 2
   * - move
     - 10
   * - final placement
     - 5

``B`` is cleared when no slot is waiting or walking. What is left when a walk
ends passes to the next walk. Nothing else drives a walk, so a walk's progress
and outcome depend only on record order.

Search
~~~~~~

The walk follows two chains. Chain 0 starts at way 0, bucket ``b0`` of the held
key, and chain 1 at way 1, bucket ``b1``. Each step reads key words 0 and 1 of the
next bucket of one chain.

- The bucket is free when its entry is invalid, has a double error, or is expired
  against ``now_ct``. The search then ends and the walk moves entries along this
  chain.
- Otherwise the entry's other bucket is computed from its hash key: way
  ``1 - w`` and that way's bucket. If this bucket is already *visited*, the chain
  ends without success. The visited buckets are both start buckets and every
  bucket added to either chain.
- Otherwise the bucket is added as the chain's next bucket.

Steps alternate between live chains, chain 0 first. A chain whose last step
ended it no longer takes steps, and the other chain takes every step. The search
fails when both chains have ended or after 16 steps in total.

Moves
~~~~~

A chain ``P_0, P_1, ..., P_n`` ends in the free bucket ``P_n``. The walk reserves
``P_n`` as its *target*, then for ``k = n - 1`` down to 0 runs one move unit:

1. read all five words of ``P_k``,
2. compute the other bucket of the entry read, and abort the walk when it is not
   the target (an insert has replaced the entry since the search with one that
   cannot move there),
3. write the five words to the target in the order 2, 3, 4, 0, 1,
4. update every tracked location that points at ``P_k`` to the target,
5. make ``P_k`` the new target. Until it is overwritten, ``P_k`` still holds a copy
   of the moved entry, which is the *stale* bucket.

The final placement writes the held entry into ``P_0``, which is one of its own
buckets, in the same word order, moves the tracked locations from the slot to
``P_0`` and frees the slot. The walk is counted in ``CT_WALKS`` when it starts.

An abort writes key word 1 of a stale target as zero, marks the slot failed and
counts an insert failure. It belongs to the move unit that found the mismatch and
costs no further budget. A failed search marks the slot failed without a write.

Each unit is atomic with respect to closes, snapshots and host deletes, so a
lookup never sees a half-written destination, and a write-back sees the moved
entry either at its old bucket before the unit or at its new one after it.
Between two units the stale bucket holds an outdated copy, which a snapshot
ignores. No write-back can reach it, because every location has moved on. The
target is never chosen by an insert. A move that reads a double error skips the
check and writes the destination with key word 1 cleared.

Background sweep
----------------

The sweep reads key word 1 of every entry in address order, way 0 from bucket 0
upwards and then way 1, using only bus cycles that nothing else wants. Up to seven
reads are in flight, and they return in order. When an entry is valid and expired
against ``now_ct`` (taken when its read returns), or key word 1 has a double error,
the sweep writes key word 1 back with the valid bit cleared (zero for a double
error), and reads again from the next entry. The write is dropped when any other
write to that address was issued after the read. Any other write of key word 1 near
the entries in flight drops them, and they are read again, so no reclaim rests on a
read older than a write to its entry. The sweep runs only while CT_CTRL bit 0 is set
and the engine has executed at least one close since its restart.

A reclaim leaves a bucket free that every open and later record already judges
free, and the insert decision uses the tracked valid bit and expiry, so the sweep
never changes a decision.

Host delete
-----------

The host writes the entry's key words into CT_HOST_KEY0 to CT_HOST_KEY3 and then
writes 1 to CT_HOST_CMD. The delete is applied in record order. From the command
write, the core side accepts no new lookup and waits until every open record has
been closed and executed, with its displacement beats. Closes are still taken
while it waits, because the wait ends only when they have run. It then sends the delete,
waits until the engine reports it executed, and accepts lookups again. CT_STATUS
bit 2 stays set for that whole time, and bit 3 is valid once bit 2 has fallen. The
delete's beats are read from CT_HOST_KEY0 to CT_HOST_KEY3 as they are sent, so the
host must not write those registers while bit 2 is set.

The engine executes the delete as one atomic unit: it searches the buffer, reads
both candidates' key words and writes key word 1 as zero in every bucket whose
identity is equal to the host key. A waiting slot with that identity is freed, and
a walking slot is aborted and marked failed, which counts an insert failure. A
failed slot is left alone. The delete therefore lands between the close of the last
record accepted before it and the lookup of the next one, and every insert decision
of an open record is made before it, which the message model showed to be needed: a
delete of one key can otherwise change where an open insert of another key lands.

The firewall-balancer's memory of recent writes is not touched by a delete, so a
test that compares with the reference model deletes only keys that none of the last
15 closes wrote.

Reset
-----

After power-up and after every reset of the SRAM domain or of the core domain,
the engine clears its buffer, walk, tracking and open records, and writes key
word 1 of every entry as zero (209,714 writes, 1.57 ms at 133.33 MHz). Only
then does it report itself empty and ready. Every connection is lost.

The handshake between the two sides works as follows:

1. Each domain's reset is synchronized into the other domain. Either reset
   resets both ends of both FIFOs, and ``table_reset`` is asserted on the core
   side.
2. While ``table_reset`` is high, ``lookup_ready`` is low. Every lookup that was
   accepted and has had no response is answered with ``lost`` set and counted in
   ``CT_LOST``. Closes of lookups accepted before the restart are accepted and
   discarded.
3. The firewall-balancer clears its memory of recent writes while
   ``table_reset`` is high.
4. When the engine reports itself ready (a level synchronized into
   ``core_clk``), ``table_reset`` falls and all 16 credits are returned.

The first lookup after ``table_reset`` falls finds both FIFOs empty and is
served normally.

Registers
---------

Window +0x50000 of the slice.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - +0x50000
     - CT_CTRL
     - RW
     - [0] sweep enable, reset 1
   * - +0x50004
     - CT_STATUS
     - RO
     - [0] table ready, [1] engine empty, [2] host command busy, [3] last
       delete found an entry, [7:4] walks queued, [15:8] closes discarded
       as stale (saturating)
   * - +0x50010 to +0x5001C
     - CT_HOST_KEY0 to CT_HOST_KEY3
     - RW
     - key word 0 high, key word 0 low, key word 1 high, key word 1 low
   * - +0x50020
     - CT_HOST_CMD
     - W
     - [0] delete the entry with this identity

The engine is empty when no lookup is open, no slot is in use and no host
command is pending. CT_STATUS is sampled from the SRAM domain through
synchronizers and may lag by a few cycles.

Structure
---------

The unit has three parts: the core-side port (``nf_conn_core_if``) in ``core_clk``,
and the engine (``nf_conn_engine``) and SRAM controller (``nf_sram_ctrl``) in
``sram_clk``. Lookups cross in a 16-deep FIFO, closes in 64-bit beats and responses
in 65-bit beats, each through a 128-deep FIFO in block RAM. A lookup crosses without
the valid bit, state and expiry of its key and without its tag, which the engine
counts itself, so the lookup FIFO is 125 bits wide. The beats of a close are read
straight from the ``close`` port, and a lost response is answered from the second
cycle of a restart, once the first has cleared the response words. The five response
word registers load one shared 64-bit input, which is forced to zero for a restart or a
miss, so the clear costs 64 LUTs rather than one on each of the 320 bits. That took
``nf_conn_core_if`` from 1,392 to 1,123 logic cells, packed out of context.

The engine is a set of small machines around one bus arbiter:

- The lookup front hashes the key straight from the lookup FIFO's output register,
  and takes the lookup out of the FIFO when its hash is done. One hash unit serves
  lookups, walk steps, move checks and host deletes. It takes 32 key bits a cycle for
  both polynomials and reduces each CRC in four adder stages, so a hash takes 9 cycles
  and a new one can start every 5. A step of 32 bits depends only on the CRC XORed
  with the data, so each CRC register holds that sum and the step network has 32
  inputs.
- The snapshot stage issues the four key-word reads, compares each candidate's key
  words with the lookup's key as they return, evaluates the candidates in the cycle
  after the last one returns, and decides in the next. A candidate's expiry is judged
  against the lookup's arrival as its key word 1 returns, and its four reads take their
  buckets from the front's hash registers, which the next lookup's hash cannot reach
  before they are out. The same compare serves a host delete. Its key enters the
  front's lookup register when its hash starts, as a lookup's key does, and takes the
  lookup's place when the hash is done, which is also when its pending-insert search
  starts. The pending-insert search reads the slots one key word a cycle from the slot
  RAM while the snapshot is out, and the decision waits for it. A slot must be findable
  at both of its reads, so a slot filled between them is never matched on an old key
  word 0. No slot is placed or retired while a snapshot is open, and any other change to
  a slot in that time comes from one of the last 15 records, which the exactness rule
  covers. A host delete runs the same search with its key.
- The response sender streams a response into the crossing FIFO: the key words of an
  SRAM hit at once, the state words as their reads return, then the header. No
  register holds a whole entry. The snapshot keeps the key words of both candidates
  in a four-word LUT RAM and only their valid bits and expiries in registers. A header
  beat carries the header in its low bits, and the core side reads nothing else of it.
- The sequencer executes closes, walk units and host deletes in record order. A
  close is read from its tracking entry while the sequencer is idle and judged in
  the next cycle. A walk reads the next step of the other chain while the previous
  step's hash runs, and leaves a step's hash to finish after the close when no
  further unit fits the budget and the step cannot end the search. A step's way,
  bucket and chain position are read in place from its chain, which changes only when
  the step is decided.
- The sweep keeps up to seven reads in flight and queues its reclaims.
- The arbiter grants one access a cycle. The grant is registered with a one-hot
  select of its data source, and in the next cycle every source is ANDed with its
  select and the results are ORed. A sequencer read's words go to a LUT RAM for its
  writes and its key words straight to the hash inputs. A sweep reclaim of a double
  error keeps its flag in bit 20 of the queued word, which a reclaim clears anyway,
  so the zero word needs no source of its own.

.. list-table:: Engine storage
   :header-rows: 1

   * - Contents
     - Size
     - Held in
   * - Two close commands, words
     - 2 x 5 x 64 bits
     - LUT RAM
   * - Pending-insert slots, all words
     - 4 x 5 x 64 bits
     - LUT RAM, one read port for placements, held responses and the search
   * - Tracking: buckets, arrival, read valid bit and expiry
     - 16 records
     - LUT RAM, buckets also in registers for the compare
   * - Tracking: written valid bit and expiry, locations
     - 16 records
     - registers
   * - Walk chains
     - 2 x 16 buckets
     - LUT RAM for the moves (no move reads a chain's 17th bucket)
   * - Visited buckets of both chains, with their ways
     - 18 buckets
     - registers
   * - Snapshot key words
     - 4 x 64 bits
     - LUT RAM
   * - Sequencer read words
     - 5 x 64 bits
     - LUT RAM
   * - Sweep reclaims
     - 16 x 82 bits
     - LUT RAM

Writes of key word 1 and location changes reach the tracking registers through one
17-bit comparator a record. The two never fall in one cycle, so one register, loaded
by whichever comes, holds the way and bucket that the 16 comparators see. A written
location also keeps its own bucket and comparator. The visited check compares the
bucket that a step computed, with its way, against the 18 visited buckets, because
both chains together hold the two start buckets and at most one bucket a step. Each
compare is registered when the hash is done and the results are ORed when the step is
decided. A placement's data stage has the slot RAM's read port first, a held response
waits a cycle for each word that the placement reads, and the search waits for both.
The ECC decoder turns each half of the syndrome into 16 lines once, so the correction
of a data bit is one AND of two lines.

A close reads its record's snooped valid bits and expiries by AND and OR with the
decoded tag, two records to a term. The data stage, the response beat and this read keep
their two-source terms as named nets (``keep``), because each term then maps to one LUT a
bit. Every grant enters the write history with its address, so a scrub takes the address
of the word coming back from the history's oldest entry.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures below are for one slice's unit (core-side port, engine and SRAM
controller), synthesized and placed out of context with ``flow/ooc_unit.sh``, which
times each clock a third above its target (177.8 MHz on ``sram_clk`` and 133.3 MHz on
``core_clk``). LUTs count LUT4 plus two for each CCU2C, as ``flow/report.py`` does. The
left column is the engine before the area pass described below, run again on the same
flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the area pass
     - This engine
   * - LUT4
     - 8,586
     - 6,958
   * - CCU2C carry cells
     - 413
     - 348
   * - LUTs
     - 9,412
     - 7,654
   * - LUT RAM (``TRELLIS_DPR16X4``)
     - 160
     - 138
   * - Flip-flops
     - 7,213
     - 5,985
   * - Block RAMs (``DP16KD``)
     - 4
     - 4
   * - Logic cells after placement (``TRELLIS_COMB``)
     - 10,672
     - 8,694
   * - Fmax ``sram_clk``
     - 105.2 MHz
     - 119.1 MHz
   * - Fmax ``core_clk``
     - 120.8 MHz
     - 132.2 MHz

The pass kept every behaviour that the reference model checks and moved logic as
follows. The first four rows are counts of the changed module alone and the others
whole-unit counts between steps. ABC's mapping moves a count by up to about 150 LUTs
between runs of nearly equal logic, which is most of the cost shown for the timing
registers, so the rows do not add up to the total exactly.

.. list-table::
   :header-rows: 1

   * - Change
     - LUTs
     - Flip-flops
     - LUT RAMs
   * - ECC decoder from two shared 16-line syndrome decodes
     - -178
     - 0
     - 0
   * - CRC registers hold the CRC XORed with the next key word
     - -316
     - -32
     - 0
   * - Lost responses from cleared response words, lookups cross without ignored bits
       and tag
     - -277
     - -24
     - -6
   * - Closes streamed from the close port instead of a 320-bit register
     - -60
     - -336
     - 0
   * - Lookup hashed from the FIFO register, one visited list of 18, 16-deep chain RAMs,
       one slot RAM port, one delete compare
     - -299
     - -460
     - -16
   * - Pending-insert search one key word a cycle from the slot RAM, no slot key registers
     - -554
     - -485
     - 0
   * - Registers for the timing: comparator input, visited compares, search word
     - +358
     - +104
     - 0
   * - One key compare on return for both snapshot candidates and deletes
     - -306
     - +5
     - 0

The worst ``sram_clk`` path (8.4 ns, four fifths of it routing) now runs from the
tracking comparators' input register through the 16 compares into the clock enables of
the snooped valid bits and expiries. The run before the last change, which only
touched the ECC decoder's single-error flag, placed the same path in 7.4 ns and
reached 134.3 MHz, so the figure moves by about 15 MHz with placement. The worst
``core_clk`` path (7.6 ns) starts at the unregistered output of the response FIFO's
block RAM, about 4.3 ns of clock-to-output, and ends at the clock enables of the
response words. Meeting 177 MHz will take a register behind that RAM, registered
credit checks, a pipelined snoop, and a sequencer split into a close machine and a
walk machine with registered hand-offs.

The largest remaining parts are the 16 tracking comparators with the snooped valid
bits and expiries and their 16-to-1 read multiplexers (about 1,400 LUTs), the hash
unit (about 780), the 64-bit data paths of the arbiter, the response sender and the
command crossing, and the pending-insert logic. Block RAM use is unchanged: the
response and command FIFOs take two each.

Sizes and budgets
-----------------

- Load: 64K connections in 209,714 entries is 31%.
- Bus: 10 beats a frame plus 4 displacement beats is 14 beats, 83.3 M beats/s at
  5.95 Mpps. With the idle cycles at turnarounds a record takes up to 20 bus cycles,
  which exceeds the 93.3 M at 70% of 133.33 MHz but fits the bus (:doc:`pins`, SRAM).
- The core side needs one response and one close every 16.8 core cycles. A close
  crosses as 6 beats of 64 bits, written one a core cycle while the close port holds
  it, and a hit's response as 6 beats of 65 bits and a miss's as one, which at
  133.33 MHz takes at most 6 cycles, under a third of the 22.4 SRAM cycles a record
  has.
- Sweep: a read returns 11 cycles after its grant and the sweep stops at seven reads
  in flight, so on an idle bus it reads seven entries in every 14 cycles. A pass there
  takes 419,428 cycles (3.15 ms), or 748,976 cycles (5.62 ms) when it reclaims every
  entry, because reads wait while reclaims are queued. Under load the sweep gets at
  least every second cycle that no other access wants, so a pass takes at most
  209,714 x c / f cycles, where f is the share of such cycles and c is 2 for an entry
  that is only read and about 3.7 for one that is also reclaimed. At 5.95 Mpps the
  records leave 4.4 of their 22.4 cycles free when they take 18 and 2.4 when they take
  20, and a run of sweep reads between two writes loses two of them to idle cycles. A
  read-only pass then takes 3.9 M cycles (29 ms) with f = 2.4 / 22.4, and 23.5 M cycles
  (176 ms) in the worst case, f = 0.4 / 22.4. The expiry compare needs a pass within
  32,767 ticks, so the tick period must be at least 5.4 us (538 core cycles). A pass
  that reclaims entries at that load has no bound, because each reclaim brings two
  turnarounds of its own.
- Walks: a search of 16 steps costs 32 beats, 8 records of budget. A walk of the
  longest chain (7 moves) costs 32 + 70 + 5 = 107 beats, 27 records. While four
  walks wait, an insert that finds both buckets taken fails.
- Walk speed: a search step can only be read once the step before it has come back
  and was not free, so one step takes at least the read latency from the grant (11
  cycles) plus two cycles of decision, about 13 cycles, and one more when its read
  follows a write, even with the two chains overlapped. Two steps a record at 5.95
  Mpps would need 11.2 cycles a step, so a close followed by two search steps takes
  40 to 45 cycles against the 22.4 a record has, and while a walk searches at full
  line rate the credits hold the dispatcher back. In the unit testbench's ``conn-ci`` run at 45% load the bus changes direction
  21,368 times for 13,315 lookups, 1.6 times a record against the six of the worst
  case.

Changes from the first engine
-----------------------------

The ports of ``nf_conn_unit`` are unchanged. These behaviours changed:

- The read latency is 9 cycles from the access register (it was 7), and the DQ output
  enable is taken two cycles later, to match the ``ODDRX1F`` latency of the device's
  simulation library.
- A host delete is applied in record order (see Host delete), and CT_STATUS bit 2 stays
  set until the delete has been executed. A walking slot that a delete aborts becomes
  failed and counts an insert failure, and a failed slot is left alone, as in the
  reference model.
- A walk step, move or host delete counts an error in key word 0 only when key word 1
  of the entry is valid and readable, as a lookup does.
- A write-back that names a failed slot is discarded and counted as stale, as in the
  reference model.
- The sweep keeps seven reads in flight and judges expiry when a read returns, and
  the engine no longer tracks sweep and scrub writes for insert decisions.
- A scrub is not taken when a write to its word was granted after its read.
- ``close_ready`` holds back a fifth close that the engine has not executed.

Changes in the area pass
------------------------

The ports of ``nf_conn_unit`` are unchanged, and so is every decision that the
reference model makes. These timings changed:

- ``close_ready`` rises with a close's last beat into the crossing, at the earliest six
  core cycles after ``close_valid``, where it used to rise at once.
- A lost response is offered from the second cycle of a restart.
- The decision of a lookup waits for the pending-insert search, which normally ends
  inside the snapshot's own read time, and a held response pauses for each word that a
  placement reads from the slot RAM.
- CT_STATUS bit 1 also counts a lookup that waits in the crossing FIFO's output
  register.

Second area pass
----------------

A second pass cut logic without changing any decision, size or port timing. The
figures are the packed logic cells (``TRELLIS_COMB``) of ``nf_conn_engine`` alone,
synthesized with the whole-design flow's settings and packed out of context. The
timing figures above predate the pass and have not been taken again. Inside the unit, a
header beat's bits above the header are no longer zero, and a host delete's
pending-insert search starts when its hash is done, which still ends before the
delete's reads return.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic cells
   * - Before the pass
     - 7,582
   * - One-hot data select, sequencer and snapshot words in LUT RAM, header beat
       without its zero bits
     - 7,405
   * - Walk step read in place, delete key through the front register, kept AND-OR terms
       for the data stage and the snooped states, scrub address from the grant history
     - 7,020
   * - Expiry judged on return, snapshot buckets from the front, one bucket select for a
       close, one tag decode for hit locations, kept AND-OR terms for the response beat
     - 6,875

Known properties
----------------

- An insert that fails at its close, or whose walk fails, can still be seen by
  the firewall-balancer's memory of recent writes. A flow whose records follow
  each other within 15 lookups keeps passing on that memory, while its
  write-backs are discarded. The reference model shows the same behaviour.
- ``held``, ``way``, ``free``, ``ecc_double`` and the two ECC counters depend on
  timing.
