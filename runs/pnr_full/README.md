# Full-size place and route, first run

`make pnr-full PNR_JOBS=4` was run once on an export of commit `8bb4fd8`, whose RTL is the
landed RTL (`d28434c`). It synthesized the whole design (`flow/synth.sh`), then started
nextpnr-ecp5 0.11 on the committed seed 1 and on seeds 2, 3 and 4 side by side, each with
the frozen pin file, `constraints/timing.lpf`, `--placer static`, and no allow-fail or
allow-unconstrained option.

## Result

No seed placed the design, so there is no routing, no timing of any clock, no hold or
cross-domain figure, no placement picture and no bitstream from this run.

The packed design needs more logic cells than the device has:

```
Info: 	          TRELLIS_FF:   76254/  83640    91%
Info: 	        TRELLIS_COMB:   84863/  83640   101%
Info: 	              DP16KD:     152/    208    73%
Info: Running Static placer...
Info: ⌁ bel grid 127x96, placer grid 127x95...
```

nextpnr does not stop on this and starts placing. Global placement spread the cells over
about 690 iterations in 14 minutes, and its overlap fell quickly at first and then stalled
at the share that cannot fit:

| Overlap report | Logic overlap | Flip-flop overlap | Block RAM overlap |
| --- | --- | --- | --- |
| 1 | 99.9% | 99.9% | 96.7% |
| 100 | 98.6% | 97.9% | 93.8% |
| 200 | 96.7% | 95.9% | 84.5% |
| 300 | 87.0% | 85.1% | 76.3% |
| 400 | 64.5% | 58.3% | 58.6% |
| 500 | 35.5% | 22.5% | 42.4% |
| 600 | 14.8% | 6.6% | 0.0% |
| 690 | 13.4% | 6.6% | 0.0% |

(Seed 1's log; the placer reports overlap about once an iteration.) All four seeds then entered strict legalisation of 111,913 cells with
13.3% to 14.3% of the logic still overlapping. None left it in 42 minutes, and the four
runs were stopped. The report step then failed on every seed, as it must without reports
(`report: ERROR: build/pnr/seed4/report.json missing, nextpnr stopped before writing it`),
and the placement picture and `ecppack` had no input. The whole target ran 66 minutes.
Seed 1's last lines:

```
Info: overlap: COMB=13.3%, FF=6.6%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 111913 cells...
```

## Cause and next step

The overflow is analysed in `runs/synth_full`: the logic is 86.6% of the device, and the
1,422 distributed RAMs add about seven logic cells each. The next run needs the LUT-RAM
FIFOs and tables moved into block RAM (56 are spare) before placement can succeed. Until
then the unit timing out of context (`runs/ooc_units`) is the only timing evidence.

# Second run: the design fits, placement still does not finish

`make pnr-full PNR_JOBS=4` was run on an export of commit `902d7b6`, reusing that export's
synthesis with ABC's `&mfs` pass (the flow since `902d7b6`). The design now packs into 93.1%
of the logic cells and 90.1% of the flip-flops (`runs/synth_full`).

```
Info: 	          TRELLIS_FF:   75370/  83640    90%
Info: 	        TRELLIS_COMB:   77862/  83640    93%
Info: 	              DP16KD:     202/    208    97%
```

The static placer's global placement ran 621 iterations in 14 minutes on every seed and
stopped at its exit threshold of 10% logic overlap, which the first run could not reach.
All four seeds then entered strict legalisation of 109,394 cells at 23:17, and none had left
it when the runs were stopped after 145 minutes, before the session's landing. Seed 1:

| Overlap report | Logic overlap | Flip-flop overlap | Block RAM overlap |
| --- | --- | --- | --- |
| 1 | 99.9% | 99.9% | 97.5% |
| 200 | 96.5% | 95.9% | 80.9% |
| 400 | 62.0% | 58.0% | 47.3% |
| 600 | 11.3% | 6.1% | 0.0% |
| 622 | 9.9% | 5.6% | 0.0% |

Stopping the seeds ended the target as it must, after 162 minutes:

```
report: ERROR: build/pnr/seed4/report.json missing, nextpnr stopped before writing it (figures below are from the log)
report: FAIL: 8 error(s)
FileNotFoundError: [Errno 2] No such file or directory: 'build/pnr/seed1/routed.json'
pnr-full: FAIL: seed 1 did not pack
```

Beside it, four runs of the HeAP placer were started on the same netlist (seeds 1 to 4),
outside the make target. With its defaults all four stopped after 16 minutes in the first
legalisation:

```
ERROR: Unable to find legal placement for cell 'slice_b.conn.engine.burst_locating_TRELLIS_FF_Q'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

HeAP spreads to a target density of 0.9, below the 93% the logic needs, so four more runs
were started with `--placer-heap-beta 0.97` and no limit on attempts per cell. They passed
the initial placement in 2 minutes and were still in the first legalisation of the main
placer, with no further output, when they were stopped after 123 minutes.

## Cause

The flip-flops are the limit, not the LUTs. nextpnr's ECP5 legality check, as read in an
older version of its source than the installed 0.11.1, lets the flip-flops of one tile share
only one clock and one set/reset net with one set/reset mode, so every control set fills
whole tiles. The netlist has 518 such sets (13 clocks, 506 set/reset nets); 381 of them
hold fewer than 8 flip-flops, and rounding every set up to whole tiles
leaves 2,334 flip-flop places unusable, so the flip-flops need about 93% of the usable
places. Most of the small sets are synchronous resets that synthesis maps onto the
flip-flops' set/reset input (8,036 flip-flops in `LSR_OVER_CE` mode), in the firewall-
balancer (442 lost places a slice), the parsers (240), the connection unit (120) and the
buffer group (115).

| Control sets | Flip-flops |
| --- | --- |
| no set/reset | 41,643 |
| `core_rst`, asynchronous | 19,437 |
| 32 other asynchronous resets | 6,254 |
| synchronous set/reset, 472 nets | 8,036 |

## Next step

A trial synthesis of the same sources with every synchronous set/reset mapped into logic
(`dfflegalize` without the `$_SDFF` cells, between the `map_ffs` steps of `synth_ecp5`) left
33 set/reset nets but took 6,749 more LUT4s and packed into 84,619 logic cells (101.2%), so
that cannot be done wholesale.

The flip-flop count has to come down, or the small synchronous-reset sets have to go, before
placement can legalise in a useful time. The largest flip-flop users are the buffer group
(7,575 a slice), the connection unit (6,460), the firewall-balancer (5,060), the dispatcher
(4,620, of which 3,500 are the server and service rings) and the parsers (1,230 each). The
small synchronous-reset sets of the firewall-balancer and the parsers can be written as plain
logic in the RTL where a LUT input is free, one register group at a time. No timing, hold,
crossing figure, placement picture or bitstream exists yet.
