#!/usr/bin/env bash
set -euo pipefail
[ $# -eq 1 ] || { echo "usage: tb/netlist/cell_check.sh OUTPUT_DIR" >&2; exit 2; }

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
rm -f "$out/run.log"

# The cell-check design goes through the chip's own synthesis script and the netlist
# conversion, and runs beside its RTL on random stimulus.
(cd "$root" && flow/synth.sh "$out" nf_cell_check "$here/nf_cell_check.sv")
"$here/convert.sh" "$out/nf_cell_check.json" nf_cell_check nf_cell_check_netlist "$out"

# Both designs start from zeros, because the RTL's RAMs have no reset and the netlist's
# block RAMs power up cleared.
verilator --binary --timing -j 2 --top-module nf_cell_check_tb -Mdir "$out/obj" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0 \
  -CFLAGS -O1 \
  "$here/ecp5_bram_sim.sv" "$here/nf_cell_check.sv" "$out/nf_cell_check_netlist.v" \
  "$here/nf_cell_check_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

timeout 300 "$out/obj/Vnf_cell_check_tb" > "$out/run.log" 2>&1 || true
grep "^cell check:" "$out/run.log" || true
grep -q "^cell check: PASS" "$out/run.log" || { echo "cell check: FAIL, see $out/run.log"; exit 1; }
