Parser and dispatcher
=====================

Each receive port has its own parser (``nf_parser``). It watches the port's frame stream
next to the buffer's port writer and takes a word whenever ``rx_valid`` and ``rx_ready``
are both high, so it never stalls the port. It releases one result per frame, with the
fields, class and receive status of :doc:`frames`, and it has no block RAM. Each slice has
one path dispatcher (``nf_dispatcher``), the first slot of the record bus, and one set of
path tables (``nf_path_tables``).

Parser pipeline
---------------

The parser holds each word until the next word of its frame arrives, or for one cycle when
it ends the frame. It then processes the word together with the first six bytes of the
next one, so every field that starts in a word is complete in that window. The pipeline
has three stages:

- **Window.** The tag, version and IHL, and the TCP data offset are taken here. The option
  bytes of the window are decoded, one start position at a time.
- **Capture.** The remaining fields are captured from the window. The option chains of the
  two 4-byte halves of the window are followed from every start position.
- **Scan and result.** The option scan advances by one window, and on the last word the
  class and the result are registered.

``parse_valid`` is high in the fourth cycle after the cycle in which the last word was
taken. Every stage accepts a word each cycle, so frames can follow each other without a
gap, down to one-word frames. The result registers change only when a frame ends, and
the ingress join reads them in place after ``parse_valid``.

Captured fields are never cleared, and the result carries every field as it was captured,
also where the frame did not reach it. The ingress join zeroes the fields that the class
does not use as it selects the record (:doc:`buffer`), so every record holds the zeros of
:doc:`frames`. The rules are these:

========================================  ===============================================
Result field                              Used when
========================================  ===============================================
``dst_mac``, ``src_mac``                  the frame is 12 bytes or longer
``vlan_id``                               ``frame_class`` bit 5 is set
``src_ip``, ``dst_ip``, ``proto``         class 0 to 4
``src_port``                              class 0 or 1
``dst_port``                              class 0 to 2
``parse_tcp``                             class 0
========================================  ===============================================

The join takes the length from the frame writer, which counts the same bytes as
``parse_length``. For a frame whose protocol is 1, ``dst_port`` carries the transport
header's first two bytes, which are the ICMP type and code.

The header tests (total length against IHL, transport header against total length, payload
length) run one or two cycles behind the captures, which is safe because a frame that can
pass them is at least eight words long and those fields sit well before its end.

Word lanes
----------

Byte ``i`` of word ``w`` (``data[8i+7:8i]``) is frame byte ``8w + i``. The Ethernet and IPv4
fields then sit at fixed places:

=========================  ======================  ======================
Field                      Untagged (word, lanes)  Tagged (word, lanes)
=========================  ======================  ======================
destination MAC            0, 0-5                  0, 0-5
source MAC                 0, 6-7 and 1, 0-3       0, 6-7 and 1, 0-3
EtherType or TPID          1, 4-5                  1, 4-5
tag control                                        1, 6-7
inner EtherType                                    2, 0-1
version and IHL            1, 6                    2, 2
total length               2, 0-1                  2, 4-5
flags, fragment offset     2, 4-5                  3, 0-1
protocol                   2, 7                    3, 3
source address             3, 2-5                  3, 6-7 and 4, 0-1
destination address        3, 6-7 and 4, 0-1       4, 2-5
=========================  ======================  ======================

The IPv4 header starts at byte 14 or 18 and is a multiple of 4 bytes long, so both the
IPv4 and the transport header start 2 bytes past a multiple of 4. We count header positions
in 4-byte units from byte 2. Unit ``k`` is bytes ``4k + 2`` to ``4k + 5``, the IPv4 header
starts at unit 3 (untagged) or 4 (tagged), and the transport header at that unit plus IHL.
A window holds units ``2w`` (lanes 2-5) and ``2w + 1`` (lanes 6-7 and the next word's lanes
0-1), and the lookahead adds unit ``2w + 2``.

The capture stage reads each header through a 64-bit view of two units. The view starts at
unit ``2w`` when the header starts at an even unit and at ``2w + 1`` when it starts at an odd
one. The IPv4 view covers the header in three windows and the transport view in two:

==============  ====================================  ========================================
View window     IPv4 view                             Transport view
==============  ====================================  ========================================
0               version, IHL, total length, fragment  ports (ICMP type and code), sequence
1               protocol, source address              acknowledgment, data offset, flags, window
2               destination address
==============  ====================================  ========================================

IPv4 options only move the transport view. With IHL odd it uses the other unit parity from
the IPv4 view, and the data offset, options and later fields follow it.

TCP options
-----------

The window-scale search follows the option chain of :doc:`frames` over at most 40 bytes. A
window covers eight option bytes, and a burst from the receive FIFO can bring a window
every cycle, so the scan must take eight bytes a cycle. The window stage decodes, for each
of the eight positions, whether an option starting there ends the scan, where the next
option starts, and whether it is a valid window-scale option. The capture stage follows
each half of the window from each start position to the first start past that half. The
scan stage then needs at most one step in each half to move its start position into the
next window. A later window-scale option overwrites an earlier one, as in the reference
model.

The scan needs the option length before the first option byte arrives. The data offset is
therefore taken at the window stage, and the byte count left in the options is loaded in the
window that holds the data offset, which is always the one before the first option byte.

Decisions
---------

- The parser sets ``RXS_RUNT`` itself for a frame shorter than 60 bytes, as the reference
  model does. The MAC sets the same bit, so the status only differs when the stream does
  not come from the MAC.
- A start of frame ends a frame that has not seen its end, and that frame gives no result.
  The MAC port closes every frame with an end word, so this does not happen in service.
- ``parse_length`` saturates at 2,047, which a stream of at most 1,518 bytes never reaches.

Parser results
--------------

We reduced the parser without changing any output or the latency of four cycles. The
changes are these:

- The lookahead is no longer registered into the capture stage. The held word already is
  the next word by then, and after an end word no field that reaches a result lies past the
  frame.
- The IPv4 and transport headers share one aligned view. Their view windows meet only for
  a tagged frame with IHL 5, and the destination address of that window is taken from
  fixed lanes.
- The option byte count is kept in 4-byte units, so the end tests per position compare a
  4-bit count, and the window positions of the header captures are decoded one-hot.
- The header length tests reuse the borrow of the subtraction that they share with the
  transport length and the payload length.

The figures come from ``flow/ooc_unit.sh`` with ``clk=100`` (timed at 133.33 MHz), one
placement run each:

===========================  ======  ======
Figure                       Before  After
===========================  ======  ======
LUT4, carry cells counted 2   1,326  1,176
Logic cells                   1,524  1,322
Flip-flops                    1,215  1,167
Fmax (MHz)                   140.31  142.45
===========================  ======  ======

``make -C tb/unit parse-ci`` passes with every result equal to the model (50,000 parser
results on seed 1), and so do seeds 2 to 4.

The critical path runs from the frame length through the datagram end test and the class
code to the sync reset of the result registers, as before. Its Fmax moved between 130.8
and 155.6 MHz over changes that did not touch it, so its margin is small. Moving the test
to the stage before (comparing the datagram end with the last word by word and byte)
gave 148.9 MHz but 1,350 LUT4 out of context, most likely because ABC then maps the
other logic for delay. We kept the smaller design. Only one placement seed was run, and
the figures in the full image were not measured.

Since the whole-design flow maps every synchronous reset into logic, zeroing the unused
fields at the frame end took about one LUT for every bit of ``parse_meta`` and
``parse_tcp`` that the parser fills. The result registers now load the captured fields as
they are, and the ingress join zeroes them in the select that it needs anyway. The latency
stays at four cycles. Synthesized alone with the whole-design steps and packed:

===========================  ======  ======
Figure                       Before  After
===========================  ======  ======
Logic cells                   1,270     960
Flip-flops                    1,166   1,165
===========================  ======  ======

The class code now ends at the six ``frame_class`` flip-flops rather than at the clear of
every result bit, which takes load off the critical path above. The path was not timed
again, because place and route was not run.

Dispatcher
----------

The dispatcher keeps the record at its input while it works, because the record bus holds
a record stable until it is taken. It reads the class table in block RAM in the record's
first cycle and has the entry in its third, where a record that opens no lookup is taken.
A record that opens one is compared with every service and server endpoint over eight
cycles and then takes one cycle in the output stage to build its key, so the dispatcher
accepts a record every 8 cycles at most.

The service and server copies are kept in distributed RAM as ten copies of eight entries
(two for services, eight for servers). Each copy has one memory for word 0 (the address)
and one for word 1 (enable, UDP bit and port), and every word carries a valid bit. A
counter ``phase`` advances every cycle. Every memory is read at ``phase + 1`` into a head
register, so the heads hold entry ``phase``. The comparators sit behind the heads and
compare the destination against both tables and the source against the server table, so
eight cycles cover every entry. A snooped write to ``SERVICE`` or ``SERVER`` words 0 and 1
is held until its entry is at the head, at most eight cycles, and is then written into its
own word with the valid bit set. The other word is left alone, so no entry is read back to
merge a write. A second write in that time would be lost. That cannot happen, because the
bridge issues a register request only after the previous one was answered and the answer
has crossed to ``host_clk`` and the next request back to ``core_clk``, which takes more
than 8 core cycles. Pool masks, weights and MAC addresses are not copied.

After a core reset the dispatcher writes the 128 class entries to zero before it takes a
record or answers a register request, which takes 128 cycles.

Distributed RAM keeps its contents through a reset. For the first eight cycles after a
core reset every memory therefore writes entry ``phase`` with its valid bit clear, or set
where a snooped write lands in that cycle, and the comparators match nothing. A word whose
valid bit is clear reads as zero: a control word disables its entry, and an address word
matches only the address 0. The copies start empty, and a write snooped in those cycles
still lands. The valid bits are needed because all memories share one write data bus, so
a write that lands in those cycles cannot also clear the same entry of the other memories.

The memories replaced ten rings of eight flip-flop places that turned by one place every
cycle. Both versions behave the same at the ports in every cycle, including after a reset,
which ``tb/dispatch/run_lockstep.sh`` checks by running them side by side, and
``tb/dispatch/run_proof.sh`` proves with sby that every ring place equals its memory entry,
read with the valid bits, in every cycle. Both take the ring version from the repository's
history. The head is a register because an asynchronous read and the comparators in one
cycle reach only 112.7 MHz out of context. Out of context with ``flow/ooc_unit.sh``:

========================  ======  ==========  ================  =========
Copies                    LUTs    Flip-flops  Distributed RAMs  ``clk``
========================  ======  ==========  ================  =========
rings                     2,174   4,684       0                 141.7 MHz
memories, read at head    2,162   685         130               112.7 MHz
memories, head register   2,454   1,185       130               144.7 MHz
========================  ======  ==========  ================  =========

The target is 133.3 MHz. Once packed, every distributed RAM also takes about six logic cells
beside its LUTs (3,260 logic cells for 2,454 LUTs in the last row).

The memories of the last row were written back in every cycle, so every stored bit had a
multiplexer in front of it. Writing only the word that a snooped write changes removed
them, at the cost of ten more distributed RAMs for the address valid bits. The output
stage also takes its search result from the search's own merge instead of a second one.
Packed out of context with the synthesis steps of the whole design, ``nf_dispatcher`` went
from 2,821 to 2,306 logic cells (2,360 with the first change alone). Its Fmax was not
measured after the changes.

The endpoints of a canonical key are ordered as the record is taken, which keeps the 48-bit
compare off the key path, the deepest in the mapped netlist before. The address and port
compares of every comparator are kept apart from the rest of its hit by a ``keep``
attribute, because ABC maps the whole hit in more LUTs (843 LUTs in front of the comparison
results against 1,046). The deepest paths of the mapped netlist now take 8 LUT levels,
where the key path took 8 and a carry chain of 24 cells before, and the count is 2,147
logic cells.

A record that wants a lookup waits in the output stage for a credit. It is dropped with
``DROP_LOOKUP`` instead when ``table_reset`` is high or ``table_ready`` is low at any cycle
of that wait, and it then opens no lookup. ``lookup_valid`` falls when that happens.

Path tables
-----------

``nf_path_tables`` holds ``PATH_NEXT`` for stages 1 to 4 in registers and drives them as
``successor[stage - 1][path]``. Writes to stages 0, 5, 6 and 7 are ignored and those
addresses read 0.
