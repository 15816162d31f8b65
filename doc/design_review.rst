Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, in
three independent passes that worked concrete cases through it and recomputed its budgets.
Only faults shown by a failing case were kept. Those are findings R1 to R11. A second reading
of the plan against the requirements raised cases C1 to C6. Nothing was run for either
review. Every fix below is in the specification, and each finding names the test or run that
must show it closed. The status column says which of those tests have run and passed, on the commits named
in :doc:`testbench` and :doc:`unit_tests`, and which have not been run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A rule denies telnet and a scan sends SYNs. Each SYN opens a lookup, the classifier
       drops it, no slot closes the lookup, and after 16 such frames the slice can issue no
       lookup and stops.
     - serious
     - The firewall and balancer unit closes every opened lookup in record order with a
       write-back, an insert or a cancel, whatever the record's path or drop reason. Bad-FCS
       records open none.
     - ``acl_denied_syn``, ``lookup_close_paths``, ``murphi_messages``
     - passes: both tests in CI, the message model in ``make model``
   * - R2
     - A busy session whose expiry lives in a key word is never refreshed and is dropped at
       insert time plus the timeout. Refreshing it costs 11 or 12 beats, over the limit of 10.
     - serious
     - Five-word entries. Key word 1 holds state and expiry, a hit costs 4 + 3 reads and at
       most 3 writes, an insert 4 + 5.
     - ``long_lived_refresh``, ``sram_beat_limit``
     - ``long_lived_refresh`` passes in CI; ``sram_beat_limit`` is checked only as a total by the top-level testbench and beat by beat against the model in ``conn-ci``
   * - R3
     - An ACK looked up just after its connection's expiry misses on the SRAM copy while an
       earlier frame's refresh is still pending, and a SYN in its place inserts over the
       entry that the pending write-back then corrupts.
     - serious
     - Speculative reads. The unit keeps its recent writes by key and uses them over the
       SRAM copy, and the engine applies commands in record order.
     - ``expiry_straddle``, ``murphi_pipeline``
     - passes: CI and ``make model``
   * - R4
     - Two new flows whose first buckets coincide both read the bucket free, and the second
       insert overwrites the first.
     - serious
     - The engine picks an insert's bucket on arrival, in record order. A bucket written since
       the record's read is judged by the valid bit and expiry that the write left (see C6),
       because treating it as taken makes the choice depend on the sweep's timing; the
       pipeline model's ``BUG_WRITTEN_TAKEN`` variant shows the difference.
     - ``shared_bucket_inserts``, ``murphi_pipeline``
     - passes: CI and ``make model``
   * - R5
     - Displacement walks of about 200 beats push a SYN flood past the SRAM budget, delay
       other ports beyond 3 us, make insert failures depend on bus timing, and can leave an
       entry homeless.
     - serious
     - Search both chains with key reads, then move backward from the free bucket copying
       before overwriting. At most 4 walk beats per record, a walk queue of 4, and an insert
       fails at once when its search fails or the queue is full.
     - ``syn_flood_walks``, ``syn_flood_full``, ``insert_failure_rate``
     - ``syn_flood_walks`` passes in CI and the study is recorded in runs/insert_failure; ``syn_flood_full`` not run
   * - R6
     - A server in two pools answers a client of the second service, the reply is mapped
       to the first service and dropped, and a direct connection to the server fails the
       same way.
     - serious
     - Service and server flows are keyed by their client half, and the entry stores the
       service and server index or the server endpoint.
     - ``server_two_pools``
     - passes in CI
   * - R7
     - Both racks' gateways share a VRRP MAC address, learning moves it between segments and
       one customer's frames go into the other's segment.
     - serious
     - The L2 table is keyed by segment and MAC address and never forwards across segments.
       Unknown destinations go to the peer port, and ones learned on the ingress side are
       filtered.
     - ``vrrp_mac_both_segments``
     - passes in CI
   * - R8
     - An SRAM-domain reset in mid-traffic loses the open lookups and the firewall waits for
       them forever. A core reset leaves the engine's marks behind, and a receive reset makes
       the core read stale words as a frame.
     - serious
     - Resets are carried to the far side of every crossing, both ends flush, and release is
       a handshake. Records with lost lookups are dropped and counted, and credits return
       only when the engine is empty.
     - ``reset_<domain>_traffic``, ``reset_<domain>_first_access`` for each domain,
       ``four_state_reset``
     - every ``reset_*`` test passes in CI; ``four_state_reset`` not run
   * - R9
     - The clock-offset estimate counted wire bytes instead of cells. Four fast receive clocks
       against a slow transmit clock fill the 512 cells in 0.43 s, and the drops land on idle
       ports.
     - serious
     - A cap per egress queue, and an 11-byte gap while a queue is above its high-water mark,
       which gains 60 times the offset.
     - ``clock_offset_worst``, ``clock_drift_short``
     - ``clock_drift_short`` passes in CI; ``clock_offset_worst`` not run
   * - R10
     - Two RAMs of vectors per field make the sixth classifier field add 17% of the unit's
       RAMs, and the growth was to be checked only after the five-field design was frozen.
     - serious
     - Prefix fields need at most 128 vectors. The memory maps for five and six fields are
       fixed in the specification and both are synthesized out of context before the
       five-field RTL is frozen.
     - ``acl_ooc``
     - done: six fields add 0.4% LUTs and 9.5% block RAMs (runs/acl_ooc)
   * - R11
     - Cell and queue links need 512 x 29 bits beyond the 32 RAMs of packet data.
     - minor
     - Links and the free list are threaded through the cells.
     - ``buffer_ram_count``
     - done: 32 block RAMs out of context (runs/ooc_units)
   * - C1
     - Two connections from one server to the same outside endpoint, or one client port
       towards two services, share a client-half key and one entry, so the second breaks the
       first.
     - serious
     - Client-half keys only for service or server endpoints. The service index is part of
       the key, the stored server endpoint is compared, and all other flows use the
       canonical 5-tuple.
     - ``server_outbound_pair``
     - passes in CI, with ``client_port_two_services`` for one client port towards two services
   * - C2
     - A SYN whose insert waits behind displacement walks reaches the SRAM about 50 records
       later. Its SYN-ACK misses both the SRAM and the bypass and is dropped, and a
       retransmitted SYN inserts a duplicate.
     - serious
     - Up to four waiting inserts are held as whole entries and searched by every lookup and
       write-back until written or failed.
     - ``pending_insert_synack``, ``murphi_pipeline``
     - passes: CI and ``make model``
   * - C3
     - The transmit PLL fails alone. Queues fill and drop, the slice looks busy and the
       relays stay inline, or, with slice-wide progress, they release, link-down empties
       the queues and they return inline again and again.
     - serious
     - Release also on transmit PLL unlock, progress measured per port as frames sent while
       the queue is busy, and every release latched until the host re-arms it.
     - ``tx_pll_loss_latch``, ``watchdog_timing_full``
     - ``tx_pll_loss_latch`` passes in CI and ``host-ci`` checks the latch; ``watchdog_timing_full`` not run
   * - C4
     - An SRAM-domain reset between an insert's key and state writes leaves a new key with an
       old connection's state, and one between a move's copy and overwrite leaves two live
       copies of a key.
     - serious
     - After power-up and every SRAM-domain reset the engine writes every entry invalid
       before it returns credits, 1.57 ms. Connections are lost and counted.
     - ``sram_reset_torn_insert``
     - passes in CI; ``conn-ci`` checks the 209,714 invalidation writes and a lookup in the first cycle after them
   * - C5
     - Boundaries and vectors are separate writes to live tables, so during a rule update a
       frame can pass that both the old and the new rules deny.
     - serious
     - Double-banked classifier tables. The host writes the inactive bank and flips it, and
       the flip applies between records.
     - ``acl_update_under_traffic``
     - passes in CI and in ``acl-ci``
   * - C6
     - A sweep reclaim is a write, so it turns an expired bucket into a taken one for a
       pending insert, and where the insert goes, or whether it fails, depends on when the
       sweep ran.
     - serious
     - The engine keeps the resulting valid bit and expiry of every bucket written within the
       credit window and decides from those, so a reclaimed bucket stays free.
     - ``sweep_insert_race``
     - passes in CI; the pipeline model's ``BUG_WRITTEN_TAKEN`` variant shows the old rule failing

Changes not yet reviewed
------------------------

These decisions were made while the specification was written and change the plan. They
have not been through a review:

- the watchdog also releases on a lost core or transmit clock heartbeat and on a slice whose
  ingress arbiter grants nothing for the stall limit (:doc:`fail_to_wire`)
- a core reset invalidates both connection tables, because the time base restarts
- each frame's first cell carries two frame words with its queue link and rewrite, which
  leaves 104 data bytes in a first cell (:doc:`datapath`)
- an L2 flush toggles an epoch bit instead of clearing the table before the next record.
- host deletes of connection entries run between records: the core side stops taking
  lookups, waits until every open record is closed, then deletes, because the Murphi message
  model showed that a delete racing an open insert moves that insert's bucket
  (:doc:`conn_models`)
- both slices share one exception FIFO, held by a slice for a whole frame
- ``CT_INSERTS`` counts the inserts that the firewall-balancer hands over, placed or not
- the classifier keeps both banks of every table, 21 block RAMs a slice against the 12
  estimated, and its record FIFO takes 11 more, so that records the slot passes on take
  three cycles instead of two
- each transmit port has one 32-word block-RAM FIFO from ``core_clk`` to ``tx_clk`` in place
  of the clock-crossing FIFO and the prefetch buffer, and the four port FIFOs of the egress
  reader share one block RAM a slice (:doc:`mac`, :doc:`buffer`)
- the engine searches the pending-insert buffer one key word a cycle from the slot RAM, so a
  lookup's decision waits for that search, and a close is accepted with its last beat
  (:doc:`conn_engine`)
- the host must not write ``CT_HOST_KEY0`` to ``CT_HOST_KEY3`` while a delete is in progress
- a host-bound frame that meets a buffer parity error is dropped by the exception FIFO
- the MAC port counters of a slice sit in one block-RAM counter bank, so a counter read
  is answered up to 67 core cycles after the request, and the MAC uses 4.25 block RAMs a
  port against the 2 estimated (:doc:`mac`)
- the dispatcher keeps its server and service copies in distributed RAM read a cycle
  ahead, in place of rings of flip-flops (:doc:`parser`)
- the ingress join reads the parser result in place, which relies on the write engine
  holding back a port's next frame until the grant (:doc:`buffer`)
- the ingress arbiter takes its record straight from the parser and join registers a cycle
  after the grant, and the parser no longer zeroes the fields that its frame class leaves
  unused, so the arbiter zeroes them by field group (:doc:`parser`, :doc:`buffer`)
- the frame writer stages one word a source, so each receive or injection source is served
  at most once in four cycles (1.6 Gb/s against 1 Gb/s of line rate), and the longest
  idle-port latency in the buffer unit test went from 68 to 70 cycles (:doc:`buffer`)
- a cancel close keeps a zero mask but no longer zero words, and the upper key halves of an
  engine hit come from the record's own key, which every match mode requires to be equal
  (:doc:`fwlb`)
- the core, host, transmit and SRAM resets assert only once every domain that writes into
  them holds its ports closed, or two ``wd_clk`` cycles after the request, so the core reset
  waits on the bridge and on all eight receive clocks (:doc:`clocks_resets`)
- the SRAM controller captures read data at the third rising edge behind a fixed DQ delay,
  and the engine leaves one idle bus cycle at every change of direction, so the worst record
  takes 20 bus cycles, 119 M cycles a second against the 93.3 M of the planning figure
  (:doc:`pins`, :doc:`conn_engine`)
- ``TX_ABORT`` counts every frame that a transmit reset cuts, taken on the core side from
  the frames the port took and the transmitter finished (:doc:`mac`)
- a record sent to the host by any slot, the classifier's host action included, carries
  ``out_port = {1, in_port}`` (:doc:`datapath`)
