#!/usr/bin/env bash
set -euo pipefail
usage="usage: flow/synth.sh [--out-of-context] OUTPUT_DIR TOP FILE..."
context=design
if [ "${1:-}" = --out-of-context ]; then
  context=unit
  shift
fi
[ $# -ge 3 ] || { echo "$usage" >&2; exit 2; }

out=$1
top=$2
shift 2
mkdir -p "$out"
rm -f "$out/$top.json" "$out/stat.json"

# The ECP5 primitives come from Yosys's own black-box library.
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

# A unit out of context has no pins, and the I/O primitives can only be placed at a pin, so
# they become fabric flops and wires, and tristate drivers become plain logic.
prepare=""
if [ "$context" = unit ]; then
  prepare="hierarchy -top $top; techmap -autoproc -map flow/ooc_cells.v; proc; tribuf -formal"
fi

# Assertions are for simulation and formal runs, so synthesis drops them. ABC's &mfs pass,
# which synth_ecp5 runs after LUT mapping, is kept. On the design that first fitted, two
# syntheses of the same sources took the same 13 minutes, and the one with it packed 513
# fewer logic cells (runs/synth_full). Without wide-LUT muxes the packed design took 827
# fewer logic cells (85,511 against 86,338 in a trial on earlier sources).
#
# Adders and comparators of up to 12 bits become plain logic instead of carry chains. nextpnr
# adds about four logic cells to every carry chain when it packs, and 572 of the 930 chains
# were 8 bits or shorter. On the sources of 39f2095 this took 4,593 logic cells off the
# packed design (73,308 against 77,901). A limit of 8 bits saved less, and 16 or 24 bits
# no more.
#
# nextpnr lets the flip-flops of one tile share exactly one clock and one set/reset net, and
# its legaliser cannot clear a tile for a reset group that finds none of its own. Every
# synchronous reset therefore becomes logic in front of D, and only the asynchronous resets
# remain as control sets (runs/pnr_full).
yosys -q -l "$out/yosys.log" -p "
  read_slang -v $cells -v flow/ecp5_io_cells.v --empty-blackboxes $* --top $top
  $prepare
  chformal -remove
  synth_ecp5 -nowidelut -top $top -run begin:map_gates
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=12 %i
  synth_ecp5 -nowidelut -top $top -run map_gates:map_ffs
  dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFFE_??_ 01 t:\$_SDFF*
  synth_ecp5 -nowidelut -top $top -json $out/$top.json -run map_ffs:
  tee -q -o $out/stat.json stat -json
"

# Distributed RAMs shallower than 16 words get their constant address bits from used ones,
# which takes those pins off the constant net that nextpnr routes from its one driver.
python3 flow/ram_address.py "$out/$top.json"

grep -E '^Warning|: warning:' "$out/yosys.log" > "$out/warnings.txt" || true
