Connection table models
=======================

Two Murphi models check the connection engine's protocol (:doc:`conn_engine`) and the
firewall-balancer's use of it (:doc:`firewall`). They are run with rumur, and each
compares the hardware's answers with a sequential model held in the same state. The
message model lets every engine and firewall event happen in any order that the
protocol allows. The pipeline model steps the dispatcher, the engine and the firewall
slot together, one clock at a time, with fixed latencies.

We run both with ``make -C model/murphi all``, outside CI. The generated C and the
verifiers go to ``build/murphi/``. Each verifier is compiled with ``gcc -O2 -mcx16`` and
runs on one thread under ``timeout 300``. A run that times out, crashes or reports an
error fails the target.

What both models contain
------------------------

The table is two ways of two buckets, four entries in all, and three keys share it:

.. list-table::
   :header-rows: 1

   * - Key
     - Way 0 bucket
     - Way 1 bucket
   * - K0
     - 0
     - 0
   * - K1
     - 0
     - 1
   * - K2
     - 1
     - 1

K0 and K1 collide in way 0, K1 and K2 in way 1, so K1 can find both of its buckets taken
and needs a walk that moves K0 to its way 1 bucket.

An entry holds its key, a valid bit, a one-bit value that stands for the state words,
and an expiry tick. Time has two ticks. A record is a lookup of one key that the
firewall closes with a write-back on a hit, an insert on a miss, or a cancel when the
record is dropped. The pieces that carry the protocol are all present:

- the firewall's memory of recent writes, searched by key, newest first;
- the engine's pending-insert buffer with its walk (one slot, so one walk at a time);
- the tracking of candidate buckets written after a record's read, which the insert
  decision uses in place of the read;
- the walk's reserved target, the stale source bucket between a move and the next
  unit, and write-backs that follow their entry to its current bucket;
- the background sweep, judged against the arrival of the last executed close;
- credits, which return when a close and its displacement step have been executed.

The pipeline model adds the path latency from the dispatcher to the firewall slot (4
cycles), one-cycle hops between the units, one SRAM operation a cycle, an idle cycle at
every change of bus direction, and the SRAM-domain reset with its table invalidation. The
message model adds the host delete.

Every run starts from a seeded table, which is any placement of up to three keys in
their own buckets with expiry 0 or 1, and then issues three records. Seeding reaches
crowded tables with few records, so three records in flight are enough to meet every
collision that the review cases describe.

Sequential model
----------------

The sequential model applies each record whole, in record order, at the moment the
firewall decides it. Its answer for a key is the newest of the firewall's recent writes
of that key, and otherwise the key's live entry in its own table. This is the rule that
:doc:`conn_engine` states, under which a failed insert stays visible through the recent
writes and its later write-backs are discarded. The sequential model also makes the
same insert decisions and takes the same walk steps, so it predicts every placement.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Data
     - every firewall decision asserts that its hit, value and expiry equal the
       sequential model's answer
   * - Insert outcome
     - every executed close asserts that its result (way 0, way 1, held, failed, written
       or discarded) equals the sequential model's result for that record
   * - Ownership
     - invariant: every valid entry sits in a bucket of its own key, and a key has at
       most one live copy among its buckets and the pending-insert buffer, leaving out
       the stale source of a finished move
   * - Table
     - invariant: whenever every decided close has been executed, the live entries and
       the walk equal the sequential model's
   * - Order
     - the engine executes only the oldest decided record, and the outcome check above
       fails on any close applied to another record's state
   * - Deadlock
     - message model: from every state a state with no record in flight is reachable
       (rumur ``liveness``); pipeline model: every clock with a record in flight or the
       invalidation running must make progress, since a clock without progress repeats
       forever

A message that a state does not expect ends the run with an error: a key found twice by
a read, a held key also found in the table, and an insert of a key that is live.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Credits
     - Records a run
     - States
     - Rules fired
     - Time (one thread)
   * - ``conn_msgs``
     - 3
     - 3
     - 1,505,496
     - 3,518,647
     - 55 s
   * - ``conn_pipe``
     - 3
     - 3
     - 2,759,567
     - 10,733,799
     - 147 s

Both end with no error. An earlier message model with five records a run and a
three-valued time base did not finish in 5 minutes (over 8 million states), so we cut it
to the size above. A run with two credits and four records a run (2,819,312 states,
107 s, no error) was made with the message model before its host delete and insert
rules took their final form, and is not part of ``make all``.

``make -C model/murphi bad`` plants one fault at a time in a build copy, by setting one
``BUG_`` constant with sed, and passes only when rumur reports the expected violation:

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Violation reported
   * - ``conn_msgs``
     - ``BUG_NO_BYPASS``: the firewall ignores its recent writes
     - lookup hit differs
   * - ``conn_msgs``
     - ``BUG_NO_HOLD_SEARCH``: lookups do not search the pending-insert buffer
     - lookup hit differs
   * - ``conn_msgs``
     - ``BUG_READ_TIME_BUCKET``: the insert decides from its read alone
     - close outcome differs
   * - ``conn_msgs``
     - ``BUG_WRITTEN_TAKEN``: a bucket written since the read counts as taken
     - close outcome differs
   * - ``conn_msgs``
     - ``BUG_WB_NO_FOLLOW``: a write-back goes to the bucket of its read
     - ownership
   * - ``conn_msgs``
     - ``BUG_COPY_STALE``: a move reads in one step and writes in the next
     - table differs
   * - ``conn_msgs``
     - ``BUG_SWEEP_NOW``: the sweep judges expiry against the current tick
     - table differs
   * - ``conn_msgs``
     - ``BUG_DELETE_KEY_RULE``: host delete guarded only by the deleted key's records
     - close outcome differs
   * - ``conn_pipe``
     - ``BUG_SHORT_BYPASS``: the oldest recent write is not searched
     - lookup hit differs
   * - ``conn_pipe``
     - ``BUG_KEEP_RECENT``: recent writes survive an SRAM-domain reset
     - lookup hit differs
   * - ``conn_pipe``
     - ``BUG_NO_INVALIDATE``: the table is not invalidated after the reset
     - table differs

Findings
--------

One finding holds against the engine as specified. The other traces below come from the
planted faults. Each shows a review case or a rule of :doc:`conn_engine` that the model
needs, and each is a directed test in ``tests/cases/conn/``.

**Host delete beside an open insert** (``host_delete_open_insert``). The table holds K0
in way 0, bucket 0. Record 0, a new K1, misses and the firewall sends an insert. The
sequential model places K1 in way 1, because way 0 holds K0. The host now deletes K0,
which has no open record and no recent write, so the test rule of :doc:`conn_engine`
allows it. The engine then executes record 0's insert, finds way 0 free and places K1
there. Whether K1 goes to way 0 or way 1 depends on when the delete lands, and later
walks and insert failures follow from that. We propose that a test which compares with
the reference model deletes only while the engine is empty (no open lookup), which is
the rule this model uses. Putting the delete into record order would remove the
restriction.

**Second SYN of a new flow** (``same_flow_syn_burst``, review finding R3). Two lookups of K0
on an empty table are both read before either close. The first inserts. Without the
recent writes the second misses and inserts a second copy.

**Insert held for a walk** (``pending_insert_synack``, review case C2). K0 sits in way 0
bucket 0 and K2 in way 1 bucket 1. K1's insert is held and its walk starts. The next
lookup of K1 is read after that close, before the walk places K1. The model keeps no
recent write that no open record still needs, which is how the hardware's memory looks
15 records later, so the answer must come from the read. Without the buffer search it
misses.

**Two inserts into one bucket** (``shared_bucket_inserts``, review finding R4). Lookups of
K0 and K1 on an empty table both see way 0 bucket 0 free. The sequential model puts K0
in way 0 and K1 in way 1. An insert that decides from its read alone puts K1 in way 0
too, over K0.

**Bucket written since the read** (``reopen_expired_bucket``, review case C6). K0 is
inserted at tick 0 and a second K0 record arrives at tick 1, when the first entry has
expired, and is read before the first close. Its insert should reuse way 0 bucket 0.
Counting the bucket as taken because it was written after the read sends K0 to way 1.
A sweep reclaim is such a write, which is the case the review describes.

**Write-back after a re-insert** (``reinsert_writeback``, ``writeback_follows_move``).
K1 is live in way 1 bucket 1 until tick 1. Record 0 of K1 at tick 0 writes it back with
expiry 0. Records 1 and 2 of K1 arrive at tick 1 and are read before any close, so both
reads see the old entry in way 1. Record 1 finds record 0's recent write expired,
misses and inserts, and the engine places the new K1 in way 0. Record 2 hits record 1's
recent write. A write-back to the bucket of its read revives the expired copy in way 1
beside the new one. The write-back must go where record 1 placed the entry, which
:doc:`conn_engine` does by naming the source record. A walk that moves an entry between
a read and its close is the same case.

**Move split by a close** (``move_is_atomic``). A move that reads K0, lets a write-back
of K0 execute, and then writes its old copy to the new bucket loses that write-back.
:doc:`conn_engine` makes every move one unit, which the model follows.

**Sweep by the current tick** (``sweep_uses_close_time``). K1 is live until tick 0,
and the last executed close arrived at tick 0. The tick moves to 1 and a sweep that
judges by the current tick reclaims K1, although a record that arrived at tick 0 and is
still open must find it. The sweep must judge against the arrival of the last executed
close.

**Recent writes across a reset** (``reset_clears_recent``). A record inserts K0 and the
SRAM domain is reset before its close. After invalidation the table is empty, but a
kept recent write makes the next K0 lookup hit.

**Reset without invalidation** (``reset_invalidates_table``). K1 is live in way 1
bucket 1 and the SRAM domain is reset. The sequential model is empty afterwards, as
every connection is lost, but without invalidation K1 is still found. The same fault
would also leave two live copies of K0 after a reset between a move and the placement
that follows it, and a torn entry after a reset inside a placement (review case C4). The
directed test resets inside a walk to cover those.

**Depth of the recent writes** (``recent_write_depth``). K0 is inserted, a dropped
record follows, and a third record of K0 is read before the insert is executed. Its
answer is in the oldest recent write, two records back with three credits, fifteen back
with sixteen.

Decisions
---------

Where :doc:`conn_engine` is silent or the model differs from it, we decided as follows.

- The host delete runs only with no record open and no recent write of its key. This
  is stricter than :doc:`conn_engine`, as the first finding shows.
- An insert and the sweep treat every bucket of an active walk as taken, not only its
  target. :doc:`conn_engine` reserves only the target and aborts a move whose entry was
  replaced. The model therefore never reaches a walk abort.
- With three keys in four entries a walk search never fails and a move never aborts, so
  the rule that keeps a failed slot visible for 15 more records is not covered. The
  model frees a failed slot at once.
- A walk takes one unit for each close: a search, a wait, a move and a placement. The
  beat budget of :doc:`conn_engine` paces it differently, and only the order matters to
  the properties.
- The pipeline model has one clock. A hop between units takes one cycle, a read
  returns in the cycle after it is issued, and the engine does one thing a cycle, in
  this order of priority: invalidation, the displacement step owed, a close, a read,
  the sweep.
- An operation whose direction differs from that of the previous cycle's operation waits
  one idle cycle, as the engine's bus turnaround does. Reads are lookups, search steps and
  a move's read. Writes are the invalidation, a move's write, a placement, the sweep and
  every write-back and insert, even one that is discarded or held and writes nothing, so
  the model idles in a few cycles where the engine does not. A cancel is no operation, and
  an SRAM-domain reset leaves the bus idle. A copy of the model with an error in place of
  the idle cycle reaches it after 928,014 states.
- Recent writes that no waiting record can still consult are dropped from the model's
  state. A hardware lookup that finds such a write gets the same answer as from the
  table, because every change to a key other than a recent write is either a move, a
  sweep of an expired entry, or a reset that clears the memory.

What the models leave out
-------------------------

- Sizes: 16 credits (3 here), 15 recent writes (2), a buffer of 4 slots (1), chains of
  up to 16 search steps (1), and the 16-bit tick (two ticks).
- The pipeline model has no host delete, and the message model has no reset.
- The core-domain reset, which restarts the engine in the same way, is not modeled
  apart from the SRAM-domain reset.
- ECC errors and scrubs, match modes other than exact, and the contents of the state
  words (the value bit stands for them).
- Failed walks and aborted moves, as noted under Decisions.
- Runs are bounded to three records after a seeded table, so a property that needs
  more than three records in one run is not covered.
