#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
cases=tests/cases/sync_check
out=build/sync-check-test
rm -rf "$out"
mkdir -p "$out"
failures=0

fail() {
  echo "test_sync_check: FAIL: $*"
  failures=$((failures + 1))
}

# NETLISTS
# Both tops go through the synthesis script of the whole design.
for top in crossings_registered crossings_logic; do
  TMPDIR=${TMPDIR:-/tmp} flow/synth.sh "$out/$top" "$top" "$cases/crossings.sv" rtl/common/nf_sync.sv \
    rtl/common/nf_reset_sync.sv > "$out/$top.synth.log" 2>&1 \
    || { echo "test_sync_check: FAIL: synthesis of $top"; tail -5 "$out/$top.synth.log"; exit 1; }
done
good=$out/crossings_registered/crossings_registered.json

# A case is the good netlist with one edit, made by a Python statement on cells and nets of
# the top module. net(name) gives the bits of a net and driver(bit) the cell that drives it.
make_case() {
  local name=$1 edit=$2
  python3 - "$good" "$out/$name.json" "$edit" <<'PY'
import json, sys
source, target, edit = sys.argv[1:]
design = json.load(open(source))
top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
cells, nets = top["cells"], top["netnames"]
def net(name):
    return nets[name]["bits"]
def driver(bit):
    return next(c for c, cell in cells.items() for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "output" and bit in bits)
exec(edit)
json.dump(design, open(target, "w"))
PY
}

expect() {
  local name=$1 netlist=$2 want=$3 message=$4
  python3 flow/sync_check.py "$netlist" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$want" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^sync_check: PASS' "$out/$name.log"; then
      echo "test_sync_check: ok: $name passes"
      return
    fi
    fail "$name should pass"
  elif [ "$status" -ne 1 ]; then
    fail "$name: exit status $status, expected 1"
  elif ! grep -qF -- "$message" "$out/$name.log"; then
    fail "$name: message '$message' not reported"
  else
    echo "test_sync_check: ok: $name fails as expected"
    return
  fi
  sed 's/^/    /' "$out/$name.log"
}

# CASES
expect registered "$good" pass ""
grep -q "flip-flop of another clock *5$" "$out/registered.log" || fail "registered: expected 5 synchronizers fed by flip-flops"

expect gray_by_logic "$out/crossings_logic/crossings_logic.json" fail \
  "unit gray_stage stage1[0] (clock clk_b): input unit gray_in[0] is driven by logic (LUT4"

make_case no_attribute "
for entry in nets.values():
    entry['attributes'].pop('async_reg', None)"
expect no_attribute "$out/no_attribute.json" fail "no synchronizer found"

make_case same_clock "cells[driver(net('unit.toggle')[0])]['connections']['CLK'] = net('clk_b')"
expect same_clock "$out/same_clock.json" fail "input unit toggle comes from a flip-flop of the same clock"

make_case sampled_twice "
copy = json.loads(json.dumps(cells[driver(net('count_b')[0])]))
copy['connections']['DI'] = net('unit.toggle')
copy['connections']['Q'] = [9999]
cells['extra_sample'] = copy"
expect sampled_twice "$out/sampled_twice.json" fail \
  "input unit toggle reaches extra_sample pin DI (clock clk_b) without a synchronizer"

make_case undriven "del cells[driver(net('unit.toggle')[0])]"
expect undriven "$out/undriven.json" fail "input unit toggle has no driver"

make_case unknown_driver "cells[driver(net('unit.toggle')[0])]['type'] = 'TRELLIS_SLICE'"
expect unknown_driver "$out/unknown_driver.json" fail "has an unknown driver (TRELLIS_SLICE"

make_case no_directions "del cells[driver(net('unit.toggle')[0])]['port_directions']"
expect no_directions "$out/no_directions.json" fail "has no type, connections or port directions"

make_case attribute_on_logic "
bit = next(cell['connections']['Z'][0] for cell in cells.values() if cell['type'] == 'LUT4')
nets['logic_net'] = {'hide_name': 0, 'bits': [bit], 'attributes': {'async_reg': 'true'}}"
expect attribute_on_logic "$out/attribute_on_logic.json" fail "carries async_reg but no flip-flop drives it"

expect missing_netlist "$out/no_such_netlist.json" fail "cannot read"

if [ "$failures" -ne 0 ]; then
  echo "test_sync_check: $failures failure(s)"
  exit 1
fi
echo "test_sync_check: all passed"
