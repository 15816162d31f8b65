# Classifier out of context

The classifier slot `nf_acl` was synthesized with Yosys (`synth_ecp5 -nowidelut`, sources read
with `read_slang`) and placed and routed with nextpnr-ecp5 for the LFE5U-85F, speed grade 8,
CABGA756, out of context, at 133 MHz (the 100 MHz core clock with a third of margin). Both
field counts were run from the same sources with `flow/ooc_acl.sh`, which writes its output
under `build/ooc_acl/`.

## Results

| Fields | LUTs (TRELLIS_COMB) | Block RAMs | FFs | Fmax, seed 1 | seed 2 | seed 3 |
| --- | --- | --- | --- | --- | --- | --- |
| 5 | 1,495 | 21 | 4,164 | 150.11 MHz | 141.40 MHz | 144.95 MHz |
| 6 | 1,526 | 23 | 4,468 | 139.94 MHz | 148.59 MHz | 147.75 MHz |
| growth | +2.1% | +9.5% | +7.3% | | | |

The sixth field stays inside the specification's limit of 10% for LUTs and block RAMs. Every
run meets 133 MHz. The requirements estimate 3,000 LUTs and 12 block RAMs for a classifier. We
use half the LUTs and 21 RAMs, because every table is kept for two banks (the derivation is in
`doc/classifier.rst`).

From `build/ooc_acl/fields5/nextpnr.log`, seed 1:

```
Info: 	              DP16KD:      21/    208    10%
Info: 	          TRELLIS_FF:    4164/  83640     4%
Info: 	        TRELLIS_COMB:    1495/  83640     1%
Info: 	        TRELLIS_RAMW:      43/  10455     0%
Info: Max frequency for clock 'clk': 150.11 MHz (PASS at 133.00 MHz)
```

From `build/ooc_acl/fields6/nextpnr.log`, seed 1:

```
Info: 	              DP16KD:      23/    208    11%
Info: 	          TRELLIS_FF:    4468/  83640     5%
Info: 	        TRELLIS_COMB:    1526/  83640     1%
Info: 	        TRELLIS_RAMW:      43/  10455     0%
Info: Max frequency for clock 'clk': 139.94 MHz (PASS at 133.00 MHz)
```

The critical path of the five-field run is the 32-bit boundary compare of the destination
address search, from the search value through the compare and the next probe index to the RAM
address (1.65 ns logic, 5.01 ns routing).

## Runs that failed, and the fixes

The first run used the default `synth_ecp5`. Both builds met 133 MHz, but the sixth field
added 9.3% LUTs, too close to the limit. The capture of the VLAN vectors used a variable part
select, which Yosys built as a multiplexer in front of each of the 256 lane flops. An array
indexed by the word number maps to flop enables only.

A second run split the 128-bit AND into two registered ANDs of four inputs. It failed timing
with six fields at 121.05 MHz. The critical path ran from the search level through the decision
to hand a finished search to the fetch and to insert a new one, and then to the read address of
all four boundary RAMs:

```
Info:      logic  0.18  3.47 Source handoff_LUT4_Z.F
Info:    routing  1.50  4.97 Net handoff (28,5) -> (23,15)
Info:      logic  0.18  5.15 Source insert_LUT4_Z.F
Info:    routing  1.73  8.09 Net search_sport.read_addr[2] (22,23) -> (22,46)
ERROR: Max frequency for clock 'clk': 121.05 MHz (FAIL at 133.00 MHz)
```

The search now registers whether the context in the compare position probes again. Without a
probe due, the RAM reads the first probe of the waiting search, whether or not it is inserted,
so the insert decision only steers flops. The search level became a one-hot mask.

The mask alone did not shrink the search, which still took 146 to 176 LUT4s a field. With wide
LUTs allowed, ABC copied the boundary compare into every index and address bit through PFU
multiplexers. `synth_ecp5 -nowidelut` maps the same logic into 58 LUT4s for a 16-bit field and
80 for a 32-bit field. The whole slot drops from 1,260 to 1,016 LUT4s, so the flow now uses
that option. The top-level flow should use it too, or these figures will not hold there.

| Run | Fields | LUTs | RAMs | Fmax |
| --- | --- | --- | --- | --- |
| default synthesis | 5 | 1,718 | 21 | 145.94 MHz |
| default synthesis | 6 | 1,877 (+9.3%) | 23 | 137.01 MHz |
| split AND | 5 | 1,687 | 21 | 155.88 MHz |
| split AND | 6 | 1,884 (+11.7%) | 23 | 121.05 MHz, failed |
| registered probe, lane arrays, `-nowidelut` | 5 | 1,495 | 21 | 150.11 MHz |
| registered probe, lane arrays, `-nowidelut` | 6 | 1,526 (+2.1%) | 23 | 139.94 MHz |

## Not checked

These runs are out of context. The record bus, the register bus and the clock have no
placement constraints, and the slot will be placed differently inside its slice. Only timing
against the core clock was checked, at the single corner that nextpnr models.

## Register cut

The slot used 4,164 flip-flops for five fields, nearly all in two places. A chain of five
417-bit record registers carried every record past its search (2,085 flip-flops), and the
fetch held all four words of every 128-bit field vector until the AND (640), followed by two
128-bit AND registers. We rebuilt the slot so that each stage registers only what it needs:

- Records wait in a FIFO of 16 entries in distributed RAM beside the search. A record is
  accepted only when a search can take it at once, so the search loads its values from the
  record bus and the job register is gone.
- The fetch reads the same 32-bit word of every field vector in one cycle and ANDs them into
  one registered word. The priority encoder takes the four words in order and keeps the first
  with a set bit.
- The actions moved from distributed RAM into the unused upper part of the map block RAM, and
  are read on its write port.
- The successor and `ACL_DEFAULT` are taken when a record is accepted and wait in its
  classifier result field, which is rewritten on the way out.

`make -C tb/unit acl-ci` passes for five and six fields, and seeds 2, 3 and 7 and the full
profile pass as well, all at 8.00 cycles a record with no stall and a longest interval of 15.

`flow/ooc_acl.sh` now synthesizes each field count once and places it on seeds 1 and 2 (the
`SEEDS` variable), writing `build/ooc_acl/fieldsN/nextpnr_seedS.log`. It fails on a timing
failure, a missing report line, or a sixth field that adds more than 10% LUTs or block RAMs.
The growth check was seen to fail on a log with the six-field LUT count raised to 1,900, and
on a log with its `DP16KD` line removed.

From `build/ooc_acl/fields5/nextpnr_seed1.log`:

```
Info:     Total LUT4s:      1596/83640     1%
Info:         logic LUTs:    586/83640     0%
Info:         carry LUTs:    224/83640     0%
Info:           RAM LUTs:    524/10455     5%
Info:          RAMW LUTs:    262/20910     1%
Info: 	              DP16KD:      21/    208    10%
Info: 	          TRELLIS_FF:    1127/  83640     1%
Info: 	        TRELLIS_COMB:    1646/  83640     1%
Info: Max frequency for clock 'clk': 150.13 MHz (PASS at 133.00 MHz)
```

Before and after, with the same tools and flow. The sources have changed since the earlier
record above (the `acl_host` bit), and the rerun of the old slot gives 1,514 LUTs where that
record has 1,495.

| Slot | Fields | LUTs (TRELLIS_COMB) | LUT4 logic, carry, RAM, RAM write | FFs | Block RAMs | Fmax, seed 1 | seed 2 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before | 5 | 1,514 | 1,030, 192, 172, 86 | 4,164 | 21 | 149.52 MHz | 140.59 MHz |
| before | 6 | 1,528 | 1,044, 192, 172, 86 | 4,468 | 23 | 139.41 MHz | 144.68 MHz |
| after | 5 | 1,646 | 586, 224, 524, 262 | 1,127 | 21 | 150.13 MHz | 154.80 MHz |
| after | 6 | 1,652 | 592, 224, 524, 262 | 1,164 | 23 | 156.81 MHz | 152.95 MHz |
| change, five fields | | +8.7% | | -72.9% | 0 | | |
| six against five, after | | +0.4% | | +3.3% | +9.5% | | |

Seed 3 gives 154.89 MHz for five fields and 147.06 MHz for six. The flip-flops fell by 3,037
and 3,304, but the LUT sites rose by 132 and 124. The FIFO takes 104 distributed RAM blocks,
624 LUT sites with their write ports, while the logic LUTs fell by 444. A FIFO in block RAM
would need 12 RAMs for its 416-bit width and would remove those 624 sites. We did not try it,
because it moves the slot further past the block RAM estimate of the requirements.

## Runs that failed in the register cut, and the fixes

The first version ANDed all field words in one cycle, straight from the block RAM outputs. It
met 133 MHz, but only just, because a block RAM output arrives 4.26 ns after the clock and two
LUTs followed it:

```
Info:   clk-to-q  4.26  4.26 Source fetch.sport_ram.mem.0.3.DOB2
Info:    routing  2.23  6.49 Net fetch.sport_data[29] (22,22) -> (54,19)
Info:      setup  0.00  7.34 Source fetch.word_data_TRELLIS_FF_Q_29.DI
Info: Max frequency for clock 'clk': 136.18 MHz (PASS at 133.00 MHz)
```

The source address, port and protocol words are now read a cycle ahead of the destination
address and VLAN words, so each of the two ANDs is one LUT. With that, six fields on seed 1
failed at 123.26 MHz in the probe loop of the destination search, from the compare through
the next index to the boundary RAM address. Forming both candidate addresses ahead of the
compare, so that the compare only sets one bit, passed on both seeds. Zeroing the FIFO at
configuration then moved the placement enough to fail again, at 130.55 MHz on seed 2 for six
fields (the same loop), with five fields on seed 1 at 135.56 MHz through a host write:

```
Info:   clk-to-q  0.40  0.40 Source search_dst.value_compare_TRELLIS_FF_Q_29.Q
Info:    routing  2.65  7.49 Net search_dst.read_addr[6] (43,4) -> (69,22)
ERROR: Max frequency for clock 'clk': 130.55 MHz (FAIL at 133.00 MHz)
```

Synthesis had rebuilt the probe compare as four levels of LUTs behind a short carry chain.
Writing it as a subtraction keeps it on the carry chain, and registering the table decode with
the host request takes it out of the write-enable path. Together they also cut 46 LUTs.

| Run | Fields | LUTs | FFs | Fmax, seed 1 | seed 2 |
| --- | --- | --- | --- | --- | --- |
| AND in one step | 5 | 1,696 | 1,082 | 136.18 MHz | not run |
| AND in one step | 6 | 1,701 | 1,118 | 140.10 MHz | not run |
| AND in two steps | 5 | 1,697 | 1,114 | 142.65 MHz | 143.91 MHz |
| AND in two steps | 6 | 1,715 | 1,150 | 123.26 MHz, failed | 134.77 MHz |
| candidate addresses | 5 | 1,689 | 1,114 | 148.48 MHz | 139.96 MHz |
| candidate addresses | 6 | 1,707 | 1,150 | 155.64 MHz | 154.82 MHz |
| FIFO zeroed | 5 | 1,692 | 1,114 | 135.56 MHz | 143.37 MHz |
| FIFO zeroed | 6 | 1,710 | 1,150 | 155.23 MHz | 130.55 MHz, failed |
| carry compare, registered decode | 5 | 1,646 | 1,127 | 150.13 MHz | 154.80 MHz |
| carry compare, registered decode | 6 | 1,652 | 1,164 | 156.81 MHz | 152.95 MHz |

## Not checked in the register cut

- The slot was not run in the top-level testbench, the whole-design synthesis or the
  four-state Icarus run.
- The planted faults of the slot's files were applied by hand to copies and caught by
  `acl-ci`, not run through `scripts/plant_bugs.py`.
- The testbench measures exactly 8.00 cycles a record, where the old slot showed 7.98 because
  it could buffer one record ahead of a busy search. Both sustain one record every 8 cycles.
- A successor or `ACL_DEFAULT` write now applies from the next record accepted rather than
  the next record to leave. No testbench writes them while records are in flight.

## Host port in the control RAM

A record that the slot sends to the host must leave with `out_port = {1, in_port}`, as the
other slots write it. The output may not put logic behind the record RAM, so `in_port` and
`out_port` moved from the block RAM part of the FIFO (now 389 bits) to the distributed RAM
part (27 bits, seven blocks of 16 x 4).

The slot also took a record offered during reset, so `rec_in_ready` now needs `!rst`. The
first version of that mend put `rst` into the internal `accept` as well. `flow/ooc_acl.sh`
then failed both seeds with five fields, on a path from the search hand-off through
`rec_in_ready`, `accept` and `insert` to the waiting search value:

```
Info:      logic  0.18  3.10 Source rec_in_ready_LUT4_Z.F
Info:    routing  1.58  4.69 Net rec_in_ready (46,7) -> (45,30)
Info:      logic  0.18  4.87 Source accept_LUT4_Z.F
Info:    routing  1.81  6.68 Net accept (45,30) -> (51,6)
ERROR: Max frequency for clock 'clk': 121.21 MHz (FAIL at 133.00 MHz)
```

`accept` now leaves `rst` out, and only the port carries it. A take in reset writes only
registers that are held in reset or rewritten before they are read. `flow/ooc_acl.sh`, seeds
1 and 2, on the sources before the change and after it:

| Slot | Fields | LUTs (TRELLIS_COMB) | Block RAMs | RAMW | Fmax, seed 1 | seed 2 |
| --- | --- | --- | --- | --- | --- | --- |
| before | 5 | 1,066 | 32 | 32 | 136.63 MHz | 130.77 MHz, failed |
| before | 6 | 1,077 | 34 | 32 | 138.14 MHz | 141.44 MHz |
| `rst` in `accept` | 5 | 1,067 | 32 | 32 | 121.62 MHz, failed | 125.63 MHz, failed |
| after | 5 | 1,085 | 32 | 34 | 141.60 MHz | 137.70 MHz |
| after | 6 | 1,096 | 34 | 34 | 132.43 MHz, failed | 137.19 MHz |

The failing six-field seed runs from a host request through the table decode to the write
enable of the protocol vector RAM, which the change did not touch. With `flow/ooc_unit.sh`
(whole-design synthesis steps, one seed) the slot gives 120.37 MHz before and 120.38 MHz
after, on the record FIFO's clock enable path, the known issue of the README. Every run
meets the 100 MHz core clock.
