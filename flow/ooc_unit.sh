#!/usr/bin/env bash
set -euo pipefail
usage="usage: flow/ooc_unit.sh OUTPUT_DIR UNIT CLOCK=MHZ... -- FILE..."
[ $# -ge 5 ] || { echo "$usage" >&2; exit 2; }

out=$1
unit=$2
shift 2
clocks=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  clocks+=("$1")
  shift
done
[ $# -gt 1 ] || { echo "$usage" >&2; exit 2; }
shift
[ ${#clocks[@]} -gt 0 ] || { echo "ooc_unit: no clocks given for $unit" >&2; exit 2; }
mkdir -p "$out"
rm -f "$out/report.json"

# CONSTRAINTS
# Each clock is timed a third above its target.
: > "$out/ooc.lpf"
for clock in "${clocks[@]}"; do
  name=${clock%%=*}
  mhz=${clock#*=}
  target=$(python3 -c "print(f'{float(\"$mhz\") * 4 / 3:.2f}')")
  echo "FREQUENCY NET \"$name\" $target MHz;" >> "$out/ooc.lpf"
done

# SYNTHESIS
# The unit goes through the same synthesis steps as the whole design.
flow/synth.sh --out-of-context "$out" "$unit" "$@"

# PLACE AND ROUTE
# A unit out of context has no pins, so the LPF carries only its clocks.
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$out/$unit.json" \
  --lpf "$out/ooc.lpf" --lpf-allow-unconstrained --threads 1 --report "$out/report.json" \
  --log "$out/nextpnr.log" --quiet || true

python3 flow/report.py ooc "$out" "$out/ooc.lpf" --top "$unit" | tee "$out/summary.txt"
