Test plan
=========

Most tests run in the top-level testbench, which drives the real pins. It has eight RGMII
bus models with clock offsets and phases of their own, two SRAM pair models that can inject
ECC errors, and a bridge model that configures the device the way the host driver does.
Frames leaving each port, and frames sent to the host, are compared with the C++ reference
model, which is fed records in the order the ingress arbiter granted them. Events that depend
on timing are reported to the model as :doc:`interface` lists.

CI runs short tests, with short frames, stalls, errors, resets and drifting clocks. The
full-length runs are one make target outside CI, needed for a release. A test may shorten a
run, set ``TICK_PERIOD`` or ``WATCHDOG_LIMIT`` low through the registers, or choose keys with
the model's hashes, but it never builds smaller hardware. Every test starts from power-up, so
each pays the 1.57 ms table invalidation.

Checks in every test
--------------------

- Scoreboard: every frame on every port and every exception frame matches the model,
  byte for byte and in order per port.
- Counters: at the end, with the slices idle, every counter equals the model's (the ECC
  detection counts aside, see :doc:`interface`), and
  ``RECORDS = FORWARDED + TO_HOST + DROPS[1] + ... + DROPS[15]`` in each slice.
- ``sram_beat_limit``: the SRAM model counts the beats of each record and fails above 10,
  or above 14 with the record's displacement beats.
- Latency: every frame whose egress port was idle starts on ``rgmii_txd`` within 3 us of its
  last byte on ``rgmii_rxd``.
- Register bus: every request is answered within 256 core cycles.
- Ports in reset: no transfer is accepted on any crossing or pin port while the logic behind
  it is in reset.

Any check that cannot run (a missing model, file or report) fails the test.

Top-level tests
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 26 24 10

   * - Test
     - Purpose
     - Stimulus
     - Check
     - Runs
   * - ``top_smoke``
     - whole datapath
     - mixed TCP, UDP, ICMP, IPv6, ARP, VLAN, malformed and bad-FCS frames on all ports, with
       stalls
     - scoreboard and counters
     - CI
   * - ``acl_denied_syn``
     - R1
     - SYNs to a denied port at line rate, more than 16, then permitted traffic on the same
       flows
     - no stall, later flows forwarded, ``CT_LOOKUPS`` closed
     - CI
   * - ``lookup_close_paths``
     - R1
     - lookups opened on paths that skip the firewall, on records dropped by each slot, and
       with a path rewritten in flight
     - every lookup closed, credits return to 16
     - CI
   * - ``long_lived_refresh``
     - R2
     - one connection with frames spaced under its timeout for five timeouts
     - no drop, ``sram_beat_limit`` holds
     - CI
   * - ``expiry_straddle``
     - R3
     - same-flow bursts on both ports of a segment across the entry's expiry tick, and a SYN
       just after it
     - scoreboard, entry contents afterwards
     - CI
   * - ``shared_bucket_inserts``
     - R4
     - two new flows in consecutive records whose keys share a bucket, with their other
       buckets taken
     - both connections work
     - CI
   * - ``syn_flood_walks``
     - R5
     - SYN flood on one port at 37.5% table load, established flows on the others
     - line rate and latency on the other ports, every insert failure predicted by the model
     - CI, short
   * - ``syn_flood_full``
     - R5
     - the same, near insertion failure, for a full run
     - as above
     - full
   * - ``server_two_pools``
     - R6
     - one server in two pools, clients of both services, a direct connection to the server
     - all three connections in both directions
     - CI
   * - ``server_outbound_pair``
     - C1
     - a server opens two connections from two ports to one outside endpoint, and a client
       uses one port towards two services
     - every connection keeps its own state
     - CI
   * - ``vrrp_mac_both_segments``
     - R7
     - one MAC address active on both segments of a slice
     - no frame crosses segments
     - CI
   * - ``reset_<domain>_traffic``
     - R8
     - a reset of one domain alone (rx port, tx, SRAM of one slice, core, host) in mid-traffic
       through command 0x04
     - handshake completes, dropped frames and records counted as specified, traffic resumes
     - CI
   * - ``reset_<domain>_first_access``
     - R8
     - a frame, register access or injection in the first cycle after the release
     - accepted whole or held, never lost
     - CI
   * - ``clock_drift_short``
     - R9
     - receive clocks +100 ppm, oscillator -100 ppm, drifting phases, short run
     - queues bounded near ``HIGH_WATER``, no drops
     - CI
   * - ``clock_offset_worst``
     - R9
     - the same offsets at line rate for a full run
     - no drops, queues bounded
     - full
   * - ``pending_insert_synack``
     - C2
     - a SYN that waits behind three walks, then its SYN-ACK 30 records later and a
       retransmitted SYN
     - SYN-ACK forwarded, no duplicate key
     - CI
   * - ``tx_pll_loss_latch``
     - C3
     - transmit PLL unlocks and ``tx_clk`` stops, later returns
     - relays release, stay released until re-armed, ``WATCHDOG[5]`` set
     - CI
   * - ``sram_reset_torn_insert``
     - C4
     - SRAM-domain reset between an insert's key and state writes, and between a move's copy
       and overwrite
     - table invalid after the reset, ``CT_LOST`` counted, retransmitted SYN inserts cleanly
     - CI
   * - ``acl_update_under_traffic``
     - C5
     - rule set replaced through the inactive bank and a flip under line-rate traffic
     - every record gets the old or the new result
     - CI
   * - ``sweep_insert_race``
     - C6
     - sweep reclaims a bucket between a SYN's lookup and its insert
     - insert placement matches the model
     - CI
   * - ``phy_clock_loss``
     - receive clock loss
     - ``rgmii_rxc`` of one port stops mid-frame for 10 us, then returns
     - partial frame aborted, cells freed, other ports unaffected, port receives again
     - CI
   * - ``link_down_flush``
     - link down
     - ``CONFIG[2]`` cleared with the port's queue full
     - queue emptied, later frames ``DROP_QUEUE_CAP``, no relay release
     - CI
   * - ``watchdog_port_stall``
     - progress per port
     - one transmitter held while its queue is busy
     - release of its slice's relays after the limit, latched
     - CI
   * - ``watchdog_ingress_stall``
     - ingress progress
     - a slot's ready forced low
     - release after the limit
     - CI
   * - ``core_pll_unlock``
     - PLL and heartbeat
     - core PLL lock low, and separately ``core_clk`` stopped with the lock high
     - all relays released, core and SRAM domains reset and restarted
     - CI
   * - ``watchdog_timing_full``
     - 10 ms limit
     - each release cause with ``WATCHDOG_LIMIT`` at its reset value and ``wd_clk`` at 1.94
       and 2.91 MHz
     - ``relay`` low within 5 ms of the fault, which leaves 5 ms for the relay
     - full
   * - ``power_up_sequence``
     - power-up order
     - configuration, PLL locks, clocks present and absent
     - domains released in order, no release latched, table-ready bits
     - CI
   * - ``class_actions``
     - dispatcher
     - IPv6, ARP and other frames under switch, drop and host paths per port, VLAN-tagged
       IPv4
     - scoreboard
     - CI
   * - ``path_config_errors``
     - next-stage rules
     - backward, equal and unknown successors in each slot, first stage 0 and 7
     - ``DROP_CONFIG`` and ``DROP_POLICY`` counts
     - CI
   * - ``injection_order``
     - injection
     - injected frames on a port that forwards line-rate traffic, and with no free cell
     - record order kept, ``C3`` when refused
     - CI
   * - ``injection_short``
     - injection
     - injected frames of 1 to 7 bytes
     - the frame's own bytes before the zero padding
     - CI
   * - ``exception_token_bucket``
     - host path
     - host-path frames beyond the bucket rate, host domain held in reset
     - ``DROP_EXCEPTION`` counts, whole 0x90 messages only
     - CI
   * - ``bridge_protocol``
     - byte protocol
     - every command, bad first bytes, bad injection lengths, exception frames between
       answers
     - answers in order, error count
     - CI
   * - ``reg_decoder``
     - register bus
     - unmapped addresses, a unit that does not answer (forced)
     - reads 0, answer within 256 cycles
     - CI
   * - ``table_write_race``
     - concurrency
     - service, server, class and path writes under traffic, with the enable protocol
     - each record sees old or new values
     - CI
   * - ``host_delete_race``
     - concurrency
     - ``CT_HOST_CMD`` delete of an idle flow, and of a flow with frames in flight
     - the idle flow's next record misses, the busy flow's records each hit or miss, no
       stall
     - CI, idle flow only. The delete of a busy flow is not written, because the model has
       no way yet to accept either outcome for its records.
   * - ``host_delete_open_lookups``
     - concurrency
     - ``CT_HOST_CMD`` delete written while other flows' lookups are open
     - the open records close, the delete completes and traffic goes on
     - CI
   * - ``l2_learn_host_race``
     - concurrency
     - host install, removal and flush of an address that traffic is learning
     - later change wins, static entries kept
     - CI
   * - ``counter_read_race``
     - concurrency
     - counter reads while the counted events run at line rate
     - no value lost, final values exact
     - CI
   * - ``queue_cap_lower``
     - concurrency
     - ``QUEUE_CAP`` lowered below the queue depth
     - no frame removed, new frames dropped
     - CI
   * - ``mdio_transactions``
     - MDIO
     - reads and writes on both buses, a write while busy
     - frames on ``mdc`` and ``mdio``, busy write ignored
     - CI
   * - ``parity_abort``
     - buffer parity
     - a parity bit flipped in the buffer (forced)
     - frame sent with a bad FCS, ``TX_ABORT``
     - CI
   * - ``tx_reset_abort``
     - transmit reset
     - command 0x04 for the transmit domain 3 us into a 1,518-byte frame
     - frame cut with a bad FCS, ``TX_ABORT`` 1
     - CI
   * - ``ecc_errors``
     - SRAM ECC
     - single and double-bit errors injected by the SRAM model
     - single errors corrected and scrubbed, a double error makes its entry a miss, both
       counters move
     - CI
   * - ``line_rate_64k``
     - rates
     - all eight ports at line rate with 64K connections a slice
     - only policy drops, latency
     - full

Flow and model runs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 40 10

   * - Run
     - Purpose
     - Check
     - Runs
   * - ``lint``
     - every RTL file
     - ``verilator --lint-only -Wall`` clean, ``read_slang`` reads it
     - CI
   * - ``synth_pack``
     - whole design
     - Yosys synthesis and ``ecppack`` succeed
     - CI
   * - ``buffer_ram_count``
     - R11
     - the packet buffer of each slice uses 32 block RAMs in the synthesis report
     - CI
   * - ``acl_ooc``
     - R10
     - classifier synthesized out of context with five and six fields, LUTs and RAMs recorded,
       growth at most 10%
     - full, before the five-field RTL is frozen
   * - ``mutants``
     - planted bugs
     - each bug of the committed table, one in constraints or flow settings, is caught
     - CI
   * - ``pnr_seeds``
     - timing
     - nextpnr on the committed seed and three others, every clock met with hold
     - full
   * - ``cdc_bounds``
     - crossings
     - every clock pair of :doc:`clocks_resets` within its bound in the routed report, no
       unlisted pair
     - full
   * - ``pins_check``
     - pins
     - every port has its pin and I/O standard
     - CI
   * - ``coverage``
     - testbench
     - at least 90% of RTL lines
     - full
   * - ``netlist_smoke``
     - netlist
     - ``top_smoke`` on the synthesized netlist
     - full
   * - ``four_state_reset``
     - reset
     - short Icarus run, no unknown value on any control output after reset
     - full
   * - ``insert_failure_rate``
     - R5
     - the model's insert failure rate against table load
     - full
   * - ``murphi_messages``
     - engine protocol
     - lookup, write-back, insert, cancel, move, expire and host delete on two ways of two
       buckets with three keys
     - ``make model``
   * - ``murphi_pipeline``
     - engine and firewall pipeline
     - the pipeline cycle by cycle with all its tables, only the stated stalls and bypasses
     - ``make model``
