Frame path
==========

A frame that the MAC hands to a slice is parsed into a record, and the record travels the
slice's slots in order until egress queues the frame, sends it to the host or frees it. The
dispatcher chooses the record's path, and each slot that acts on it reads the next stage from
its own path table. The connection lookup, firewall and balancer are described in
:doc:`firewall` and :doc:`conn_engine`, and the classifier in :doc:`classifier`. The C++
reference model in ``model/ref`` implements the frame path as described here and is the
scoreboard of the top-level testbench.

Each slice is modelled on its own, one record at a time, in the order in which the slice's
ingress arbiter granted the records. Every decision of a record sees the effect of every
earlier record of its slice and nothing of later ones. The model has no clock. Where a
hardware result depends on timing, the testbench reports it, as described under `Events the
model cannot see`_.

Parsing
-------

The parser sees the frame from the destination MAC to the end of the payload, without the
FCS. It fills ``dst_mac``, ``src_mac``, ``in_port`` and ``frame_class`` for every frame,
and the 5-tuple, ``vlan_id`` and the TCP sideband where the class has them. Fields that a
class does not use are zero in the record, where the ingress arbiter zeroes them.

Receive errors come first. A frame is of class 9 (``CLS_RX_ERROR``) when any ``RXS_*`` bit
is set:

- ``RXS_FCS_BAD`` and ``RXS_ABORT`` come from the MAC (bad FCS, RX_ER, FIFO overflow);
- ``RXS_RUNT`` is set for a frame shorter than 60 bytes without FCS (64 with it);
- ``RXS_OVERSIZE`` is set for a frame longer than 1,518 bytes without FCS, which is cut to
  its first 1,518 bytes.

An aborted frame carries ``RXS_ABORT`` alone, as the MAC reports it, so a short aborted
frame is not also a runt.

Every other frame is at least 60 bytes long, which covers an Ethernet header, one tag, a
20-byte IPv4 header and a 20-byte TCP header.

EtherType 0x8100 at offset 12 is taken as one 802.1Q tag. ``vlan_id`` is the tag's low
12 bits, bit 5 of ``frame_class`` is set, and the EtherType at offset 16 is used. A second
tag is not parsed, so a double-tagged frame is class 7. The EtherType then selects the class:

============  ==========================================================
EtherType     Class
============  ==========================================================
0x0800        IPv4, see below
0x86DD        5 (``CLS_IPV6``), nothing further is parsed
0x0806        6 (``CLS_ARP``)
other         7 (``CLS_OTHER``), including 802.3 length fields
============  ==========================================================

An IPv4 header is malformed (class 8) when any of these holds:

- the version is not 4;
- IHL is below 5;
- the total length is below ``4 * IHL``;
- the header offset plus the total length is beyond the end of the frame.

Bytes after the total length are padding and are ignored. The header checksum is not checked.
A frame with a wrong header checksum is classified and forwarded as if it were right, and the
incremental update at egress keeps it wrong, so the receiving host still discards it. We made
this choice because the end host checks the sum anyway and the parser would need an adder
across the options.

A frame with MF set or a non-zero fragment offset is class 4 (``CLS_FRAGMENT``) with the
addresses and protocol filled and both ports zero. This includes the first fragment, whose
transport header is not parsed. Other frames are classed by protocol. The transport header
must lie inside the IPv4 total length, or the frame is malformed:

==========  ========  =======================================  ============================
Protocol    Class     Header needed                            Ports
==========  ========  =======================================  ============================
6 TCP       0         20 bytes, data offset 5 or more, and     source and destination
                      ``4 * offset`` bytes
17 UDP      1         8 bytes                                  source and destination
1 ICMP      2         8 bytes                                  ``src_port`` 0,
                                                               ``dst_port`` {type, code}
other       3         none                                     zero
==========  ========  =======================================  ============================

A malformed frame keeps its MAC addresses, tag bit and VLAN ID. Its 5-tuple and TCP sideband
are zero.

For TCP the sideband holds ``seq``, ``ack``, ``window`` (unscaled), ``flags`` (byte 13 of
the header), ``payload_len`` (total length minus both headers) and ``tcp_ok`` = 1. The options
are scanned for a window-scale option (kind 3, length 3). Its value is stored in ``wscale``,
limited to 14, and ``wscale_ok`` is set. The scan stops at kind 0, and at an option whose
length is below 2 or runs past the header, without making the frame malformed.

Dispatcher
----------

The class table is indexed by local port and class code (``frame_class[4:0]``), so a tagged
frame uses the same entry as an untagged one of the same class. The dispatcher:

- drops class 8 with ``DROP_MALFORMED`` and class 9 with ``DROP_RX_ERROR`` whatever the table
  says, and opens no lookup for them;
- sets ``path_id`` from the entry and ``out_port`` to the peer port, ``in_port ^ 1``;
- takes the entry's first stage through the successor rule below, with the dispatcher as the
  acting stage 0;
- calls the connection half to select the key and open a lookup when the record is still live,
  its class is 0 or 1, and the entry's bit 8 is set.

IPv6, ARP and other frames therefore go wherever the host points their class entries: the L2
switch, egress, the host or the drop stage. A path that sends them through the classifier
matches them with a zero 5-tuple.

Class 10 does not use the table. An injected frame becomes a record with ``in_port`` and
``out_port`` set to the port the host named, ``next_stage`` set to egress and ``dst_mac``
holding the frame's first six bytes (zero beyond the length of a shorter frame), and no slot
acts on it.

Paths
-----

Every acting slot reads its successor ``PATH_NEXT[stage][path_id]`` and applies one rule:

============================  ============================================================
Successor                     Result
============================  ============================================================
7                             ``STAGE_DROP`` with ``DROP_POLICY``
not above the acting stage    ``STAGE_DROP`` with ``DROP_CONFIG``
6                             to the host, exception code 0, ``out_port = {1, in_port}``
anything else                 copied to ``next_stage``
============================  ============================================================

The class table resets to zero, so a first stage of 0 drops every frame as a configuration
error until the host configures the port. A record that has a drop reason is passed
untouched by every slot and is freed by egress. The firewall-balancer slot is entered in
these cases:

- the firewall acts on a live record with ``next_stage`` = 2;
- the balancer acts on a record that arrives live with ``next_stage`` = 3, or that the
  firewall leaves live when ``PATH_NEXT[2][path_id]`` = 3.

The connection half is called for every record with an open lookup, acting or not. When the
record leaves live, its next stage is the successor of the balancer if the balancer acted,
otherwise of the firewall. A record without an open lookup passes the stages that it names
unchanged apart from its next stage.

The classifier acts on a live record with ``next_stage`` = 1. A matching rule writes
``acl_result`` = {action, rule} and counts ``ACL_MATCHES``. The rule's action, or
``ACL_DEFAULT`` when no rule matches, gives permit (successor rule), host (exception code 1)
or deny (``DROP_ACL``). An action code of 0 acts as deny.

L2 switch
---------

Each slice holds 2,048 entries as 512 sets of four ways. An entry holds valid, static, local
segment, side (0 for the segment's even port, 1 for the odd port) and the MAC address. The
set index is the XOR of the six 9-bit chunks of the 49-bit value {segment, MAC}, lowest chunk
first, with the top chunk four bits wide.

The switch acts on a live record with ``next_stage`` = 4. It looks up the destination and then
learns the source, so a record sees the learning of every earlier record and not its own.

- A unicast destination found with the ingress side in the ingress segment is dropped with
  ``DROP_L2_FILTER``. Group addresses, unknown destinations and destinations on the peer side
  go to the peer port. A frame never leaves its segment, and one MAC address can be live in
  both segments of a slice as two entries.
- With ``L2_CTRL[0]`` set, a unicast source address that is absent is written into the
  lowest free way of its set. In a full set it replaces the first way at or after the set's
  round-robin pointer that is not static, and the pointer moves to the way after it. A source
  found on the other side of its segment moves to the ingress side. Every such write counts
  ``L2_LEARNED``. A static entry is never replaced or moved by learning, and a set of four
  static entries learns nothing.
- There is no aging. Entries leave by replacement, by a host remove or by a flush.

An ``L2_CMD`` write installs, changes or removes the entry of the segment and MAC address in
``L2_MAC_HI`` and ``L2_MAC_LO``, with the same placement. A host install into a set of four
static entries replaces the way at the pointer, and the pointer moves to the way after it. A flush (``L2_CTRL[1]``) removes every
entry that is not static and resets every pointer. Host writes take effect between records.

Egress
------

Every record ends at egress, exactly once, in one of three ways.

**Forward** (``next_stage`` = 5). The frame is queued on ``out_port[2:0]`` and counted in
``FORWARDED``. It is dropped with ``DROP_QUEUE_CAP`` instead when the port's ``CONFIG``
link-up or transmit-enable bit is clear, when its ``QUEUE_CAP`` is 0, or when the queue is at
its cap. When the frame is sent, egress writes ``meta.dst_mac`` into bytes 0 to 5. When
``meta.rewrite`` is set it also writes the IPv4 addresses and the TCP or UDP ports from the
metadata and patches the checksums with equation 3 of RFC 1624, ``HC' = ~(~HC + ~m + m')``:

- the IPv4 header checksum over the four address words;
- the TCP or UDP checksum over the four address words and the two port words.

All of these words enter the sum, changed or not. Because each sum then contains a non-zero
term, the patched checksum never comes out as 0xFFFF and equals a full recomputation whenever
the old checksum was right. Applying the words one at a time gives the same value unless the
old checksum is 0xFFFF. A UDP checksum of zero (none sent) stays zero, and a patched UDP
checksum of zero is sent as 0xFFFF.
A frame shorter than 60 bytes, which only the host can inject, is padded with zeros.

**Host** (``next_stage`` = 6). The frame goes to the host unchanged with its ingress port and
exception code (0 for a path to the host, 1 for a classifier host action) and counts
``TO_HOST``. It must first take a token from its slice's bucket, or it is dropped with
``DROP_EXCEPTION``. The bucket keeps the arrival tick of the last record that tried it. A
record with arrival tick ``a`` first adds ``rate * ((a - last) mod 2^16)`` tokens, up to the
depth, then takes one token if there is one. Because the ticks are the records' own stamps,
the result does not depend on how long a record takes to reach egress. A write to
``EXC_RATE_A`` or ``EXC_RATE_B`` fills that bucket to its new depth. After reset both
buckets are full at 64 tokens.

**Drop** (a drop reason, or ``next_stage`` = 7). The frame's cells are freed and
``DROPS[drop_reason]`` counts it. Every drop reason is counted here and nowhere else.

After the slice is idle, ``RECORDS = FORWARDED + TO_HOST + DROPS[1] + ... + DROPS[15]``.

Events the model cannot see
---------------------------

Buffer occupancy and the connection table's readiness depend on transmit timing and reset
timing, which the model does not know. The testbench therefore watches the RTL and reports
each such drop to the model before it feeds the record, with ``report_drop(slice, reason)``
(DPI ``nfm_report_drop``). The model applies the drop only when its own policy allows it, and
logs an error otherwise:

=====================  =================================================  =====================
Reported reason        Allowed when the model would                       Effect in the model
=====================  =================================================  =====================
``DROP_QUEUE_CAP``     forward the record to a port                       dropped, no
                                                                          ``FORWARDED``
``DROP_EXCEPTION``     send the record to the host                        dropped without
                                                                          taking a token
``DROP_LOOKUP``        open a lookup for the record                       no lookup, see below
=====================  =================================================  =====================

``DROP_LOOKUP`` covers two cases, which the testbench tells apart by the RTL record's
``desc.lookup_open`` and passes as the third argument of ``report_drop`` (DPI
``nfm_report_lookup_drop``). A record whose lookup the engine accepted and an SRAM-domain reset
then lost counts once in ``CT_LOOKUPS`` and once in ``CT_LOST``. A record that arrives while
the table is not ready opens no lookup and counts in neither. The testbench calls
``sram_reset(slice)`` at the point of the record order where the reset cleared the table,
that is after the last record whose lookup closed before it.

A frame that the buffer refuses for lack of a free cell never becomes a record. The
testbench reports it with ``no_cell(port, frame, status)``, which counts the MAC's receive
counters, ``RX_NO_CELL`` and ``BUF_NO_CELL``. A frame that the MAC cut itself, after a lost
receive clock, a receive-domain reset or a start inside a frame, ends with ``RXS_ABORT`` and
never becomes a record either, but it is not a refusal, even when the buffer had no cell for
it. The testbench reports it with ``cut(port, frame, status)``, which counts only the
receive counters (DPI ``nfm_cut``).

Counters and registers
----------------------

The model implements every register of the global, MDIO, bridge, MAC and slice windows, so
the testbench configures it with the same writes as the RTL. Registers that only the hardware
can know read as an idle, healthy device:

====================================  ==================================================
Register                              Model value
====================================  ==================================================
``STATUS``                            PLLs locked, tables ready as the connection half
                                      reports, every receive clock active
``NOW``                               arrival tick of the latest record
``WATCHDOG``                          no release, relay outputs equal to ``RELAY_ENABLE``
``MDIO_STATUS``, ``BRIDGE_STATUS``    0
``FREE_CELLS``, ``QUEUE_DEPTH``       512 and 0
``PORT_STATUS``                       receive clock active, receive domain out of reset
``TX_ABORT``                          0, parity errors are not modelled
====================================  ==================================================

The MAC counters follow the frames handed to the slice:

- ``RX_FRAMES`` and ``RX_BYTES`` count every frame handed to the slice, including error
  frames and frames that find no cell, with bytes counted without FCS and after the cut at
  1,518;
- ``RX_FCS_ERR``, ``RX_RUNT``, ``RX_OVERSIZE`` and ``RX_ABORT`` count frames with that status
  bit, so a frame can count in more than one;
- a port with ``CONFIG[0]`` clear discards frames before the slice and counts nothing;
- ``TX_FRAMES`` and ``TX_BYTES`` count frames queued on the port, after padding.

The slice statistics count ``RECORDS`` for every received and injected record, ``INJECTED``
for injected ones, and ``FORWARDED``, ``TO_HOST`` and ``DROPS[r]`` at egress.
``L2_LEARNED`` and ``ACL_MATCHES`` are counted by their slots and the ``CT_*`` counters by the
connection half. ``EXC_DROPS_A`` reads ``DROPS[14]`` of slice A, and the bridge's
``INJECTED`` counts injected frames of both slices.

What the model leaves out
-------------------------

- Frames removed from a queue when a link goes down. The RTL counts them in ``FORWARDED`` and
  the model counts them in ``TX_FRAMES`` as well, so the testbench drops them from its
  expected list and compares ``TX_FRAMES`` only across runs without a link change.
- Partial frames dropped when a receive clock is lost, which make no record.
- Parity errors in the buffer and ``TX_ABORT``.
- Timing of every kind: gaps, latency, queue depths and the high-water mark.

Model interface
---------------

``nfm::Model`` (``nf_model.h``) takes register reads and writes, received frames with their
status and arrival tick, injected frames and the reported events above, and hands out the
resulting frames in order with ``pop_egress``. Each output carries the egress port (-1 for
the host), the ingress port (-1 for an injected frame), the exception code and the bytes
without FCS. ``nf_model_c.h`` wraps the same calls in C for Verilator DPI, with the model as
a ``chandle``. ``Model(6)`` builds the classifier with the VLAN ID as a sixth field.

The unit tests run with ``make -C model/ref test``. ``make -C model/ref test FWLB=stub``
builds the frame half against a connection half that only opens and closes lookups.

==========================  ==================================================================
Test                        Covers
==========================  ==================================================================
``test_frame_parse``        every class, one tag, IPv4 options, fragments, each malformed
                            check at its edge, runt, oversize and error status
``test_frame_checksum``     RFC 1624 example, 200,000 random rewrites against full
                            recomputation, UDP zero checksum, rewrite flag clear
``test_frame_switch``       learning, filtering, peer forwarding, moves, flush, static
                            entries, replacement order, one MAC in both segments
``test_frame_path``         reset values, configuration and policy drops, forced drops,
                            receive counters, token bucket, queue caps, injection, reported
                            drops
``test_acl_compile``        compiled random sets of up to 128 rules, five and six fields,
                            against the linear match on random and edge packets, a full
                            boundary table, bank flips
==========================  ==================================================================
