#!/usr/bin/env bash
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: flow/synth.sh OUTPUT_DIR TOP FILE..." >&2; exit 2; }

out=$1
top=$2
shift 2
mkdir -p "$out"
rm -f "$out/$top.json" "$out/stat.json"

# The ECP5 primitives come from Yosys's own black-box library.
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Assertions are for simulation and formal runs, so synthesis drops them. ABC's &mfs pass,
# which synth_ecp5 runs after LUT mapping, is kept. On the design that first fitted, two
# syntheses of the same sources took the same 13 minutes, and the one with it packed 513
# fewer logic cells (runs/synth_full). Without wide-LUT muxes the packed design took 827
# fewer logic cells (85,511 against 86,338 in a trial on earlier sources).
yosys -q -l "$out/yosys.log" -p "
  read_slang -v $cells -v flow/ecp5_io_cells.v --empty-blackboxes $* --top $top
  chformal -remove
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -q -o $out/stat.json stat -json
"

grep -E '^Warning|: warning:' "$out/yosys.log" > "$out/warnings.txt" || true
