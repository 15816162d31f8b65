# Units out of context

Every unit of `flow/ooc_units.txt` was synthesized alone and placed and routed with
nextpnr-ecp5 for the LFE5U-85F, speed grade 8, CABGA756, `--out-of-context`, with each clock
constrained a third above its target (`flow/ooc_unit.sh`, seed left to nextpnr). I/O
primitives are replaced by fabric stand-ins in these runs, so pin timing is not in them.
Nine units ran on the tree of commit `f592f78`; the connection unit ran on `d28434c`, after
its restructuring, and again on `9818ba9`, after its third timing pass. LUTs are LUT4 plus two for each carry cell, as `flow/report.py` counts
them; distributed RAMs are counted apart.

| Unit | Count | LUTs | Estimate | FFs | Block RAMs | Estimate | Clock: achieved / target MHz | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| nf_mac_port | 8 | 1,660 | 2,000 | 1,197 | 2 | 2 | core 161.4 / 133.3, rx 179.9 / 166.7, tx 194.7 / 166.7 | pass |
| nf_parser | 8 | 1,176 | 1,100 | 1,167 | 0 | 0 | 142.5 / 133.3 | pass, LUTs 7% over |
| nf_buffer_unit (buffer and egress) | 2 | 5,386 + 146 LUT RAM | 1,500 + egress share | 7,849 | 32 | 32 | 130.8 / 133.3 | fail |
| nf_dispatcher | 2 | 2,174 | 3,000 with the engine | 4,684 | 1 | 8 with the engine | 141.7 / 133.3 | pass |
| nf_conn_unit (`d28434c`) | 2 | 9,412 + 160 LUT RAM | see dispatcher | 7,213 | 4 | see dispatcher | sram 105.2 / 177.8, core 120.8 / 133.3 | fail |
| nf_conn_unit (`9818ba9`, reverted) | 2 | 10,870 + 160 LUT RAM | see dispatcher | 7,353 | 4 | see dispatcher | sram 133.6 / 177.8, core 140.9 / 133.3 | sram fails |
| nf_acl (five fields) | 2 | 953 + 131 LUT RAM | 3,000 | 1,127 | 21 | 12 | 155.6 / 133.3 | pass, RAMs over |
| nf_fwlb | 2 | 5,355 + 108 LUT RAM | 3,500 | 5,270 | 2 | 4 | 138.7 / 133.3 | pass, LUTs 53% over |
| nf_l2 | 2 | 1,580 | 1,800 with egress | 1,943 | 6 | 8 | 157.8 / 133.3 | pass |
| nf_slice_stats | 2 | 550 | host share | 459 | 1 | host share | 161.9 / 133.3 | pass |
| nf_host | 1 | 2,134 | 3,500 with statistics | 1,713 | 2 | 8 | core 160.9 / 133.3, host 111.7 / 80.0 | pass |

Two units miss their targets.

- The connection unit misses its `sram_clk` target and clears the real 133.33 MHz clock by
  0.2%. Three attempts took it from 60.8 MHz in 22,388 LUT4 (the first version), to
  105.2 MHz in 9,412 LUTs (tables moved into LUT RAM; worst path from the bucket hash
  through the walk's 34 gated visited comparators), to 133.6 MHz in 10,870 LUTs (visited
  check, hash buckets, ECC syndrome and credit compares registered). The third pass passed
  the unit testbenches but made the top-level test `client_port_two_services` drop one
  record as out of state in the clean-clone CI run, so it was reverted (`54f5e07`), and the
  landed engine is the 105.2 MHz one. Its worst path had moved to the route from the SRAM
  controller's read register across the unit (2.49 ns) through the sweep's expiry compare
  into the sweep queue's write enable.
- The buffer and egress group reaches 130.8 MHz here, against 133.3. Its worst path runs from
  the read sequencer's serve register (`reader.q`) into the flush and pending state of the
  served queue. Three attempts took it from 77.8 to 100.1, then to 133.3 on one seed (124.5
  and 126.2 on two others), and this run gives 130.8. `doc/buffer.rst` has each run.

From the connection unit's `nextpnr.log` at `d28434c`, then at `9818ba9`:

```
Info:   clk-to-q  0.40  0.40 Source engine.hash.product1_TRELLIS_FF_Q_3.Q
Info:    routing  2.27  2.67 Net engine.hash_bucket1[3] (27,17) -> (43,5)
ERROR: Max frequency for clock 'sram_clk': 105.24 MHz (FAIL at 177.81 MHz)
ERROR: Max frequency for clock 'core_clk': 120.76 MHz (FAIL at 133.33 MHz)

Info:   clk-to-q  0.40  0.40 Source sram_ctrl.read_data_TRELLIS_FF_Q_2.Q
Info:    routing  2.49  2.88 Net read_data[1] (5,15) -> (33,26)
ERROR: Max frequency for clock 'sram_clk': 133.56 MHz (FAIL at 177.81 MHz)
Info: Max frequency for clock 'core_clk': 140.88 MHz (PASS at 133.33 MHz)
```

From `build/ooc/nf_buffer_unit/nextpnr.log`:

```
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source reader.q_TRELLIS_FF_Q.Q
Info: Max frequency for clock 'clk': 130.77 MHz (FAIL at 133.33 MHz)
```

Per slice the units came to about 36,800 LUTs at `d28434c` and 550 LUT RAMs, against the requirements'
estimate of 25,200 (four MACs and parsers, one each of the other units). The connection unit, the buffer and
egress group and the firewall-balancer account for most of the excess. Only one seed was
run per unit here.

## After the block-RAM and engine changes

Five units were run again with `flow/ooc_unit.sh`, each on the tree of the commit that changed
it (before that commit's neighbours landed, so other units' sources may differ): nf_fwlb at
`a3321cf`, nf_acl at `6165e41`, nf_conn_unit at `a5b4088`, nf_mac_port and nf_buffer_unit at
`e2ccd92`. One seed each.

| Unit | LUTs | FFs | Distributed RAMs | Block RAMs | Clock: achieved / target MHz | Result |
| --- | --- | --- | --- | --- | --- | --- |
| nf_mac_port | 1,700 (was 1,660) | 1,238 | 0 (was 36) | 4 (was 2) | core 156.0 / 133.3, tx 167.2 / 166.7, rx 189.7 / 166.7 | pass |
| nf_buffer_unit | 5,434 (was 5,386) | 8,138 | 74 (was 146) | 34 (was 32) | 116.0 / 133.3 (was 130.8) | fail |
| nf_conn_unit | 7,654 (was 9,412) | 5,985 (was 7,213) | 138 (was 160) | 4 | sram 119.1 / 177.8, core 132.2 / 133.3 | fail |
| nf_acl | 855 (was 953) | 1,132 | 32 (was 131) | 32 (was 21) | 142.7 / 133.3 | pass, RAMs over |
| nf_fwlb | 5,159 (was 5,355) | 5,274 | 79 (was 108) | 6 (was 2) | 135.0 / 133.3 | pass, LUTs over |

The buffer group's loss is on a path that the change did not touch (egress slot through the
write arbiter, frame writer and free list, 6.79 of 8.62 ns in routing), and its reader placed
alone reaches 134.75 MHz, so placement is the likely cause; no other seed was run. The
connection unit's worst `sram_clk` path is now the tracking compare into the snooped-state
clock enables (8.4 ns, mostly routing), and its worst `core_clk` path starts at the response
FIFO's block RAM output, which has no register behind it. A run of the same engine logic
before one cosmetic edit gave 134.3 and 133.6 MHz, so these figures move by about 15 MHz with
placement.

## After the counter bank and the dispatcher copies

The two units that changed for placement were run again with `flow/ooc_unit.sh` on the trees
of their own changes (`629d865` and `7ed0ba5`), one seed each. The whole-design flow's
reset and carry-chain steps are not part of the out-of-context flow, so these figures keep
the synchronous resets on the flip-flops.

| Unit | LUT4 | CCU2C | FFs | Distributed RAMs | Block RAMs | Clock: achieved / target MHz | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| nf_mac_port | 1,022 (was 1,231) | 72 (was 232) | 889 (was 1,238) | 0 | 4 | core 155.5 / 133.3, tx 166.8 / 166.7, rx 194.3 / 166.7 | pass |
| nf_mac_counters | 916 | | 552 | 0 | 1 | 159.3 / 133.3 | pass |
| nf_dispatcher | 1,973 (was 2,013) | 40 | 1,185 (was 4,684) | 130 (was 0) | 0 | 144.7 / 133.3 (was 141.7) | pass |

The dispatcher's cell counts come from a synthesis with the whole-design options of
`flow/synth.sh` at the time (before its carry-chain and reset steps), and its clock from
`flow/ooc_unit.sh`, whose own synthesis counts 2,454 LUTs (the dispatcher section of the specification). The MAC's
figures are all from `flow/ooc_unit.sh`.

The MAC's `tx_clk` passes by 0.1 MHz on a path the change did not touch. The counter bank
alone has all 64 increment inputs live, so its size out of context is above its cost in the
slice. Reading the dispatcher's copies in the same cycle as the compare reached only
112.7 MHz, so each copy is read a cycle ahead into a head register.

## Whole-design synthesis steps, after the area pass

`flow/ooc_unit.sh` now synthesizes a unit with `flow/synth.sh --out-of-context` (`d33535b`),
so the carry-chain limit, the synchronous resets in logic, ABC's `&mfs` and the
distributed-RAM rewiring apply here as in the whole design, and `make ooc` runs the units
side by side. We ran it with `OOC_JOBS=3` on the sources of `fdbc3f7` (the area pass of
runs/synth_full), one seed each, beside four full-size seeds on the same machine.

| Unit | LUTs | FFs | Block RAMs | Distributed RAMs | Clock: achieved / target MHz | Result |
| --- | --- | --- | --- | --- | --- | --- |
| nf_mac_port | 778 | 795 | 4 | 0 | core 114.4 / 133.3, tx 169.3 / 166.7, rx 196.1 / 166.7 | fail |
| nf_parser | 942 | 1,165 | 0 | 0 | 162.7 / 133.3 | pass |
| nf_buffer_unit | 4,349 | 4,029 | 34 | 102 | 114.6 / 133.3 | fail |
| nf_dispatcher | 1,301 | 1,187 | 1 | 140 | 146.1 / 133.3 | pass |
| nf_acl | 848 | 1,132 | 32 | 32 | 120.4 / 133.3 | fail |
| nf_fwlb | 4,003 | 4,774 | 6 | 63 | 119.9 / 133.3 | fail |
| nf_l2 | 1,510 | 1,943 | 6 | 0 | 148.4 / 133.3 | pass |
| nf_conn_unit | 6,957 | 5,664 | 4 | 170 | core 125.3 / 133.3, sram 116.1 / 177.8 | fail |
| nf_slice_stats | 596 | 385 | 1 | 0 | 174.8 / 133.3 | pass |
| nf_host | 1,998 | 1,713 | 2 | 2 | core 138.5 / 133.3, host 101.6 / 80.0, tx 444.8 / 166.7, wd 206.7 / 3.9 | pass |

Every unit still meets its real clock except the connection unit's `sram_clk` (116.1 against
133.33 MHz). The worst path of each failing unit, from its log:

| Unit, clock | Path | Delay | Routing |
| --- | --- | --- | --- |
| nf_mac_port, core | receive FIFO block RAM output to the output word register | 8.74 ns | 3.58 ns |
| nf_buffer_unit | egress slot queue to the queue-busy flag | 8.72 ns | 6.18 ns |
| nf_acl | record read to the record FIFO block RAM's clock enable | 8.31 ns | 6.57 ns |
| nf_fwlb | `opened` block RAM output to a table-B register | 8.34 ns | 3.17 ns |
| nf_conn_unit, sram | bucket compare to the snooped-state clock enables | 8.61 ns | 6.77 ns |
| nf_conn_unit, core | response FIFO block RAM output to the response-word clock enables | 7.98 ns | 3.18 ns |

Three of the six start at a block RAM output without its output register, whose clock to
output is 4.1 to 4.3 ns of the budget. The others are mostly routing of a wide enable. The
MAC port and the classifier passed in the earlier flow, so part of the loss is the flow's
own cost (synchronous resets in logic, no wide-LUT muxes), which the placed design pays too.

## MAC port with the ordered transmit reset and the cut-frame count

The port gained `tx_hold` on its transmit stream and the count of frames cut by a transmit
reset: two 6-bit Gray counts in the transmitter, their synchronizer and the core-side
compare that feeds `TX_ABORT`. We ran `flow/ooc_unit.sh` on the port alone, one seed, on
the sources before the change (`d90c23c`), on the first version (`801abff`) and on the
landed one (`bb122cc`, the cut count selected into the step instead of added).

| Figure | d90c23c | 801abff | bb122cc |
| --- | --- | --- | --- |
| LUTs | 778 | 879 | 878 |
| Flip-flops | 795 | 858 | 858 |
| Block RAMs | 4 | 4 | 4 |
| `core_clk` (target 133.3) | 114.4 MHz | 121.0 MHz | 121.4 MHz |
| `tx_clk` (target 166.7) | 169.3 MHz | 163.5 MHz | 178.7 MHz |
| `rgmii_rxc` (target 166.7) | 196.1 MHz | 196.7 MHz | 162.9 MHz |

The change costs about 100 LUTs and 63 flip-flops a port, 800 LUTs over the eight. The clock
figures move with the placement alone. At `801abff` the `tx_clk` path ran from the FIFO's
read-side reset handshake through the transmitter's `word_ready` to the block RAM's read
enable, six LUTs and 4.39 ns of routing, the same kind of path as before the change. A trial
with the transmitter's start and discard events registered reached 165.6 MHz and was not
kept. At `bb122cc` the receive path, which the change does not touch, fell to 162.9 MHz
with 4.66 of its 6.14 ns in routing. Every clock still meets its real frequency.

## After the defect fixes of the reset ordering, I/O registers and SRAM schedule

`make ooc` with `OOC_JOBS=5` on the sources of `bab5193` (reset ordering, bridge I/O
registers, Gray-coded status, classifier and egress ready in reset) for nine units, and the
connection unit alone on the sources of `fd04f11` (SRAM capture and turnaround). One seed
each, beside a `make ci` run.

| Unit | LUTs | FFs | Clock: achieved / target MHz | Result | Before (`fdbc3f7`) |
| --- | --- | --- | --- | --- | --- |
| nf_mac_port | 873 | 860 | core 115.8 / 133.3, tx 174.6 / 166.7, rx 188.6 / 166.7 | fail | core 114.4 |
| nf_parser | 946 | 1,165 | 157.9 / 133.3 | pass | 162.7 |
| nf_buffer_unit | 4,343 | 4,034 | 109.6 / 133.3 | fail | 114.6 |
| nf_dispatcher | 1,301 | 1,187 | 146.1 / 133.3 | pass | 146.1 |
| nf_acl | 856 | 1,132 | 120.4 / 133.3 | fail | 120.4 |
| nf_fwlb | 4,044 | 4,774 | 108.0 / 133.3 | fail | 119.9 |
| nf_l2 | 1,510 | 1,943 | 148.4 / 133.3 | pass | 148.4 |
| nf_conn_unit | 7,231 | 6,165 | core 119.7 / 133.3, sram 111.6 / 177.8 | fail | core 125.3, sram 116.1 |
| nf_slice_stats | 596 | 385 | 186.2 / 133.3 | pass | 174.8 |
| nf_host | 2,021 | 1,724 | core 147.2, host 111.5 / 80.0, tx 427.0, wd 223.2 | pass | all pass |

The worst paths are of the same kinds as before. The buffer group's runs from the egress
reader's state through the slot's queue-empty flags (6.75 of 9.13 ns in routing), the
firewall-balancer's from the `opened` block RAM output into table B's write path, and the
connection unit's `sram_clk` path is still the bucket compare into the snooped-state clock
enables (7.13 of 8.96 ns in routing). The SRAM controller's new idle-beat arbitration is not
on it. The firewall-balancer lost 12 MHz on a path that none of the changes touched, so we
read its drop and the buffer's as placement noise on paths that were already failing, not
as a cost of the fixes. Every unit still meets its real clock except the connection unit's
`sram_clk` (111.6 against 133.33 MHz). Only one seed was run, so that reading is not
confirmed.
