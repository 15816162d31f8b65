# SRAM interface at the budget's corners

The SRAM pair model of the testbench had no delays, so the read capture and the bus
turnarounds were never tested against the interface budget of `doc/pins.rst`. The model now
applies the budget's assumed pad, board and SRAM figures at a slow and a fast corner
(`+sram_corner`, `SRAM_CORNER`), reads a random word outside the data's valid window and
fails a test on any cycle in which both ends drive DQ and on any setup or hold miss at the
SRAM.

On the RTL of `d90c23c` every lookup test failed at both corners. The controller sampled DQ
on the falling edge (IDDRX1F Q1, 18.75 ns after the address leaves), before the data is
valid at any corner, and the engine turned the bus round without an idle cycle:

```
TEST top_smoke FAIL ... rtl dropped STATE, model forwarded (model path 1, next stage 5, out port 2)
TEST lookup_close_paths FAIL ... first: SRAM pins: A 3818 contention 1906 timing, B 4104 contention 2038 timing
conn_tb: FAIL [cycle 157782] record 3 (tag 3, mode 0, arrival 65280): unit hit=0 held=0, model hit=1 held=0
```

The DQ pins became SDR I/O cells (OFS1P3DX data, OFS1P3BX enable, DELAYG of 16 steps,
IFS1P3DX capture on the third rising edge, 22.5 ns), the arbiter leaves one idle cycle at
every change of direction, and the write pipeline lost its reset, because a reset within
four cycles of a write left the SRAM to store it from a floating bus (three reset tests
failed on that once the other two faults were gone).

| Run | Before | After |
| --- | --- | --- |
| `make -C tb ci`, slow corner | 4 of 4 lookup tests tried fail | 59 of 59 pass, 537 s at JOBS=3 |
| `make -C tb ci SRAM_CORNER=fast` | 4 of 4 lookup tests tried fail | 59 of 59 pass, 566 s at JOBS=3 |
| `conn-ci` (slow), `conn-io-ci` (fast) | FAIL | PASS, 21,368 and 466 bus turns |
| `make fourstate` | | PASS, 286 pins known |
| `make model` | `conn_pipe` 2,627,541 states | 2,759,567 states, 147 s, no error |
| `make pack` | DQ enable in the fabric | 144 DQ pins `IREG_OREG` (72 IOLOGIC, 72 SIOLOGIC), TSREG set, DEL_VALUE 16 |
| logic cells after packing | 63,263 | 63,346 |

A first model put a transport queue on every path and cost 40 to 85% more CPU a test. The
model now reads the pins from a short history at each SRAM edge, and `top_smoke` takes
11.4 s of CPU against 11.8 s with the old model.

The netlist smoke test, the out-of-context unit flow and the planted-bug stage ran later on
`fd04f11` (runs/netlist_smoke, runs/ooc_units, runs/ci). Place and route was not run.

After the ordered resets and the other fixes of the same landing, the whole CI top-level set
passed again at the fast corner on the sources of `fd04f11`
(`make -C tb ci SRAM_CORNER=fast`), beside the slow-corner run of CI:

```
tb: 62 of 62 tests passed in 450 s
```
