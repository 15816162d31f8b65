#!/usr/bin/env bash
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: flow/pack.sh NETLIST OUTPUT_DIR LPF..." >&2; exit 2; }

netlist=$1
out=$2
shift 2
mkdir -p "$out"
rm -f "$out/report.json" "$out/packed.json"

lpf_options=()
for lpf in "$@"; do
  lpf_options+=(--lpf "$lpf")
done

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" "${lpf_options[@]}" \
  --pack-only --write "$out/packed.json" --report "$out/report.json" --threads 1 --log "$out/nextpnr.log" --quiet

