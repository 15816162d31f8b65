# I/O registers and input delays

The interface budgets of `doc/pins.rst` take the registers at the SRAM, bridge and RGMII
pins to sit in the pins' I/O cells, with a DELAYG on the inputs that need one. Nothing in the
flow checked this. `make pack` now reads the packed netlist and compares each pad's I/O
logic with `flow/io_registers.txt` (`doc/flow.rst`, I/O registers). We ran `make synth pack`
on the RTL of `d90c23c` with the check of `4c0ec4d`, and again on the RTL of `3f4bb22`.

```
report: ERROR: rgmii_rxd: input delay SCLK_CENTERED missing on 32 of 32 pins (0 taps found)
report: ERROR: sram_a_dq: enable register (reg) not in the I/O cell on 72 of 72 pins (- found)
report: ERROR: sram_a_dq: input delay USER_DEFINED missing on 72 of 72 pins (0 taps found)
report: ERROR: usb_d: input register (ff) not in the I/O cell on 8 of 8 pins (- found)
report: ERROR: usb_d: output register (ff) not in the I/O cell on 8 of 8 pins (- found)
report: ERROR: usb_d: enable register (ff) not in the I/O cell on 8 of 8 pins (- found)
report: ERROR: usb_d: input delay SCLK_ZEROHOLD missing on 8 of 8 pins (0 taps found)
report: ERROR: usb_rd_n: output register (ff) not in the I/O cell on 1 of 1 pins (- found)
report: FAIL: 18 error(s)
```

## Cause

The bridge port registered its pins in plain `always_ff` flip-flops. nextpnr moves a
flip-flop into the I/O logic only when it carries `syn_useioff`, as the `IFS1P3BX` and
`OFS1P3BX` primitives do, so all 14 bridge pins were registered in the fabric, and no input
had a delay. nextpnr times neither the pad-to-register nor the register-to-pad path, so the
budget's 0.90 ns of input hold and 2.77 ns of output setup were numbers for a circuit that
did not exist.

The RGMII receive inputs had their DELAYG, but with 0 taps. nextpnr-ecp5 0.11 programs a
numeric `DEL_VALUE` in place of the taps of `DEL_MODE`, and the RTL gave `DEL_VALUE(0)`.
Lattice's own form is the string `"DELAY0"`, which leaves the mode's taps in force.

## Fix

`nf_usb_port` now takes D, RXF# and TXE# through a DELAYG (`SCLK_ZEROHOLD`, `"DELAY0"`) into
`IFS1P3BX`, and drives D, RD#, WR#, OE# and SIWU# from `OFS1P3BX`, with an enable register
and a `BB` per D pad. The registers load the next state of the port logic, so the pins keep
their cycles. The first netlist still failed to pack, because the host activity LED read
`usb_rd_n` and `usb_wr_n`, and nextpnr stops when a `syn_useioff` register has a load
besides its pad:

```
ERROR: Failed to pack flipflop 'host.bridge.usb_port.strobe_io[1].output_register' with 'syn_useioff' set into IOLOGIC.
```

The LED now reads the port's fabric copy of the two strobes. The RGMII DELAYGs take
`"DELAY0"` too.

| Row | d90c23c | 3f4bb22 |
| --- | --- | --- |
| `usb_d`, 8 pins | no register in the I/O cell, 0 taps | IFS1P3BX, OFS1P3BX, enable OFS1P3BX, 59 taps |
| `usb_rxf_n`, `usb_txe_n` | no register, 0 taps | IFS1P3BX, 59 taps |
| `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, `usb_siwu_n` | no register | OFS1P3BX |
| `rgmii_rxd`, `rgmii_rx_ctl`, 40 pins | IDDRX1F, 0 taps | IDDRX1F, 39 taps |
| `sram_a_dq`, `sram_b_dq`, 144 pins | fabric enable, 0 taps | unchanged, known misses |
| other rows | pass | pass |
| report errors | 18 | 4, all listed in `flow/known_misses.txt` |
| IOLOGIC, SIOLOGIC | 186, 98 | 200, 98 |
| `TRELLIS_COMB`, `TRELLIS_FF` | 63,263, 55,305 | 63,276, 55,294 |

`bridge_protocol`, `reg_decoder`, `reset_host_traffic`, `reset_host_first_access` and
`top_smoke` print the same summary lines on both RTLs, down to the simulated end time. On
`3f4bb22` the whole CI set of the top-level testbench passed (59 of 59), so did the 10 unit
targets, `make flow-test`, `make pins` and `make bugs` (7 of 7 live rows caught). The
netlist smoke test ran `top_smoke` on the new netlist, with the I/O registers simulated as
`TRELLIS_FF` and the eight `usb_d` pads paired with the RTL's:

```
cell check: PASS  200000 cycles, results changed in 200000
TEST top_smoke PASS  sent 368  transmitted 137  exceptions 2  errors 0  time 1825.3 us
[netlist] compared 917381 changes of the RTL's pins, 0 mismatches, 0 notes
```

`nf_host` out of context, with fabric stand-ins for the new primitives, meets a third above
its clocks: `core_clk` 141.04 MHz against 133.33 and `host_clk` 114.55 MHz against 80.

## Not checked

- The SRAM DQ pins still fail. Their output enable is a fabric flip-flop and they have no
  DELAYG. A trial with nextpnr 0.11.1 on one top-edge pad packed an `OFS1P3BX` enable
  beside `IDDRX1F` and `ODDRX1F` into the same SIOLOGIC, and the design went through place,
  route and `ecppack`, so the packer's limit named in the SRAM controller no longer holds.
- The design was only packed, not routed, so no bridge path was timed by nextpnr, and the
  taps of each delay mode are nextpnr's figures, not measured ones.
- Only `top_smoke` ran on the netlist, and the whole `make ci` was not run in one piece.
