# Whole design: synthesis and packing

`make synth pack` on the tree of commit `d28434c`: Yosys 0.69 `synth_ecp5 -nowidelut` with
ABC's `&mfs` pass left out (`flow/synth.sh`), then nextpnr-ecp5 0.11 `--pack-only` for the
LFE5U-85F, speed grade 8, CABGA756, with the frozen pin file and `constraints/timing.lpf`.
Synthesis took about 19 minutes on a shared machine.

```
LUT4 + 2 x CCU2C       72469 of 83640 (86.6%)
block RAMs               152 of 208 (73.1%)
report: ERROR: TRELLIS_COMB: 84863 used, 83640 available
TRELLIS_COMB     84863      83640  101.5%
TRELLIS_FF       76254      83640   91.2%
TRELLIS_RAMW      1422      10455   13.6%
DP16KD             152        208   73.1%
TRELLIS_IO         338        365   92.6%
clocks constrained  14
```

The design does not fit. It packs into 1.5% more logic cells than the device has, so
nextpnr cannot place it, and no seed of `make pnr-full` gets past packing (runs/pnr_full).
The pack stage of CI passes only because `flow/known_misses.txt` lists this overflow.

## Cause

The logic itself is 72,469 LUT positions (86.6%). The other 12,394 logic cells are the
1,422 distributed RAMs (`TRELLIS_DPR16X4`), which cost about seven logic cells each once
packed, against the four LUTs of their storage. The out-of-context runs show the same ratio
unit by unit (runs/ooc_units):

| Unit | LUTs | Distributed RAMs | Logic cells packed | Cells a distributed RAM |
| --- | --- | --- | --- | --- |
| nf_acl | 953 | 131 | 1,789 | 6.4 |
| nf_fwlb | 5,355 | 108 | 6,061 | 6.5 |
| nf_buffer_unit | 5,386 | 146 | 6,544 | 7.9 |
| nf_mac_port | 1,660 | 36 | 1,982 | 8.9 |
| nf_l2 | 1,580 | 0 | 1,586 | |

The connection unit (160 a slice), the buffer and egress group (146), the classifier's
record FIFO (131), the firewall-balancer (108) and the eight MAC transmit FIFOs (36 each)
hold nearly all of them. The device has 56 block RAMs to spare.

## Attempts and what is next

| Step | Logic cells packed | Share |
| --- | --- | --- |
| first whole synthesis, first connection engine (22,388 LUT4 a slice) | about 109,200 | 130.6% |
| default `synth_ecp5` on the working tree with the engine half restructured, before the classifier and parser rework | 86,338 | 103.2% |
| `-nowidelut` on the same sources | 85,511 | 102.2% |
| classifier records in LUT RAM, parser trimmed (this run) | 84,863 | 101.5% |
| the same sources with ABC's `&mfs` pass (14 minutes of synthesis) | 84,361 | 100.9% |

The classifier rework took 3,000 flip-flops a slice off but added LUT RAM, so its logic cells
rose. The next step is to move the LUT-RAM FIFOs and context tables whose reads can take a
registered cycle into block RAM, starting with the MAC transmit FIFOs and the classifier's
record FIFO, which together would free about 4,000 logic cells for 32 block RAMs, and then
the connection unit's and the buffer's tables. This was not done in this session.

## The design fits (commit `902d7b6`)

The transmit path FIFOs (`e2ccd92`), the classifier's record FIFO (`6165e41`) and the
firewall-balancer's lookup FIFO (`a3321cf`) moved into block RAM, and the connection engine
lost 1,758 LUTs a slice (`a5b4088`). Two exports of the same sources were then synthesized
side by side, one with ABC's `&mfs` pass left out as before and one with it, and each was
packed. Both took 13 minutes 20 seconds.

| Run | LUT4 + 2 x CCU2C | Distributed RAMs | Block RAMs | Flip-flops | Logic cells packed | Share |
| --- | --- | --- | --- | --- | --- | --- |
| `d28434c`, without `&mfs` | 72,469 | 1,422 | 152 | 76,254 | 84,863 | 101.5% |
| `902d7b6` sources, without `&mfs` | 70,621 | 660 | 202 | 75,370 | 78,375 | 93.7% |
| `902d7b6` sources, with `&mfs` (the flow since `902d7b6`) | 70,152 | 660 | 202 | 75,370 | 77,862 | 93.1% |

```
TRELLIS_COMB     77862      83640   93.1%
TRELLIS_FF       75370      83640   90.1%
TRELLIS_RAMW       660      10455    6.3%
DP16KD             202        208   97.1%
TRELLIS_IO         338        365   92.6%
```

Most of the gain is the 762 distributed RAMs that left, at about 8.8 packed logic cells
each. Block RAM is now nearly full (202 of 208), so further moves of this kind have no room
left.

By instance, from the names in the netlist (a few cells land in a neighbouring unit, so the
split is approximate), against the requirements' estimates:

| Unit | Count | LUTs each | Estimate | Block RAMs each | Estimate |
| --- | --- | --- | --- | --- | --- |
| RGMII MAC, FIFOs, counters | 8 | 1,692 | 2,000 | 4 | 2 |
| Parser | 8 | 1,136 | 1,100 | 0 | 0 |
| Buffer and egress | 2 | 4,732 | 1,500 and the egress share | 34 | 32 |
| Dispatcher with path tables, connection unit, SRAM controller | 2 | 10,332 | 3,000 | 5 | 8 |
| Classifier | 2 | 815 | 3,000 | 32 | 12 |
| Firewall and balancer | 2 | 4,870 | 3,500 | 6 | 4 |
| L2 switch | 2 | 1,365 | 1,800 with egress | 6 | 8 |
| Host bridge, registers, statistics, MDIO, watchdog, top level | 1 | 3,302 | 3,500 | 4 | 8 |

The whole design takes 70,152 LUTs and 202 block RAMs against the requirements' estimate of
about 54,000 and 152. The connection unit with the dispatcher is 7,300 LUTs a slice over
its share and is most of the excess.

## Room for placement (commit `9236a4b`)

The design fitted at 93.1% but did not legalise (runs/pnr_full). We took logic cells and
flip-flops out without changing any decision, and then turned every synchronous reset into
logic, which nextpnr's legaliser needed. The rows with a share are whole-design runs of
`make synth pack`, the first one the CI run of `39f2095`.

| Step | Commit | Logic cells packed | Flip-flops | Block RAMs |
| --- | --- | --- | --- | --- |
| landed design | `39f2095` | 77,901 (93.1%) | 75,370 (90.1%) | 202 |
| ingress join reads the parser result in place | `9343fde` | not packed alone | 72,710 | 202 |
| adders and comparators up to 12 bits in logic | `6ab406b` | 73,415 (87.8%) | 72,710 (86.9%) | 202 |
| dispatcher copies in distributed RAM | `7ed0ba5` | about 74,950 | 65,712 | 202 |
| MAC counters in a block-RAM bank a slice | `629d865` | not packed alone | 63,876 | 204 |
| resets of groups under 16 flip-flops in logic | `e62362c` | 72,266 (86.4%) | 63,876 (76.4%) | 204 |
| resets of groups under 128 flip-flops in logic (trial) | | 75,125 (89.8%) | 63,876 (76.4%) | 204 |
| every synchronous reset in logic | `9236a4b` | 78,385 (93.7%) | 63,876 (76.4%) | 204 |

The carry-chain limit comes from trials on the sources of `39f2095`: nextpnr adds about
four logic cells to each of the 930 chains, and mapping every adder and comparator of up to
8, 12, 16 or 24 bits into logic packed 74,394, 73,308, 73,447 and 73,390 logic cells. The
12-bit limit keeps the shortest logic paths of the three best. The distributed-RAM row adds
the change's own whole-design pack (1,531 more logic cells on `0bdc04d`) to the row above
it, and the counter bank was packed only together with the reset change.

Mapping the 8,039 synchronous-reset flip-flops into logic costs 6,119 logic cells against
the `e62362c` row. It is the price of a placement that legalises at all (runs/pnr_full).

```
TRELLIS_COMB     78385      83640   93.7%
TRELLIS_FF       63876      83640   76.4%
TRELLIS_RAMW       920      10455    8.8%
DP16KD             204        208   98.1%
TRELLIS_IO         338        365   92.6%
```

By instance at `9236a4b`, against the requirements' estimates (LUT4 and two a CCU2C, no
distributed RAM):

| Unit | Count | LUTs each | Estimate | Block RAMs each | Estimate |
| --- | --- | --- | --- | --- | --- |
| RGMII MAC, FIFOs, counters | 8 | 1,303 | 2,000 | 4.25 | 2 |
| Parser | 8 | 1,367 | 1,100 | 0 | 0 |
| Buffer and egress | 2 | 6,094 | 1,500 and the egress share | 34 | 32 |
| Dispatcher with path tables, connection unit, SRAM controller | 2 | 10,332 | 3,000 | 5 | 8 |
| Classifier | 2 | 819 | 3,000 | 32 | 12 |
| Firewall and balancer | 2 | 4,910 | 3,500 | 6 | 4 |
| L2 switch | 2 | 1,298 | 1,800 with egress | 6 | 8 |
| Host bridge, registers, statistics, MDIO, watchdog, top level | 1 | 3,701 | 3,500 | 4 | 8 |

The whole design takes 71,967 LUTs and 204 block RAMs. Four block RAMs remain, exactly the
number the sixth classifier field needs. The parsers and the buffer group grew most from
the reset change, because most of their synchronous resets sat on wide registers.

## Area pass (commit `0066f91`)

The full-size runs of `9236a4b` and `7fc8beb` placed but did not route at 93.7% (runs/pnr_full),
so we cut logic unit by unit without dropping a function or a size. Each change was measured
with its module synthesized alone by the whole-design steps and packed, and each passed lint,
its unit testbench and the 59 top-level tests before it was taken. The main sources of waste
were registers that copied values the next stage could read in place, wide multiplexers where
an AND-OR of held values would do, synchronous clears on data that a valid bit already
qualifies (each costing a LUT a bit since `9236a4b`), and comparators that ABC spread over more
LUTs than a kept two-bit difference needs.

| Change | Module packed alone, logic cells |
| --- | --- |
| MAC port: FCS shifted out of the CRC register, one CRC step, unused receive bytes zeroed once at the port | 1,091 to 780 a port |
| ingress arbiter selects the record from the parser and join registers in place, no offer registers | 2,169 to 1,058 |
| parser releases its fields as captured, and the arbiter zeroes the groups a class does not use | 1,270 to 960 a parser |
| core interface response words cleared through one zeroed input | 1,392 to 1,123 |
| dispatcher copy entries with valid bits, written only by a snooped write or the clear after reset | 2,821 to 2,147 |
| buffer RAM without read-write collision logic, egress rewrite lanes from three values, one-word writer stages | buffer group 7,514 to 6,131 |
| connection engine data stage as an AND-OR, sequencer and snapshot words in LUT RAM, walk step read in place | 7,582 to 6,875 |
| firewall-balancer recent-write compare from kept differences, TCP stages give the final close words, pool masks from block RAM | 5,482 to 4,415 |

The whole design, `make synth pack` on the sources of `0066f91` (the run that `make pnr-full`
then placed):

| Run | LUT4 + 2 x CCU2C | Distributed RAMs | Flip-flops | Logic cells packed | Block RAMs |
| --- | --- | --- | --- | --- | --- |
| before, `7fc8beb` | 71,998 | 920 | 63,876 | 78,420 (93.8%) | 204 |
| MAC, parser, arbiter, core interface, first steps of the others (trial) | 60,915 | 1,022 | 58,425 | 67,797 (81.1%) | 204 |
| `0066f91` | 56,437 | 1,028 | 55,305 | 63,263 (75.6%) | 204 |

```
TRELLIS_COMB     63263      83640   75.6%
TRELLIS_FF       55305      83640   66.1%
TRELLIS_RAMW      1028      10455    9.8%
DP16KD             204        208   98.1%
TRELLIS_IO         338        365   92.6%
```

By instance at `0066f91`, from `flow/unit_table.py` (LUT4 and two a CCU2C, no distributed
RAM; ABC moves a few cells across unit boundaries, so a unit's figure can shift by about 100
between runs):

| Unit | Count | LUTs each | Estimate | Block RAMs each | Estimate |
| --- | --- | --- | --- | --- | --- |
| RGMII MAC, FIFOs, counters | 8 | 977 | 2,000 | 4.25 | 2 |
| Parser | 8 | 1,035 | 1,100 | 0 | 0 |
| Packet buffer, queues and egress | 2 | 3,706 | 1,500 | 34 | 32 |
| Dispatcher, flow lookup, SRAM controller | 2 | 8,364 | 3,000 | 5 | 8 |
| Classifier | 2 | 838 | 3,000 | 32 | 12 |
| Firewall and balancer | 2 | 3,986 | 3,500 | 6 | 4 |
| L2 switch | 2 | 1,444 | 1,800 | 6 | 8 |
| Host bridge, registers, statistics, MDIO, watchdog, top level | 1 | 3,668 | 3,500 | 4 | 8 |

The design is now 56,437 LUTs against the estimate of about 54,000. The connection unit with
the dispatcher is still 5,400 LUTs a slice over its share and holds most of the excess. The
block RAMs are unchanged, at 204 of 208.
