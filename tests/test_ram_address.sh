#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
cases=tests/cases/ram_address
out=build/ram-address-test
rm -rf "$out"
mkdir -p "$out"
failures=0
models="$(yosys-config --datdir)/ecp5"

# NETLISTS
yosys -q -l "$out/yosys.log" -p "
  read_slang $cases/shallow_rams.sv --top shallow_rams
  synth_ecp5 -top shallow_rams -json $out/before.json
" || { echo "test_ram_address: FAIL: synthesis"; exit 1; }
rams=$(grep -c '"type": "TRELLIS_DPR16X4"' "$out/before.json")
[ "$rams" -ge 3 ] || { echo "test_ram_address: FAIL: $rams distributed RAMs, expected 3 or more"; exit 1; }

cp "$out/before.json" "$out/after.json"
python3 flow/ram_address.py "$out/after.json" | tee "$out/ram_address.log"
grep -q "^ram_address: $rams distributed RAMs" "$out/ram_address.log" || {
  echo "test_ram_address: FAIL: not every distributed RAM was changed"
  failures=$((failures + 1))
}

yosys -q -p "read_json $out/before.json; rename shallow_rams shallow_rams_before; write_verilog -noattr $out/before.v" \
  || { echo "test_ram_address: FAIL: netlist not written"; exit 1; }

# A bad netlist ties the read side only, so words move between writes and reads.
python3 - "$out/before.json" "$out/bad.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for module in design["modules"].values():
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_DPR16X4":
            read = cell["connections"]["RAD"]
            cell["connections"]["RAD"] = [read[0] if bit in ("0", "1") else bit for bit in read]
json.dump(design, open(sys.argv[2], "w"))
PY

compare() {
  local name=$1 after=$2 want=$3
  yosys -q -p "read_json $after; rename shallow_rams shallow_rams_after; write_verilog -noattr $out/$name.v" \
    || { echo "test_ram_address: FAIL: $name: netlist not written"; failures=$((failures + 1)); return; }
  iverilog -g2012 -o "$out/$name.vvp" "$out/before.v" "$out/$name.v" "$cases/tb_shallow_rams.sv" \
    -DNO_INCLUDES -I "$models" "$models/cells_sim.v" \
    > "$out/$name.iverilog.log" 2>&1 \
    || { echo "test_ram_address: FAIL: $name: iverilog"; head -20 "$out/$name.iverilog.log"; failures=$((failures + 1)); return; }
  vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  if grep -q "^tb_shallow_rams: $want" "$out/$name.log"; then
    echo "test_ram_address: ok: $name gives $want"
  else
    echo "test_ram_address: FAIL: $name should give $want"
    sed 's/^/    /' "$out/$name.log"
    failures=$((failures + 1))
  fi
}

compare changed "$out/after.json" PASS
compare bad "$out/bad.json" FAIL

if [ "$failures" -ne 0 ]; then
  echo "test_ram_address: FAIL: $failures"
  exit 1
fi
echo "test_ram_address: PASS"
