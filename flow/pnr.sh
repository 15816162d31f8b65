#!/usr/bin/env bash
set -euo pipefail
[ $# -ge 4 ] || { echo "usage: flow/pnr.sh NETLIST OUTPUT_DIR SEED LPF..." >&2; exit 2; }

netlist=$1
out=$2
seed=$3
shift 3
mkdir -p "$out"
rm -f "$out/report.json" "$out/canopy_nf.config" "$out/routed.json"

lpf_options=()
for lpf in "$@"; do
  lpf_options+=(--lpf "$lpf")
done

# The static placer handles a design of this size far faster than simulated annealing.
# router2 replaces the default router1, which after three minutes on this design had
# routed a seventh of its 375,681 arcs and was ripping up more with each batch. router2
# splits its work over threads, so each seed gets three and four seeds fit the machine.
threads=${PNR_THREADS:-3}
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" "${lpf_options[@]}" \
  --placer static --router router2 --seed "$seed" --threads "$threads" \
  --report "$out/report.json" --textcfg "$out/canopy_nf.config" --write "$out/routed.json" \
  --log "$out/nextpnr.log" --quiet
