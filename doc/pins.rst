Pins, banks and interface timing
================================

The device is an LFE5U-85F in CABGA756, which bonds 365 I/O. We use 338 of them. The pin
file is ``constraints/canopy_nf.lpf``. It was written by ``scripts/gen_pins.py`` from the
prjtrellis I/O database and is frozen. ``scripts/check_pins.py`` checks it against the
top-level port list, the package and the bank plan below.

Banks
-----

The PHYs run at 2.5 V and sit on the left and right edges. The SRAMs, the bridge and the
board controls run at 3.3 V. Slice B forms the upper band of the die, from its PHYs on banks
7 and 2 to its SRAM on the top edge. Slice A forms the lower band, from its PHYs to its SRAM
on the lower halves of the side banks.

===== ============== ====== ======= ====== ==================================================
Bank  Edge           Bonded  VCCIO   Used   Contents
===== ============== ====== ======= ====== ==================================================
7     left, upper    48      2.5 V   48     RGMII ports 0, 2, 4, 6
2     right, upper   48      2.5 V   48     RGMII ports 1, 3, 5, 7
0     top, left      56      3.3 V   56     SRAM B chip 0, address bits 15 to 0, 3 status LEDs
1     top, right     48      3.3 V   48     SRAM B chip 1, address bits 19 to 16, control,
                                            3 status LEDs
6     left, lower    64      3.3 V   64     host bridge, SRAM A chip 0, address bits 11 to 0
3     right, lower   64      3.3 V   50     SRAM A chip 1, address bits 19 to 12, control,
                                            25 MHz oscillator
4     bottom, right  24      3.3 V   24     relays, MDC and MDIO, PHY resets, port LEDs
8     bottom, left   13      3.3 V   0      configuration flash only
===== ============== ====== ======= ====== ==================================================

The 27 free pins are the 13 configuration pins of bank 8 and 14 pins of bank 3 (rows 47 to
53, the complement of the PLL input at AE32, and AC32).

Each SRAM pair is one 72-bit bus with 98 pins: 72 DQ, 20 address, CE#, WE#, ADV/LD#, OE# and
one clock per chip. The byte-write inputs are tied active on the board, because every write
stores a whole ECC word. Address and control are shared by the two chips of a pair. For
SRAM A they leave the device from two banks (6 and 3), so a shared line runs under the
package to the far chip. The SRAM budget below carries that trace.

Why SRAM A is not on the bottom edge
------------------------------------

The board description places slice A's SRAM on the bottom edge and slice B's SRAM and the
bridge on the top edge. The package cannot carry that, and we keep the device's figures:

- The bottom edge holds the 24 I/O of bank 4 and the 13 configuration pins of bank 8, 37 pins
  in all. An SRAM pair needs 98 pins with the byte writes tied, or 106 with them wired. Even
  with bank 8 given up, the edge is 61 pins short (69 with byte writes).
- The top edge holds 104 I/O. SRAM B and the bridge need 98 + 15 = 113 (121 with byte
  writes), 9 too many, so the bridge moves to bank 6.
- Banks 6 and 3 hold 128 I/O, which take SRAM A (98), the bridge (15) and the oscillator (1)
  with 14 to spare.

Bank 4 then carries the 24 slow board signals, exactly filling it.

Assignment within the banks
---------------------------

RGMII. Each port has 12 pins. In banks 7 and 2 the data pins of slice B (ports 4 to 7) take
rows 11 to 26 and those of slice A (ports 0 to 3) take rows 26 to 44, in the order (from the
top) port 6 or 7, port 4 or 5, port 2 or 3, port 0 or 1. Each port's 11 data pins are
consecutive in the bank. All four clock-capable inputs of a side bank sit at its lower end
(rows 41 and 44), so slice B's receive clocks are up to 30 rows below their data. We give
slice B the GR_PCLK pair in row 41 and slice A the PCLK pair in row 44. Inside the device the
clock travels on the primary network in both cases, so the distance costs nothing there, and
the board must match RXC to its data by trace length.

SRAM B. Bank 0 carries, from left to right, three status LEDs, DQ 0 to 17, ``sram_b_clk[0]``,
DQ 18 to 35 and address bits 0 to 15. Bank 1 carries address bits 16 to 19, the four control
pins, DQ 36 to 53, ``sram_b_clk[1]``, DQ 54 to 71 and three status LEDs. Address and control
sit near the middle of the top edge, between the chips.

SRAM A and the bridge. Bank 6 carries the bridge in rows 47 to 56, then address bits 0 to
11, DQ 0 to 17, ``sram_a_clk[0]`` and DQ 18 to 35 down to row 92. Bank 3 carries address bits
12 to 19, the control pins, DQ 36 to 53, ``sram_a_clk[1]`` and DQ 54 to 71 in rows 56 to 92,
with the oscillator at AD32.

Bank 4 carries, from left to right, ``relay[3:0]``, ``mdc[0]``, ``mdio[0]``, ``mdc[1]``,
``mdio[1]``, ``phy_reset_n[7:0]`` and ``led_port_n[7:0]``.

Clock inputs
------------

=============== ===== ============== ==== =========== ===============
Port            Pin   Function       Bank Frequency   Slice or use
=============== ===== ============== ==== =========== ===============
rgmii_rxc[0]    N6    PCLKT7_1       7    125 MHz     A
rgmii_rxc[2]    P6    PCLKT7_0       7    125 MHz     A
rgmii_rxc[4]    N3    GR_PCLK7_1     7    125 MHz     B
rgmii_rxc[6]    L7    GR_PCLK7_0     7    125 MHz     B
rgmii_rxc[1]    N27   PCLKT2_1       2    125 MHz     A
rgmii_rxc[3]    P27   PCLKT2_0       2    125 MHz     A
rgmii_rxc[5]    N30   GR_PCLK2_1     2    125 MHz     B
rgmii_rxc[7]    L26   GR_PCLK2_0     2    125 MHz     B
usb_clk         P5    PCLKT6_1       6    60 MHz      bridge
clk_25m         AD32  LRC_GPLL0T_IN  3    25 MHz      PLL reference
=============== ===== ============== ==== =========== ===============

Every clock uses the true side of its pin pair. The oscillator reaches the lower-right PLL
through its dedicated input. The second PLL takes the 25 MHz clock from the primary network.

I/O settings
------------

Banks 7 and 2 use LVCMOS25 and every other bank LVCMOS33. ``mdc``, ``mdio`` and
``phy_reset_n`` are open drain (``OPENDRAIN=ON``) with ``PULLMODE=NONE``. They are pulled up
to 2.5 V on the board, and the internal pull-down would only load those resistors. RGMII
transmit pins, SRAM pins and bridge outputs use ``SLEWRATE=FAST``. The relays must be held low
by board pull-downs while the device is unconfigured.

The file states each bank's supply as ``BANK n VCCIO v V;``. nextpnr-ecp5 0.11 skips this
statement without a warning and takes the bank voltage from the ``IO_TYPE`` of the pins, so
the checker is what holds the two together. We confirmed this by placing a test design with
``BANK 7 VCCIO 3.3 V`` over LVCMOS25 pins, which nextpnr configured as 2.5 V. nextpnr also
accepts any unknown statement silently, which is why the checker rejects every line it
cannot parse.

Checking the pin file
---------------------

``scripts/check_pins.py`` reads the port list from ``constraints/ports.txt`` (name,
direction and width), or with ``--top`` from the ANSI port header of a SystemVerilog top, in
which case it also compares that header with ``constraints/ports.txt``. It exits with 1 on any
of the faults below, and also when a file, the I/O database or a line of input cannot be read.

================================== ===========================================================
Fault                              Test case in ``tests/cases/pins``
================================== ===========================================================
port without a LOCATE              ``missing_port.lpf``
LOCATE of a port the top lacks     ``unknown_port.lpf``
pin not bonded in CABGA756         ``unknown_pin.lpf``
two ports on one pin               ``pin_twice.lpf``
receive clock off PCLK or GR_PCLK  ``rx_clock_not_pclk.lpf``
bridge clock on a complement pin   ``usb_clock_complement.lpf``
oscillator off a GPLL input        ``oscillator_not_pll.lpf``
IO_TYPE against bank VCCIO         ``iotype_vccio.lpf``
used bank without VCCIO            ``bank_without_vccio.lpf``
port in a bank the plan forbids    ``wrong_bank.lpf``
slice B data below slice A data    ``slice_order.lpf``
line that cannot be parsed         ``unparsed_line.lpf``
clock without its FREQUENCY        ``clock_without_frequency.lpf``
MDIO, MDC or PHY reset not open    ``mdio_not_open_drain.lpf``
drain
top header disagreeing with pins   ``top_mismatch.sv``
================================== ===========================================================

``tests/test_pins.sh`` runs the checker on the real file (which must pass), on each bad case
(each must fail with its message and error count) and with ``--top`` on
``tests/cases/pins/pin_top.sv``. It also regenerates the pin file into ``build/pins/test`` and
fails if the result differs from the committed file. When ``rtl/top/canopy_nf.sv`` exists,
the real top is checked too. With ``--pnr`` it synthesizes ``pin_top.sv``, which registers
every input and output and tristates the inouts, then places, routes and packs it against
the pin file. The ``--lpf FILE`` option names a different file that must pass.

.. code-block:: sh

   tests/test_pins.sh --pnr

=========================================== ==================================
Run (nextpnr-ecp5 0.11, Yosys 0.69)         Result
=========================================== ==================================
I/O placed                                  338 of 365
global clocks                               10 of 56 DCCA
LPF or other nextpnr warnings               0
ecppack                                     packs
=========================================== ==================================

nextpnr was run without ``--lpf-allow-unconstrained``. It does not time I/O paths against
external figures, so the budgets below are hand calculations.

Interface timing
----------------

Every figure marked *assumed* must be replaced by the data-sheet figure of the fitted part,
and the margin recomputed, before the board is released. We could not reach the I/O timing
tables of the ECP5 family data sheet, so every FPGA figure below is assumed.

The budgets take every register next to an SRAM, bridge or RGMII pin to sit in the pin's I/O
cell, with the data delay that each names. The table gives what is built there.
``flow/io_registers.txt`` holds the same port by port, and ``make pack`` fails when a pad's
I/O logic in the packed netlist lacks one of them (:doc:`flow`).

============== ================== =================== ================== ================
Pins           Input register     Output register     Enable register    Input delay
============== ================== =================== ================== ================
RGMII receive  IDDRX1F                                                   ``SCLK_CENTERED``
RGMII transmit                    ODDRX1F
SRAM           IFS1P3DX (DQ)      ODDRX1F, OFS1P3DX   OFS1P3BX (DQ)      16 steps (DQ)
USB bridge     IFS1P3BX           OFS1P3BX            OFS1P3BX (D)       ``SCLK_ZEROHOLD``
============== ================== =================== ================== ================

The SRAM address, control and forwarded clocks leave ODDRX1F cells, and the DQ pins use SDR
registers with a preset enable register. MDIO, MDC, the PHY resets, the relays and the LEDs
have no budget and no I/O register.

nextpnr-ecp5 0.11 programs a DELAYG with a numeric ``DEL_VALUE`` in place of the taps of its
``DEL_MODE``, and ``read_slang`` always passes the default value 0. Every DELAYG in
``SCLK_CENTERED`` or ``SCLK_ZEROHOLD`` mode therefore gives ``DEL_VALUE`` as the string
``"DELAY0"``, with which nextpnr keeps the taps of the mode. The SRAM DQ delays are
``USER_DEFINED`` with 16 steps.

FPGA figures, speed grade 8:

================================================================ ============== ==========
Figure                                                           Value          Status
================================================================ ============== ==========
GDDRX1 receive, centered, PCLK clock, data delay SCLK_CENTERED   0.52 ns setup, assumed
                                                                 0.52 ns hold
Primary clock insertion from a PCLK pin to the I/O cells         2.0 to 3.0 ns  assumed
Extra clock delay of a GR_PCLK pin over a PCLK pin               0.3 to 1.0 ns  assumed
GDDRX1 transmit, clock-aligned, data to forwarded clock skew     within 0.2 ns  assumed
Output register clock-to-pad, PLL clock, SDR or DDR              2.5 to 4.5 ns  assumed
Tristate register clock-to-pad, driver on or off, PLL clock      2.5 to 4.5 ns  assumed
Pin-to-pin skew of output and tristate registers on one edge     within 0.25 ns assumed
Duty-cycle distortion of a forwarded clock                       within 0.2 ns  assumed
Input register setup and hold, PLL clock                         0.6 ns each    assumed
Output register clock-pin-to-pad, no PLL                         2.0 to 5.4 ns  assumed
Input register setup, no PLL, data delay SCLK_ZEROHOLD           2.5 ns, hold 0 assumed
Input register hold, no PLL, no data delay                       2.7 ns         assumed
DELAYG step, DEL_MODE=USER_DEFINED                               25 ps          assumed
================================================================ ============== ==========

Board figures (all assumed): RGMII data matched to its clock within 0.1 ns, SRAM forwarded
clocks 0.33 ns, SRAM address, control and DQ 0.2 to 0.6 ns (the longest is a shared address
line to the far chip, about 90 mm), bridge traces 0.1 to 0.3 ns and the bridge clock 0.2 ns.

RGMII receive
~~~~~~~~~~~~~

The PHY delays RXC by about 2 ns internally (RGMII-ID, assumed strap or register setting),
so clock and data arrive centered. The RGMII v2.0 figures for integrated delay, as given in
the KSZ9031RNX data sheet, section 7.1 "RGMII Timing", are a data-to-clock setup and hold of
at least 1.2 ns at the PHY's outputs. The period is 8.0 ns and the shortest half period 3.6
ns at 45% duty.

================================ ========== ==========
Step                             Setup      Hold
================================ ========== ==========
at the PHY pins                  1.2 ns     1.2 ns
board skew                       -0.1 ns    -0.1 ns
at the FPGA pins                 1.1 ns     1.1 ns
IDDRX1F requirement (assumed)    0.52 ns    0.52 ns
margin, PCLK ports               0.58 ns    0.58 ns
================================ ========== ==========

A DELAYG is needed on every ``rgmii_rxd`` and ``rgmii_rx_ctl`` input. Without it the data
reaches the IDDRX1F almost at once while the clock comes through the primary network 2.0 to
3.0 ns later, and the hold margin becomes 1.1 - 2.0 = -0.9 ns at best. Every port uses
``DEL_MODE=SCLK_CENTERED``, the mode in which the centered figures above are specified. The
ports on GR_PCLK inputs (slice B) carry up to 1.0 ns more clock delay, which exceeds the
0.58 ns hold margin. They need a ``USER_DEFINED`` delay that adds the GR_PCLK excess to the
data. That excess is not in any figure we could find, and nextpnr does not report it, so
slice B keeps ``SCLK_CENTERED`` and its receive timing stays open until the excess is
measured or found in the data sheet.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave through ODDRX1F on ``tx_clk``. TXC is forwarded by an ODDRX1F with
D0 = 1 and D1 = 0 on the same clock, so clock and data leave edge-aligned. The PHY adds its
internal TX clock delay (about 2 ns, assumed, which must be enabled in the PHY).

========================================= =============
Step                                      Value
========================================= =============
FPGA data-to-clock skew (assumed)         within 0.2 ns
board skew                                within 0.1 ns
skew at the PHY pins                      within 0.3 ns
RGMII limit for edge-aligned data         within 0.5 ns
margin                                    0.2 ns
setup after a 2.0 ns PHY delay            1.7 ns
hold after a 2.0 ns PHY delay, 45% duty   1.3 ns
========================================= =============

SRAM
~~~~

The SRAMs are 1M x 36 NoBL pipelined synchronous parts at 133.33 MHz (period 7.5 ns). We
take the 133 MHz column of the K7N803645B "256Kx36 & 512Kx18 Pipelined NtRAM" data sheet, AC
timing characteristics, as a typical part of the class, and assume the 1M x 36 part matches
it: clock access time 4.2 ns, output hold 1.5 ns, setup of address, control and data 1.5 ns,
output high-Z after clock 3.5 ns at most, output low-Z after clock 1.5 ns at least. The input
hold time was not in the part of the data sheet we could read, so it is assumed to be 0.5 ns.

``sram_clk`` is forwarded to each chip by an ODDRX1F with D0 = 0 and D1 = 1, so the SRAM clock
rises in the middle of the FPGA cycle. Address and control leave ODDRX1F registers on the
rising edge. This centres the SRAM's input window. Each DQ pin has an SDR output register
(OFS1P3DX), a tristate register (OFS1P3BX) and an input register (IFS1P3DX) in its I/O cell,
with a DELAYG of 16 steps (``DEL_MODE=USER_DEFINED``, 0.4 ns) in front of the input register.
Write data and its driver enable leave on the rising edge two cycles after their address,
and the enable register powers up set, so the pins float from configuration. nextpnr packs
the four cells of a pin into one IOLOGIC or SIOLOGIC in ``IREG_OREG`` mode.

========================================= ===========================================================
Check                                     Margin
========================================= ===========================================================
address, control, write data setup        3.75 - 0.2 + 0.33 - 0.25 - 0.6 - 1.5 = 1.53 ns
address, control, write data hold         7.5 - 0.25 + 0.2 - (3.75 + 0.2 + 0.33) - 0.5 = 2.67 ns
read capture setup, 0.4 ns DQ delay       22.5 - 0.6 - (21.08 + 0.4) = 0.42 ns
read capture hold, 0.4 ns DQ delay        (23.08 + 0.4) - 22.5 - 0.6 = 0.38 ns
read, idle beat, write                    7.17 ns gap at the SRAM pins, 6.37 ns at the FPGA pins
write, idle beat, read                    4.53 ns gap at the SRAM pins, 5.33 ns at the FPGA pins
========================================= ===========================================================

Read round trip. With the FPGA output register clocked at 0, the SRAM registers the address
at its first edge E0 = 3.75 ns plus the clock's path (2.5 to 4.5 ns out of the FPGA, 0.33 ns
on the board, 0.2 ns duty distortion). The data of that read is driven after E1 and holds
until E2 plus the output hold. At the FPGA pins it is valid from 7.5 + 3.75 + 0.2 + 4.5 + 0.33
+ 4.2 + 0.6 = 21.08 ns at the latest to 15 + 3.75 - 0.2 + 2.5 + 0.33 + 1.5 + 0.2 = 23.08 ns
at the earliest, a 2.0 ns window that contains the third rising edge at 22.5 ns, where the
input register samples. Without a data delay the hold margin is -0.02 ns, and the DELAYG
adds 0.4 ns to the data. The cycles of the whole read, from the engine's access register
to the corrected word, are given in :doc:`conn_engine`.

Bus turnaround. The device needs no dead cycle between reads and writes, but the FPGA side
does, because its DQ drivers switch on a whole FPGA cycle. Without an idle beat:

- Read at E0, write command at E1. The write data is due at E3. The SRAM releases the bus by
  E2 + 3.5 ns = 22.78 ns plus the FPGA clock-to-pad time, and the FPGA drivers turn on at
  22.5 - 0.25 + 0.2 = 22.45 ns plus the same time at the SRAM pins, so they can overlap by
  0.33 ns there. At the FPGA pins the overlap is 1.13 ns, because the release arrives 0.6 ns
  late and the drivers lose the 0.2 ns of board.
- Write command at E1, read at E2. The FPGA drives the write data until its fourth edge,
  29.95 to 30.85 ns plus the clock-to-pad time, while the SRAM starts driving the read data at
  E3 + 1.5 ns, as early as 27.88 ns plus that time, so they can overlap by 2.97 ns at the SRAM
  pins and 2.17 ns at the FPGA pins.

The connection engine therefore leaves the bus idle for one beat at every change of
direction, which moves the second access by 7.5 ns and gives the gaps in the table above.

The testbench's SRAM pair model applies these figures between the FPGA pins and the SRAMs
at a slow corner (the long end of every FPGA and board range, forwarded clock late) and a
fast corner (the short end, clock early), and fails a test on any cycle in which both ends
drive DQ, at either end of the trace, and on any setup or hold miss at the SRAM (see
:doc:`testbench`).

Bus demand. A record's accesses come in runs of one direction: the snapshot reads, the
state reads of a hit, the close's writes and the displacement reads and writes. The state
reads of a later record take the bus ahead of a write-back or insert and can split its
writes in two, while a move or placement is never split. A record therefore brings at most
three write runs, each with an idle beat on either side, so the worst record costs 14 beats
and 6 idle beats, 20 bus cycles. At 5.95 Mpps that is 119 M cycles a second, 89% of the
133.33 MHz bus. It fits the bus, which has 22.4 cycles a record, but not the planning figure
of 93.3 M beats a second (70%). When the close's writes stay together a record costs 18
cycles, 107 M a second (80%). The background sweep and ECC scrubs use only cycles that
nothing else asks for, and each of their writes brings its own two idle beats.

USB bridge
~~~~~~~~~~

The bridge is an FT232H-style 245 synchronous FIFO with a 60 MHz clock (period 16.67 ns).
Its figures are taken as in the FT232H data sheet's FT245 synchronous FIFO timing, which we
could not reach to confirm, so they are assumed: RXF#, TXE# and read data valid 1.0 to 7.15
ns after CLKOUT rises, OE#, RD#, WR# and write data set up 8.0 ns before CLKOUT rises and held
0 ns. The clock enters on PCLKT6_1 without a PLL. Times are referred to the clock at the FPGA
pin, which is 0.2 ns after CLKOUT.

============== ========================================== ========
Check          Arithmetic                                 Margin
============== ========================================== ========
input setup    16.67 - (7.15 + 0.3 - 0.2) - 2.5           6.92 ns
input hold     (16.67 + 1.0 + 0.1 - 0.2) - 16.67 - 0      0.90 ns
output setup   16.67 - 8.0 - (0.2 + 5.4 + 0.3)            2.77 ns
output hold    0.2 + 2.0 + 0.1 - 0                        2.30 ns
============== ========================================== ========

The inputs need the zero-hold data delay (DELAYG ``DEL_MODE=SCLK_ZEROHOLD``). Without it
the input register's hold requirement of 2.7 ns against 0.90 ns available fails by 1.8 ns.

Every bridge input (D, RXF# and TXE#) passes its DELAYG into an IFS1P3BX, and every output
(D, RD#, WR#, OE# and SIWU#) leaves an OFS1P3BX, all clocked by ``usb_clk`` and preset by
``host_rst``. Each D pad has an enable register of its own, because nextpnr packs a
tristate register only when it drives a single pad. The bus is therefore taken and released
with the clock-to-pad figures above. The registers load the next state of the port logic, which
keeps a fabric copy of the levels it holds or reads, so the pins change in the same cycles
as :doc:`host` describes.

Open points
-----------

- Every ECP5 I/O figure here is assumed. The data sheet's external switching
  characteristics must replace them.
- Slice B's receive clocks enter on GR_PCLK inputs, whose extra delay is not specified in
  any figure we found. Its ``DEL_VALUE`` must be set from a measurement or a data-sheet
  figure, or slice B's RGMII receive may fail hold.
- The SRAM read capture has about 0.4 ns on each side and rests on assumed FPGA figures and
  an assumed DELAYG step.
- With an idle beat at every bus turnaround the worst SRAM demand is 119 M bus cycles a
  second (20 a record at 5.95 Mpps), above the 93.3 M beats a second (70% of 133.33 MHz) of
  the planning figure. It fits the 133.33 M cycles of the bus with 10% to spare.
- The PHY's internal RX and TX clock delays must be enabled by strap or MDIO register.
