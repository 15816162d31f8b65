#!/usr/bin/env bash
set -euo pipefail
usage="usage: tb/dispatch/run_proof.sh [--plant FAULT]"
cd "$(dirname "$0")/../.."

plant=""
while [ $# -gt 0 ]; do
  case "$1" in
    --plant) plant=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

out=build/dispatch-proof${plant:+-$plant}
rm -rf "$out"
mkdir -p "$out"

# SOURCES
ring_commit=0bdc04d4981e6c94670bdc59dc7b401941bae343
git show "$ring_commit:rtl/dispatch/nf_dispatcher.sv" \
  | sed 's/^module nf_dispatcher$/module nf_dispatcher_ring/' > "$out/nf_dispatcher_ring.sv"
grep -q '^module nf_dispatcher_ring$' "$out/nf_dispatcher_ring.sv" \
  || { echo "proof: FAIL: could not rename the ring version"; exit 1; }
cp rtl/common/nf_pkg.sv rtl/conn/nf_conn_pkg.sv rtl/dispatch/nf_dispatcher.sv \
  tb/dispatch/tb_dispatch_proof.sv tb/dispatch/dispatch_entry.svh "$out/"

# PLANTED FAULTS
if [ -n "$plant" ]; then
  case "$plant" in
    read-now)   edit="s/server_address\[r\] <= address_words\[phase + 3'd1\];/server_address[r] <= address_words[phase];/" ;;
    early-fill) edit="s/if (phase == 3'd7) filled <= 1'b1;/if (phase == 3'd6) filled <= 1'b1;/" ;;
    *) echo "proof: unknown fault $plant (read-now, early-fill)" >&2; exit 2 ;;
  esac
  sed -i "$edit" "$out/nf_dispatcher.sv"
  ! cmp -s rtl/dispatch/nf_dispatcher.sv "$out/nf_dispatcher.sv" \
    || { echo "proof: FAIL: fault $plant changed nothing"; exit 1; }
fi

# PROOF
# Induction over three steps closes because the assertions name every place of every ring.
cat > "$out/copies.sby" <<SBY
[options]
mode prove
depth 3
multiclock off

[engines]
smtbmc yices

[script]
read_slang nf_pkg.sv nf_conn_pkg.sv nf_dispatcher_ring.sv nf_dispatcher.sv tb_dispatch_proof.sv --top dispatch_copy_proof
prep -top dispatch_copy_proof

[files]
nf_pkg.sv
nf_conn_pkg.sv
nf_dispatcher_ring.sv
nf_dispatcher.sv
tb_dispatch_proof.sv
dispatch_entry.svh
SBY

status=0
(cd "$out" && timeout 1800 sby -f copies.sby > sby.log 2>&1) || status=$?
grep -E "Assert failed|summary: (engine|successful)|DONE" "$out/sby.log" | head -12 || true
if [ "$status" != 0 ] || ! grep -q "DONE (PASS" "$out/sby.log"; then
  echo "proof: FAIL (exit $status)"
  exit 1
fi
echo "proof: PASS"
