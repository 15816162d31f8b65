Top-level testbench
===================

The testbench drives ``canopy_nf`` on its pins and uses the C++ reference model of
``model/ref`` as its scoreboard. The device is configured only through the USB bridge, the
way the host driver does it, and every register write that reaches the core is mirrored into
the model at the same point of each slice's record order. Frames leaving every port and every
exception frame are compared with the model, and at the end of each test every counter that
the model keeps is read through the bridge and compared.

Structure
---------

==============================  ==============================================================
File                            Contents
==============================  ==============================================================
``tb/top/tb_top.sv``            the chip, the bus models, the probes, host tasks, standard
                                set-up, power-up, end-of-test checks and the test runner
``tb/tests/tb_tests.svh``       the tests, one task each, included in ``tb_top``
``tb/models/rgmii_phy.sv``      RGMII PHY: receive clock with offset, phase and drift, frame
                                sender, transmit capture
``tb/models/usb245_fifo.sv``    the synchronous 245 FIFO chip, with TXE# back-pressure
``tb/models/mdio_phys.sv``      management side of the four PHYs on one MDIO bus
``tb/models/tb_bench.cpp``      scoreboard, wire-level frame sender and checker, host driver
                                and byte protocol, record ordering, DPI entry points
``tb/models/tb_frames.cpp``     frame builders (TCP, UDP, ICMP, IPv6, ARP, VLAN, malformed)
                                and the Ethernet CRC
``tb/sim/*.sv``                 primitive models (IDDRX1F, ODDRX1F, SDR I/O registers,
                                DELAYG, EHXPLLL, OSCG) and the SRAM pair model, shared
                                with the flow
``tb/Makefile``                 build and the ``ci``, ``full``, ``list`` and ``run`` targets
``tb/known_failures.txt``       CI tests expected to fail, one a line with its reason
==============================  ==============================================================

We simulate with Verilator 5 and ``--timing``, so the top is a SystemVerilog module with
delays and the model is linked through DPI-C. The RTL list is derived the way the repository
Makefile derives it (packages first, then every file under ``rtl/``). The build goes to
``build/tb/obj``, the logs to ``build/tb/logs``. ``BUILD`` moves both, and ``RTL_DIR`` builds
from a copy of ``rtl/``, which is how a run is pinned to one state of the RTL while it is being
edited. The model library is built under ``BUILD`` too.

Power-up is the same for every test and costs 1.73 ms of simulated time, of which 1.57 ms is
the table invalidation. At about 21 us of simulated time per second that is 80 s of wall
time. The simulator therefore powers up once and then forks one process per test, two
at a time by default (``JOBS``). Every test starts from the identical state just after the
power-up, which is the state a fresh power-up gives, and the children share nothing
afterwards.

Bus models
----------

RGMII PHYs
~~~~~~~~~~

Each port has its own PHY model. The receive clock runs at 125 MHz with an offset in ppm,
a start phase and a ``stopped`` flag, all of which a test may change during a run. Edges are
placed from an accumulated ideal time, so a 100 ppm offset is kept on average although the
simulator resolves 1 ps. Data changes a quarter period before each RXC edge and is held a
quarter period after it, which is the centring that a PHY with its receive clock delay gives.
The rising edge carries the low nibble and RX_DV, the falling edge the high nibble and
RX_DV xor RX_ER.

A frame on the wire is the 7-byte preamble (or a shorter one), the SFD, the frame, its FCS and
a gap of at least one byte, 12 for line rate. A frame can be sent with a bad FCS, without FCS,
with RX_ER on a chosen byte, or as a fragment of four bytes or fewer after the SFD.

The transmit side samples both nibbles 2 ns after their TXC edge. It checks the preamble of
seven bytes and the SFD, the FCS, a length of at least 64 bytes with FCS, a gap of at least 11
bytes since the last frame, and that TX_ER is never asserted. Unknown values on the transmit
pins fail the test.

SRAM, USB and MDIO
~~~~~~~~~~~~~~~~~~

The two SRAM pairs are ``tb/sim/sram_pair.sv`` on the ``sram_a_*`` and ``sram_b_*`` pins.
Each model puts the FPGA's pad delays and the board between those pins and its SRAMs, with
the assumed figures of the SRAM budget in :doc:`pins` at the corner that ``+sram_corner``
names: ``slow``, the default, takes the long end of every FPGA and board range with the
forwarded clock late, and ``fast`` the short end with the clock early. Read data outside its
valid window at the FPGA pins, which the input register's setup and hold narrow, reads as a
random word. A test fails on any SRAM cycle in which both ends drive DQ, at either end of the
trace, and on any setup or hold miss at an SRAM input or a write with DQ undriven. The FPGA
pins change at the clock edge in simulation, and the pins do not show the FPGA's DQ driver
state, which is probed at each pad's T input. Each SRAM clock edge reads the address,
control and driven DQ pins from a short history of their changes, at its own time less the
path delay, and checks setup and hold there. The driver state reaches both ends of the
trace through transport delays, for the contention check. This costs no measurable time
against a model without delays.

The USB model produces the 60 MHz clock, shows RXF# low while the host driver has bytes for
the device, takes a byte on each edge with RD# and RXF# low, and accepts a byte on each edge
with WR# and TXE# low. ``txe_stall`` sets the share of cycles in which TXE# refuses, and
``hold_receive`` keeps RXF# high. Each MDIO bus has four PHYs at addresses 0 to 3, and the
board pull-ups of MDC, MDIO and the PHY resets are ``pullup`` primitives. The oscillator has a
ppm offset of its own.

Host driver
~~~~~~~~~~~

The driver in ``tb_bench.cpp`` speaks the byte protocol of :doc:`interface`. A test task sends
one command and waits for its answer, at most 200 us. Device bytes are parsed into answers
and ``90`` exception messages, and any unknown first byte, an answer without a command or an
answer of the wrong kind fails the test.

Scoreboard
----------

Record order
~~~~~~~~~~~~

The model must see each slice's records in the order in which the ingress arbiter granted
them, so the testbench follows every frame from the pins to that grant:

1. The PHY model enters each frame in the port's sent list when its first symbol goes out,
   with the status the MAC must report (bad FCS, runt, oversize).
2. A probe on the receive stream between the MAC and the slice assembles each frame and
   matches it to the head of the sent list, bytes and status. A frame sent with RX_ER, or on
   the wire during a reset or clock loss, may arrive cut with ``RXS_ABORT`` or not at all, and
   only such frames may be missing.
3. The buffer writer's result pairs the frame with a stored copy, a refusal or a cut. The
   writer's ``rx_no_cell`` pulse comes with its result and tells a refusal from a frame
   that the MAC cut, which ends with ``RXS_ABORT`` and pulses nothing. A refused frame goes
   to the model at once with ``no_cell``, a cut one with ``cut``, and a frame discarded
   without either fails the test.
4. A probe on the arbiter's record bus takes each granted record. A port record takes the
   oldest stored frame of its port, and an injected record takes the host's injection. The
   parser's fields, the length and the receive status are compared here with the model's
   parse of the same bytes, which points a difference at the parser.
5. A probe on the egress slot's statistics event takes the end of each record (forwarded, to
   the host, or dropped with its reason). Egress ends records in record order, so the end is
   matched to the oldest record in flight. Only now is the record fed to the model, after
   ``report_drop`` for ``DROP_QUEUE_CAP``, ``DROP_EXCEPTION`` and ``DROP_LOOKUP``, and the
   model's outcome is compared with the hardware's at once.

Feeding at the end keeps the record order and lets the timing-dependent drops be reported
before the record, as the model needs. A probe on the dispatcher's output takes each record's
``desc.lookup_open``, and a ``DROP_LOOKUP`` is reported with it: set means the engine accepted
the lookup and the reset lost it (one ``CT_LOOKUPS`` and one ``CT_LOST``), clear means the
table was not ready and no lookup was opened (neither counter). ``sram_reset`` is called before the first record that
is dropped with ``DROP_LOOKUP``, or that was granted after the SRAM-domain reset, whichever
comes first.

Register writes
~~~~~~~~~~~~~~~

A probe on each slice's own register bus sees every write to that slice, in the cycle in
which its units see it, one cycle after the chip's bus. A write to a slice unit applies
between records at that unit, so it is queued in the slice's record order before the first
record that the unit had not yet accepted. The unit is the dispatcher for the class table,
the slot of the row for a path entry, the classifier for its window, the firewall-balancer
for timeouts, services, servers and the engine, the L2 switch for its window, and egress for
the buffer window. A service or server word is queued twice, for the dispatcher's endpoint
copy at the dispatcher and for the tables at the firewall-balancer (model parts
``kWriteKeyCopy`` and ``kWriteTables``). ``CONFIG`` and the token buckets come from the
chip's bus and are queued at egress. Other global writes go to the model at once. Queued
writes are kept sorted by their place, because writes to different units commute.

A core reset replaces the model by a new one, and every frame then on its way becomes
optional. A host-domain reset makes every exception frame then expected optional, at both
edges of the reset, because the bridge drops the frames it holds.

Checks
~~~~~~

- Every frame on every port matches the model byte for byte and in order.
- Every exception frame matches the model in order within its slice, with port and code.
- Each record's outcome and drop reason match the model when the record ends.
- The latency from a frame's last byte on ``rgmii_rxd`` to its first on ``rgmii_txd`` is at
  most 3 us when the egress port was idle, that is when the previous frame on that port had
  finished before the last byte arrived.
- At the end every MAC and slice counter and the bridge counters equal the model, and
  ``RECORDS = FORWARDED + TO_HOST + DROPS[1] + ... + DROPS[15]`` in each slice. The ECC counts
  are left out, as :doc:`test_plan` says. ``TX_ABORT`` must equal the parity errors that the
  test planted for the port, and elsewhere the frames that were still expected on the port
  when ``tx_rst`` rose and never arrived whole. ``TX_FRAMES`` and ``TX_BYTES`` of a port are left
  out after its link changed or a reset removed its queue. ``RX_ABORT`` may exceed the model by
  the number of disturbed frames that the slice never saw.
- No port's ``tx_ready`` is high at a core edge while ``tx_rst`` is high.
- Nothing is left over: no sent frame unseen, no record in flight, no expected frame or
  exception missing, no command unanswered, no model error.
- Unknown values on the transmit pins, the USB strobes and data, and the control outputs fail
  the test. Verilator simulates two states, so this check acts only in a four-state
  simulator, and the build uses ``--x-initial unique`` instead.
- A test that does not drain within 1 ms, an answer that takes longer than 200 us, the
  simulated-time limit (6 ms by default) or the wall-clock limit fails the test.

Running
-------

=======================  =====================================================================
Command                  Result
=======================  =====================================================================
``make -C tb ci``        the CI set, one result line per test, then the known failures
``make -C tb full``      the long runs
``make -C tb list``      the names of both sets
``make -C tb run``       ``TESTS="a b"`` runs a chosen set
=======================  =====================================================================

``make -C tb ci`` exits non-zero when a test fails that ``tb/known_failures.txt`` does not
list, when a listed test passes, and when a listed name is not in the CI set, so the list
stays true. Each line of the list is ``name: reason``. ``run`` and ``full`` fail on any
failure.

``JOBS`` sets the processes run at once, ``TEST_TIMEOUT`` the wall-clock limit of one
test in seconds and ``SRAM_CORNER`` the corner of the SRAM models (``slow`` unless named).
CI runs the set at the slow corner only. The fast corner reaches CI through the connection
unit's short profile (:doc:`unit_tests`), and ``make -C tb ci SRAM_CORNER=fast`` runs the
whole set there. ``+trace_conn`` on the simulator's command line prints slice A's closes and
every SRAM A write after the power-up invalidation, and ``+trace_host`` every byte on the USB
link. ``RTL_OVERRIDE`` names copies of RTL files that replace the files of the same
name, which is how a planted fault is run without touching ``rtl/``.

Tests
-----

Every test starts from the state after power-up, configures the device through the bridge
and runs the checks above at its end. The standard set-up writes these paths in both slices,
and class entries on every port that use them:

====  ===========================================================  ===========================
Path  Stages                                                       Classes
====  ===========================================================  ===========================
0     L2 switch, egress                                            IPv6
1     classifier, firewall, L2 switch, egress, with a lookup       TCP, UDP
2     host                                                         ARP
3     drop                                                         other EtherTypes
4     classifier, L2 switch, egress                                ICMP, other IPv4, fragments
5     firewall, balancer, L2 switch, egress, with a lookup         (balancer tests)
====  ===========================================================  ===========================

The names follow :doc:`test_plan` and :doc:`design_review`. Where the plan names one test
per domain (``reset_<domain>_traffic``), one test covers the domains of one kind in turn, each
reset alone: ``reset_rx_*`` takes the eight receive domains one after another and
``reset_sram_*`` both SRAM domains.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - Test
     - Covers
     - Stimulus
     - Checks beyond the scoreboard
   * - ``top_smoke``
     - datapath
     - 40 mixed frames a port (TCP, UDP with and without tags, every special kind of frame),
       a TCP session with close on each segment, TXE# refusing 30% of cycles
     - none
   * - ``line_rate_stall``
     - stalls
     - 60 short frames a port at line rate, one in five an ARP frame to the host, TXE#
       refusing 60% of cycles
     - none
   * - ``rx_errors``
     - receive errors
     - bad FCS, runts, oversize, RX_ER, fragments of two data bytes, no FCS, short preamble,
       bad IPv4 version, IHL and total length, short TCP offset, truncated UDP, zero UDP
       checksum, double tag, IPv4 options, on every port
     - receive counters
   * - ``class_actions``
     - dispatcher
     - IPv6, ARP and other frames under switch, egress, host and drop paths that differ per
       port, ICMP, tagged and double-tagged TCP
     - none
   * - ``path_config_errors``
     - next-stage rule
     - successors pointing back, to the slot itself, to the drop stage, first stages 0 and 7
     - ``DROP_CONFIG`` and ``DROP_POLICY`` counts
   * - ``acl_denied_syn``
     - R1
     - 40 SYNs a segment to a denied port at line rate, then SYNs of the same flows to a
       permitted port and two sessions
     - later flows forwarded
   * - ``lookup_close_paths``
     - R1
     - SYNs with lookups on a path that skips the firewall, a policy drop, a configuration
       error and a classifier deny, then the class and path entries rewritten in flight
     - ``CT_STATUS`` engine empty afterwards
   * - ``long_lived_refresh``
     - R2
     - ``TICK_PERIOD`` 10 us, ``TIMEOUT_EST`` 4 ticks, one session with a frame every 20 us
       for 200 us, sweep off
     - SRAM A beats at most 10 per lookup
   * - ``expiry_straddle``
     - R3
     - bursts of the same flow from both ports of a segment every 4 us across the 15 us
       timeout, then a SYN
     - none
   * - ``server_two_pools``
     - R6
     - server 0 in the pools of services 0 and 1, a client of each and a direct client,
       replies from the server
     - none
   * - ``server_outbound_pair``
     - C1
     - a server's two connections from two ports to one endpoint, one client port towards two
       services
     - none
   * - ``shared_bucket_inserts``
     - R4
     - the case file of that name: two new flows that share way 0 bucket 94,666, back to back
     - both buckets by the model's hash as the case names them, A in way 0 and C in way 1 in
       the SRAM, no flow drop, 6 frames forwarded
   * - ``pending_insert_synack``
     - C2
     - the case file of that name: C's insert is held for a walk, its SYN-ACK follows 16
       filler records later, then a retransmitted SYN
     - buckets as named, C in way 0, A and B in way 1, Y in way 0, no flow drop,
       ``CT_WALKS`` 1, ``CT_INSERTS`` 4, ``CT_INSERT_FAILS`` 0
   * - ``syn_flood_walks``
     - R5
     - eight groups of four keys found with the model's hash (K and X share a way 0 bucket, X
       and Y a way 1 bucket, Y and Z a way 0 bucket), then the eight X SYNs back to back with
       60 random SYNs on port 2 and mixed traffic on slice B
     - ``CT_WALKS`` and ``CT_INSERT_FAILS`` above 0
   * - ``client_port_two_services``
     - C1
     - one client port to services 0 and 1, whose pools hold different servers, with the
       handshake and data both ways on each
     - no flow drop, no ``DROP_NO_SERVER``
   * - ``sram_reset_torn_insert``
     - C4
     - an established connection on port 2, then a SYN on port 0 with the SRAM A reset forced
       at the write of state word 4 of its new entry, before key words 0 and 1, and held by
       command 0x04; a SYN during the invalidation, the SYN again and its session afterwards
     - key word 1 of the torn entry invalid, the old connection gone from the SRAM and its
       next segment dropped out of state, the new session in way 0
   * - ``acl_update_under_traffic``
     - C5
     - UDP through the classifier on slice A, 180 frames a port to ports 22 to 25, while the
       inactive bank is written with a new set (41 rules) and flipped
     - every record to port 22 passes, every one to port 24 is denied, 23 and 25 either
   * - ``sweep_insert_race``
     - C6
     - 24 flows whose way 0 buckets lie just ahead of the sweep, each sent as two SYNs one
       record apart with ``TIMEOUT_SYN`` 0 and a tick of 16 core cycles
     - no flow in way 1, and the sweep seen at one of the buckets during the run (else the
       race was not run and the test fails)
   * - ``parity_abort``
     - buffer parity
     - the parity bit of byte 6 flipped in the stored first word of port 0's first frame
       (egress rewrites bytes 0 to 5 of that word, and their parity with them)
     - that frame leaves port 1 with a bad FCS and every byte intact, ``TX_ABORT`` 1
   * - ``tx_reset_abort``
     - transmit reset
     - a 1,518-byte frame from port 0 to port 1, and command 0x04 for the transmit domain
       3 us after the frame starts on port 1
     - the frame is cut on the wire, ``TX_ABORT`` of port 1 reads 1
   * - ``ecc_errors``
     - ECC
     - two sessions, then a single error in a state word of one entry and a double error in
       a state word of the other (also planted in the model), then a segment of each
     - ``CT_ECC_CORRECTED`` and ``CT_ECC_DOUBLE`` above 0, the corrected word written back
   * - ``case_<name>``
     - see the case
     - every other file of ``tests/cases/conn``, see below
     - the scoreboard
   * - ``vrrp_mac_both_segments``
     - R7
     - one MAC address as a source on both ports of every segment
     - none
   * - ``reset_rx_traffic``, ``reset_tx_traffic``, ``reset_sram_traffic``,
       ``reset_core_traffic``, ``reset_host_traffic``
     - R8
     - command 0x04 for one domain 4 us into line-rate traffic, then traffic again (after a
       core reset the set-up is written again)
     - the answer 0x84, tables ready again
   * - ``reset_rx_first_access``, ``reset_tx_first_access``, ``reset_sram_first_access``,
       ``reset_core_first_access``, ``reset_host_first_access``
     - R8
     - a frame (receive, transmit, SRAM), a register read (core, host) or a command byte
       ready in the first cycle of the domain's clock after the release
     - the access completes, frames are not lost
   * - ``clock_drift_short``
     - R9
     - receive clocks at +100 ppm, the oscillator at -100 ppm, port 3 swinging between -50
       and +150 ppm, 150 short frames a port at line rate
     - no drop, no queue above 70 cells
   * - ``tx_pll_loss_latch``
     - C3
     - the transmit PLL out of lock for 30 us
     - relays low within 25 us, still low after the lock returns, ``WATCHDOG[5]``, relays
       inline after the re-arm
   * - ``phy_clock_loss``
     - clock loss
     - ``rgmii_rxc`` of port 2 stopped for 10 us during traffic
     - other ports unaffected, port 2 receives again
   * - ``link_down_flush``
     - link down
     - ``CONFIG[2]`` of port 1 cleared for 20 us while its queue is full
     - relays stay inline
   * - ``watchdog_port_stall``
     - progress
     - the transmit stream of port 5 held (forced ``tx_ready``) with its queue busy, limit
       200 cycles
     - slice B relays released and latched, inline after the re-arm
   * - ``watchdog_ingress_stall``
     - progress
     - slice A's dispatcher ready forced low with records waiting
     - slice A relays released
   * - ``core_pll_unlock``
     - PLL
     - core PLL out of lock for 20 us
     - all relays low, core in reset, ``WATCHDOG[4]`` after the power-up that follows
   * - ``power_up_sequence``
     - power-up
     - none
     - every domain released, none before the core, no release latched, PLLs locked and
       every receive clock active, relays low until enabled
   * - ``injection_order``
     - injection
     - ten injections on a port that forwards 40 frames, then port 9, lengths 0 and 1,519,
       and a 20-byte frame
     - ``83`` and ``C3`` answers
   * - ``injection_short``
     - injection
     - frames of 1 to 7 bytes injected on ports 1 and 5
     - ``83`` answers
   * - ``exception_token_bucket``
     - host path
     - bucket of depth 8 filled by 2 a tick on slice A, 40 frames to the host, TXE# refusing
       70% of cycles
     - none (the model decides every token)
   * - ``bridge_protocol``
     - byte protocol
     - three bad first bytes, an injection on port 8, an empty reset mask, reads between
       exception frames
     - four protocol errors in ``BRIDGE_STATUS``
   * - ``reg_decoder``
     - register bus
     - unmapped windows and registers, slice B's answer forced off
     - reads 0, the unanswered read closes in time
   * - ``table_write_race``
     - concurrency
     - server, class, path and service writes with the enable protocol under traffic
     - none
   * - ``host_delete_race``
     - concurrency
     - ``CT_HOST_CMD`` delete of an idle flow, then a frame of it
     - none
   * - ``host_delete_open_lookups``
     - concurrency
     - ``CT_HOST_CMD`` delete of a flow with no entry, reaching slice A while lookups of a
       burst of cancels and an insert are open, then more frames
     - a lookup open at the command, ``CT_STATUS[2]`` clear within 20 us
   * - ``l2_learn_host_race``
     - concurrency
     - host install, flush and removal of an address that traffic learns
     - none
   * - ``counter_read_race``
     - concurrency
     - counter reads during line-rate traffic
     - none
   * - ``queue_cap_lower``
     - concurrency
     - ``QUEUE_CAP`` of port 1 lowered to 2 with its queue full, then raised
     - none
   * - ``mdio_transactions``
     - MDIO
     - a write, a write while busy, reads on both buses, ``MDIO_DIV`` 4
     - data read back, PHY identifier, the busy write ignored

Connection cases
----------------

The files in ``tests/cases/conn`` come from the counterexamples of :doc:`conn_models`. Each
line is one TCP frame on slice A, segment 0:

============  ==============================================================================
Column        Meaning
============  ==============================================================================
1             side, 0 for port 0 (client) and 1 for port 1 (server)
2, 3          source and destination as ``address:port``
4             flags, from ``S``, ``A``, ``P``, ``F`` and ``R``; a frame with ``P`` carries
              100 payload bytes, any other none
5, 6          sequence and acknowledgment numbers
7             filler records sent right after the frame on the same port
============  ==============================================================================

We read the last column as a count of records, because the recent-write memory and the walk
pacing both advance by one close a record. A filler is a SYN from 10.0.0.9 to
192.168.0.10:23, which the classifier denies, so it opens a lookup that is closed with a
cancel and changes no entry. A frame on the other port waits until the last one has left
the PHY, so the arbiter sees the file's order. The set-up is the standard one with a rule
denying TCP to port 23, and the registers that a case's comments name (``TICK_PERIOD`` 16,
``TIMEOUT_SYN`` 0 or ``TIMEOUT_EST`` 1). A file without an entry in ``case_setup`` fails.

Two cases depend on timing that the scoreboard follows. ``reset_clears_recent`` and
``reset_invalidates_table`` issue the SRAM A reset command before the frame after the one
the comment names, which lands within about two frame times, and wait for the table. In
``host_delete_open_insert`` the delete is issued while the engine is empty, before C's SYN,
because the model cannot place a delete that races an open lookup (:doc:`conn_engine`). The
case then checks the ordinary delete and no longer the race that the file describes.

Netlist smoke test
------------------

``make -C tb netlist-smoke`` runs ``top_smoke`` with the synthesized netlist beside the RTL,
and the two must agree on every pin from the end of the power-up resets to the end of the
test. The netlist is ``build/synth/canopy_nf.json``, which the target first brings up to
date with ``make synth``, or the file that ``NETLIST`` names.

The netlist cannot simply take the RTL's place under ``tb_top``. The scoreboard learns the
record order, the register writes and the end of each record from probes inside the slices,
and synthesis keeps no net of that name for 15 of the 32 probes of each slice: the receive
stream's ``rx_valid`` and ``rx_ready``, every slot's ``valid`` and most ``ready`` signals,
the slice's ``bus_req``, and the egress counts with ``drop_reason``. The slots' state
machines are re-encoded and these signals end up inside LUTs. ``top_smoke`` needs the probes
as every other test does.

Lockstep
~~~~~~~~

The build is the ordinary one with the RTL as ``dut``, and ``tb/netlist/nf_netlist_lockstep.sv``
is bound into ``tb_top``. It holds the netlist, module ``canopy_nf_netlist`` with the ports of
``canopy_nf``, on the same input pins.

- The netlist's plain outputs drive wires of their own, which are compared with the RTL's
  pins.
- Its pads on ``sram_a_dq``, ``sram_b_dq``, ``usb_d``, ``mdio``, ``mdc`` and
  ``phy_reset_n`` share the nets with the RTL, so it reads the same data from the bus models.
  The drive of each of these 164 pads, enable and data, is compared with the RTL's driver of
  the same pin, so the netlist cannot hide behind the RTL's drive. ``tb/netlist/drives.py``
  writes these pairs from the netlist at each conversion.
- A difference that is still there 100 ps later fails the test with its time, pin and both
  values. Both designs change a pin in the same time step, and no pin changes twice within
  100 ps.
- The check starts when the RTL has left every domain reset once, about 21 us into
  power-up. The RTL's registers without a reset start from the values Verilator gives them
  and the netlist's from their initial values, so the pins may differ before that. Such a
  difference is listed as a note, and one that is still there when the check starts fails.

After a mismatch the shared buses carry both drives, so what follows is no reference, the
RTL's own results included. The first mismatch is the diagnosis, and the test's result line
names it.

The RTL meets the scoreboard as in any run. The bus models and PHYs see nothing but the
pins, so a netlist whose pins equal the RTL's under the same stimulus would have passed the
test in the RTL's place.

Conversion
~~~~~~~~~~

``tb/netlist/convert.sh`` writes the netlist as Verilog with Yosys. Yosys substitutes its own
simulation models for the logic cells, reading ``ecp5/cells_sim.v`` and the files it includes
from ``yosys-config --datdir`` at each conversion.

=====================  ===========  ==========================================================
Cells                  Count        Simulated with
=====================  ===========  ==========================================================
LUT4                   61,501       one lookup into INIT (``lut_map.v``)
CCU2C                  5,532        Yosys's model
TRELLIS_FF             76,262       Yosys's model
TRELLIS_DPR16X4        1,364        Yosys's model
DP16KD                 160          ``tb/netlist/ecp5_bram_sim.sv``
TRELLIS_IO             196          BB (144) and OB (52) of ``tb/sim``, as in the RTL run
IDDRX1F, ODDRX1F       184, 244     the testbench's models in ``tb/sim``
DELAYG, EHXPLLL, OSCG  40, 2, 1     the testbench's models in ``tb/sim``
``$_TBUF_``            20           Yosys's ``simcells.v``
=====================  ===========  ==========================================================

The counts are those of the netlist of the run below. Four choices depart from the plain
route:

- Yosys's LUT4 model is a tree of three mux levels, and through it the netlist simulates
  with about 280,000 muxes instead of 80,000. Each LUT is therefore written as one lookup,
  in which INIT bit n is the output for {D, C, B, A} = n as in the model.
- Yosys ships DP16KD only as a black box. Our model covers the configurations that
  synthesis gives this chip (the same width of 9, 18 or 36 bits on both ports, NORMAL and
  READBEFOREWRITE, byte enables, INITVAL) and stops the run on any other.
- Verilator cannot build Yosys's TRELLIS_IO model, which tests an input for ``z``, so the
  pads go back to the BB and OB that synthesis made them from.
- Every internal name is dropped. Verilator makes a class member for each name. In a trial
  build that kept the 46,000 names from synthesis, some 150 characters long, the model's
  header was 36 MB and each of its 280 source files took 160 s to compile at ``-O0``.

Cell check
~~~~~~~~~~

Before the long run, ``tb/netlist/cell_check.sh`` puts ``nf_cell_check.sv`` through
``flow/synth.sh`` and the same conversion, and runs it beside its RTL for 200,000 cycles of
random stimulus with two asynchronous resets. The design holds a block RAM of each
configuration in the chip's netlist, LUT RAM written and read on different clocks, carries,
flip-flops with and without resets and a state machine. The check was seen to fail with the
byte enables of the RAM model swapped, with NORMAL mode read as READBEFOREWRITE, with the
halves of INITVAL swapped, and with one LUT INIT bit flipped in the netlist. The order of the
bits inside a DP16KD is not seen, because both ports always have the same width.

Running
~~~~~~~

==================================================  ==========================================
Command                                             Result
==================================================  ==========================================
``make -C tb netlist-smoke``                        ``make synth`` if the sources changed,
                                                    then conversion, build, cell check and
                                                    ``top_smoke`` on that netlist
``make -C tb netlist-smoke NETLIST=/path/x.json``   the same on another netlist (an absolute
                                                    path)
==================================================  ==========================================

``NETLIST_TESTS`` names other tests, each run alone with its own power-up.
``NETLIST_TIMEOUT`` is the wall-clock limit of one test with its power-up (3,600 s) and
``NETLIST_JOBS`` the build processes (3). The build goes to ``build/tb/netlist``. A test
passes only with its ``PASS`` line and the lockstep summary (``[netlist] compared ...``) in
its log, so a crash, a time-out or a run without the check fails. The model is compiled at
``-O1``, and its start-up code, which runs once, at ``-O0``.

Figures
~~~~~~~

We ran ``make -C tb netlist-smoke`` on the netlist that ``make synth`` made from this tree,
with up to three cores of a shared machine. The build and the test were repeated after the
last change to ``nf_netlist_lockstep.sv``, and the table gives both runs where they differ.

=======================================  =====================================================
Step                                     Wall time
=======================================  =====================================================
``make synth``, when the sources change  841 s on one core
conversion                               125 s
Verilator build                          1,440 s and 1,389 s (elaboration 31 s, C++ 392 s,
                                         compile 925 s in the second)
cell check                               30 s
``top_smoke``, 1,816.6 us simulated      890 s and 1,066 s, 2.1 and 1.7 us a second
=======================================  =====================================================

``top_smoke`` passed with ``sent 368 transmitted 137 exceptions 2 errors 0``. The lockstep
check compared 913,143 changes of the RTL's pins with no mismatch, and listed one note
before it started at 20,890.8 ns:

::

   [netlist] 290.100 ns: note sram_a_addr[0] RTL 0 netlist 1 sram_b_addr[0] RTL 0 netlist 1
   [netlist] 297.600 ns: the pins agree again
   [netlist] checking from 20890.831 ns
   [netlist] compared 913143 changes of the RTL's pins, 0 mismatches, 1 notes

The SRAM address register has no reset, and the note was gone one SRAM clock later, while
the SRAM domains were still in reset.

To see the check fail, we inverted the INIT of one LUT in front of the SRAM A write data
(``slice_a.conn.engine.access_data_TRELLIS_FF_Q_15_DI_LUT4_Z``) in a copy of the same
netlist. The run failed, and its result line named the first mismatch, the drive of
``sram_a_dq[5]`` and three check bits at 1,650,192.6 ns:

::

   TEST top_smoke FAIL  ...  errors 8  time 2811.9 us  first: netlist differs from the RTL
   at 1650192.600 ns: sram_a_dq[5] drive RTL 1 netlist 0 sram_a_dq[64] drive RTL 0
   netlist 1 sram_a_dq[66] drive RTL 1 netlist 0 sram_a_dq[68] drive RTL 1 netlist 0

The seven errors after it followed from it. The RTL read back the entry that both designs
had written together and dropped a record out of state, as the lockstep section warns.

One build of the lockstep module called ``tb_top``'s ``finish_test`` to end the test at the
first mismatch. In that build Verilator 5.046 compiled every ``expect_read`` of ``tb_top``
without its read value, and the RTL failed its first ID read. The module now only calls
``tb_fail``.

Limits
~~~~~~

- Timing. Both designs run with zero delay, and the netlist's timing is nextpnr's.
- Unknown values. Verilator has two states, so a pin that the RTL leaves unknown is
  compared with whatever value the netlist gives it, once the check has started.
- The other tests. Those that force or read internal nodes act on the RTL alone and would
  show a difference at once. The rest were not tried.
- The netlist meets the model only through the RTL. A fault that the RTL shares, and the
  scoreboard misses, is missed here as well.

Results
-------

The last CI run was made by ``.ci/run`` in a clean clone of commit ``d28434c`` with an empty
``HOME``, ``JOBS=6``. All 59 tests of the CI set passed, in 337 s of run time after the
build, and ``tb/known_failures.txt`` is empty.

Earlier runs found faults that were fixed at their cause, among them:

- ``phy_clock_loss`` and ``reset_rx_traffic``. The frame writer makes no record of a frame
  that the MAC cut and pulses no ``rx_no_cell`` for it, as :doc:`buffer` says, but the
  testbench reported every frame the writer did not store as a refusal. It now probes
  ``rx_no_cell`` and reports a cut frame with the model's ``cut``.
- ``parity_abort``. The flipped parity bit lay in byte 0, which egress rewrites with the
  destination MAC address before the frame is read, so the error never reached the
  transmitter. The bit of byte 6 is flipped now.
- ``lookup_close_paths`` and ``table_write_race``. The dispatcher took records while a class
  entry or a snooped service or server write was still on its way. It now holds its input
  until the write has landed, the firewall-balancer and the L2 switch hold theirs in the
  request's cycle, and the model keeps the dispatcher's endpoint copy apart from the unit's
  tables.
- ``reset_host_traffic``. The USB port read no command byte while exception messages
  followed each other, so the reset command waited more than 200 us. Reads and writes now
  take turns while a command byte waits, and a reset of the host domain waits for the link
  to fall quiet.
- ``reset_sram_traffic`` and ``syn_flood_walks``. ``CT_INSERTS`` counted inserts that the
  engine placed, so inserts discarded by an SRAM-domain reset or failed in a walk were
  missing. The slice now counts the closing commands with ``CLOSE_INSERT``, which the model
  predicts from record order.
- ``reset_core_traffic``. After a core reset the transmit MAC kept the stale words of a
  partial frame in its prefetch and cut the next frame with a bad FCS. The core reset now
  reaches the prefetch through its own synchronizer.
- ``top_smoke`` and ``acl_denied_syn``. The first connection engine wrote key words 0 and 1
  as zero, so every lookup served from the SRAM missed.

The ``full`` set (``syn_flood_full``, ``clock_offset_worst``, ``watchdog_timing_full``,
``line_rate_64k``) has not been run.

Not covered
-----------

- The ``full`` set (``syn_flood_full``, ``clock_offset_worst``, ``watchdog_timing_full``,
  ``line_rate_64k``) needs milliseconds to seconds of simulated time, at about 21 us a
  second, and none of it is written. Each fails with its reason.
- ``sweep_insert_race`` steers the sweep only by choosing buckets ahead of it, so whether the
  sweep falls exactly between a SYN's lookup and its insert is not forced. The test fails
  when the sweep visits none of the 24 buckets during the run, and it probes the engine's
  ``sweep_way`` and ``sweep_bucket``, which a restructured engine must keep.
- ``parity_abort`` and the torn insert reach into the design (the buffer banks, the SRAM A
  reset net), so a rename there breaks the build of the testbench, not a test.
- The second half of review case C4, a reset between a move's copy and its overwrite, is
  covered only by ``case_reset_invalidates_table``, whose reset is placed by command timing.
- ``sram_beat_limit`` is checked as a total over a test with the sweep off (beats at most 10
  per lookup), not per record.
- A register write is placed in record order at the unit that owns it, before the first
  record that the unit takes in or after the request's cycle on the slice bus. The
  dispatcher, the firewall-balancer and the L2 switch hold their input in that cycle. The
  classifier applies its successor copy, ``ACL_DEFAULT`` and a bank flip one to two cycles
  later, so a record taken in those cycles would be judged against the wrong value. No
  test has hit that window, and the race is not forced.
- The probes read the slice's own register bus, the buffer writer's ``rx_no_cell`` and the
  buffer banks, so a rename there breaks the build of the testbench.
- Verilator has two states, so X checks act only in a four-state simulator, and an SRAM
  write with the bus undriven stores zeros instead of X.

Four-state run
--------------

Verilator has two states, so the release check that no control output is unknown after
reset runs in Icarus Verilog 13, from ``tb/fourstate``. The whole ``canopy_nf`` is simulated
on its pins from the end of configuration through the reset sequence, and every output and
bidirectional pin is then sampled for 10 us.

Route through Yosys
~~~~~~~~~~~~~~~~~~~

Icarus cannot read the RTL as it is. It stops on structure assignment patterns
(``'{field: value}``) and on packed array parameters. Yosys therefore elaborates the RTL with
``read_slang``, as ``flow/synth.sh`` does, and writes it back with ``write_verilog``. Only
``chformal -remove``, ``hierarchy``, ``proc`` and ``opt_clean`` run in between, so nothing is
mapped to cells and every memory stays an array. ``rename -enumerate`` then names the
internal wires, so that the JSON copy written beside the netlist uses the same names. This
changes the unknown values in these ways:

- An ``if`` or ``?:`` becomes a multiplexer written as ``?:``, which merges both inputs bit by
  bit under an unknown select. RTL simulation takes the ``else`` branch there, so the run is
  more pessimistic than the RTL. A ``case`` becomes a parallel multiplexer that falls to its
  default under an unknown select, as the RTL does.
- A register without a reset or an initial value starts as X, where the device clears it at
  configuration. Such a register may reach a pin only after it has been loaded.
- A memory starts as X unless the RTL initializes it, where block RAM starts as zero.
- Icarus applies a declaration's initial value without an event. A reset that starts
  asserted (``power_rst`` and ``request`` in the reset controller) would then act only at
  the first edge of its clock, later than on the device. ``netlist_init.py`` turns every
  initial value of the netlist into an assignment after a zero delay, so every asynchronous
  reset sees its edge at time 0. Without it, the first ``wd_clk`` edge loads the reset
  controller's acknowledge toggle, which no reset touches, under a command state that is
  still unknown, and every domain reset stays X.
- Assertions are removed, as in synthesis.
- Bitwise multiplexers stay ``$bwmux`` cells, which ``write_verilog`` writes as instances.
  ``bwmux_cell.sv`` models them with one ``?:`` a bit.

The ECP5 primitives are the models in ``tb/sim`` (EHXPLLL, OSCG, IDDRX1F, ODDRX1F, the SDR I/O
registers, DELAYG, BB and OB), which Icarus reads unchanged. The SRAM pair model there keeps
its words in an associative array, which Icarus does not support, so
``sram_pair_fourstate.sv`` holds all 1M words of each chip in plain arrays. It has the SRAMs'
access time and output hold without the pad and board delays, the same address pattern in
words never written, and it stores the bus as it finds it, so an X written is read back as X.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

The testbench drives the pins the way an idle board does:

- ``clk_25m`` at 25 MHz, and each ``rgmii_rxc`` at 125 MHz with its first edge 0.7 + 0.45p ns
  after time 0 for port p, while ``rgmii_rx_ctl`` and ``rgmii_rxd`` stay low
- ``usb_clk`` at 60 MHz with ``usb_rxf_n`` high and ``usb_txe_n`` low, and ``usb_d`` driven
  with zeros while ``usb_oe_n`` is low
- pull-ups on ``mdc``, ``mdio`` and ``phy_reset_n``, pull-downs on ``relay``, and no PHY
  driving MDIO
- both SRAM pairs.

No command reaches the bridge, so the chip stays as the power-up leaves it. The window opens
when the last domain reset is released, that is when ``wd_rst``, ``core_rst``, ``host_rst``,
``tx_rst``, both ``sram_rst`` and the eight receive requests are all low. The power-up of
:doc:`clocks_resets` takes 20.9 us here, and the run fails if it has not ended by 60 us. The
pins are then sampled every 1 ns, which sees each phase of the fastest output clock
(133.33 MHz) at least three times. A fault counts only when it is still present 1 ps later,
so the order of events inside one time step cannot create one.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Pins
     - Pass
   * - ``relay``
     - 0 or 1, driven. A relay left to its pull-down fails as Z.
   * - ``phy_reset_n``, ``mdc``, ``mdio``
     - 0, or released to the pull-up
   * - ``led_port_n``, ``led_status_n``, ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``, the
       SRAM address, control and clock pins, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``,
       ``usb_siwu_n``
     - 0 or 1
   * - ``sram_a_dq``, ``sram_b_dq``, ``usb_d``
     - 0, 1 or Z. An X means an unknown output enable or output data, or two drivers that
       disagree.

These are all 286 output and bidirectional pins. The run prints the release time of each
domain and then one PASS line, or a FAIL line for each faulty pin with its share of the
samples and the time it was first seen, and exits with status 1.

Commands
~~~~~~~~

=========================================  ==================================================
Command                                    Result
=========================================  ==================================================
``make -C tb/fourstate run``               netlist, build and run under ``build/fourstate``
``make -C tb/fourstate fault``             the run on a copy of ``nf_mdio.sv`` without the
                                           reset of ``PHY_RESET``, which must fail and name
                                           ``phy_reset_n``
``make -C tb/fourstate trace PIN=name``    the run again with a waveform, and the causes of
                                           the pin's unknown value
=========================================  ==================================================

``RTL_OVERRIDE`` names copies of RTL files that replace the files of the same name, as in the
main testbench. ``WINDOW_US`` sets the window (10 us) and ``TIMEOUT_S`` the wall-clock limit
of the simulation (1,800 s). A run passes only with status 0 and exactly one PASS line in
``run.log``, so a crash, a time-out or a file that does not parse fails it. A run from an
empty build folder takes about 4 minutes on one core, of which Yosys takes 23 s,
``iverilog`` 100 s and the 31 us of simulated time 100 to 130 s, depending on the load.

``xtrace.py`` follows an unknown pin back through the netlist that Yosys also writes as JSON,
reading each signal from the waveform. At a multiplexer with a known select it follows the
chosen input, at a flop the inputs just before the edge that made it unknown, and it stops at
a flop that was never known, at a memory and at a pin. It prints the path and then these
roots, by default from the last time the pin became unknown (``AT_PS`` sets another). The
waveform makes the simulation take about 130 s. To trace a run with an override, give
``trace`` the same ``BUILD`` and ``RTL_OVERRIDE`` as that run.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - RTL as it stands
     - PASS, all 286 pins known in 10,000 samples from 20.891 to 30.891 us
   * - ``PHY_RESET`` without its reset
     - FAIL, ``phy_reset_n[0]`` to ``phy_reset_n[7]`` X in all 10,000 samples. The trace of
       ``phy_reset_n[3]`` ends at ``host/mdio.phy_reset[3]``, never known since time 0.

Before the window the run checks nothing, but the waveform shows two early unknowns. The SRAM
data pins float from time 0 and are X for about five cycles from the first ``sram_clk`` edge
at 0.26 us, because the write pipeline in front of each pad's enable register has no reset,
and the SRAM address is X for one cycle at 0.275 us, because the address register has none
either. Both end long before the watchdog domain leaves reset at 6.8 us. The ODDRX1F models start at 0, so CE# and WE# are low until the first
``sram_clk`` edges, and OE# and ADV/LD# are tied low in the RTL. This differs from the pin
states that :doc:`clocks_resets` gives for an SRAM domain in reset (CE# and OE# high).

Limits
~~~~~~

- Only the power-up is run. A reset by command 0x04, a PLL or receive clock loss, traffic
  and register access are not.
- Pins are not checked during the reset sequence.
- An X inside the chip that does not reach a pin within the 10 us goes unseen, and the
  engines spend the whole window invalidating their tables.
- The run simulates the elaborated RTL, not the synthesized netlist.
- The SRAM model ignores unknown control inputs, which the pin checks catch instead.
