#!/usr/bin/env bash
set -euo pipefail
usage="usage: tb/dispatch/run_lockstep.sh [--cycles N] [--seed N] [--plant FAULT] [--outputs-only]"
cd "$(dirname "$0")/../.."

cycles=1200000
seed=1
plant=""
heads=1
while [ $# -gt 0 ]; do
  case "$1" in
    --cycles) cycles=$2; shift 2 ;;
    --seed)   seed=$2; shift 2 ;;
    --plant)  plant=$2; shift 2 ;;
    --outputs-only) heads=0; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

out=build/dispatch-lockstep${plant:+-$plant}
mkdir -p "$out"

# REFERENCE
# The flip-flop ring version is the dispatcher as it stood before the copies moved to
# distributed RAM, renamed so that both can be elaborated together.
ring_commit=0bdc04d4981e6c94670bdc59dc7b401941bae343
git show "$ring_commit:rtl/dispatch/nf_dispatcher.sv" \
  | sed 's/^module nf_dispatcher$/module nf_dispatcher_ring/' > "$out/nf_dispatcher_ring.sv"
grep -q '^module nf_dispatcher_ring$' "$out/nf_dispatcher_ring.sv" \
  || { echo "lockstep: FAIL: could not rename the ring version"; exit 1; }

# PLANTED FAULTS
# Each fault is one edit of a copy of the current dispatcher. An edit that matches nothing
# fails the run, so a fault never passes unplanted.
dut=rtl/dispatch/nf_dispatcher.sv
if [ -n "$plant" ]; then
  case "$plant" in
    stale-head)  edit="s/if (address_hit || !filled) address_words/if (address_hit) address_words/" ;;
    read-now)    edit="s/server_address\[r\] <= address_words\[phase + 3'd1\];/server_address[r] <= address_words[phase];/" ;;
    early-fill)  edit="s/if (phase == 3'd7) filled <= 1'b1;/if (phase == 3'd6) filled <= 1'b1;/" ;;
    *) echo "lockstep: unknown fault $plant (stale-head, early-fill, read-now)" >&2; exit 2 ;;
  esac
  sed "$edit" "$dut" > "$out/nf_dispatcher.sv"
  ! cmp -s "$dut" "$out/nf_dispatcher.sv" || { echo "lockstep: FAIL: fault $plant changed nothing"; exit 1; }
  dut=$out/nf_dispatcher.sv
fi

# BUILD AND RUN
verilator --binary --timing -j 2 --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -CFLAGS "-O2" +incdir+tb/dispatch \
  rtl/common/nf_pkg.sv rtl/conn/nf_conn_pkg.sv "$out/nf_dispatcher_ring.sv" "$dut" \
  tb/dispatch/tb_dispatch_lockstep.sv --top-module tb_dispatch_lockstep \
  -Mdir "$out/obj" -o Vtb_dispatch_lockstep > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "lockstep: FAIL: build"; exit 1; }

status=0
timeout 1800 "$out/obj/Vtb_dispatch_lockstep" +cycles="$cycles" +verilator+seed+"$seed" +heads="$heads" \
  > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" != 0 ] || ! grep -qx PASS "$out/run.log"; then
  echo "lockstep: FAIL (exit $status)"
  exit 1
fi
echo "lockstep: PASS"
