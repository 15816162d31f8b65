Firewall and balancer
=====================

The firewall and the balancer are one unit in each slice, the slot that holds stage IDs 2
(``STAGE_FW``) and 3 (``STAGE_LB``). Both work on the same connection entry, which the
dispatcher looked up when the record entered the slice. The unit closes every lookup that
the dispatcher opened, in record order, with exactly one command to the connection engine:
a write-back, an insert or a cancel. It does so whatever happened to the record in between,
so a record dropped by the classifier, or one whose path skips both stages, still returns
its credit. The table itself, its hashes, buckets, expiry compare and displacement are
described in :doc:`conn_engine`. This note covers what the unit decides and what it writes.

The engine's answer to a lookup is exact only for a key that none of the previous 15 records
wrote. The unit therefore keeps the entries that its last 15 closes wrote and lets them
override the engine's answer (see `Recent writes`_). With that rule every decision depends
on record order alone, and the reference model computes each record's answer from the
table as it stands after the previous record's close.

Records and stages
------------------

A record reaches the unit with ``next_stage`` equal to 2 or 3, or with any other value when
it only passes through. The unit derives two enables:

- The firewall acts when the record arrives live (``drop_reason`` zero) with
  ``next_stage`` = 2.
- The balancer acts when the record is still live after the firewall and its next stage is
  3, either on arrival or as the firewall's path successor.

The unit acts only on records with ``desc.lookup_open`` set. The dispatcher opens lookups
only for live IPv4 TCP and UDP records (classes 0 and 1) whose class-table entry has bit 8
set. A record that reaches stage 2 or 3 without an open lookup passes both stages unchecked
and unchanged apart from its next stage, because the host chose not to track that class.

ICMP and other protocols never open a lookup. A UDP record is never checked by the firewall.
It only uses an entry when the balancer acts on it (see `UDP entries`_).

Keys and directions
-------------------

The dispatcher chooses the key from the service and server tables, which it copies by
snooping the host writes to +0x31000 and +0x32000. A service matches a frame endpoint when
the service is enabled and its address, port and UDP bit equal the endpoint's address, port
and ``proto == 17``. A server matches in the same way with its own enable and UDP bits. The
checks are made in this order, and the first that succeeds picks the key:

.. list-table::
   :header-rows: 1

   * - Test
     - Key kind
     - Endpoint a
     - Endpoint b
     - Sender side
   * - destination matches service s (lowest s first)
     - 1, forward service
     - source
     - zero until a server is assigned
     - a
   * - destination matches server k (lowest k first)
     - 2, forward direct
     - source
     - destination
     - a
   * - source matches server k (lowest k first)
     - reverse (matches kind 1 or 2)
     - destination
     - source
     - b
   * - none of these
     - 0, canonical
     - lower of the two endpoints
     - higher endpoint
     - a when the source is the lower endpoint

Endpoints are compared as the 48-bit number {address, port}. When source and destination are
equal the source is side a. The proto field of a client-half key is {service index, 3'b000,
is_udp}, with the service index zero for kind 2 and for reverse keys. The segment bit is the
local segment of the ingress port, ``(in_port % 4) / 2``.

Matching follows the key kind. A forward service key matches only a kind 1 entry with the
same client endpoint, proto field and segment. A forward direct key matches only a kind 2
entry with the same client endpoint, proto field, segment and stored server endpoint. A
reverse key matches a kind 1 or kind 2 entry with the same client endpoint, is_udp, segment
and stored server endpoint. A canonical key matches a kind 0 entry with equal key words, the
bits [20:0] of key word 1 aside. All client-half entries of one client endpoint, protocol
and segment share both buckets, so at most two of them can be live at once and a third insert
fails. Canonical and forward direct keys use the engine's exact mode, since for them the
match is on the whole identity.

Note that two connections from one client endpoint to two services whose balancer picks the
same server look like one connection to that server. The reverse key then matches both
entries, and the first match wins in the order of the engine (pending-insert buffer, way 0,
way 1), after the recent writes. The second
connection is broken at the server whatever the unit does, as it is behind any balancer that
keeps the client address.

A server's own connections from ports other than its service port use canonical keys, so two
connections from one server to one outside endpoint are two entries.

Entry layout
------------

An entry is five 64-bit words. Key words 0 and 1 follow ``ct_key_t`` in ``nf_pkg.sv``. Word
2 tracks side a, word 3 side b, and word 4 holds what both sides share.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - [19:16]
     - TCP state
   * - 1
     - [15:0]
     - expiry tick
   * - 2, 3
     - [63:32]
     - ``end``: highest sequence end the side has sent
   * - 2, 3
     - [31:0]
     - ``edge``: right edge the side has advertised, or its raw SYN window (see below)
   * - 4
     - [3:0]
     - ``scale_a``
   * - 4
     - [7:4]
     - ``scale_b``
   * - 4
     - [8]
     - ``scaling``: both SYNs carried the window-scale option
   * - 4
     - [9]
     - ``syn_option``: the initiator's SYN carried the option
   * - 4
     - [10]
     - ``initiator_b``: side b sent the first SYN
   * - 4
     - [21:16]
     - server index (kinds 1 and 2)
   * - 4
     - [27:24]
     - service index (kind 1)

Every other bit of word 4 is zero. A sequence end is ``seq + payload_len + SYN + FIN``
modulo 2^32. While the connection is in ``SYN_SENT`` or ``SYN_RECV`` the initiator's ``edge``
field holds the unscaled window of its SYN, zero-extended, because the initiator's advertised
edge is only defined once it acknowledges the responder's SYN.

A write-back rewrites key word 1 and at most two state words, which keeps a frame within
the 10-beat limit. The words each accepted segment writes are fixed:

.. list-table::
   :header-rows: 1

   * - Segment
     - State words written
   * - SYN from the initiator on an entry (retransmitted, restarted or reopening)
     - initiator's word, word 4
   * - SYN-ACK
     - responder's word, word 4
   * - RST
     - none
   * - any other segment of a tracked entry
     - the sender's word
   * - any segment or datagram on a ``NONE`` entry
     - none

An insert writes the whole entry. The side that has not sent yet gets a zero word, and a
``NONE`` entry has words 2 and 3 zero and only the server and service index in word 4.

TCP states
----------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Entered on
     - Timeout register
   * - 0
     - ``NONE``
     - an entry made by the balancer alone (TCP or UDP), never tracked
     - ``TIMEOUT_EST`` for TCP, ``TIMEOUT_UDP`` for UDP
   * - 1
     - ``SYN_SENT``
     - the initiator's SYN
     - ``TIMEOUT_SYN``
   * - 2
     - ``SYN_RECV``
     - the responder's SYN-ACK
     - ``TIMEOUT_SYN``
   * - 3
     - ``ESTABLISHED``
     - the initiator's ACK of the SYN-ACK
     - ``TIMEOUT_EST``
   * - 4
     - ``FIN_A``
     - a FIN from side a
     - ``TIMEOUT_FIN``
   * - 5
     - ``FIN_B``
     - a FIN from side b
     - ``TIMEOUT_FIN``
   * - 6
     - ``LAST_ACK_A``
     - FINs from both sides, side a's last
     - ``TIMEOUT_FIN``
   * - 7
     - ``LAST_ACK_B``
     - FINs from both sides, side b's last
     - ``TIMEOUT_FIN``
   * - 8
     - ``CLOSED``
     - a RST, or the ACK of the last FIN
     - ``TIMEOUT_CLOSE``

Codes 9 to 15 are never written. Every accepted segment sets the expiry to the record's
arrival tick plus the timeout of the state after the segment, modulo 2^16. A dropped segment
writes nothing, so it does not keep its connection alive. The timeout registers hold 15 bits
(at most 32,767 ticks), because the engine's expiry compare covers half of the 16-bit tick
space.

Firewall rules
--------------

Flags are taken from ``tcp.flags``. S, A, F and R stand for SYN, ACK, FIN and RST. S with F
or R, or ``tcp.tcp_ok`` clear, is ``DROP_STATE`` whatever the entry, ``CLOSED`` and ``NONE``
entries included.
A segment with R set counts as an R segment whatever its other flags. Side d is the sender
of the segment and side p the other side. The initiator is side a or b
as ``initiator_b`` says, and the responder is the other one.

The firewall evaluates a segment in this order: the state and flags, then the window check,
then the handshake equalities, and finally the update. The first failing step sets the drop
reason. A failed handshake equality is out of state (``DROP_STATE``).

**No entry.** A segment with S set and A clear is a new connection. The entry is inserted in
``SYN_SENT`` with the sender as initiator, ``end`` of the sender set to its sequence end,
``edge`` of the sender set to its raw window, the other side's word zero, the sender's scale
set to ``tcp.wscale`` when ``tcp.wscale_ok`` is set (zero otherwise), ``syn_option`` set to
``tcp.wscale_ok``, and ``scaling`` clear. Any other segment is out of state (``DROP_STATE``).
An entry that has expired is a miss, so a segment of an idle connection is dropped as out of
state too. The unit cannot tell an idle connection from an unknown one, because the
background sweep may or may not have reclaimed the entry by then.

**Hit.** The legal segments in each state are listed below. A segment that the table does not
list is dropped with ``DROP_STATE``, or with ``DROP_CLOSED`` in state ``CLOSED``. A hit on a
``NONE`` entry is not checked further. It is written back with a fresh expiry and stays ``NONE``.

.. list-table::
   :header-rows: 1

   * - State
     - Segment
     - Handshake equality
     - Next state
   * - ``SYN_SENT``
     - S from the initiator
     - none, the SYN restarts the handshake and sets its own word and word 4 as an insert
       would
     - ``SYN_SENT``
   * - ``SYN_SENT``
     - S with A from the responder
     - ``ack`` equals the initiator's ``end``
     - ``SYN_RECV``
   * - ``SYN_SENT``
     - R from either side
     -
     - ``CLOSED``
   * - ``SYN_RECV``
     - S from the initiator
     - sequence end equals the initiator's ``end``
     - ``SYN_RECV``
   * - ``SYN_RECV``
     - S with A from the responder
     - sequence end equals the responder's ``end``, ``ack`` equals the initiator's ``end``
     - ``SYN_RECV``
   * - ``SYN_RECV``
     - A without S from the initiator
     - ``ack`` equals the responder's ``end``
     - ``ESTABLISHED``, or ``FIN_A`` / ``FIN_B`` with F
   * - ``SYN_RECV``
     - R from either side
     -
     - ``CLOSED``
   * - ``ESTABLISHED``
     - A without S
     -
     - ``ESTABLISHED``, or ``FIN_d`` with F
   * - ``FIN_A``, ``FIN_B``
     - A without S
     -
     - F from the side that has not sent one moves to ``LAST_ACK_d``
   * - ``LAST_ACK_x``
     - A without S
     - ``ack`` equal to side x's ``end`` from the other side closes
     - ``CLOSED``, otherwise unchanged
   * - ``ESTABLISHED`` to ``LAST_ACK_B``
     - R from either side
     -
     - ``CLOSED``
   * - ``CLOSED``
     - S without A from either side
     - none, the connection is reopened
     - ``SYN_SENT``

A SYN on an established entry and a segment without A after the handshake are out of state.
We do not support simultaneous open. A SYN without ACK from the responder in ``SYN_SENT`` is
out of state, because one appliance rarely sees both ends of an active open and accepting it
would need another handshake state. A reopening SYN makes the sender the new initiator, sets
its own word and word 4 as an insert would, and keeps the server and service index, because
changing the server would rewrite key word 0. The other side's scale and ``scaling`` are
therefore cleared, and the other side's word is left as it was.

**Window check.** Sequence numbers compare modulo 2^32. We say x is after y when
``(x - y) mod 2^32`` lies in [1, 2^31 - 1]. A segment from side d is dropped with
``DROP_WINDOW`` when either of these holds:

- Its sequence end is after p's ``edge`` (data beyond what the peer advertised).
- A is set and its ``ack`` is after p's ``end`` (an ACK of data never sent).

The first test applies only when p's ``edge`` is a real edge, which is in every state from
``ESTABLISHED`` on, and in ``SYN_RECV`` when p is the responder. The second applies when p's
``end`` is known, that is always for the initiator and from ``SYN_RECV`` on for the
responder. SYN segments from the initiator and every segment of a ``NONE`` entry skip both
tests, and so does a reopening SYN.

**Update.** After an accepted segment from side d:

- d's ``end`` becomes the sequence end when that is after the stored value.
- When A is set, the new edge is ``ack + (window << s)``, where s is d's scale if
  ``scaling`` is set and the segment has no S, and zero otherwise. d's ``edge`` takes the new
  edge when that is after the stored value. The initiator's first ACK (the one that leaves
  ``SYN_RECV``) sets it unconditionally, replacing the raw SYN window.
- On a SYN-ACK the responder's ``end`` and ``edge`` (``ack + window``) are set outright, its
  scale is stored, and ``scaling`` is set when both ``syn_option`` and ``tcp.wscale_ok`` are.
- A scale above 14 is stored as 14.

Balancer
--------

The service table has 16 entries and the server table 64, with the fields in the register
table below. A server is eligible for service s when its bit is set in the pool mask of s,
it is enabled, its weight is not zero and its UDP bit equals the service's. A weight of zero
drains a server: it takes no new connection but keeps the ones pinned to it.

**Assignment.** Each service has a cursor (6 bits) and a remaining count (8 bits), both zero
after reset. A new connection to service s is assigned like this:

1. If no server is eligible, the record is dropped with ``DROP_NO_SERVER`` and the state is
   unchanged.
2. If the remaining count is zero or the server at the cursor is not eligible, the cursor
   moves to the first eligible server after it, searching upward from cursor + 1 and
   wrapping at 64 (the cursor itself comes last), and the remaining count is loaded with
   that server's weight.
3. The server at the cursor is chosen and the remaining count is decremented.

A pool with weights 3 and 1 on servers 0 and 1 therefore gives 1, 0, 0, 0, 1, 0, 0, 0 from
reset. The cursor moves only when a connection is assigned, and it moves for a connection
whose insert fails later, because the unit does not wait for the engine.

**Pinning.** A forward service frame that hits its entry goes to the server whose index the
entry holds. When that server has been disabled since, the frame is dropped with
``DROP_NO_SERVER``. Changing a server's address or port while it has connections breaks them,
because the stored endpoint in the key no longer matches its replies. The host should drain
it first.

**Rewrites.** The balancer records its rewrite in the metadata word, and egress applies it.

.. list-table::
   :header-rows: 1

   * - Frame
     - Fields written
   * - forward, kind 1 entry (hit or new)
     - ``dst_ip``, ``dst_port``, ``dst_mac`` from the server, ``server``, ``rewrite`` = 1
   * - reverse, kind 1 entry
     - ``src_ip``, ``src_port`` from the entry's service, ``server``, ``rewrite`` = 1
   * - kind 2, canonical, reverse miss
     - nothing

Egress writes the new addresses and port and patches the checksums incrementally with
equation 3 of RFC 1624 over the changed 16-bit words. The IPv4 header checksum covers the two
halves of the changed address. The TCP or UDP checksum covers those halves and the changed
port, because the pseudo-header carries the addresses. A UDP checksum of zero (none sent)
stays zero, and a patched UDP checksum that comes out as zero is sent as 0xFFFF.

**Balancer decisions.** The balancer acts only on forward service and reverse keys.

- Forward service, hit: pin as above. When the firewall did not act, the entry is written
  back with a fresh expiry for its state.
- Forward service, miss: a new connection is assigned a server when the firewall accepted it
  as a new connection, or, when the firewall did not act, when it is a UDP datagram or a TCP
  segment with S set and A, F and R clear. The insert then carries the assigned server's
  endpoint as endpoint b. Any other miss is dropped with ``DROP_NO_SERVER``.
- Reverse, hit of kind 1: rewrite to the service. A hit of kind 2 is not rewritten. When the
  firewall did not act, either kind is written back with a fresh expiry.
- Reverse, miss: passed unchanged.

When the firewall accepts a new connection on a forward service key and the balancer does
not act, the record is dropped with ``DROP_NO_SERVER`` and the lookup is cancelled, because a
service entry without a server could never match its replies. A SYN from a server endpoint
with no entry (reverse miss) inserts a kind 2 entry with the server as initiator.

UDP entries
-----------

UDP datagrams are tracked only through services. A forward datagram to a service that misses
is assigned a server and inserted as a kind 1 entry in state ``NONE`` with a
``TIMEOUT_UDP`` expiry. Every later datagram in either direction that hits it while the
balancer acts refreshes the expiry. Canonical and direct UDP datagrams, and every UDP record
that the balancer does not act on, close with a cancel.

Recent writes
-------------

The unit keeps one place for each of the last 15 records, by lookup number. A place holds
the whole entry (five words) that the record's close wrote with a write-back or an insert,
and it is empty after a cancel. Places are cleared while ``table_reset`` is high.

For a new record the places are searched from the newest to the oldest with the record's
key and match mode, comparing key fields only. The newest place that matches decides the
answer: a hit when its entry is valid and not expired against the record's arrival, and a
miss otherwise, even when the engine reports a hit. The engine's answer is used only when
no place matches.

A write-back whose entry came from a place sets ``from_record`` and names that record's
tag in ``source_tag``, so the engine writes to wherever that record's entry lives now.
Otherwise the write-back goes to the record's own hit.

Note that an insert that fails, at its close or later in its walk, is still seen for 15
records. A flow whose records follow within 15 lookups keeps passing on the places, while
the engine discards its write-backs as stale closes. The reference model does the same.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Outcome
     - Command
   * - no stage acts, or the record arrived dropped
     - cancel
   * - the firewall or balancer drops the record (reasons 5, 6, 7, 9, 10)
     - cancel
   * - an entry was hit and the firewall accepted, or the balancer refreshed
     - write-back
   * - a new entry was accepted
     - insert (whole entry)
   * - anything else (UDP or canonical with nothing to track, reverse miss)
     - cancel

A policy drop by the unit's own successor comes after the decision, so the close still
writes the accepted segment. An insert is issued only after a miss, so the unit never
inserts a key that it found. A
write-back always writes key word 1 and sets the ``mask`` bits of the state words listed in
`Entry layout`_.

The unit does not wait for an insert's outcome. A new connection whose insert fails in the
engine has already been forwarded. Its later segments still hit the recent writes while
they follow within 15 records, and the first one after that misses and is dropped as out of
state. The failure itself shows only in ``CT_INSERT_FAILS``, and the unit never sets
``DROP_INSERT``.

Drops and counters
------------------

.. list-table::
   :header-rows: 1

   * - Reason
     - Set by the unit when
   * - ``DROP_STATE`` (5)
     - a segment is out of state, including every TCP miss that is not a new connection
   * - ``DROP_WINDOW`` (6)
     - the window check fails
   * - ``DROP_CLOSED`` (7)
     - a segment other than a reopening SYN hits a ``CLOSED`` entry
   * - ``DROP_NO_SERVER`` (10)
     - no eligible server, a pinned server disabled, or a service key without the balancer
   * - ``DROP_LOOKUP`` (9)
     - the engine answered the lookup with ``lost`` after a restart

Each drop is counted once in ``DROPS[r]`` of the slice statistics, when egress frees the
frame. The unit never sets ``DROP_INSERT`` or ``DROP_ECC``. A double error in an entry
makes the engine treat it as invalid, so its next segment misses.

The unit counts ``CT_HITS``, one for every record whose answer is a hit, including records
that no stage acts on. The engine's own hit flag depends on timing for keys in the recent
writes, so it must not feed the counter. ``CT_INSERTS`` counts the closes with
``CLOSE_INSERT`` that the unit hands over (see :doc:`conn_engine`). The other connection
counters (``CT_LOOKUPS``, ``CT_INSERT_FAILS``, ``CT_WALKS``, ``CT_ECC_CORRECTED``,
``CT_ECC_DOUBLE`` and ``CT_LOST``) come from the engine.

Registers
---------

Offsets are inside the slice window. Unlisted bits read zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - +0x30000
     - ``TIMEOUT_SYN``
     - RW
     - [14:0] ticks, reset 30
   * - +0x30004
     - ``TIMEOUT_EST``
     - RW
     - [14:0], reset 7,200
   * - +0x30008
     - ``TIMEOUT_FIN``
     - RW
     - [14:0], reset 120
   * - +0x3000C
     - ``TIMEOUT_CLOSE``
     - RW
     - [14:0], reset 10
   * - +0x30010
     - ``TIMEOUT_UDP``
     - RW
     - [14:0], reset 60
   * - +0x31000 + 16s
     - ``SERVICE``
     - RW
     - +0 address, +4 [15:0] port, [16] UDP, [31] enable, +8 pool servers 31..0,
       +C pool servers 63..32
   * - +0x32000 + 16k
     - ``SERVER``
     - RW
     - +0 address, +4 [15:0] port, [23:16] weight, [24] UDP, [31] enable,
       +8 [15:0] MAC[47:32], +C MAC[31:0]
   * - +0x33000 + 4s
     - ``WRR_STATE``
     - RO
     - [5:0] cursor, [15:8] remaining

A host write to a service or server takes effect between records. Writing a service does
not reset its cursor or remaining count.
