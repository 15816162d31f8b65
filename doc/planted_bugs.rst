Planted bugs
============

CI plants faults in copies of the design and fails unless the project's own checks catch
every one. The faults are listed in ``tests/bugs/table.csv``, one row each, and
``scripts/plant_bugs.py`` both draws the rows and runs them. A row names one line of one
file, the fault that is planted in it, and the check that must fail once it is planted.
Lines are drawn by the script from a seed, and the fault is chosen from a fixed list of
operators, so nobody picks a fault that a check is known to catch.

Pools and checks
----------------

The lines come from four pools. Each pool has one check, chosen so that it exercises the
pool's files and finishes in well under a minute.

.. list-table::
   :header-rows: 1
   :widths: 10 38 30 10

   * - Pool
     - Files
     - Check
     - Time-out
   * - ``conn``
     - ``rtl/conn/nf_ct_hash.sv``, ``rtl/conn/nf_ecc72.sv``
     - ``make -C tb/unit hash-ci``
     - 300 s
   * - ``acl``
     - ``rtl/acl/*.sv``
     - ``make -C tb/unit acl-ci``
     - 600 s
   * - ``pins``
     - ``constraints/canopy_nf.lpf``
     - ``tests/test_pins.sh``
     - 300 s
   * - ``flow``
     - ``constraints/timing.lpf``, ``flow/*.sh``
     - ``tests/test_flow.sh``
     - 300 s

The ``conn`` pool is checked with ``hash-ci``, a directed testbench of the two leaf units
described below, because ``conn-ci`` failed on the unmutated engine when the table was drawn
and a check that fails before the fault is planted proves nothing. ``hash-ci`` also runs in
about 10 s against a minute for ``conn-ci``.

Operators
---------

Every line of a pool is offered to the operators of its file kind in the order below, and
the first one that applies is used. A line to which none applies is never drawn.

.. list-table::
   :header-rows: 1
   :widths: 12 20 58

   * - Kind
     - Operator
     - Fault
   * - SystemVerilog
     - ``invert-comparison``
     - the first comparison becomes its inverse (``==`` and ``!=``, ``<`` and ``>=``,
       ``>`` and ``<=``)
   * -
     - ``literal-plus-one``
     - the first numeric literal outside brackets becomes one more, if that still fits its
       size, except one-bit constants
   * -
     - ``swap-operands``
     - the operands of the first ``-``, ``/``, ``%`` or shift outside brackets change places
   * -
     - ``swap-logical``
     - the first ``&&`` becomes ``||``, or the reverse
   * -
     - ``invert-bit``
     - the first ``1'b0`` becomes ``1'b1``, or the reverse
   * - Pin file
     - ``move-pin``
     - the ``LOCATE`` site moves to the next pin of the same bank in the device's I/O
       database, preferring a pin that the file leaves unused
   * -
     - ``swap-io-type``
     - ``LVCMOS25`` becomes ``LVCMOS33``, or the reverse
   * -
     - ``halve-frequency``
     - a ``FREQUENCY`` value is halved
   * - Flow settings
     - ``change-frequency``
     - a ``FREQUENCY`` value or a ``--freq`` target is halved
   * -
     - ``drop-option``
     - the first ``--seed`` or ``--placer`` option and its value are removed
   * -
     - ``change-device``
     - the first of ``--85k``, ``--package CABGA756`` and ``--speed 8`` becomes ``--45k``,
       ``--package CABGA381`` or ``--speed 6``

In SystemVerilog, a ``<=`` at parenthesis depth zero that begins a statement's right-hand
side is a nonblocking assignment and is never inverted. Literals and operators inside
brackets are left alone, because an index one past its range or a negative width gives a
copy that does not build rather than a fault. Lines with strings, directives or block
comments are skipped. Comment lines of the constraint and flow files are skipped too.

Every ``LOCATE`` line of the frozen pin file also carries its ``IOBUF``, so ``move-pin``
always applies first there and ``swap-io-type`` can only be drawn on a line that holds an
``IOBUF`` alone.

Drawing
-------

.. code-block:: sh

   python3 scripts/plant_bugs.py draw --seed S --pool P --count N

A draw orders the pool's lines by the SHA-256 of the seed, pool, file name and line text,
and walks that order. It skips blank lines, lines whose text occurs more than once in their
file, and lines that the table already lists. It appends the first ``N`` lines that take a
fault, numbering them after the last row, and fails without writing if fewer remain.
Ordering by text rather than by line number keeps a draw stable when lines move, and the
hash keeps it independent of the Python version.

.. list-table::
   :header-rows: 1
   :widths: 14 76

   * - Column
     - Contents
   * - ``id``
     - ``b001``, ``b002`` and so on, never reused
   * - ``seed``
     - the seed of the draw that added the row
   * - ``pool``
     - one of the four pools
   * - ``file``, ``line``
     - the file, and the line number at the draw
   * - ``operator``
     - the operator that made the fault
   * - ``original``
     - the exact text of the line, leading spaces included
   * - ``mutated``
     - the exact text that replaces it
   * - ``check``
     - the shell command that must fail, run in the copy's top folder
   * - ``status``
     - ``live``, or ``equivalent`` for a fault shown to change no behaviour
   * - ``note``
     - the reason for ``equivalent``

The table is edited only in these ways:

- New rows come only from ``draw``, which appends.
- The table is committed before it is run. ``run`` refuses a table that is not committed or
  differs from the committed one.
- A row is deleted, by hand and with a commit message that says why, only when the run
  reports it ``NOBUILD`` or ``LINE GONE``.
- A fault shown to be equivalent stays in the table with status ``equivalent`` and the
  argument in ``note``, and one more row is drawn from its pool with ``--count 1``.

Running
-------

.. code-block:: sh

   python3 scripts/plant_bugs.py run              # every row, as CI runs it
   python3 scripts/plant_bugs.py run --rows b003  # one row
   python3 scripts/plant_bugs.py run --jobs 2

The run copies every file that git lists (tracked, plus untracked files that are not
ignored) into ``build/bugs/base``, and runs each distinct check there first. A check that
fails on the unmutated copy proves nothing, so all its rows are reported ``ERROR``. Each
row then gets its own copy in ``build/bugs/<id>``. The line is found by its text. If it
is no longer at the recorded number, the nearest copy of the text is used and the move is
reported. A SystemVerilog file is built before and after the change with
``verilator --lint-only`` (errors only) and ``read_slang`` over its folder, with its own
module as the top, and a shell script with ``bash -n``. The check then runs in the copy, in
its own process group, and is killed with the group at its pool's time-out.

.. list-table::
   :header-rows: 1
   :widths: 16 60 14

   * - Result
     - Meaning
     - Passes
   * - ``CAUGHT``
     - the check exited non-zero on the mutated copy
     - yes
   * - ``MISSED``
     - the check passed on the mutated copy
     - no
   * - ``NOBUILD``
     - the mutated file no longer builds
     - no
   * - ``LINE GONE``
     - the file or the line text no longer exists
     - no
   * - ``TIMEOUT``
     - the check ran past its time-out
     - no
   * - ``ERROR``
     - the check fails on the unmutated copy, cannot start (status 126 or 127), or the
       unmutated file does not build
     - no
   * - ``EQUIVALENT``
     - listed as equivalent, not run
     - not counted

The run exits with 0 only when every live row is ``CAUGHT``. A run of the whole table also
fails when the table holds fewer than three live rows or no live row in the ``pins`` or
``flow`` pool. The report is printed and written to ``build/bugs/report.txt``, and every
copy keeps its ``build.log`` and ``check.log``.

A run of the first table is expected to take about two and a half minutes with
``--jobs 1``. The checks' baselines took 11 s (``hash-ci``), 24 s (``acl-ci``), 5 s
(``test_pins.sh``) and 7 s (``test_flow.sh``) on the unmutated tree, and a row costs the
same plus about 3 s of building.

Bucket hash and ECC testbench
-----------------------------

``tb/unit/hash_ecc`` holds ``nf_ct_hash`` and ``nf_ecc72`` side by side in
``tb_hash_ecc.sv``, driven from C++ (``hash_ecc_tb.cpp``). ``make -C tb/unit hash-ci``
builds it and runs seed 1 in about 10 s.

- Each key's two buckets and its tag are compared with ``nfm::ct_crc``, ``nfm::ct_hash_key``
  and ``nfm::ct_bucket`` of the reference model. The keys are zero, all ones, a walking one
  over the 128 bits, 40 keys of each kind with variants that differ only in the bits the
  hash ignores, and 3,000 random keys, offered back to back and again with random idle
  cycles and random data on the inputs between keys.
- A key is accepted, then the unit is reset while it is in flight. No result may appear, and
  a key offered in the first cycle after the reset must be accepted and give its result.
- The check bits of 2,132 words (zero, all ones, alternating bits, walking ones and zeros,
  random) are compared with an encoder written in the testbench from the code in
  :doc:`conn_engine`. Its columns are first checked against the values that the
  specification lists.
- Every word decodes cleanly, every single flip of the 72 bits in every eighth word is
  corrected and flagged single, and every pair of flips in every 97th word is flagged
  double and not single.

The testbench caught both faults planted by hand while it was written (the CRC finishing a
round early, and single errors in data bits reported as double).

First draw
----------

The first table was drawn with seed 7 and these commands:

.. code-block:: sh

   python3 scripts/plant_bugs.py draw --seed 7 --pool conn --count 2
   python3 scripts/plant_bugs.py draw --seed 7 --pool acl --count 2
   python3 scripts/plant_bugs.py draw --seed 7 --pool pins --count 1
   python3 scripts/plant_bugs.py draw --seed 7 --pool flow --count 2

.. list-table::
   :header-rows: 1
   :widths: 7 30 18 45

   * - Row
     - Line
     - Operator
     - Fault
   * - b001
     - ``rtl/conn/nf_ct_hash.sv:126``
     - literal-plus-one
     - ``{8'd0, times153_0}`` becomes ``{8'd1, times153_0}``
   * - b002
     - ``rtl/conn/nf_ecc72.sv:59``
     - invert-comparison
     - ``decode_single`` requires ``syndrome == '0``
   * - b003
     - ``rtl/acl/nf_acl.sv:402``
     - invert-comparison
     - ``rule_bank == 1'(b)`` becomes ``!=``
   * - b004
     - ``rtl/acl/nf_acl_fetch.sv:64``
     - invert-bit
     - ``busy_prev`` reset value becomes 1
   * - b005
     - ``constraints/canopy_nf.lpf:263``
     - move-pin
     - ``sram_a_dq[14]`` moves from AB6 to AC7
   * - b006
     - ``constraints/timing.lpf:3``
     - change-frequency
     - ``sram_clk`` constrained to 66.6665 MHz
   * - b007
     - ``constraints/timing.lpf:2``
     - change-frequency
     - ``core_clk`` constrained to 50 MHz

Script checks
-------------

We ran the script on a separate table of hand-made rows under ``build/bugs`` and got the
expected result for each:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Row
     - Result
   * - check that passes before the change and fails after it
     - ``CAUGHT``
   * - check ``true``
     - ``MISSED``
   * - line text not in the file
     - ``LINE GONE``
   * - check ``false``, and a command that does not exist
     - ``ERROR``
   * - SystemVerilog and shell lines made invalid
     - ``NOBUILD``
   * - check that sleeps 60 s after the change, time-out 5 s
     - ``TIMEOUT``, no process left
   * - row recorded 40 lines from its text
     - ``CAUGHT``, move reported
   * - status ``equivalent``
     - ``EQUIVALENT``
   * - ``hash-ci`` with the CRC finishing a round early
     - ``CAUGHT``

A table of one live row and no constraint row failed, a row with an unknown status
stopped the run before any copy was made, and the uncommitted ``tests/bugs/table.csv``
was refused. A second draw with seed 7 into a copy of the table appended two new lines and
left the first seven rows unchanged.

First run and second draw
-------------------------

The first run of the committed table (``python3 scripts/plant_bugs.py run --jobs 2``, on
the tree of commit ``89caec4``) caught five of seven rows:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Row
     - Result
     - Detail
   * - b001, b002
     - ``CAUGHT``
     - ``hash_ecc_tb: FAIL`` on the first key and the first decode
   * - b003
     - ``MISSED``
     - ``acl-ci`` passed
   * - b004
     - ``MISSED``
     - ``acl-ci`` passed
   * - b005
     - ``CAUGHT``
     - the pin file no longer matches ``scripts/gen_pins.py``
   * - b006, b007
     - ``CAUGHT``
     - ``check_flow_settings: ERROR: timing.lpf``, after the flow-settings check had been
       added to ``tests/test_flow.sh``

b003 decrements the per-bank count of searches in flight for the wrong bank. Table writes
were then held at the wrong moments, but always released within the 256-cycle limit that
``acl-ci`` checked, and no held write happened to meet a record of its bank. ``acl-ci`` now
also drains the slot and rewrites the inactive bank, which must never be held with no record
in flight. With that check b003 is caught (``write to +29400 not acknowledged within 256
cycles``).

b004 sets the reset value of ``busy_prev``. It only qualifies the map captures of a job's
first two cycles, and every job reloads those registers before the search reads them, so no
result can change. The row stays in the table as ``equivalent`` with that reason, and b008
was drawn in its place:

.. code-block:: sh

   python3 scripts/plant_bugs.py draw --seed 7 --pool acl --count 1

b008 inverts the classifier's window decode (``pending_addr[17:14] != SWIN_ACL``) and is
caught by ``acl-ci``. Later reworks moved lines without changing them: b001's from 126 to
148 of ``nf_ct_hash.sv``, and b003's and b008's to 444 and 119 of ``nf_acl.sv``. The script
finds rows by their text.

Open items
----------

- ``conn-ci`` passes since the engine rework, so a later draw may check the ``conn`` pool
  with it as well.
