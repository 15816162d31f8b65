# Four-state run of the top level

`make fourstate` was run from an empty build folder on an export of commit `d6eeeff`, whose
RTL is that of `39f2095`. It took 4 minutes 35 seconds (Yosys, `iverilog`, and 111 s of
simulation). Every domain reset was released by 20.891 us, and all 286 output and
bidirectional pins were known for the 10 us after it.

```
fourstate: tx      released at   20.868 us
fourstate: sram_a  released at   20.870 us
fourstate: PASS  286 pins, 10000 samples from 20.891 to 30.891 us, no unknown output after the last reset release at 20.891 us
fourstate: run took 111 s
```

The planted fault (`make -C tb/fourstate fault`, a copy of `nf_mdio.sv` without the reset
of `PHY_RESET`) was run on the tree of `9350b16` and failed on `phy_reset_n[0]` to `[7]`
with an unknown value in every sample, as it must; it was not run again on this tree.

Before the window, the SRAM data pins are unknown until 0.26 us and the SRAM address for one
cycle at 0.275 us, because those I/O registers have no reset; on the device they start at
zero. `doc/clocks_resets.rst` now describes the SRAM pins until the SRAM clock starts. Only
power-up is covered: no reset by command, no clock loss and no traffic.

## After the area pass

`make fourstate` ran again on the sources of `fdbc3f7`, which add the area pass of
runs/synth_full (the dispatcher's copy memories and the engine's sequencer words without a
reset among them). The result is unchanged.

```
fourstate: PASS  286 pins, 10000 samples from 20.891 to 30.891 us, no unknown output after the last reset release at 20.891 us
fourstate: run took 95 s
```

## With the DQ pins in SDR I/O cells

`make fourstate` ran on the sources of `a5783a2`, whose DQ pins have an enable register that
starts set and a write pipeline without a reset. The result is unchanged. Before the window
the DQ pins float from time 0 and are unknown for about five cycles from the first
`sram_clk` edge at 0.26 us (traced with `make -C tb/fourstate trace PIN=sram_a_dq[0]` to
`write_d4` and `write_word_d4`, never known since time 0), and float again after.

```
fourstate: PASS  286 pins, 10000 samples from 20.891 to 30.891 us, no unknown output after the last reset release at 20.891 us
fourstate: run took 39 s
```

## With the ordered resets and every landed fix

`make fourstate` ran on the sources of `fd04f11`, which add the ordered core, host, SRAM and
transmit resets to the SDR DQ cells above. The result is unchanged, and the later release of
the ordered resets does not move the last reset release in this run.

```
fourstate: PASS  286 pins, 10000 samples from 20.891 to 30.891 us, no unknown output after the last reset release at 20.891 us
fourstate: run took 50 s
```
