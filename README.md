# canopy-nf

FPGA image of an eight-port gigabit inline firewall and load balancer, in SystemVerilog, for
a Lattice LFE5U-85F, speed grade 8, CABGA756, built with Yosys, nextpnr-ecp5 and ecppack.
Eight RGMII ports form four bump-in-the-wire segments. Two identical slices each carry two
segments at 5.95 Mpps of 64-byte frames through a path dispatcher, an ACL classifier, a
stateful TCP firewall, a load balancer and an L2 switch, with connection tables in a pair of
external synchronous SRAMs per slice. Bypass relays put each segment back on a wire when the
image cannot forward.

| Folder | Contents |
| --- | --- |
| `doc/` | the specification, starting at `doc/index.rst`; ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst` |
| `constraints/` | the frozen pin file `canopy_nf.lpf` and the clock constraints `timing.lpf` |
| `rtl/` | one folder a unit, the chip top in `rtl/top` |
| `model/ref/` | the C++17 reference model, the rule compiler and the insertion-failure study |
| `model/murphi/` | the Murphi models of the connection engine |
| `tb/` | the top-level testbench; `tb/unit/` the unit testbenches; `tb/sim/` primitive and SRAM models |
| `flow/`, `scripts/` | synthesis, place-and-route and report scripts, the pin check, the planted-bug script |
| `runs/` | records of the runs that decided something |

## Test command

```
.ci/run
```

`.ci/run` checks the tools, installs what is missing and runs `make ci`, which runs in order:
lint (Verilator `-Wall` over the whole RTL), the reference model's unit tests, the unit
testbenches (`make -C tb/unit ci`), the top-level testbench (`make -C tb ci`), the pin-file
check, the flow-setting and report checks, synthesis of the whole design for the LFE5U-85F
(started first, beside the simulation stages), packing with nextpnr-ecp5, and the
planted-bug table. The testbench stages fail on any failure that `tb/known_failures.txt` or
`tb/unit/known_failures.txt` does not list, and on a listed test that passes. Outside CI:

| Target | What it does |
| --- | --- |
| `make pnr-full` | place and route on the committed seed and three others side by side, reports, placement picture, bitstream |
| `make ooc` | every unit synthesized by the whole-design steps, placed and routed out of context a third above its clock |
| `make fourstate` | four-state run of the top level in Icarus, no unknown output after power-up (about 4 minutes) |
| `make model` | both Murphi models (rumur), under five minutes each |
| `make -C model/ref insert-study` | insertion-failure study at the full 209,714 entries |
| `make -C tb full`, `make -C tb/unit full` | long testbench runs |

`build/` may be a link to a cache folder; every result in it is rebuilt from committed files
when the content of its inputs changes.

## Status

The figures below come from the runs named with them; each record in `runs/` gives its
commit. The landed RTL is that of commit `014a98d`, and every later commit changes only
documents and run records. `014a98d` differs from `fd04f11` only in sharing one Gray-code
decoder, so the netlist smoke test, four-state and out-of-context runs of `fd04f11` and
earlier commits stand for it as named. The whole-design synthesis, pack, I/O register check
and synchronizer check figures come from `make ci` on `014a98d`. The sixth full-size run used
the sources of `0066f91`, before the defect fixes of this landing, and was not repeated.

`.ci/run` passed in a clean clone of commit `1a22d4f` with an empty `HOME` and no `build/`,
in 9 minutes 30 seconds: lint, the model's tests, 10 of 10 unit
targets, 62 of 62 top-level tests, the pin and flow checks, synthesis with the synchronizer
check, packing into 64,345 logic cells (76.9%) with every budgeted I/O register in its I/O
cell and no known miss, and all 7 live planted bugs caught. The CI runs and what each failed
one led to are in `runs/ci`.

### Met

| Item | Figure | Run |
| --- | --- | --- |
| Pin file | all 338 ports placed by bank plan; `scripts/check_pins.py` and 14 single-fault copies in CI | `make pins` |
| Specification | datapath, frames, firewall, engine, classifier, clocks and resets, pins and budgets, interface with concurrency outcomes, review table R1 to R11 and C1 to C6 | `doc/` |
| Protocol models | message model 1.5 M states in 55 s, pipeline model with the idle cycle at bus turnarounds 2.8 M states in 147 s, no error; all 11 planted model faults caught | `make model`, `doc/conn_models.rst` |
| Reference model | unit tests pass; compiler against linear match on 480,480 packets of random 128-rule sets (five and six fields), no mismatch | `make model-test` |
| Insertion failures | full 209,714-entry table, loads 25% to 50%; about 10 per million inserts at 31% load with one record in ten new | `runs/insert_failure` |
| RTL | both slices at full width: 8 MACs, 8 parsers, 512-cell buffers, 128-rule classifiers, 2,048-entry L2 tables, full SRAM space | `rtl/` |
| Fit | 64,345 logic cells of 83,640 (76.9%), 56,167 flip-flops (67.2%), 204 of 208 block RAMs, 338 of 365 I/O, 200 of 224 IOLOGIC and 98 of 141 SIOLOGIC, with every synchronous reset in logic; 57,459 LUTs against the estimate of about 54,000 | `runs/synth_full`, `make synth pack` at `014a98d` |
| Top-level testbench | 62 of 62 CI tests pass against the reference model, driving every pin, with the SRAM pair model at the slow corner of the interface budget (the fast corner runs in `conn-io-ci`) | `make tb`, `runs/sram_timing` |
| Unit testbenches | 10 of 10 pass | `make unit` |
| Four-state run | no unknown value on any of the 286 output and bidirectional pins for 10 us after the power-up sequence (Icarus, RTL elaborated by Yosys), last run on the sources of `fd04f11`; the planted reset fault is caught | `make fourstate`, `runs/fourstate` |
| Synchronizer check | 857 first stages of 1,731 synchronizer flip-flops: 833 fed straight by a flip-flop of another clock, 4 by PLL locks, 2 by pins, 18 constant; no other load of the destination clock | `make synth`, `runs/crossing_check` |
| I/O registers | every input, output and enable register and input delay that the RGMII, SRAM and bridge budgets assume is in its pad's I/O cell | `make pack`, `runs/io_registers` |
| Lint | Verilator `-Wall` clean over the whole design | `make lint` |
| Planted bugs | 7 live rows caught (RTL, pin file, clock constraints), 1 shown equivalent | `make bugs`, `doc/planted_bugs.rst` |
| Sixth classifier field | +0.4% LUTs and +9.5% block RAMs out of context, inside the 10% limit (before the record FIFO moved to block RAM) | `runs/acl_ooc` |
| Units out of context | parser, dispatcher, L2 switch, statistics and host meet a third above their clocks with the whole-design synthesis steps, on the sources of `bab5193`; the other five are known issues | `runs/ooc_units`, `make ooc` |
| Netlist smoke test | the synthesized netlist of `fd04f11` (I/O registers, ordered resets, SRAM schedule) in lockstep beside the RTL through `top_smoke`: 923,915 pin changes compared, no mismatch | `make -C tb netlist-smoke`, `runs/netlist_smoke` |
| CI time | 9 min 30 s at `1a22d4f` on an idle machine, 11 min 36 s at `0e8d5cb` beside two other runs, inside the aim of 20 | `runs/ci` |

### Known issues

Every missed target, failing check and part not built stands here.

1. Place and route has not finished. After the area pass the design packed into 75.6% of
   the logic cells, and all four seeds of `make pnr-full` on `0066f91` placed it in about 25
   minutes. router2's overuse then fell to 22,000 to 32,000 wires by its ninth iteration,
   a third of the figure at 93.7%, and rose again on every seed until the runs were stopped
   (`runs/pnr_full`, sixth run, with a placement picture). So no clock is timed after
   routing, no hold or cross-domain delay is reported, and no bitstream exists. router2's
   heat map shows the overuse spread over 70% of the tiles rather than held in a few hot
   spots or nets, so the wiring that the placement asks for exceeds the fabric as a whole,
   and the next step is shorter wiring (fewer wide buses between the stages, each slice kept
   to its own half of the die). Probes with HeAP, router2's alternate weights and router1
   did not route either: the alternate weights levelled out near 20,000 overused wires and
   router1 had 37,866 of 316,673 arcs left after 54 minutes. nextpnr's estimates after
   placement miss the fast clocks by far: `core_clk` 52 to 60 MHz against 100, `tx_clk` 35
   to 79 against 125, `sram_clk` 56 to 81 against 133.33, the receive clocks 71 to 150
   against 125. Earlier runs settled the placer's own limit:
   nextpnr lets the flip-flops of a tile share one clock and one set/reset net, so every
   synchronous reset is mapped into logic. The defect fixes since then add about 1,100
   logic cells (76.9%), and the design was not placed again.
2. Units over their estimates (`make synth` at `014a98d`): the connection unit with the
   dispatcher 8,619 LUTs a slice (estimate 3,000), the buffer and egress group 3,644 (1,500
   and the egress share), the firewall-balancer 3,992 (3,500), the host group with the top
   level 3,692 (3,500); block RAMs of the classifier 32 a slice (12, because both banks of
   every table are kept and the record FIFO is in block RAM) and of the MAC 4.25 a port (2).
   The whole design is 57,459 LUTs and 204 block RAMs against about 54,000 and 152, so only
   4 block RAMs remain, exactly what the sixth classifier field needs.
3. The connection unit misses its `sram_clk` target after three attempts and two later area
   passes: 111.6 MHz out of context against 177.8 with the whole-design synthesis steps,
   which also misses the real 133.33 MHz (`core_clk` 119.7 against 133.3, `runs/ooc_units`
   at `fd04f11`). The attempts reached 60.8, 105.2 and 133.6 MHz; the third was reverted,
   and its test failure turned out to be an order-sensitive test, since fixed. Limit now:
   the bucket compare into the snooped-state clock enables (8.96 ns, 7.13 of it routing).
4. The buffer and egress group misses its out-of-context target after three attempts:
   best 133.3 MHz on one seed, 109.6 MHz in the latest run (`bab5193`, whole-design
   synthesis steps) against 133.33, on a path from the egress reader's state to the slot's
   queue-empty flags that is mostly routing. With the same steps the MAC port (`core_clk`
   115.8 MHz, from the receive FIFO's block RAM output), the classifier (120.4 MHz, the
   record FIFO's clock enable) and the firewall-balancer (108.0 MHz, from the `opened`
   block RAM output) miss a third above their clocks too, though each still meets its real
   clock (`runs/ooc_units`). Before these steps the MAC and classifier met.
5. A one-port SYN flood at the reset tick of one second fills the connection table
   (99.35% of new inserts fail, no established entry lost); a tick near 100 us keeps the
   flood to 2% of the table (`runs/insert_failure`).
6. SRAM bus demand: with the idle cycle at every change of bus direction that the interface
   budget needs, the worst record takes 20 bus cycles, 119 M cycles a second at 5.95 Mpps
   (89% of 133.33 MHz). That fits the bus but exceeds the 93.3 M beats a second (70%) of the
   planning figure (`doc/pins.rst`, `runs/sram_timing`). At that load the background sweep
   gets so few cycles that a read-only pass takes up to 176 ms, which needs a tick period
   of at least 538 core cycles (`TICK_PERIOD` from 1 to 537 is not supported), and a pass
   that reclaims entries has no bound. The read capture and turnaround margins rest on
   assumed ECP5, DELAYG and SRAM figures, which the testbench applies at both corners.
7. Slice B's receive clocks enter on GR_PCLK inputs whose extra delay is not known. Its
   inputs use the same `SCLK_CENTERED` delay as slice A, so its RGMII hold margin is not
   established (`doc/pins.rst`). Every ECP5 I/O figure in the budgets is assumed.
8. Not run: the long Verilator runs at line rate with 64K connections a slice, the `full`
   testbench sets, line coverage, and timing of the full image with six classifier fields.
   The netlist smoke test has run only `top_smoke`, and its block RAM model's output reset
   was not seen to fail on a wrong model. The four-state run covers power-up only (no reset
   by command, no clock loss, no traffic), and only its unknown-value rule was seen to fail
   on a bad input. `host_delete_race` deletes only an idle flow, not one with frames in
   flight as the test plan asks. No top-level test reaches the internal reset windows that
   the reset ordering closes, so only the unit testbenches check them. The new hold-to-reset
   paths, the AND of ten holds into the core reset synchronizer among them, are not timed,
   and the synchronizer check does not look at reset inputs, ten of which take the OR of two
   resets through a LUT.
9. 36 registers are written in an asynchronous-reset block without being reset there (33 in
   `nf_conn_engine.sv`), so they hold an unknown value through reset in a four-state
   simulation. None reaches a pin in the four-state run. The engine's second area pass took
   eight of them out of that block, and giving the rest a reset cost about 100 logic cells
   in a trial, so they were left as they are.
10. The Murphi models are cut down to finish in five minutes (three credits, two recent
    writes, one pending insert; no ECC, match modes, failed walks or move aborts; no host
    delete in the pipeline model, no reset in the message model), as `doc/conn_models.rst`
    says. The directed case `host_delete_open_insert` issues its delete while the engine is
    empty, so it does not exercise the race it describes.
11. The engine's displacement search is latency-bound: a close and two search steps take 40
    to 45 cycles against 11.2 available at line rate. Decisions still follow record order.
12. A writer clock that stops before its loss is seen, and runs again while the domain it
    writes into is still in reset, can take a transfer at its first two edges, because its
    hold rises only at its second edge. The flush drops it (Clocks and resets, Handshake).
13. Weaknesses found by reasoning or by a probe and not yet covered by a test:
    - the recent-write buffer of the firewall-balancer is addressed by sequential tags mod
      16, and a record whose lookup was lost pushes no place, so with two or more lost
      lookups within 16 records an older place could be overwritten by a newer record of
      the same tag;
    - the ingress arbiter reads the parser result in place, which depends on the writer's
      stop after a frame end and the parser's four-cycle latency, checked only by
      simulation assertions;
    - the connection engine assumes without an assertion that a sequencer read's key words
      reach the hash before a later read returns, that no lookup waits in the front
      register during a host delete, that the next lookup's hash cannot finish during the
      four snapshot reads, and that a decide and a state-drop update never fall in one
      cycle; a delete key matching two waiting slots would leave one of them queued;
    - the buffer's `words_of` and `cells_of` wrap for lengths of 2,041 bytes and more, which
      the MAC's 1,518-byte cut keeps from happening;
    - the dispatcher proof's two planted faults fail only its induction step, and its base
      case at depth 3 passes them, so they give no concrete counterexample;
    - words of the dispatcher's copy memories that were never written hold unknown values in
      a four-state simulation, kept from the compares only by their valid bits, which the
      four-state run sees only at the pins;
    - the background sweep does not read again an entry whose reclaim a nearby key word 1
      write dropped, so such an entry waits for the next pass and may need two passes
      within the 32,767 ticks of the expiry compare;
    - the sweep judges expiry against the arrival tick of the last executed close, which
      moves only with traffic, and a lookup compares in half of the 16-bit tick space, so an
      entry last refreshed more than 32,767 ticks earlier (9.1 hours at the reset tick) can
      look live again;
    - `CT_STATUS` can show the engine empty with a walk count that is not yet zero for a few
      cycles, because the walk count crosses one step a cycle;
    - the egress slot's reset now gates its ready, which sits on the path into the L2
      switch's output-ready logic, and that path was not timed;
    - four top-level tests run with `TICK_PERIOD` 16, inside the unsupported range, which
      is safe only because each runs for far fewer than 32,767 ticks.
