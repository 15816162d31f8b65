# Netlist smoke test

`make -C tb netlist-smoke NETLIST=...` ran on the RTL of `629d865` with the netlist that
`make pnr-full` synthesized for `761f71f`, which is the flow of `9236a4b`: adders and
comparators up to 12 bits in gates and every synchronous reset turned into logic by
`dfflegalize`. The run decided that these two synthesis steps keep the design's behaviour at
its pins, at least through `top_smoke`.

```
cell check: PASS  200000 cycles, results changed in 200000
TEST top_smoke PASS  sent 368  transmitted 137  exceptions 2  errors 0  time 1825.3 us
[netlist] checking from 20890.831 ns
[netlist] compared 917381 changes of the RTL's pins, 0 mismatches, 0 notes
netlist: top_smoke took 643 s
netlist-smoke: PASS
```

The test took about 40 minutes in all, most of it the Verilator build, on a machine running
four place-and-route seeds beside it. Only `top_smoke` was run. The other 58 top-level tests,
domain resets by command and clock loss were not run on the netlist. An earlier run on the
netlist of `66270d1`, before these steps, also passed `top_smoke` with no mismatch.

## After the area pass

The area pass (runs/synth_full) brought the first block RAMs with an output reset: the
buffer RAM clears the quarters that a read does not address with the block RAM's own
synchronous reset. The netlist testbench's `DP16KD` model stopped at the first such reset,
so `top_smoke` failed at once on the netlist of `0066f91` with no result line. The model now
clears the output latch of a port whose reset is high at its clock edge, whatever the clock
enable, which is how Yosys maps a read port's synchronous reset, and it still stops on an
asynchronous reset or a registered output, which no block RAM of the design uses. On the
same netlist, with the reset buffers and the distributed-RAM rewiring of `flow/ram_address.py`
in it:

```
cell check: PASS  200000 cycles, results changed in 200000
TEST top_smoke PASS  sent 368  transmitted 137  exceptions 2  errors 0  time 1825.3 us
[netlist] compared 917381 changes of the RTL's pins, 0 mismatches, 0 notes
netlist: top_smoke took 601 s
netlist-smoke: PASS
```

A copy of the model without the reset was not run, so it is not shown that `top_smoke` would
catch a wrong reset model. Only `top_smoke` was run, as before.

## After the defect fixes

`make -C tb netlist-smoke` on the netlist of `fd04f11` (the `make ci` synthesis of that
commit): SDR I/O registers and user-defined delays on the SRAM DQ pins, the bridge's I/O
registers behind zero-hold delays, the ordered resets and the Gray-coded crossings. The SRAM
pair model ran at its slow corner, as in CI. The netlist testbench needed no change.

```
cell check: PASS  200000 cycles, results changed in 200000
[netlist] compared 923915 changes of the RTL's pins, 0 mismatches, 0 notes
netlist: top_smoke took 299 s
netlist-smoke: PASS
```

Only `top_smoke` was run, as before.
