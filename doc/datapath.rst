Slice datapath
==============

The image holds two identical slices and a shared host block. Slice A serves global ports 0
to 3 and slice B ports 4 to 7. Ports p and p ^ 1 form one bump-in-the-wire segment, so each
slice carries two segments. A frame is never forwarded into the other slice or the other
segment. A slice carries 5.95 Mpps of minimum frames on a 64-bit datapath at 100 MHz (the
arithmetic is in :doc:`budgets`).

The pipeline follows "DrawerPipe: A Reconfigurable Pipeline for Network Processing on
FPGA-Based SmartNIC", sections 3.1 and 4.2.2. The frame stays in a buffer while a
fixed-width metadata word travels through a chain of stage slots, and every slot decides
from the word alone whether it acts. A path dispatcher gives each flow a path ID, and each
slot reads the next stage of that path from a table the host writes. We keep the slots in a
fixed order and let paths skip slots, which is all the reconfiguration this product needs.

Units
-----

A frame enters its port's RGMII MAC in the PHY's clock domain and crosses into the core
domain through the receive FIFO. The port's parser writes its words into the slice's packet
buffer and fills the metadata word. When the last word is stored the parser hands one record
to the ingress arbiter, which passes the slice's records one at a time through the slots:
path dispatcher, ACL classifier, firewall and balancer, L2 switch and egress. Egress queues
the frame on its egress port, sends it to the host or frees it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Role
   * - RGMII MAC, FIFOs, counters
     - 8
     - DDR receive and transmit, preamble and FCS check, FCS generation, one receive and one
       transmit FIFO in block RAM, the port's counters, which a slice keeps for its four
       ports in one block RAM. Details in :doc:`mac`.
   * - Parser and field extractor
     - 8
     - Reads the receive stream, requests cells and writes the words into the buffer,
       extracts the fields and frame class (:doc:`frames`), releases one record per frame.
   * - Packet buffer and queues
     - 2
     - 512 cells of 128 bytes in 32 block RAMs, free list, four port queues and a host
       queue, transmit scheduler.
   * - Ingress arbiter
     - 2
     - Round robin over the four parsers and the injection path, stamps the arrival tick.
   * - Path dispatcher
     - 2
     - Class table, first stage, connection key, opens a lookup.
   * - Connection engine and SRAM controller
     - 2
     - Cuckoo table of 209,714 entries in the SRAM pair, in the SRAM clock domain
       (:doc:`conn_engine`).
   * - ACL classifier
     - 2
     - 128 rules searched by bit vectors, double-banked tables (:doc:`classifier`).
   * - Firewall and balancer
     - 2
     - TCP state tracking, server assignment, closes every lookup (:doc:`firewall`).
   * - L2 switch and egress
     - 2
     - 2,048 MAC entries, learning and filtering, queueing, rewrite and checksum patching.
   * - Host bridge and registers
     - 1
     - USB FIFO byte protocol, register decoder, exception and injection FIFOs
       (:doc:`interface`).
   * - Statistics
     - 1
     - Per-slice drop and event counters (:doc:`interface`).
   * - MDIO
     - 1
     - Two clause 22 management buses, one per PHY side, and the PHY reset outputs.
   * - Watchdog
     - 1
     - Relay drive and the reset controller, on the internal oscillator
       (:doc:`fail_to_wire`, :doc:`clocks_resets`).

RGMII MAC
~~~~~~~~~

The receive side hands the core a frame stream of 64-bit words with the FCS stripped and a
status on the last word (``RXS_FCS_BAD``, ``RXS_RUNT``, ``RXS_OVERSIZE``, ``RXS_ABORT``).
Good and bad frames are both passed on, because the dispatcher drops bad ones with a reason
and a count. Oversize frames are cut at 1,518 bytes without FCS. The transmit side takes the
same stream, pads frames shorter than 60 bytes with zeros, appends the FCS, and sends a
12-byte gap, or 11 bytes while ``tx_gap_short`` is asserted for the port. A word with the
abort status ends the frame with an inverted FCS. All port counters are kept in the core
domain, at the FIFO ends, so the register bus never reads across a clock domain.

Parser
~~~~~~

Each parser reads its receive FIFO as words arrive, writes them into the buffer and
extracts the header fields into the metadata word and the TCP sideband. A frame takes its
first cell when its first word arrives and further cells as it grows. A frame that finds no
free cell is dropped whole, its cells are returned and ``RX_NO_CELL`` counts it. It makes
no record. When the clock of a port is lost, or its receive domain is reset, the parser
drops the partial frame the same way and counts it in ``RX_ABORT``.

Packet buffer
~~~~~~~~~~~~~

The buffer is 8,192 words of 64 data bits and 8 parity bits, one even parity bit per byte
(bit 64 + i covers byte i). Cell c holds words 16c to 16c + 15. Word 0 of every cell is its
link word. Words 1 and 2 of a frame's first cell are its frame words, written by egress when
the frame is queued. The frame's bytes start at word 3 of its first cell and at word 1 of
every later cell, byte 0 of the frame in bits [7:0]. A first cell therefore carries 104
bytes and a later cell 120, and a frame of L bytes takes one cell up to 104 bytes and
1 + ceil((L - 104) / 120) cells above that, at most 13 for 1,518 bytes.

.. list-table:: Link and frame words
   :header-rows: 1
   :widths: 20 15 65

   * - Word
     - Bits
     - Content
   * - link word (word 0)
     - [8:0]
     - next cell of the frame, or next cell of the free list
   * - frame word 0 (word 1)
     - [8:0]
     - first cell of the next frame in the same queue
   * -
     - [9]
     - next frame valid
   * -
     - [20:10]
     - frame length in bytes, without FCS
   * -
     - [21]
     - rewrite (the metadata's ``rewrite`` bit)
   * -
     - [22]
     - rewritten side, 0 destination address and port, 1 source address and port
   * -
     - [25:23]
     - ingress port, for a frame in the host queue
   * -
     - [26]
     - exception code, for a frame in the host queue
   * -
     - [63:32]
     - new IPv4 address of the rewritten side
   * - frame word 1 (word 2)
     - [47:0]
     - destination MAC address to send
   * -
     - [63:48]
     - new TCP or UDP port of the rewritten side

Unused bits are zero. Egress keeps a copy of each queue's last frame word 0, so linking
a new frame behind it is a single write. The free list is a stack of cell chains threaded through the link
words, so freeing a frame costs one write (its last cell's link word points at the old head)
whatever its length. Taking a cell costs one read of the head's link word. After a core
reset the buffer writes the 512 link words to chain every cell before it accepts a frame.

The buffer has one write port and one read port. Writers are the four parsers, the injection
writer, egress (frame words and the tail's frame word 0) and the free logic. Readers are the
transmit scheduler, the cell allocator and the walk that frees dropped multi-cell frames.
The buffer keeps four port queues and a host queue per slice. ``QUEUE_CAP`` bounds each port
queue in cells, and a frame that would pass its queue's cap is dropped by egress with
``DROP_QUEUE_CAP``. The host queue has a fixed cap of 32 cells. A queue whose depth is above
``HIGH_WATER`` asserts ``tx_gap_short`` for its port.

A parity error on a data word read by the transmit scheduler sets the abort status on the
frame's last word, so the frame leaves with a bad FCS, and ``TX_ABORT`` counts it. A
host-bound frame with the abort status is dropped by the exception FIFO instead. A parity
error on a link or frame word is treated the same way, but the scheduler still follows the
link it read, and only a core reset repairs a free list that a corrupt link has damaged.

The transmit scheduler serves the queues word by word in round robin, each port only while
its transmit FIFO has room. It reads the two frame words first, then streams the frame,
writes the destination MAC from frame word 1, and when ``rewrite`` is set replaces the
address and port of the rewritten side and patches the IPv4 header checksum and the TCP or
UDP checksum incrementally, as :doc:`firewall` specifies. A frame's cells return to the free
list when its last word has been read.

Ingress arbiter
~~~~~~~~~~~~~~~

The arbiter has five inputs per slice, the four parsers and the host injection path. It
grants them in round robin, one record at a time, stamps ``desc.arrival`` with the time base
``now`` and counts ``RECORDS``. It zeroes the fields of a parser result that the record's
class does not use. The order in which it grants records is the slice's record
order. The reference model is fed in that order, and every order-dependent decision below
follows it.

An injected frame is written into cells by the injection writer and becomes a record with
class ``CLS_INJECTED``, ``in_port`` and ``out_port`` set to the port the host named and
``next_stage`` set to egress. Its other fields are zero except ``dst_mac``, which holds the
frame's first six bytes and zeros beyond the end of a shorter frame. No slot acts on it.

Path dispatcher
~~~~~~~~~~~~~~~

The dispatcher reads the class table at (local port, class code). The entry gives the path
ID, the first stage and whether a connection lookup is opened. It sets ``out_port`` to the
peer port, ``in_port ^ 1``, which is where a frame goes unless a later slot changes it.

- Classes ``CLS_MALFORMED`` and ``CLS_RX_ERROR`` are dropped whatever the table says, with
  ``DROP_MALFORMED`` and ``DROP_RX_ERROR``, and open no lookup.
- A first stage of 0 is a configuration error (``DROP_CONFIG``) and a first stage of 7 a
  policy drop (``DROP_POLICY``). The table resets to zero, so a port drops everything until
  the host configures it.
- A lookup is opened only for a live record of class ``CLS_TCP`` or ``CLS_UDP`` whose entry
  has bit 8 set. The dispatcher builds the key as :doc:`firewall` describes, sets
  ``desc.lookup_open`` and ``desc.lookup_tag`` and sends the lookup to the connection engine.
  It waits for a credit when all 16 are in use.
- While the slice's table is not ready (after an SRAM-domain or core reset, see
  :doc:`clocks_resets`) a record that would open a lookup is dropped with ``DROP_LOOKUP``
  instead. It opens no lookup, so it counts in neither ``CT_LOOKUPS`` nor ``CT_LOST``.

Connection engine, classifier, firewall and balancer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are specified in their own documents: the table, its commands and its reset behaviour
in :doc:`conn_engine` and :doc:`conn_models`, the classifier in :doc:`classifier`, and the
state machine, balancing and rewrites in :doc:`firewall`. The classifier writes
``acl_result`` when a rule matches. A deny (from a rule or from ``ACL_DEFAULT``) drops the
record with ``DROP_ACL``, and a host action sends it to the host with exception code 1.

L2 switch
~~~~~~~~~

The switch of a slice holds 2,048 entries as 512 sets of four ways in block RAM. An entry
holds a valid bit, a static bit, the local segment, the side (0 for the segment's even port,
1 for its odd port) and the MAC address. The set of (segment, MAC) is the XOR of the six
9-bit chunks of the 49-bit value {segment, MAC}, lowest chunk first.

When the switch acts on a record it first looks up the destination and then learns the
source, so a record sees the learning of every earlier record but not its own.

- A unicast destination found on the ingress side is filtered with ``DROP_L2_FILTER``. Any
  other destination, including group addresses and unknown ones, goes to the peer port.
- With learning enabled (``L2_CTRL[0]``), a unicast source that is absent is written into
  the lowest free way of its set, or, in a full set, into the first way at or after the
  set's replacement pointer that is not static, and the pointer moves past it. A source
  found on the other side moves to the ingress side unless its entry is static. Each write
  counts ``L2_LEARNED``. Learning never replaces or moves a static entry.
- A host ``L2_CMD`` write installs, changes or removes one entry by the same placement rule,
  except that a host install into a set of four static entries replaces the way at the
  pointer, and the pointer moves to the way after it. A flush (``L2_CTRL[1]``) removes every entry that is not static and resets the
  replacement pointers.

Host writes and flushes take effect between two records. The flush is done by toggling a
one-bit epoch held in every entry and set, so it takes effect at once. An entry that is not
static and carries the old epoch counts as absent, and a set of the old epoch has its pointer
at 0. Such entries are cleared afterwards in idle cycles. ``L2_CTRL[1]`` reads 1 until that clearing ends, and a
second flush waits for it.

Egress
~~~~~~

Egress is the last slot and the only place where a record ends.

- ``next_stage`` 5: the frame is queued on ``out_port[2:0]`` and counted in ``FORWARDED``.
  It is dropped with ``DROP_QUEUE_CAP`` when that port's link-up or transmit enable bit is
  clear, or when its queue would pass ``QUEUE_CAP``.
- ``next_stage`` 6: the frame takes a token of the slice's exception token bucket and goes
  to the host queue, counted in ``TO_HOST``. Without a token, or without room in the host
  queue, it is dropped with ``DROP_EXCEPTION``. The bucket is refilled by
  ``EXC_RATE_A`` or ``EXC_RATE_B`` per tick of the records' arrival stamps, up to its depth.
- ``next_stage`` 7: the frame's cells are freed and ``DROPS[drop_reason]`` counts it. Any
  other value of ``next_stage`` at egress is counted as ``DROP_CONFIG``.

Every record is therefore counted exactly once, and after the slice is idle
``RECORDS = FORWARDED + TO_HOST + DROPS[1] + ... + DROPS[15]``. Frames removed from a queue
when a link goes down were already counted in ``FORWARDED`` and have no counter of their
own.

Host bridge, statistics, MDIO and watchdog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge, the register decoder and every counter are specified in :doc:`interface`. The
MDIO unit runs two clause 22 buses, ``mdc[0]`` and ``mdio[0]`` for the left PHYs (even
ports) and ``mdc[1]`` and ``mdio[1]`` for the right PHYs (odd ports). MDC runs at the core
clock divided by twice ``MDIO_DIV``, 1.25 MHz after reset. Both lines are open drain, driven
low or released, and pulled up on the board. The watchdog and the reset controller are in
:doc:`fail_to_wire` and :doc:`clocks_resets`.

Record bus
----------

Records move between slots on a valid and ready handshake carrying ``rec_meta`` (the
metadata word), ``rec_tcp`` (the TCP sideband) and ``rec_desc`` (the buffer descriptor).
Every slot registers its outputs, sustains one record every 8 core cycles (the
classifier's gaps alternate between 7 and 9) and keeps record order. A slot whose stage ID
differs from ``next_stage`` passes the record after one register stage, the classifier after
three cycles. A record with a drop reason travels on to egress untouched, because only
egress frees cells, and the firewall and balancer still closes its lookup with a cancel.

Metadata word
~~~~~~~~~~~~~

The word is ``meta_t`` of ``nf_pkg``, 256 bits, bit 255 first.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Content
   * - 255:208
     - ``dst_mac``
     - destination MAC address, first byte on the wire in [255:248]
   * - 207:160
     - ``src_mac``
     - source MAC address
   * - 159:128
     - ``src_ip``
     - IPv4 source address, zero for other frames
   * - 127:96
     - ``dst_ip``
     - IPv4 destination address
   * - 95:80
     - ``src_port``
     - TCP or UDP source port, zero for ICMP and fragments
   * - 79:64
     - ``dst_port``
     - TCP or UDP destination port, {type, code} for ICMP
   * - 63:56
     - ``proto``
     - IPv4 protocol
   * - 55:44
     - ``vlan_id``
     - VLAN ID of a tagged frame, else zero
   * - 43:41
     - ``in_port``
     - global ingress port
   * - 40:37
     - ``path_id``
     - path from the class table
   * - 36:34
     - ``next_stage``
     - stage ID of the next slot that acts
   * - 33:28
     - ``frame_class``
     - {VLAN tagged, class code}
   * - 27:19
     - ``acl_result``
     - {action, rule}, zero when no rule matched
   * - 18:13
     - ``server``
     - server index chosen or found by the balancer
   * - 12:9
     - ``out_port``
     - {to host, global egress port}
   * - 8:5
     - ``drop_reason``
     - zero while the frame lives
   * - 4
     - ``rewrite``
     - egress applies the balancer's rewrite
   * - 3
     - ``acl_host``
     - the classifier sent the frame to the host, by a rule or by ``ACL_DEFAULT``, so egress
       sends it with exception code 1
   * - 2:0
     - ``spare``
     - zero

TCP sideband
~~~~~~~~~~~~

``tcp_sb_t``, 112 bits. It is zero for frames other than IPv4 TCP.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Content
   * - 111:80
     - ``seq``
     - sequence number
   * - 79:48
     - ``ack``
     - acknowledgment number
   * - 47:32
     - ``window``
     - window field, unscaled
   * - 31:16
     - ``payload_len``
     - TCP payload bytes
   * - 15:8
     - ``flags``
     - CWR ECE URG ACK PSH RST SYN FIN, FIN in bit 8
   * - 7:4
     - ``wscale``
     - window-scale shift from the option
   * - 3
     - ``wscale_ok``
     - window-scale option seen
   * - 2
     - ``tcp_ok``
     - TCP header complete within the frame
   * - 1:0
     - ``spare``
     - zero

Buffer descriptor
~~~~~~~~~~~~~~~~~

``desc_t``, 48 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Content
   * - 47:39
     - ``first_cell``
     - first cell of the frame
   * - 38:28
     - ``length``
     - bytes stored, without FCS
   * - 27:24
     - ``rx_status``
     - ``RXS_*`` bits from the MAC
   * - 23:8
     - ``arrival``
     - time-base tick when the arbiter granted the record
   * - 7
     - ``lookup_open``
     - the dispatcher opened a connection lookup
   * - 6:3
     - ``lookup_tag``
     - tag of that lookup
   * - 2:0
     - ``spare``
     - zero

Stages and paths
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - ID
     - Name
     - Slot
   * - 0
     - ``STAGE_DISPATCH``
     - dispatcher, never a successor
   * - 1
     - ``STAGE_ACL``
     - classifier
   * - 2
     - ``STAGE_FW``
     - firewall and balancer unit, firewall half
   * - 3
     - ``STAGE_LB``
     - firewall and balancer unit, balancer half
   * - 4
     - ``STAGE_L2``
     - L2 switch
   * - 5
     - ``STAGE_EGRESS``
     - egress, forward to ``out_port``
   * - 6
     - ``STAGE_HOST``
     - egress, send to the host
   * - 7
     - ``STAGE_DROP``
     - egress, free and count

Each slice has 16 paths. The path table of slot S (S = 1 to 4) holds ``PATH_NEXT[S][path]``,
the stage that follows S on that path. When slot S acts and keeps the record, it sets
``next_stage`` from its path table:

- a successor not greater than S is a configuration error, ``DROP_CONFIG``
- a successor of 7 is a policy drop, ``DROP_POLICY``
- any other successor becomes ``next_stage``, and a successor of 6 also sets ``out_port`` to
  ``{1, in_port}``, the port that the host message names.

The firewall and balancer unit acts for stage 2 and, when the successor of 2 is 3, for stage
3 on the same record. Because successors only grow, a record visits each slot at most once
and every path ends at egress.

Frame classes
-------------

The class code is the low five bits of ``frame_class``, and bit 5 marks a VLAN-tagged frame,
whose fields come from the inner header. The parsing rules are in :doc:`frames`.

=====  ========================  ==========================================================
Code   Name                      Frames
=====  ========================  ==========================================================
0      ``CLS_TCP``               IPv4 TCP
1      ``CLS_UDP``               IPv4 UDP
2      ``CLS_ICMP``              IPv4 ICMP
3      ``CLS_IP_OTHER``          IPv4, any other protocol
4      ``CLS_FRAGMENT``          IPv4 fragment (MF set or offset not zero), ports zero
5      ``CLS_IPV6``              IPv6
6      ``CLS_ARP``               ARP
7      ``CLS_OTHER``             any other EtherType
8      ``CLS_MALFORMED``         header inconsistent or cut short
9      ``CLS_RX_ERROR``          bad FCS, runt, oversize or aborted
10     ``CLS_INJECTED``          injected by the host
=====  ========================  ==========================================================

Drop reasons
------------

Every drop is counted once, by egress, in ``DROPS[r]`` of the slice statistics. A slot sets
the reason only on a live record, so the first reason stays.

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 44

   * - r
     - Name
     - Set by
     - When
   * - 1
     - ``DROP_RX_ERROR``
     - dispatcher
     - class 9, also counted by cause in the MAC window
   * - 2
     - ``DROP_MALFORMED``
     - dispatcher
     - class 8
   * - 3
     - ``DROP_CONFIG``
     - dispatcher, any acting slot, egress
     - first stage 0, successor not greater than the acting stage, unknown stage at egress
   * - 4
     - ``DROP_ACL``
     - classifier
     - deny by a rule or by ``ACL_DEFAULT``
   * - 5
     - ``DROP_STATE``
     - firewall
     - out of state, including a miss that is not a new connection
   * - 6
     - ``DROP_WINDOW``
     - firewall
     - beyond the acknowledged window
   * - 7
     - ``DROP_CLOSED``
     - firewall
     - segment on a closed connection
   * - 8
     - ``DROP_INSERT``
     - none
     - reserved, because an insert's outcome is known only after the frame has left the
       unit. Failures count in ``CT_INSERT_FAILS``.
   * - 9
     - ``DROP_LOOKUP``
     - dispatcher, firewall and balancer
     - lookup lost to an SRAM-domain reset (also ``CT_LOOKUPS`` and ``CT_LOST``), or table not
       ready (neither counter)
   * - 10
     - ``DROP_NO_SERVER``
     - balancer
     - no eligible or pinned server
   * - 11
     - ``DROP_L2_FILTER``
     - L2 switch
     - destination learned on the ingress side
   * - 12
     - ``DROP_QUEUE_CAP``
     - egress
     - queue cap reached, or link or transmitter off
   * - 13
     - ``DROP_POLICY``
     - dispatcher, any acting slot
     - path ends in stage 7
   * - 14
     - ``DROP_EXCEPTION``
     - egress
     - no exception token, or host queue full
   * - 15
     - ``DROP_ECC``
     - none
     - reserved, because a double-bit error only makes its entry invalid, so the record
       sees a miss. Errors count in ``CT_ECC_DOUBLE``.

Frames that never become records are counted only in the MAC window: ``RX_NO_CELL`` when no
cell was free, ``RX_ABORT`` for a partial frame cut by clock loss or a receive-domain reset.

``CT_INSERTS`` counts an insert when the firewall-balancer closes a record's lookup with it,
so the count follows record order. An SRAM-domain reset can discard such a close before the
engine runs it, and the insert still counts. ``CT_INSERT_FAILS`` counts the inserts that the
engine ran and could not place.
