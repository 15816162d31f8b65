ACL classifier
==============

The classifier slot of each slice holds 128 rules and decides permit, deny or host for every
record whose next stage is the classifier. It uses the bit-vector search that
"DrawerPipe: A Reconfigurable Pipeline for Network Processing on FPGA-Based SmartNIC"
(section 3.1) places in its classifier module. For every field, the rule boundaries split the
field's value range into elementary intervals. A search finds the interval that holds the
record's value, and the interval selects a 128-bit vector with bit ``r`` set when rule ``r``
matches every value of the interval. The field vectors are ANDed, and the lowest set bit is
the matching rule, because rule 0 has the highest priority.

The host driver compiles the rule list into boundaries and vectors (``nfm::acl_compile`` in
``model/ref/acl_compile.h``) and writes them through the register bus. The reference model
holds the same compiler and a direct linear match that checks it.

Rules and fields
----------------

A rule holds one condition per field. A record matches the rule when every condition holds.

============  ======  ======  =============================================================
Field         Bits    Kind    Condition
============  ======  ======  =============================================================
``src_ip``    32      prefix  address and length 0..32 (0 is any)
``dst_ip``    32      prefix  address and length 0..32
``src_port``  16      range   ``lo <= value <= hi``
``dst_port``  16      range   ``lo <= value <= hi``
``proto``     8       value   one protocol number, or any
``vlan_id``   12      prefix  length 12 (one VLAN), 1..11 (an aligned block) or 0 (any)
============  ======  ======  =============================================================

The sixth field (``vlan_id``) exists only when the slot is built with ``FIELDS = 6``. The
fields are taken from the metadata word as the parser left them, so an ICMP record is matched
with source port 0 and destination port ``{type, code}``, and an untagged frame has VLAN ID 0.
Address bits below a prefix length are ignored.

Each rule carries an action: 1 permit, 2 deny, 3 host. Rule slots that the host does not use
have no bit set in any vector, so they never match.

Search
------

Prefix and range fields
~~~~~~~~~~~~~~~~~~~~~~~

A range ``[lo, hi]`` contributes the boundaries ``lo`` and ``hi + 1`` (the latter only when
``hi`` is below the top of the field). A prefix contributes its first address and the first
address past its block (again only when that is inside the field). The sorted, distinct
boundaries ``b[0] < b[1] < ... < b[n-1]`` are stored with ``n <= 256``. Interval ``i`` is
``[b[i], b[i+1])``, and values below ``b[0]`` match no rule, because ``b[0]`` is the lowest
start of any rule. When all 256 boundaries are present no rule starts at 0, so this lowest
interval matches nothing and needs no stored vector. Entries past ``n-1`` repeat ``b[n-1]``
and its vector or map entry. With no rules at all, every boundary is 0 and every vector is
zero.

The hardware runs exactly this search on the table of the record's bank, and the reference
model must copy it, so that tables with any contents give the same result::

   idx = 0
   for k = 7 downto 0:
       p = idx | (1 << k)
       if B[p] <= v: idx = p
   below = (v < B[0])

``B[0]`` of each bank is also held in a register beside the RAM, which the host writes
together with the RAM entry. Eight probes and this compare find ``idx`` without a ninth RAM
read. Boundary entries are compared on the field width only, and upper register bits are
ignored.

A range field selects vector ``VEC[idx]``, or zero when ``below`` is set. A prefix field has
at most 128 distinct vectors, because the set of rules that match a value is fixed by the
longest rule prefix that holds it, and there are at most 128 rule prefixes. It therefore uses
a map from interval to vector index. ``MAP[idx]`` bit 7 set means no rule (zero vector), and
bits 6:0 select ``VEC``. The compiler numbers the distinct non-zero vectors in order of first
appearance over increasing ``idx``.

Protocol
~~~~~~~~

The protocol vectors are indexed directly by the 8-bit value: entry ``p`` has bit ``r`` set
when rule ``r`` names protocol ``p`` or any protocol.

VLAN ID
~~~~~~~

A prefix condition on a 12-bit value splits into two independent conditions, one on the upper
six bits and one on the lower six bits. A rule of length ``L`` must match the top
``min(L, 6)`` bits of the upper half and the top ``max(L - 6, 0)`` bits of the lower half. Two
directly indexed tables of 64 vectors each (``VLAN_HI[vlan_id[11:6]]`` and
``VLAN_LO[vlan_id[5:0]]``) therefore give the field vector as their AND, with no boundary
table, no map and no search. This costs two block RAMs, against three for the boundary method
(boundaries, map and 128 vectors), which keeps the sixth field inside the specification's
limit of one tenth.

Match
~~~~~

The match vector is the AND of the five or six field vectors. The priority encoder returns the
lowest set bit as the rule number, and the rule's action is read from ``ACTION``. With no bit
set the slot applies ``ACL_DEFAULT``.

Register map
------------

The tables are placed in the slice window from ``+0x20000`` to ``+0x2EFFF``. Every table
exists twice, once per bank, and the bank is an address bit of the table. The tables are
write-only and read as zero. Bits of a register above the listed field are ignored.

A 128-bit vector takes four consecutive registers. Word ``w`` (0..3) at ``+4*w`` holds rules
``32*w`` to ``32*w + 31``, rule ``32*w + j`` in bit ``j``.

==============================================  ===============  ================================
Slice offset                                    Name             Contents
==============================================  ===============  ================================
``0x20000 + 0x1000*b + 16*i + 4*w``             VEC_SPORT        vector of interval ``i`` (0..255)
``0x22000 + 0x1000*b + 16*i + 4*w``             VEC_DPORT        vector of interval ``i``
``0x24000 + 0x1000*b + 16*p + 4*w``             VEC_PROTO        vector of protocol ``p`` (0..255)
``0x26000 + 0x800*b + 16*j + 4*w``              VEC_SRC          vector ``j`` (0..127)
``0x27000 + 0x800*b + 16*j + 4*w``              VEC_DST          vector ``j``
``0x28000 + 0x800*b + 0x400*h + 16*c + 4*w``    VEC_VLAN         ``h`` 0 upper half, 1 lower half, ``c`` 0..63 (six fields only)
``0x29000 + 0x400*b + 4*i``                     BND_SRC          [31:0] boundary ``i`` (0..255)
``0x29800 + 0x400*b + 4*i``                     BND_DST          [31:0]
``0x2A000 + 0x400*b + 4*i``                     BND_SPORT        [15:0]
``0x2A800 + 0x400*b + 4*i``                     BND_DPORT        [15:0]
``0x2B000 + 0x400*b + 4*i``                     MAP_SRC          [7] no rule, [6:0] vector index
``0x2B800 + 0x400*b + 4*i``                     MAP_DST          [7] no rule, [6:0] vector index
``0x2C000 + 0x200*b + 4*r``                     ACTION           [1:0] action of rule ``r`` (0..127)
``0x2F000``                                     ACL_BANK         RW, [0] active bank, reset 0
``0x2F004``                                     ACL_DEFAULT      RW, [1:0] action on no match, reset 1
==============================================  ===============  ================================

The five-field slot acknowledges writes to ``VEC_VLAN`` and ignores them. An action code of 0,
in ``ACTION`` or in ``ACL_DEFAULT``, acts as deny.

A full compile writes every entry of one bank: 1,024 boundaries, 512 map entries, 4,096 vector
words and 128 actions for five fields, plus 512 vector words for the sixth field, so no entry
of an older rule set survives.

Banks
-----

The host always writes the inactive bank and then writes ``ACL_BANK`` to make it active. A
record takes the active bank when the slot accepts it and uses that bank for every read, so a
flip takes effect between records and each record sees one whole rule set.

The tables have no reset. Their contents are undefined until the host writes them and survive
a core reset, while ``ACL_BANK`` returns to 0.

After a flip, records that took the old bank may still be searching it. To avoid a write
landing under them, a table write to a bank is held, and its acknowledge delayed, while any
such record is still reading. A record finishes its reads within 64 cycles of acceptance, so
the delay stays well inside the register bus limit of 256 cycles. Writing the active bank is
a host error, and lookups of records in flight may then see a mix.

The actions share a block RAM with the prefix maps and are read through its write port. A
write to a map or to ``ACTION`` that meets the action read of a record is therefore held for
one cycle more.

Record handling
---------------

The slot sits on the record bus between the dispatcher and the firewall-balancer. It acts on
a record only when ``next_stage`` is ``STAGE_ACL`` and ``drop_reason`` is zero. Every other
record passes unchanged, in order.

===========================  ==================================================================
Outcome                      Metadata written
===========================  ==================================================================
rule ``r`` matches           ``acl_result = {ACTION[r], r}``, then the action below
no rule matches              ``acl_result = 0``, then the action in ``ACL_DEFAULT``
permit                       ``next_stage = PATH_NEXT[1][path_id]``
deny (or action 0)           ``next_stage = STAGE_DROP``, ``drop_reason = DROP_ACL``
host                         ``next_stage = STAGE_HOST``, ``acl_host = 1``, ``out_port = {1, in_port}``
===========================  ==================================================================

A permitted record whose successor is 0 or 1 is a configuration error and gets
``next_stage = STAGE_DROP`` with ``DROP_CONFIG``. A successor of ``STAGE_DROP`` gives
``DROP_POLICY``, so that a record in the drop stage always carries a reason. Successors 2 to 6
are copied, and a successor of 6 also sets ``out_port = {1, in_port}``, as the host action does.

The slot keeps its own copy of the 16 successors ``PATH_NEXT[1][0..15]``. It snoops the
register writes to ``+0x10040 .. +0x1007C`` on the slice's register bus and never answers
them, since the path table unit owns those registers. Both copies reset to 0. A record takes
its successor and ``ACL_DEFAULT`` when the slot accepts it, as it takes its bank. The slot
registers a host request before it applies it, so a write to any of the three applies to the
records accepted from the second cycle after ``reg_req``, and records accepted in the cycle of
``reg_req`` or the next one see the old value.

The slot pulses ``acl_match`` for one cycle when it applies the action of a rule to a record,
for the ``ACL_MATCHES`` counter of the slice statistics.

Ports
-----

The slot ``nf_acl`` (``rtl/acl``) runs on the core clock. Its reset is asynchronous and active
high, and ``FIELDS`` (5 or 6) sets the field count.

=====================  =====  ====================================================================
Port                   Dir    Meaning
=====================  =====  ====================================================================
``rec_in_*``           in     record bus from the dispatcher (``valid``, ``ready``, ``meta``, ``tcp``, ``desc``)
``rec_out_*``          out    record bus to the firewall-balancer, registered
``reg_req``            in     one-cycle request, asserted for every address of the slice window
``reg_we``             in     write, valid in the cycle of ``reg_req``
``reg_addr[21:0]``     in     word address, bits 17:14 select the unit inside the slice, valid in the cycle of ``reg_req``
``reg_wdata[31:0]``    in     write data, valid in the cycle of ``reg_req``
``reg_ack``            out    one-cycle answer for the classifier window only
``reg_rdata[31:0]``    out    read data, valid with ``reg_ack``
``acl_match``          out    one-cycle pulse for ``ACL_MATCHES``
=====================  =====  ====================================================================

Rate
----

A slice carries 5.95 Mpps at 100 MHz, which leaves 100 / 5.95 = 16.8 core cycles a frame, and
each slot must accept a record at least every 8 cycles.

A boundary RAM read registers its address and its data, so one probe of the search takes two
cycles and a search of eight probes takes 16. Two searches are interleaved on the read port,
one on even and one on odd cycles, so a search can start every 8 cycles. When a probe is not
due, the port reads the first probe of the waiting search, so the RAM address never waits for
the decision to insert it. A finished search hands its interval numbers to the vector fetch,
which reads the two maps in its first two cycles and the four 32-bit words of every vector in
the following cycles. The fetch takes seven cycles a record, so the search sets the rate. The
AND, the priority encoder and the action read follow in a fixed pipeline, and the slot
sustains one record every 8 cycles.

The slot accepts a record only in a cycle in which a search can take it at once, whether or
not it acts on the record, so the search inputs need no holding register. With both searches
busy that is the cycle in which one of them hands over to the fetch. Records then wait in
order in a FIFO of 16 entries, and the results of their searches in a queue of the same
depth. When the slot is idle, a record that it acts on is presented at the output 30 cycles
after it is accepted, and a record that it does not act on 3 cycles after. Both figures are
counted from the edge that accepts the record to the first edge at which the next slot can
take it, and both are far inside the latency budget of 3 µs.

Record FIFO
-----------

The FIFO is split by what the output does with each field. The output decodes
``next_stage`` and ``drop_reason`` to decide whether the head waits for a result, and it
rewrites them together with ``acl_result``, ``acl_host`` and ``out_port``, which takes
``in_port`` when the record goes to the host. These six fields and ``spare`` (27 bits) are
held in seven distributed RAM blocks of 16 x 4, which are read without a clock. The other 389
bits, that is the rest of the metadata word, the TCP sideband and the descriptor, are held in
11 block RAMs of 36 bits side by side, of which 16 of the 512 rows are used. No field is
dropped.

The record RAM output goes straight into the output register of the slot, with no logic in
between, because a block RAM output arrives late in the cycle (see LUTs below). The RAM
output itself is the head of the FIFO. It is read with an enable and holds its data until
the next read, so the slot needs no prefetch register of its own. Three pointers of 5 bits
run over the 16 entries.

==================  =================================================================
Pointer             Advanced when
==================  =================================================================
``record_write``    a record is accepted and written
``record_fetch``    an entry is read into the RAM output
``record_read``     the head is loaded into the output register
==================  =================================================================

The head is valid while ``record_fetch`` is ahead of ``record_read``. The next entry is read
when the RAM output holds no head or its head leaves in the same cycle, so records still
leave on consecutive cycles. An entry is never read in the cycle that writes it, and no
collision logic is built. The head counts against the 16 entries until it leaves, so a
stalled output holds 17 records, 16 in the FIFO and one in the output register.

The read adds one cycle to a record that the slot passes on. A record that the slot acts on
waits longer for its result than for the read, so its latency is unchanged.

Reset clears the three pointers, so a record left at the RAM output is never loaded out. The
RAMs and their outputs come up zero after configuration, which keeps unknowns out of the idle
output register in a four-state simulation.

The result queue (16 x 10 bits) stays in distributed RAM. Results are written later than
their records, so they cannot share a write port with either part of the record, and a
twelfth block RAM would replace only three distributed RAM blocks.

Resources
---------

Every table is kept for both banks. A block RAM holds 16 Kbit at a 32-bit or 16-bit word width
(512 x 36, 1K x 18, 2K x 9), and the read port of every RAM serves one field, so the count
follows from the sizes. The record FIFO is set by its width, not its depth.

=========================  ========================  ==============  ==============
Table                      Words x bits, two banks   RAMs, 5 fields  RAMs, 6 fields
=========================  ========================  ==============  ==============
``src_ip`` boundaries      512 x 32                  1               1
``dst_ip`` boundaries      512 x 32                  1               1
``src_port`` bounds        512 x 16                  1               1
``dst_port`` bounds        512 x 16                  1               1
prefix maps and actions    1,280 x 8                 1               1
``src_ip`` vectors         1,024 x 32                2               2
``dst_ip`` vectors         1,024 x 32                2               2
``src_port`` vectors       2,048 x 32                4               4
``dst_port`` vectors       2,048 x 32                4               4
``proto`` vectors          2,048 x 32                4               4
``vlan_id`` vectors        2 x 512 x 32              0               2
record FIFO                16 x 389, one copy        11              11
total                                                32              34
=========================  ========================  ==============  ==============

The sixth field adds 2 RAMs to 32, which is 6.3% and inside the limit of 10%. The estimate of
12 RAMs for a classifier in the requirements fits the tables of a single bank, which by the
same count take 13, and leaves no room for the record FIFO. The second bank doubles every
vector table, because 256 x 128 bits already fill two RAMs. A table read 128 bits at a time
would fill only half of four RAMs and leave room for the second bank, but a range field then
costs four RAMs either way.

The actions fill the upper part of the map RAM, whose read port is busy for only two cycles of
a record. They are read on its write port, since that port is idle apart from host writes.

Registers
~~~~~~~~~

Each stage registers only what it needs. A record is written once, into the FIFO, and stays
there until it leaves. Only the search values, the interval numbers and one 32-bit word of the
match vector travel down the pipeline. The fetch reads the same word of every field vector in
one cycle, the words are ANDed as they arrive, and the priority encoder keeps the first word
with a set bit, so no 128-bit vector is held. For five fields the flip-flops add up as follows.

=================================================  =====  ==================================
Group                                              FFs    Contents
=================================================  =====  ==================================
output register                                    418    record, ``rec_out_valid``, ``acl_match``
four searches                                      360    two values, RAM output, two interval numbers and ``below`` flags
search rotation                                    40     probe mask, bank, protocol, state of two positions
vector fetch and AND                               137    interval numbers, maps, protocol, partial and full AND word
priority encoder                                   24     group flags, first rule
FIFO, result queue, bank counts                    34     three record and two result pointers, push, two 4-bit counts
host request and control registers                 120    request, table decode, bank, default, 16 successors
total                                              1,133
=================================================  =====  ==================================

Synthesis reports 1,132, one fewer than the sum. The sixth field adds 36 flip-flops for the
VLAN ID in the two search positions and in the fetch, and synthesis reports 1,169.

LUTs
~~~~

The slot keeps 34 distributed RAM blocks of 16 x 4: seven for the control fields of the record
FIFO, three for the result queue and 24 for the copies of ``B[0]``. Each block takes four
LUTs of RAM and a write port of two LUT sites. With the whole record in distributed RAM the
FIFO took 104 blocks, or 624 LUT sites, more than the logic of the slot.

A block RAM output arrives 4.1 to 4.3 ns after the clock in the timing model of speed grade 8,
so at most one LUT follows it before a register. The vectors are therefore read in two groups one
cycle apart. The source address, port and protocol words are ANDed into a registered partial
word, and the destination address and VLAN words are ANDed into it a cycle later. Each AND
takes one LUT4 a bit, 64 in all, for five and for six fields alike, so in LUTs the sixth field
adds only its RAM addresses. The probe compare of every search is written as a subtraction so
that it stays on the carry chain.

Out of context
~~~~~~~~~~~~~~

We ran ``flow/ooc_unit.sh`` on the five-field slot once with the whole record in distributed
RAM and once with the record FIFO in block RAM, with the clock constrained to 133.33 MHz. The
cell counts are from Yosys, and the packed logic cells and the frequency from nextpnr. The
block RAM column is the slot as built, synthesized with the whole-design steps of
``flow/synth.sh``, which the distributed RAM column predates.

=================================  ====================  ==============
Figure                             distributed RAM FIFO  block RAM FIFO
=================================  ====================  ==============
``LUT4``                           729                   656
``CCU2C``                          112                   100
``TRELLIS_DPR16X4``                131                   34
``DP16KD``                         21                    32
``TRELLIS_FF``                     1,127                 1,132
``TRELLIS_COMB`` after packing     1,789                 1,094
achieved clock                     155.64 MHz            120.38 MHz
=================================  ====================  ==============

The worst path of the block RAM version runs from ``record_read`` through the control RAM,
the result check and ``prefetch`` to the clock enable of the farthest record RAM, with
6.76 ns of its 8.31 ns in routing. It misses 133.33 MHz, which is a known issue, and meets
the 100 MHz core clock. Only one seed was run. The runs are recorded in
``runs/acl_ooc/README.md``.
