Build flow
==========

The image is built with Yosys, nextpnr-ecp5 and ecppack, and checked with Verilator. Every
step is a make target in the repository's ``Makefile``, and every output goes under
``build/``. The flow reads every SystemVerilog file under ``rtl/`` with the built-in
``read_slang`` front end, the packages first, and synthesizes the top ``canopy_nf`` with
``synth_ecp5``. It then packs the netlist for the LFE5U-85F in CABGA756 at speed grade 8, and
for a release places and routes it on four seeds.

A stage is redone only when the content of one of its inputs changes. ``flow/stamp.sh``
writes the SHA-256 of every input file and the tool versions into a stamp file beside the
outputs, and rewrites the stamp only when that list differs. Make compares the outputs with
the stamp, so an edited source rebuilds the stage and a touched one does not.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Target
     - Runs
     - Fails when
   * - ``lint``
     - Verilator ``--lint-only -Wall`` over all RTL, the ECP5 simulation models in
       ``tb/sim`` and the waivers in ``flow/lint.vlt``, top ``canopy_nf``
     - any warning or error, including a missing module
   * - ``model-test``
     - ``make -C model/ref test``
     - a reference-model unit test fails
   * - ``tb``
     - ``make -C tb ci``, the top-level testbench
     - the testbench fails, or ``tb/Makefile`` does not exist yet
   * - ``pins``
     - ``tests/test_pins.sh`` and ``scripts/check_pins.py --top rtl/top/canopy_nf.sv``
     - the pin file, its bad cases or the top's port header disagree (:doc:`pins`)
   * - ``flow-test``
     - ``tests/test_flow.sh``, the report checker on the cases in ``tests/cases/flow``, one
       of them synthesized and packed on the spot, ``tests/test_ram_address.sh`` and
       ``tests/test_sync_check.sh``
     - a good case fails, a bad case passes, or a case does not build
   * - ``synth``
     - ``flow/synth.sh``, writes ``build/synth/canopy_nf.json``, ``utilization.txt`` and
       ``units.txt``, the LUTs and block RAMs of each unit against the requirements' table,
       then ``flow/sync_check.py`` on the netlist, which writes ``sync_check.txt``
     - Yosys stops, generic cells remain, the design exceeds the device, or a synchronizer
       breaks the crossing rules
   * - ``pack``
     - ``flow/pack.sh``, ``nextpnr-ecp5 --pack-only`` with both LPF files, writing
       ``build/pack/packed.json``
     - nextpnr reports an error, a utilization entry is missing or over the device, a
       clock of ``flow/clocks.txt`` is not constrained at its frequency, or a pad's I/O
       cell lacks a register or input delay of ``flow/io_registers.txt``
   * - ``pnr-full``
     - ``flow/pnr.sh`` (static placer, router2) on the committed seed and three others side by side, the report
       checker, then ``ecppack`` on the committed seed
     - any seed misses a clock, has a hold violation or a crossing over its bound, a report
       section is missing or a line cannot be read, or the committed seed does not pack
   * - ``ooc``
     - ``flow/ooc_unit.sh`` for every unit in ``flow/ooc_units.txt``, ``OOC_JOBS`` (4) at a
       time
     - a unit misses a third above its clock, or a report is missing
   * - ``model``
     - ``make -C model/murphi all``, outside CI
     - a Murphi model finds an error or does not finish
   * - ``bugs``
     - ``tests/bugs/run.sh``, the planted-bug table
     - a planted bug is not caught, or the table does not exist yet
   * - ``ci``
     - ``lint``, ``model-test``, ``tb``, ``pins``, ``flow-test``, ``synth``, ``pack``,
       ``bugs``, in that order
     - any of them fails; the others still run and the failures are listed at the end

``.ci/run`` is what CI calls in a clean clone with an empty home directory. It runs
``apt-get update``, installs whichever of ``python3``, ``make`` and ``g++`` is missing, checks
that Verilator, Yosys, nextpnr-ecp5, ecppack and the prjtrellis database are installed, and
runs ``make ci``. In a clean clone with an empty home directory it takes 11 to 13 minutes,
inside the 20 that CI aims at (``runs/ci``).

.. code-block:: sh

   make ci                 # everything CI runs
   make synth pack         # netlist and packing only
   make pnr-full           # four seeds, outside CI
   make pnr-full PNR_JOBS=2
   make ooc

Synthesis
---------

``read_slang`` takes the ECP5 primitives from Yosys's black-box library
(``cells_bb.v``) and the I/O buffers and I/O registers that the library lacks from
``flow/ecp5_io_cells.v``, so that an instance of ``BB`` or ``IFS1P3BX`` elaborates.
``synth_ecp5`` then maps ``BB`` to ``TRELLIS_IO``, and ``IFS1P3BX`` and ``OFS1P3BX`` to
``TRELLIS_FF`` with the ``syn_useioff`` attribute.
The RTL must pass ``read_slang`` without any relaxing option, so a name used before its
declaration is an error here even where Verilator accepts it.

``synth_ecp5`` maps the logic to LUTs with ABC9 and then runs ABC's ``&mfs`` on the mapped
network. On the first, larger version of the design ``&mfs`` ran for more than half an hour,
so the flow left it out. On the sources that first fitted the device, synthesis took 13
minutes with and without it, and the netlist with it packed into 513 fewer logic cells
(77,862 against 78,375), so the flow keeps it. The out-of-context runs go through the same script
(``flow/synth.sh --out-of-context``), so a unit's figures there come from the same steps as in
the whole design.

Two steps are added between the stages of ``synth_ecp5``, because nextpnr's packer and
legaliser set the limits here rather than the LUT count:

- After the coarse stage, every adder and comparator of up to 12 result bits is mapped into
  gates instead of a ``CCU2C`` chain. nextpnr adds about four logic cells to every carry
  chain when it packs, and most chains of the design were 8 bits or shorter, so this saves
  about 4,600 logic cells.
- Before the flip-flops are mapped, every synchronous set or reset becomes logic in front of
  ``D``. nextpnr lets the flip-flops of one tile share exactly one clock and one set/reset
  net, counting "none" as a net of its own, and its strict legaliser cannot clear a tile for
  a flip-flop whose group finds no tile of its own. With the 74 synchronous-reset groups of
  16 flip-flops and more left as they were, placement did not legalise in over an hour on
  four seeds. Without them it legalises in a few minutes, at a cost of about 6,100 logic
  cells (runs/pnr_full). Only the asynchronous resets remain as control sets.

After synthesis, ``flow/ram_address.py`` rewires the distributed RAMs that are shallower than
16 words. Their unused address bits are tied to a constant, and nextpnr routes every constant
pin from one driver, so 3,510 sinks hung on that single net in router2's first runs, most of
them such address pins. The script ties each constant address bit to a used one, the same bit
on the write and the read side, and moves the initial contents with the words, so every word
keeps a location of its own. ``tests/test_ram_address.sh`` compares a netlist before and after
the change in Icarus and fails on a copy that changes the read side alone.

The Yosys warnings are copied to ``build/synth/warnings.txt``. They do not fail the target,
because Yosys warns about patterns (an asynchronous load value that the RTL never needs)
that are correct in this design.

Synchronizer check
~~~~~~~~~~~~~~~~~~

``flow/sync_check.py`` reads the synthesized netlist and checks the input of every
synchronizer against the crossing rules of :doc:`clocks_resets`. A synchronizer flop is a
flip-flop whose output net carries ``async_reg``, as the stages of ``nf_sync`` and
``nf_reset_sync`` do. It is a first stage unless its input comes from a synchronizer flop of
its own clock. For every first stage:

- the input must come straight from a flip-flop of another clock, a PLL lock output or a
  pin. A clock buffer with its enable tied high may sit between, because it cannot glitch.
- the fan-out of that net, followed through logic, must reach no flip-flop, RAM port or
  asynchronous reset of another clock, except the input of a first stage or the reset of a
  synchronizer flop.
- a constant input is accepted only with an asynchronous reset, as in a reset synchronizer.

The check fails on any other driver, on an undriven input, on an ``async_reg`` net that no
flip-flop drives, on a cell without a type or pin directions, on a load of a cell type that
it does not know, and when it finds no synchronizer at all. It takes about 3 s on the whole design. ``tests/test_sync_check.sh``
runs ``flow/synth.sh`` on a two-clock case in ``tests/cases/sync_check``, once with a Gray
count held in a register and once with the Gray code formed by logic in front of the
synchronizer, and feeds the check eight edited copies of the good netlist. Each bad case
must fail with its own message.

Clock constraints
-----------------

The frozen pin file carries the input clocks, and ``constraints/timing.lpf`` the clocks made
inside the device. nextpnr reads both.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Clock
     - Constraint
     - File
     - Source
   * - ``rgmii_rxc[0..7]``
     - 125 MHz
     - ``canopy_nf.lpf``
     - PHY receive clocks
   * - ``usb_clk``
     - 60 MHz
     - ``canopy_nf.lpf``
     - bridge clock
   * - ``clk_25m``
     - 25 MHz
     - ``canopy_nf.lpf``
     - oscillator, feeds both PLLs only
   * - ``core_clk``
     - 100 MHz
     - ``timing.lpf``
     - PLL 0, CLKOP
   * - ``sram_clk``
     - 133.33 MHz
     - ``timing.lpf``
     - PLL 0, CLKOS
   * - ``tx_clk``
     - 125 MHz
     - ``timing.lpf``
     - PLL 1, CLKOP
   * - ``wd_clk``
     - 2.91 MHz
     - ``timing.lpf``
     - OSCG divided by 128

The file states every clock made inside the device, although nextpnr can derive some of
them itself (it derives one for ``wd_clk`` from OSCG), so that a changed divider cannot
silently change a target. ``wd_clk`` is constrained at the
top of the oscillator's assumed tolerance, 310 MHz plus 20 % divided by 128, because the
fastest oscillator is the one that can fail timing. The PLL settings and the VCO frequencies
are in :doc:`clocks_resets`. No global buffer is instantiated for a clock, because nextpnr
promotes every clock net to a global network itself. It promotes nothing else, so the two
widest resets, ``core_rst`` (about 19,000 flip-flops) and ``tx_rst`` (about 3,300), go
through a ``DCCA`` each in the top level. In router2's first runs ``core_rst`` was the second
most congested net of the design.

nextpnr accepts an LPF statement it does not understand without a word, so a misspelt net
name would leave a clock at the default target. ``pack`` therefore reads the lines in which
nextpnr reports each clock net it constrains and compares them with ``flow/clocks.txt``, and
``pnr-full`` does the same with the constraint of every clock in the timing report. Both
fail on a clock that is missing or constrained to another frequency, and ``pnr-full`` also
on a clock that the list does not hold.

I/O registers
-------------

The interface budgets of :doc:`pins` take the registers next to the pins, and the input
delays, to sit in the pins' I/O cells. nextpnr puts a register there only when the netlist
asks for it (``IDDRX1F``, ``ODDRX1F``, or a flip-flop with ``syn_useioff`` such as
``IFS1P3BX``) and the register is the pad's only load or driver. It stops with an error
when such a register cannot go there. A plain flip-flop stays in the fabric without a word,
and nothing times its path to the pad, so ``pack`` checks the packed netlist.

- ``flow/io_registers.txt`` has a row for each port of the pin file, with the input, output
  and enable register that its budget assumes (``ff`` for ``IFS1P3BX`` or ``OFS1P3BX``,
  ``ddr`` for ``IDDRX1F`` or ``ODDRX1F``, ``reg`` for either, ``-`` for none) and the mode
  of its input delay. A located port without a row fails, and so does a row without a port.
- ``flow/report.py pack`` finds each port's pad in ``build/pack/packed.json``, reads the
  I/O logic at the pad's site and prints one line a row. Each register or delay that is
  missing is an error that names the port and the number of pins.
- A delay mode counts by the taps that nextpnr programs for it: 39 for ``SCLK_CENTERED``,
  59 for ``SCLK_ZEROHOLD`` and more than 0 for ``USER_DEFINED``. A DELAYG whose numeric
  ``DEL_VALUE`` took the place of its mode (:doc:`pins`, Interface timing) shows 0 taps.

``tests/test_flow.sh`` synthesizes and packs ``tests/cases/flow/io_registers/io_top.sv``, ten
pads that cover every kind the check tells apart, with ``flow/synth.sh`` and
``flow/pack.sh``. The check must pass on the result and fail on a table that asks for an I/O
register where the design has a fabric one, on a DDR cell asked for as a flip-flop, on a pad
whose I/O logic is removed, on delays set to 0 taps, and on a port without a row or a row
without a port.

Place and route
---------------

``pnr-full`` runs ``nextpnr-ecp5`` with ``--placer static``, ``--router router2``, three
threads a seed (``PNR_THREADS``), both LPF files and ``--report``, for the committed seed (``SEED`` in the ``Makefile``) and the three
in ``OTHER_SEEDS``, ``PNR_JOBS`` of them at a time. It never uses ``--timing-allow-fail`` or
``--lpf-allow-unconstrained``. A seed that fails timing stops nextpnr with an error before
the JSON report is written, so the checker then takes the clock and crossing figures from
the log and fails the seed. ``ecppack`` packs the committed seed's routed configuration into
``build/pnr/seed<N>/canopy_nf.bit``.

``flow/report.py pnr`` writes ``build/pnr/seed<N>/summary.txt`` for each seed and
``build/pnr/summary.txt`` for all four. It checks:

- utilization of logic, flip-flops, distributed and block RAM, I/O, global buffers and PLLs
  against the device;
- the achieved frequency of every clock against its target from ``flow/clocks.txt``;
- hold, from the count that nextpnr prints in its log;
- every cross-domain path that nextpnr reports, against the bound of its clock pair in
  ``flow/crossings.txt``, which holds the bounds of :doc:`clocks_resets`.

nextpnr reports the worst path of each clock pair, so a pair within its bound has every
path within it. A pair that the report holds and the table lacks fails, and so does a
table row that no reported pair matches.

Out of context
--------------

``flow/ooc_unit.sh`` synthesizes one unit as its own top and places and routes it with
``--out-of-context``, each clock constrained a third above its target by a generated LPF.
The synthesis steps are those of the whole design.
Because such a unit has no pins, nextpnr runs with ``--lpf-allow-unconstrained`` here only.
The I/O primitives (``DELAYG``, ``IDDRX1F``, ``ODDRX1F``, the SDR I/O registers, ``BB``,
``OB``) belong at a pin, so ``flow/ooc_cells.v`` replaces them with fabric flops and wires before
synthesis, and tristate drivers become plain logic. The stand-ins keep the logic on both
sides, so the unit's own paths are timed, but the I/O cells' own timing is not.

First results
-------------

We ran synthesis and packing twice on the design as the units landed, and each unit out of
context once. The first run still needed ``--allow-use-before-declare`` for the connection
engine and lacked the dispatcher's ``lookup_server`` port. Both were fixed in the RTL before
the second run, which used the flow as committed except that ``chformal -remove`` was not yet
in it. The machine had a load of about 13 on 15 cores throughout.

.. list-table:: Synthesis and packing of canopy_nf
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First run
     - Second run
     - Device
   * - LUT4 plus two per CCU2C, after synthesis
     - 99,284
     - 74,058
     - 83,640
   * - ``TRELLIS_COMB`` after packing
     - 109,230
     - 85,792
     - 83,640
   * - ``TRELLIS_FF``
     - 84,316
     - 80,915
     - 83,640
   * - ``DP16KD``
     - 151
     - 152
     - 208
   * - ``TRELLIS_RAMW``
     - 952
     - 1,260
     - 10,455
   * - I/O, global buffers, PLLs, OSCG
     - 338, 13, 2, 1
     - 338, 13, 2, 1
     - 365, 56, 4, 1
   * - synthesis time, wall clock
     - 18 min 17 s
     - 12 min 7 s
     -

The design does not fit the device in either run, so ``pack`` fails and no seed has been
placed. One seed of the first run was started to see how nextpnr behaves. The static placer
accepted 130 % logic utilization and was still iterating after half an hour, when we stopped
it. The second run also left two ``$check`` cells (assertions in the connection unit) in
the netlist, which the synthesis check rejected, so the flow now removes assertions before
mapping.

The units of the second run, from the flattened netlist, against the budget of the
specification:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Unit, per slice
     - LUTs
     - flip-flops
     - block RAMs
     - budget LUTs and RAMs
   * - connection unit
     - 9,504 to 9,703
     - 7,329
     - 4
     - 3,000 and 8 with the dispatcher
   * - four MAC ports
     - 6,636
     - 4,552
     - 8
     - 8,000 and 8
   * - four parsers
     - 5,050
     - 4,957
     - 0
     - 4,400
   * - firewall and balancer
     - 4,809 to 5,017
     - 5,143
     - 2
     - 3,500 and 4
   * - packet buffer and egress
     - 4,517 to 4,637
     - 7,055
     - 32
     - 1,500 and 32, plus egress
   * - dispatcher
     - 2,021
     - 4,620
     - 1
     - with the connection unit
   * - L2 switch
     - 1,268
     - 1,528
     - 6
     - 1,800 and 8 with egress
   * - ACL classifier
     - 1,184
     - 3,840
     - 21
     - 3,000 and 12
   * - host block (whole chip)
     - 1,548
     - 1,435
     - 2
     - 3,500 and 8

Out of context, each at a third above its clock, on the RTL of the first run:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Unit
     - Target
     - Achieved
     - Result
   * - ``nf_mac_port``
     - 133.3 (core), 166.7 (rx, tx) MHz
     - 156.1, 192.5, 199.0 MHz
     - pass
   * - ``nf_parser``
     - 133.3 MHz
     - 134.5 MHz
     - pass
   * - ``nf_dispatcher``
     - 133.3 MHz
     - 140.4 MHz
     - pass
   * - ``nf_acl``
     - 133.3 MHz
     - 152.3 MHz
     - pass
   * - ``nf_buffer_unit``
     - 133.3 MHz
     - 81.0 MHz
     - fail
   * - ``nf_fwlb``
     - 133.3 MHz
     - 84.3 MHz
     - fail
   * - ``nf_l2``
     - 133.3 MHz
     - 127.2 MHz
     - fail

The firewall, L2 and buffer units have been pipelined further since and were not timed
again. The host block, timed later, passes at 174.1 MHz (core), 123.3 MHz (bridge) and well
above its transmit and watchdog targets. The connection unit and the slice statistics were
not timed out of context.

nextpnr confirmed a constraint on all 14 clock nets at packing. It warns that it overrides
the derived ``wd_clk`` constraint, and its message swaps the two values: the 2.91 MHz of
``timing.lpf`` is the one applied, and 2.4 MHz is the value derived from OSCG.

Unchecked
---------

- nextpnr prints hold violations only when it finds some. A log without such a line is read
  as zero violations, which assumes that nextpnr's hold analysis ran.
- The flow does not check that each crossing ends in a synchronizer, only that its routed
  delay is bounded. The synchronizer check starts from the flops that carry ``async_reg``,
  so it does not see a crossing without one, nor a multi-bit level that is not a Gray code.
  It does not check the reset input of a reset synchronizer, which is asserted
  asynchronously by design and is driven by the OR of two resets in some places.
- nextpnr does not time the I/O against external figures. The interface budgets are hand
  calculations in :doc:`pins`.
- The I/O register check reads what nextpnr will configure, and takes the taps of each
  delay mode from nextpnr. It does not check that the silicon's delay for those taps is
  the one the budget assumes.
