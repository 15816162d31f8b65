# Synchronizer input check

We added `flow/sync_check.py` to `make synth`. It takes the first flop of every synchronizer
in the synthesized netlist and requires its input to come straight from a flip-flop of another
clock, a PLL lock output or a pin, with no other flop of the destination side sampling that
net. On the sources of `d90c23c` it failed with 18 errors in two places.

```
sync_check: ERROR: host bridge exception_fifo rd_gray_stage stage1[0] (clock core_clk): input host bridge exception_fifo rd_gray_stage async_in[0] is driven by logic (LUT4 host.bridge.exception_fifo.rd_gray_stage.async_in_LUT4_Z)
sync_check: ERROR: host bridge exception_fifo rd_gray_stage stage1[9] (clock core_clk): input host bridge exception_fifo rd_ptr[9] reaches synchronizer host.bridge.exception_fifo.rd_gray_stage.stage1_TRELLIS_FF_Q_8 through logic
sync_check: ERROR: reset_ctrl level_stage stage1[2] (clock wd_clk): input rx_clock_active[0] is driven by logic (LUT4 slice_a.port[0].mac.rx_clock_active_LUT4_Z)
sync_check: FAIL: 18 error(s)
```

The exception FIFO formed the Gray code of its read pointer with XOR logic in front of the
core_clk synchronizer (bits 0 to 8 driven by a LUT, bit 9 being the pointer's own top bit
while its flop also fed that logic). A carry over several bits can glitch every such bit, and
a sample in the glitch gives the writer a pointer that the reader never held. The read side
now keeps the Gray code in a register of its own. The eight receive ports sent
`!clock_lost` to the watchdog domain through an inverter. The register now holds the active
level, and only its core-side uses invert it.

The check cannot see a multi-bit binary value in a level synchronizer, so we read every
`nf_sync` wider than one bit. Only the engine status of the connection unit was wrong. Its
walk count and stale-close count crossed in binary and could be read as a value never held.
Both now cross Gray-coded, and a copy of the walk count follows the engine's one step a
cycle, because several slots can change state together. An assertion on the synchronizer
input requires each code to change in one bit at most. With the assertion placed on the
unmended input, `conn-ci` stopped at once:

```
[1587755000] %Error: nf_conn_core_if.sv:86: Assertion failed in tb_conn.dut.core_if: nf_conn_core_if: walk count code 2 follows 1
```

The other wide synchronizers carry Gray pointers and counters or independent levels and
toggles, as the crossing table of the clock and reset plan now states for each.

| Figure | `d90c23c` | after |
| --- | --- | --- |
| sync_check errors | 18 | 0 (PASS) |
| synchronizer flip-flops | 1,509 | 1,513 |
| first stages fed by a flip-flop of another clock | 705 | 724 |
| first stages fed by a PLL lock, a pin, a constant | 4, 2, 18 | 4, 2, 18 |
| LUT4 + 2 x CCU2C | 56,437 | 56,415 |
| TRELLIS_FF | 55,305 | 55,348 |
| synthesis, wall clock | about 7 min | about 7 min |
| check, wall clock | 2.6 s | 3.5 s, beside the testbench |

`make lint`, `make flow-test`, `conn-ci`, `conn-io-ci`, `host-ci`, `mac-ci` and the
top-level set (`make -C tb ci`, 59 of 59 tests in 424 s) passed after the change. The unit runs count no stale close, so the stale-close code was only checked at
zero. Packing, place and route and the netlist smoke test were not run, so the routed delay
of the new crossings is not yet reported. The reset inputs of the reset synchronizers are not
checked. Ten of them (eight receive ports and two connection engines) take the OR of two
reset levels through a LUT.
