# Clean-clone CI runs

Each run is `.ci/run` in a fresh `git clone` of the named commit, with an empty `HOME`,
`TERM=dumb` and only `/usr/local/bin:/usr/bin:/bin` on the path, on a machine that was
running other jobs.

| Commit | Result | Time | Failed stages | Fix that followed |
| --- | --- | --- | --- | --- |
| `d28434c` | fail | 22 min 18 s | `unit`, `pack` | both connection-engine profiles had shared one Verilator build folder, and the ci loop ran them side by side, so their precompiled headers collided (`PCH allocation failure`); each now has its own build. `pack` failed on the logic-cell overflow (runs/synth_full), now listed in `flow/known_misses.txt` |
| `9818ba9` | fail | 23 min 21 s | `tb` | the engine's third timing pass made `client_port_two_services` drop one record as out of state (`flow drops: slice 0 +70014 reads 1, expected 0`); reverted in `54f5e07` |
| `54f5e07` | pass | 23 min 14 s | none | |
| `cfd3096` | pass | 26 min 27 s | none | |
| `902d7b6` | pass | 15 min 46 s | none | |
| `39f2095` | pass | 17 min 57 s | none | |
| `6b80860` | pass | 13 min 6 s | none | |
| `51e1e04` | pass | 11 min 25 s | none | |

At `54f5e07` the stages gave: lint clean, the model's eight tests, 10 of 10 unit targets
in 109 s, 59 of 59 top-level tests in 385 s, pins and flow checks, synthesis, pack with the
listed known miss, and 7 of 7 live planted bugs caught (b004 is listed as equivalent).

```
unit ci: 10 of 10 targets passed
tb: 59 of 59 tests passed in 385 s
ci: PASS
ci: finished in 1394 s
```

At `902d7b6` synthesis runs beside the simulation stages, and the design fits, so pack passes
with no known miss. The run gave 10 of 10 unit targets, 59 of 59 top-level tests in 463 s,
and 7 of 7 live planted bugs caught (b001, b002, b003 and b008 found at the lines that later
changes moved them to).

```
unit ci: 10 of 10 targets passed
tb: 59 of 59 tests passed in 463 s
check_known: pack: PASS
plant_bugs: PASS
ci: PASS
ci: finished in 946 s
```

`39f2095` only moves the FIFOs' reset handshake into its own module. Its run gave the same
stage results, with 59 of 59 top-level tests in 488 s and pack at 77,901 logic cells (93.1%).

`6b80860` carries the changes made for placement: the ingress join without its copy of the
parser result, the dispatcher copies in distributed RAM, the MAC counter banks, and the
synthesis flow with short adders in logic and every synchronous reset in logic. Its run
gave 10 of 10 unit targets in 116 s, 59 of 59 top-level tests in 388 s, pack at 78,385
logic cells (93.7%) with no known miss, and 7 of 7 live planted bugs caught.

```
unit ci: 10 of 10 targets passed
tb: 59 of 59 tests passed in 388 s
TRELLIS_COMB     78385      83640   93.7%
plant_bugs: PASS
ci: PASS
ci: finished in 786 s
```

`51e1e04` adds the report checker's handling of nextpnr's global clock names and its two flow
test cases. Its run gave the same stage results, with 59 of 59 top-level tests in 337 s and
`test_flow: all passed`, in 685 s.

`5151eb3` carries the area pass (runs/synth_full), the reset buffers, the distributed-RAM
rewiring with its flow test, and the out-of-context flow on the whole-design steps. It ran in
a clean clone with an empty `HOME` beside four full-size place-and-route seeds, so its time
is that of a loaded machine. It gave 10 of 10 unit targets, 59 of 59 top-level tests, pack at
63,263 logic cells (75.6%) with no known miss, and 7 of 7 live planted bugs caught.

```
unit ci: 10 of 10 targets passed
TRELLIS_COMB     63263      83640   75.6%
7 of 7 live rows caught, 1 listed as equivalent
ci: PASS
ci: finished in 945 s
```

`25b0540` adds only documents, run records and the netlist testbench's block RAM model to
`5151eb3`. Its clean-clone run, beside three place-and-route probes, gave the same stage
results: 10 of 10 unit targets, 59 of 59 top-level tests in 535 s, pack at 63,263 logic
cells (75.6%), 7 of 7 live planted bugs caught, in 16 minutes 16 seconds.

`84f86c7` moves the dispatcher benches' shared entry decode into one include file, outside
CI. Its clean-clone run, with no other job on the machine, gave 10 of 10 unit targets, 59 of
59 top-level tests in 512 s and 7 of 7 live planted bugs caught, in 17 minutes 4 seconds.

`0e8d5cb` carries the defect fixes of this landing on the RTL of `fd04f11`: the host delete
with lookups open, the synchronizer check and the Gray-coded crossings, the bridge's I/O
registers and the I/O register check in `make pack`, the classifier and egress ready in
reset, the short injected frames, the reopening SYN's scale, the ordered resets with the
`TX_ABORT` cut count, and the SRAM capture, DQ delay and turnaround with the budget's delays
in the SRAM pair model. Its clean-clone run with an empty `HOME`, beside the netlist smoke
test and the four-state run, gave 10 of 10 unit targets, 62 of 62 top-level tests in 363 s,
the synchronizer check and its ten flow cases, pack at 64,374 logic cells (77.0%) with every
budgeted I/O register in place and no known miss, and 7 of 7 live planted bugs caught.

```
unit ci: 10 of 10 targets passed
tb: 62 of 62 tests passed in 363 s
sync_check: PASS
TRELLIS_COMB     64374      83640   77.0%
check_known: pack: PASS
7 of 7 live rows caught, 1 listed as equivalent
ci: PASS
ci: finished in 696 s
real	11m35.790s
```

`1a22d4f` adds one shared Gray-code decoder in `nf_pkg` (RTL of `014a98d`) and documents.
Its clean-clone run with an empty `HOME`, no `build/` and no other job on the machine gave
the same stage results, with ABC's mapping a little different:

```
unit ci: 10 of 10 targets passed
tb: 62 of 62 tests passed in 307 s
sync_check: PASS
TRELLIS_COMB     64345      83640   76.9%
check_known: pack: PASS
7 of 7 live rows caught, 1 listed as equivalent
ci: PASS
ci: finished in 570 s
real	9m30.154s
```
