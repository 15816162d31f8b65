Clocks and resets
=================

The design has thirteen clocks of six kinds. Every clock is asynchronous to every other one,
including the two outputs of one PLL, so each signal that passes between them goes through
one of the crossings listed below. Each domain has a reset of its own, asserted
asynchronously and released synchronously, and the reset controller in the watchdog domain
sequences them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 32 40

   * - Clock
     - Frequency
     - Source
     - Contents
   * - ``rx_clk[p]``, p = 0 to 7
     - 125 MHz
     - ``rgmii_rxc[p]`` on a clock-capable input (sites in :doc:`pins`)
     - RGMII input registers, receive MAC, receive FIFO write side
   * - ``tx_clk``
     - 125 MHz
     - PLL 1, CLKOP
     - transmit MACs, transmit FIFO read sides, output DDR and ``rgmii_txc``
   * - ``sram_clk``
     - 133.33 MHz
     - PLL 0, CLKOS
     - both SRAM controllers and connection engines, ``sram_a_clk`` and ``sram_b_clk``
   * - ``core_clk``
     - 100 MHz
     - PLL 0, CLKOP
     - parsers, buffers, slots, egress, register file, counters, MDIO
   * - ``host_clk``
     - 60 MHz
     - ``usb_clk``, pin P5, a PCLK input in bank 6
     - bridge interface and command decoder
   * - ``wd_clk``
     - 2.42 MHz nominal
     - OSCG, ``DIV`` = 128
     - watchdog, relay outputs, reset controller

Both PLLs take ``clk_25m`` (pin AD32, bank 3). The forwarded SRAM clocks and ``rgmii_txc``
are driven from output DDR cells clocked by ``sram_clk`` and ``tx_clk``, so they add no
clock nets.

PLL settings
~~~~~~~~~~~~

The EHXPLLL relations are f_PFD = f_in / CLKI_DIV, f_VCO = f_PFD x CLKFB_DIV x CLKOP_DIV
with feedback from CLKOP, and f_out = f_VCO / divider. The device limits that we check are
an input of 8 to 400 MHz, a PFD of 3.125 to 400 MHz, a VCO of 400 to 800 MHz and outputs of
3.125 to 400 MHz.

The core and SRAM clocks need a VCO that is a multiple of both 100 MHz and 133.33 MHz, that
is of 400 MHz. Only 400 and 800 MHz lie in the VCO range, both at its edges. We take 400 MHz,
which the range includes. ``ecppll`` cannot derive this pair (it fixes the VCO from the
primary output alone), so the settings below are set by hand and the phase values follow its
rule of half an output period in VCO cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Parameter
     - PLL 0 (core and SRAM)
     - PLL 1 (transmit)
   * - CLKI_DIV
     - 1 (PFD 25 MHz)
     - 1 (PFD 25 MHz)
   * - FEEDBK_PATH
     - CLKOP
     - CLKOP
   * - CLKFB_DIV
     - 4
     - 5
   * - CLKOP_DIV, CPHASE, FPHASE
     - 4, 2, 0 (100 MHz)
     - 5, 2, 0 (125 MHz)
   * - CLKOS_DIV, CPHASE, FPHASE
     - 3, 2, 0 (133.33 MHz)
     - disabled
   * - VCO
     - 25 x 4 x 4 = 400 MHz
     - 25 x 5 x 5 = 625 MHz

A single PLL cannot add 125 MHz to the first pair, because a VCO of 400 or 800 MHz is not a
multiple of 125 MHz, and the lowest common multiple of all three (2,000 MHz) is out of range.
Hence the second PLL.

Internal oscillator
~~~~~~~~~~~~~~~~~~~

OSCG runs at a nominal 310 MHz and is divided by 128 to 2.42 MHz. Its tolerance is an
assumed figure of plus or minus 20%, so ``wd_clk`` lies between 1.94 and 2.91 MHz. The
watchdog budget in :doc:`fail_to_wire` holds for any ``wd_clk`` above 0.97 MHz.

Crossings
---------

Only four kinds of crossing are used:

- an asynchronous FIFO with its storage in a dual-clock block RAM or distributed RAM and
  Gray-coded pointers, each synchronized by two flops
- a two-flop synchronizer on a level that changes slowly or whose bits are independent
- a toggle that the receiving side synchronizes and compares with its previous value
- a held bundle, where the sender keeps a bundle of data stable, flips a request toggle, and
  changes nothing until the acknowledgment toggle returns.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Crossing
     - From, to
     - Kind
     - Notes
   * - receive FIFO, per port
     - ``rx_clk[p]``, ``core_clk``
     - FIFO, block RAM
     - frame words with sop, eop, bytes and status
   * - transmit FIFO, per port
     - ``core_clk``, ``tx_clk``
     - FIFO, block RAM
     - same format, abort status on eop; a second Gray counter carries the frame ends written
   * - ``tx_gap_short``, per port
     - ``core_clk``, ``tx_clk``
     - level
     - sampled at the start of each gap
   * - transmit frame counts, per port
     - ``tx_clk``, ``core_clk``
     - level
     - frames started and finished by the transmitter, Gray-coded, kept through a
       transmit reset
   * - MAC receive and transmit enables, per port
     - ``core_clk``, ``rx_clk[p]`` and ``tx_clk``
     - level
     - ``CONFIG[0]`` and ``CONFIG[1]``, applied between frames
   * - receive clock activity, per port
     - ``rx_clk[p]``, ``core_clk``
     - toggle
     - bit 3 of a free-running counter that no reset clears
   * - engine command FIFO, per slice
     - ``core_clk``, ``sram_clk``
     - FIFO
     - lookups, closing commands and host deletes in record order
   * - engine response FIFO, per slice
     - ``sram_clk``, ``core_clk``
     - FIFO
     - lookup results
   * - finished records and engine events, per slice
     - ``sram_clk``, ``core_clk``
     - level
     - Gray counters, one of finished records and a 4-bit count for each event type
   * - engine status and control, per slice
     - both ways
     - level
     - table ready, engine empty, host delete toggle with its found bit, sweep enable. The
       walk count and the stale-close count cross Gray-coded, the walk count stepping by one
       a cycle towards the engine's.
   * - register bus
     - ``host_clk``, ``core_clk`` and back
     - held bundle
     - we, address and write data out, read data back
   * - exception FIFO, shared by both slices
     - ``core_clk``, ``host_clk``
     - FIFO, block RAM
     - whole frames only, see below. The commit pointer crosses as a held bundle.
   * - injection FIFO
     - ``host_clk``, ``core_clk``
     - FIFO, block RAM
     - one frame at a time
   * - bridge status
     - ``host_clk``, ``core_clk``
     - level
     - busy bit, protocol error count Gray-coded
   * - reset command and its completion
     - ``host_clk``, ``wd_clk`` and back
     - held bundle
     - 13-bit domain mask
   * - relay enables
     - ``core_clk``, ``wd_clk``
     - level
     - ``RELAY_ENABLE[3:0]``, bits independent
   * - watchdog register
     - ``wd_clk``, ``core_clk`` and back
     - level, held bundle
     - status levels to the core (relay drives, causes seen, pairs released, each bit a
       level of its own), re-arm mask and ``WATCHDOG_LIMIT`` to the watchdog
   * - queue busy, per port
     - ``core_clk``, ``wd_clk``
     - level
     - queue not empty, link up and transmit enabled
   * - transmit progress, per port
     - ``tx_clk``, ``wd_clk``
     - toggle
     - flips once every 16 frames sent
   * - ingress waiting and progress, per slice
     - ``core_clk``, ``wd_clk``
     - level, toggle
     - a record waits at the arbiter, flip every 16 records granted
   * - clock heartbeats
     - ``core_clk``, ``tx_clk``, ``host_clk``, ``wd_clk``
     - toggle
     - bit 8 of a free-running counter in each domain
   * - PLL locks
     - PLL, ``wd_clk`` and ``core_clk``
     - level
     - ``STATUS[1:0]`` and the watchdog
   * - clock active, per port
     - ``core_clk``, ``wd_clk``
     - level
     - drives the receive-domain reset
   * - domain resets
     - ``wd_clk``, every domain
     - reset synchronizer
     - asynchronous assertion, synchronized release
   * - reset requests of the core, host, transmit and SRAM domains
     - ``wd_clk``, each domain that writes into the reset domain
     - level
     - holds that close the write ports before the reset asserts, see Resets
   * - holds
     - each writing domain, the reset domain
     - reset synchronizer
     - gate the reset's asynchronous assertion
   * - reset flags and flush acknowledgments
     - between neighbours, and into ``wd_clk``
     - level
     - the reset handshake below

A level synchronizer carries more than one bit only where the bits are independent levels or
toggles, or form a Gray code that steps by one bit a cycle of its source clock. Every
synchronizer's first flop takes its input straight from a flip-flop of the source clock, a PLL
lock output or a pin, with no logic between, because logic can glitch and a glitch can be
sampled. No flop of another clock samples that net except through a synchronizer of its own.
The flow checks both rules on the synthesized netlist (see :doc:`flow`).

The toggle rates are chosen so that every level lasts at least two periods of the sampling
clock at its slowest. A transmit progress level lasts at least 16 x 672 ns = 10.75 us, an
ingress level 16 x 80 ns = 1.28 us, and a heartbeat level 256 cycles (at least 2 us),
against a ``wd_clk`` period of at most 0.52 us. The receive activity level lasts 64 ns
against a core period of 10 ns.

The exception FIFO holds 2,048 bytes and serves both slices. A slice holds it for a whole
frame and the slices alternate when both wait. The core writes a frame and then commits it, and the
bridge starts sending a frame to the host only when it is committed. A reset of either side
therefore never cuts a frame inside its 0x90 message.

Routed delay bounds
~~~~~~~~~~~~~~~~~~~

Every path that starts in one clock domain and ends in another is bounded in the routed
design. The bound depends on the kind. For Gray pointers and held bundles it is the smaller
of the two periods, so that all bits of one value settle within one sampling period. For
levels, toggles and reset synchronizers the delay adds only latency, and the bound keeps it
small and checked.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock pair
     - Kind
     - Bound
   * - ``rx_clk[p]`` and ``core_clk``, both ways
     - Gray pointers, levels, toggles
     - 8.0 ns
   * - ``core_clk`` and ``tx_clk``, both ways
     - Gray pointers, levels
     - 8.0 ns
   * - ``core_clk`` and ``sram_clk``, both ways
     - Gray pointers, levels
     - 7.5 ns
   * - ``core_clk`` and ``host_clk``, both ways
     - Gray pointers, held bundles, levels
     - 10.0 ns
   * - any clock and ``wd_clk``, both ways
     - levels, toggles, held bundles, resets
     - 20.0 ns
   * - PLL lock outputs to ``wd_clk`` and ``core_clk``
     - levels
     - 20.0 ns

The flow reads the worst routed delay of every clock pair from the nextpnr timing report
and fails when a bound is exceeded, when a pair in this table is missing from the report, or
when the report holds a pair that this table does not list. Because only a synchronizer's
first flop samples a crossing net in the destination clock, the report's path is the crossing
itself.

Resets
------

The reset controller runs on ``wd_clk``. Its inputs are the power-up reset of the watchdog
domain, the lock outputs of both PLLs, the clock-active levels of the receive ports and the
host clock heartbeat, and the reset command of the bridge (command 0x04, see
:doc:`interface`). It drives one reset per domain: ``rx_clk[0]`` to ``rx_clk[7]``,
``tx_clk``, ``sram_clk`` for slice A, ``sram_clk`` for slice B, ``core_clk`` and
``host_clk``. Each reset is asserted asynchronously and released through a reset
synchronizer in its own clock, so a domain enters reset even when its clock has stopped.
The synchronized ``core_rst`` and ``tx_rst`` leave the controller through a ``DCCA`` each and
reach their flip-flops on primary clock lines, because they fan out to about 19,000 and 3,300
flip-flops. The buffer adds a global network's delay to the release, which the synchronous
release covers like any other clock-to-flip-flop path of its domain.

The reset of every domain that others write into is ordered behind its writers
(``nf_reset_ordered``). The request first passes a two-flop synchronizer in each writing
clock, whose output (a hold) closes that writer's ports into the domain, and the reset
asserts from the request and every hold together, a few nanoseconds after the last port
has closed. A hold falls two or three of its cycles after the request, while the FIFOs' own
handshakes keep the ports closed until the far sides are flushed and running.

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 32

   * - Reset
     - Writers
     - Hold
     - Ports closed
   * - ``core_rst``
     - ``host_clk``, ``rx_clk[p]``
     - ``core_hold`` in the bridge and in each MAC port
     - injection FIFO, receive FIFOs
   * - ``host_rst``
     - ``core_clk``
     - ``host_hold``
     - exception FIFO
   * - ``tx_rst``
     - ``core_clk``
     - ``tx_hold``
     - transmit FIFOs
   * - ``sram_rst``, per slice
     - ``core_clk``
     - ``sram_hold``
     - engine lookup and command FIFOs

A writer's own reset sets its hold, because its ports are closed anyway while it is in
reset. A writer in reset therefore never holds a reset back, and neither does one whose
clock loss has been seen, since a lost clock resets its domain. The one exception is
``host_hold``, which the core reset does not set, because the core reset waits on the
bridge's ``core_hold``, which the host reset sets, and the two asynchronous sets would form
a loop. A clock that stops before its loss is seen would still hold the reset back, so the
controller also lets the reset assert once its request has been up for two ``wd_clk``
cycles (at least 687 ns). A running writer raises its hold within three of its cycles
(50 ns at 60 MHz), long before that, and a stopped clock takes no transfer. This bound
covers ``host_hold`` with the core clock stopped. It matters most for the core reset after
a core PLL unlock, because the receive clocks are watched from the core, so with the core
clock stopped the loss of a receive clock would never be seen.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cause
     - Domains held in reset
   * - power-up
     - all, until the sequence below releases them
   * - core PLL unlocked
     - ``core_clk`` and both SRAM domains, until it locks again
   * - transmit PLL unlocked
     - ``tx_clk``, until it locks again
   * - clock of port p inactive
     - ``rx_clk[p]``, until the clock has been active for 2 us
   * - no host clock heartbeat
     - ``host_clk``
   * - bridge command 0x04
     - the domains in its mask, for at least 16 ``wd_clk`` cycles

Handshake
~~~~~~~~~

Two domains that share a crossing are neighbours. Each clock-crossing FIFO carries its own
reset handshake (``nf_fifo_reset``) between its two sides.

1. The controller asserts the reset of domain X once every neighbour that writes into X has
   closed its port (see Resets above). X's end of each FIFO raises its request.
2. The request reaches the neighbour Y's end through a synchronizer. Y's end abandons a
   partial transfer, returns to empty with its pointer at zero, keeps its port closed
   (``ready`` or ``valid`` low) and acknowledges.
3. The controller releases X after the minimum time, once X's clock runs. It does not wait
   for the neighbours, whose inputs (``domain_flushed``) are tied high at the top level.
   Both ends of each FIFO stay flushed until the far side has seen the request and its
   acknowledge has come back, so neither end accepts before both are empty.
4. Y reopens its end of each FIFO when the handshake ends.

The first transfer after the release therefore finds both ends of every FIFO empty and their
pointers equal. A receive FIFO's read side is closed for as long as its receive domain is in
reset.

No port, top-level or internal, accepts a transfer while the logic behind it is in reset.
At the pins this means the following while the named domain is in reset:

- ``rx_clk[p]``: the receive pins of port p are ignored
- ``tx_clk``: ``rgmii_tx_ctl`` is low and ``rgmii_txd`` zero, and ``rgmii_txc`` keeps running
  once the PLL is locked
- SRAM domain: CE# is high and the DQ pins are released, once the data of writes sent
  before the reset has been driven (at most five cycles). OE# stays low at all times,
  because the SRAMs drive DQ only in the read cycles that CE# starts.
- ``host_clk``: ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n`` and ``usb_siwu_n`` are high and
  ``usb_d`` is released
- ``core_clk``: ``mdc`` and ``mdio`` are released and ``phy_reset_n`` is low, because
  ``PHY_RESET`` returns to 0xFF.

This holds once the domain's clock runs. Between configuration and the first edges of
``sram_clk``, the SRAM pins' I/O registers keep their configuration values. The address and
control registers start at zero, so CE# and WE# are low, and the DQ enable registers start
set, so the DQ pins are released. The forwarded SRAM clocks come from the same kind of
register and stay low meanwhile, so the SRAMs see no edge and no access takes place.

Inside the chip every write port into a domain is closed by its hold before the domain's
reset asserts (see Resets), so the FIFO handshake above only has to flush. One case is left
open. A writer clock that stops without its loss being seen, and runs again while the far
domain is still in reset, raises its hold only at its second edge, so it can take a transfer
at its first two edges, which the flush then drops. This is a known issue.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Domain
     - Inside the domain
     - At its neighbours
   * - ``rx_clk[p]``
     - receive MAC of port p, a frame on the wire is ignored up to its end
     - the parser drops its partial frame (``RX_ABORT``), the other ports go on
   * - ``tx_clk``
     - all eight transmitters, frames on the wire are cut short
     - the transmit FIFOs close before the reset and flush. Every frame that a port has
       taken, in part or whole, and not finished on the wire is lost and counted in
       ``TX_ABORT``. Queued frames wait and are sent after the release.
   * - ``sram_clk``, one slice
     - SRAM controller, engine, walk queue, holding buffer
     - records with open lookups are dropped (``DROP_LOOKUP``, ``CT_LOST``). After the
       release the engine writes every entry invalid, 209,714 writes or 1.57 ms, and only
       then reports the table ready and returns the 16 credits. Meanwhile records that
       would open a lookup are dropped with ``DROP_LOOKUP``. Connections are lost.
   * - ``core_clk``
     - everything in the core, every register and counter returns to its reset value,
       the time base restarts at 0, the buffer rebuilds its free list (512 cycles)
     - receive and transmit FIFOs flush, the bridge holds register requests until the
       release and refuses a pending injection with 0xC3, both engines abandon open lookups
       and invalidate their tables as after an SRAM-domain reset, because the expiry ticks
       in the table belong to the old time base. ``RELAY_ENABLE`` clears, so the relays
       release.
   * - ``host_clk``
     - bridge and command decoder, a partial command is lost
     - a partial injected frame is freed, the exception frames that the bridge holds are
       dropped whole, frames to the host are dropped with ``DROP_EXCEPTION`` until the
       release, a register access in progress completes in the core but its answer is lost
   * - ``wd_clk``
     - only at power-up, all relays low, all other domains in reset
     - none

Power-up
~~~~~~~~

1. At the end of configuration every relay output is low and OSCG starts. The watchdog
   domain leaves its own reset 16 ``wd_clk`` cycles later and holds every other domain in
   reset.
2. The controller waits for both PLLs to lock.
3. It releases ``core_clk``. The buffer builds its free list and the register file takes its
   reset values.
4. It releases both SRAM domains and ``tx_clk``. Each engine invalidates its table and then
   sets its ``STATUS`` table-ready bit.
5. It releases ``host_clk`` once the host clock heartbeat is seen, and each ``rx_clk[p]``
   once the core reports that port's clock active.
6. The host waits for both table-ready bits, writes the tables, releases the PHYs through
   ``PHY_RESET``, and then sets ``RELAY_ENABLE``. The relays go inline when the watchdog has
   no release latched.

The watchdog ignores the PLL lock inputs until both PLLs have locked once, so the power-up
sequence latches no release.
