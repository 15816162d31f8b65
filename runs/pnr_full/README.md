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

# Third run: the flip-flop control sets

## What nextpnr allows in a tile

Two small runs of nextpnr-ecp5 0.11.1 settle the legality rule that the second run only
read from older source. A test design of 64 flip-flops with 64 synchronous resets was given
fixed places through `BEL` attributes. Two flip-flops with different reset nets in slices
A and C of one tile fail with `ERROR: post-placement validity check failed for Bel
'X12/Y3/SLICEA.K0'`, and so do one flip-flop with a reset and one without. The same pair in
two tiles places. So the eight flip-flops of a tile share one clock and one set/reset net,
and "no set/reset" counts as a net of its own, although the tile has two LSR inputs.

The strict legaliser of either placer places one cell at a time and can rip up only the one
cell whose place it takes. A flip-flop whose group has no tile of its own nearby needs an
empty tile, and once most tiles hold some flip-flop it finds none and keeps searching.

## Probes

Each probe ran nextpnr with the committed LPF files, one thread, outside the make target.

| Netlist | Logic cells | Flip-flops | Synchronous-reset groups | Static placer | HeAP |
| --- | --- | --- | --- | --- | --- |
| `0bdc04d` sources with the join change, 16-bit carry limit | 87.8% | 86.9% | 474, 380 of them under 8 | 2 seeds in strict legalisation for 50 minutes, stopped | first pass unfinished after 65 minutes |
| `e62362c`, groups under 16 in logic | 86.4% | 76.4% | 74 | 4 seeds (`make pnr-full`) in strict legalisation for 64 to 79 minutes, stopped | unfinished after 80 minutes; with 10,000 attempts a cell, stopped on a flip-flop of a 268-flip-flop group fed by a block RAM |
| groups under 128 in logic (trial) | 89.8% | 76.4% | 10, of 268 to 700 | 2 seeds in strict legalisation for 15 minutes, stopped | stopped on a reset-synchronizer flip-flop |
| every group in logic (`9236a4b` flow) | 93.7% | 76.4% | 0 | legalised, see below | stopped on a watchdog flip-flop |

```
ERROR: Unable to find legal placement for cell 'slice_a.conn.core_if.resp_words_TRELLIS_FF_Q_229'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

Simulated annealing (`--placer sa`) found a legal initial placement of the `e62362c` netlist
in 270 seconds, so the device can hold it, but its wirelength was 13.5 million against about
0.7 million from the static placer, and it was stopped.

With every synchronous reset in logic, the static placer left strict legalisation within
a few minutes and went on to refinement. router1, the nextpnr default, then routed the trial
placement slowly: after 1,165 seconds 258,304 of its 375,681 arcs were still unrouted, with
the batches slowing, so it was stopped and `flow/pnr.sh` now asks for router2.

# Fourth run: placed, not routed

`make pnr-full PNR_JOBS=4` ran on an export of commit `761f71f`: the RTL of `629d865`,
synthesis with every synchronous reset in logic (`9236a4b`) and `flow/pnr.sh` with the
static placer and router2. It packs into 78,385 logic cells (93.7%) and 63,876 flip-flops
(76.4%), with 112 control sets left, all of them clocks without a reset or asynchronous
resets.

All four seeds finished global placement in about 11 minutes, left strict legalisation of
101,615 cells within about 3 minutes, and refined the placement for about 15 minutes. This
is the first placement of the whole design. nextpnr's timing estimate after placement, per
seed, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `core_clk` | 100 | 57.8 | 55.3 | 56.9 | 51.1 |
| `sram_clk` | 133.33 | 81.2 | 84.1 | 85.9 | 65.4 |
| `tx_clk` | 125 | 45.4 | 50.0 | 60.5 | 45.5 |
| `rgmii_rxc[0..7]`, lowest and highest | 125 | 88.7, 113.0 | 96.7, 138.2 | 82.8, 141.0 | 94.9, 117.1 |
| `usb_clk` | 60 | 110.9 | 86.5 | 77.3 | 76.3 |
| `wd_clk` | 2.91 | 119.6 | 185.1 | 141.5 | 148.0 |

router2 then started on 375,681 arcs, with iterations of three to six minutes each while the
four seeds ran side by side:

| Iteration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| 1 | 145,822 | 149,028 | 147,890 | 149,722 |
| 3 | 86,355 | 91,655 | 87,911 | 92,631 |
| 5 | 74,961 | 84,055 | 75,709 | 85,463 |
| 8 | 84,396 | 98,739 | 85,076 | 99,503 |
| 11 | 106,094 | 125,084 | 108,635 | 122,778 |
| last | 121,577 (13) | 125,084 (11) | 140,268 (15) | 131,526 (12) |

(Overused wires after each iteration, from the `iter=` lines of each log. The overuse fell
to a minimum near the fifth iteration and then rose steadily.)

The runs were stopped after about an hour of routing, before the session's landing, so
no routed timing, hold figure, cross-domain delay, JSON report or bitstream exists. The
target's report step then read the placement estimates from the logs and failed, as it must:

```
report: ERROR: build/pnr/seed1/report.json missing, nextpnr stopped before writing it (figures below are from the log)
report: ERROR: build/pnr/seed1: clock $glbnet$core_clk reaches 57.83 MHz against 100.00 MHz
report: ERROR: build/pnr/seed1: the log holds no timing report
pnr-full: FAIL: seed 1 did not pack
```

That step also showed a fault in the checker: it did not recognise nextpnr's global-net clock
names and reported every clock as missing from the clock list. `flow/report.py` now strips
them (`51e1e04`), with a test case that the old checker fails. The report lines above are from
the fixed checker run again on seed 1's log, and the last line is the target's own.

## What limits

- Routing: the design fills 93.7% of the logic cells, and router2's overuse grew from its
  fifth iteration on. The 6,100 logic cells that replaced the synchronous resets are
  the largest recent addition, and a placement that keeps the reset groups on the
  flip-flops would need a legaliser that can clear whole tiles, which nextpnr 0.11 does not
  have.
- Timing: even the estimates after placement miss `core_clk` by about 45% and `tx_clk` by
  more than half. The units met a third above their clocks out of context
  (runs/ooc_units), so the loss comes from the full device: long paths across a nearly
  full fabric, and clock domains spread over both halves of the die.



# Fifth run: reset buffers and constant address pins

router2's heat map of the fourth run showed the congestion spread evenly over the die. The
most congested single nets were nextpnr's constant net (3,510 sinks, most of them address
pins of shallow distributed RAMs) and `core_rst` (9,413 set/reset pins, not on a global
line). Both were taken off the general routing (`7fc8beb`): `core_rst` and `tx_rst` go
through a `DCCA` each, and `flow/ram_address.py` ties the constant address bits of 432
distributed RAMs to used ones. The RTL was otherwise that of the fourth run.

Seeds 1 and 2 ran with three threads each on an export of `7fc8beb`. The netlist packs into
78,420 logic cells (93.8%), and placement took the same course as before. Estimates after
placement, in MHz:

| Clock | Target | Seed 1 | Seed 2 |
| --- | --- | --- | --- |
| `core_clk` | 100 | 52.4 | 60.6 |
| `sram_clk` | 133.33 | 85.1 | 72.4 |
| `tx_clk` | 125 | 47.1 | 64.6 |
| `rgmii_rxc[0..7]`, lowest and highest | 125 | 82.0, 126.0 | 79.9, 139.4 |

router2 took about two and a half minutes an iteration with three threads, against three
to six minutes single-threaded. Its overuse followed the fourth run's curve:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Seed 1, overused wires | 146,442 | 105,990 | 86,363 | 77,036 | 74,067 | 74,012 | 77,907 | 82,746 |
| Seed 2, overused wires | 144,880 | 105,182 | 84,794 | 77,258 | 74,184 | 75,071 | 78,194 | |

Both seeds were stopped after the overuse had risen for two iterations. The two nets were
therefore not what held the router back. The congestion comes from the fill as a whole, so
the next run follows a cut in logic.

# Sixth run: after the area pass

`make pnr-full PNR_JOBS=4` ran with three threads a seed on an export of the sources of
`0066f91`, the area pass of runs/synth_full. The netlist packs into 63,263 logic cells
(75.6%) and 55,305 flip-flops (66.1%). Placement took about 25 minutes a seed with the four
seeds side by side. Estimates after placement, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `core_clk` | 100 | 52.4 | 58.0 | 59.1 | 60.2 |
| `sram_clk` | 133.33 | 64.2 | 56.2 | 80.7 | 65.4 |
| `tx_clk` | 125 | 79.2 | 35.2 | 65.3 | 61.6 |
| `rgmii_rxc[0..7]`, lowest and highest | 125 | 82.8, 127.4 | 84.1, 149.8 | 71.4, 125.4 | 73.7, 134.9 |
| `usb_clk` | 60 | 111.0 | 96.8 | 80.3 | 109.3 |
| `wd_clk` | 2.91 | 146.9 | 155.3 | 175.3 | 164.8 |

The cut in logic lowered router2's overuse by a third at every iteration, but the curve kept
its shape: a minimum near the ninth iteration and a steady rise after it.

| Iteration | 1 | 3 | 5 | 7 | 9 | 11 | 13 | last |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Seed 1 | 109,038 | 50,137 | 32,472 | 26,413 | 26,118 | 28,430 | 33,020 | 35,388 (14) |
| Seed 2 | 108,827 | 49,341 | 30,678 | 24,624 | 22,369 | 23,007 | 25,040 | 35,477 (17) |
| Seed 3 | 110,952 | 53,085 | 36,578 | 31,859 | 32,425 | 35,639 | 41,717 | 41,717 (13) |
| Seed 4 | 109,921 | 51,382 | 33,177 | 27,522 | 25,800 | 27,534 | 30,268 | 32,624 (14) |

(Overused wires after each iteration.) Seeds 3 and 4 were stopped after about 20 minutes of
routing and seeds 1 and 2 ten minutes later, all with the overuse rising. The target then
reported every seed as failed, read the placement estimates from the logs, and found no
routed netlist for the picture or the bitstream:

```
report: ERROR: build/pnr/seed1/report.json missing, nextpnr stopped before writing it (figures below are from the log)
report: ERROR: build/pnr/seed1: clock $glbnet$core_clk reaches 52.40 MHz against 100.00 MHz
report: FAIL: 47 error(s)
pnr-full: FAIL: seed 1 did not pack
```

So there is still no routed timing, hold figure, cross-domain delay or bitstream.

The placement is dense where it is full. Of the 10,435 tiles that hold logic in seed 4's
placement, 4,367 (42%) have all eight logic cells in use, although the design fills 75.6% of
the device. The static placer spreads cells to a uniform density over regions, and inside a
region it packs tiles completely, so every full tile asks for all 32 of its LUT inputs from
the local routing. We read this as the likely cause of the local overuse that router2 cannot
clear. A probe that routes seed 4's written placement again with `--no-pack --no-place` failed
in both routers on the same three-tile net (`slice_b.port[1].mac.tx_fifo.reset_handshake.wr_request_sync`),
router2 at once and router1 after 135 seconds, so routing a saved placement with other router
settings was not possible here, and each trial must place again.

A second probe placed seed 2 again with `--router2-heatmap`; its overuse repeated seed 2's
curve exactly, so the heat map describes that seed. After the fifth iteration 8,671 of the
12,416 tiles held an overused wire, the busiest 1% of tiles held 5.7% of the overuse, and
the busiest 16-by-16-tile block 6.5% (x 48 to 63, y 64 to 79, with its mirror at y 16 to 31
second). The 20 most congested of 29,160 nets carried 2.5% of it. At the top of that list
are wide clock enables: `fwlb.accept`, each parser's `finish`, `fwlb.push`,
`count_record`, `arb_ready` and `acl.out_free`, each with 300 to 1,700 flip-flop sinks. So
the shortage is spread over the die rather than held in a few hot spots or nets: the wiring
that the placement asks for exceeds what the fabric supplies nearly everywhere, and a fix
must shorten the wiring as a whole (fewer wide buses between the stages, or each slice kept
to its own half of the die) rather than clear single nets.

A third probe placed seed 1 with HeAP (`--placer heap`), which now legalises the design
in 374 seconds, since no synchronous-reset group is left. Its placement is wider, and it
routed worse:

| Placer, seed 1 | Estimate `core_clk` / `sram_clk` / `tx_clk`, MHz | Overuse at iterations 1 to 5 |
| --- | --- | --- |
| static (sixth run) | 52.4 / 64.2 / 79.2 | 109,038, 70,341, 50,137, 38,726, 32,472 |
| HeAP | 44.9 / 57.0 / 91.7 | 119,449, 82,264, 64,252, 56,373, 54,240 |

The same run with `--placer-heap-beta 0.75` gave identical figures through legalisation and
was stopped. `flow/pnr.sh` keeps the static placer.

Two more probes changed only the router, each on a new placement of the sixth run's
netlist with the static placer, outside the make target:

- router2 with `--router2-alt-weights` on seed 2 (whose placement and estimates repeated the
  sixth run's seed 2 exactly) and on seed 1. The alternate weights start higher but do not
  turn upward. Seed 2's overuse went 66,919, 28,405, 23,141, 20,998 and 19,396 at
  iterations 1, 10, 20, 30 and 40, then 19,383 at 50 and 19,887 at 55, and seed 1's 67,262,
  28,995, 24,678, 22,461 and 21,866 at 1, 10, 20, 30 and 40. Both had levelled out near
  20,000 overused wires when they were stopped after about 50 minutes of routing.
- router1 on seed 1, with two threads for placement: of 316,673 arcs, 247,778 were left
  after 163 seconds, 138,502 after 717, 75,587 after 1,708, 55,463 after 2,323 and 37,866
  after 3,240 seconds, with the rate halving about every ten minutes. It was stopped there.

Neither router setting changes the conclusion above. The alternate weights hold the overuse
where the default weights let it climb again, and router1 is still working through the
arcs, so both deserve a longer run on the next netlist, but the wiring demand itself has
to come down first.

## Placement picture

`placement.png` shows seed 4's placement of the sixth run, written by a run of the same
seed with `--no-route --timing-allow-fail` outside the target (its timing estimate matched
seed 4's exactly). Each tile takes the colour of the unit with most cells in it, slice B
paler (`flow/placement_png.py`). Slice A's connection engine sits along the bottom beside
its SRAM and slice B's along the top, as the pins require, and the MACs hold the left and
right edges. The parsers, the buffer groups and the firewall-balancers of both slices meet
in the middle of the die, so paths from the receive side to the SRAM side cross most of it.

![placement](placement.png)
