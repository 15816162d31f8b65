#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
cases=tests/cases/flow
out=build/flow-test
rm -rf "$out"
mkdir -p "$out"
failures=0

fail() {
  echo "test_flow: FAIL: $*"
  failures=$((failures + 1))
}

# A case is a copy of a good seed with one edit, made by a Python statement on report
# (the parsed report.json, or None to delete it) and log (the lines of nextpnr.log).
make_seed() {
  local name=$1 edit=$2
  mkdir -p "$out/$name"
  python3 - "$cases/seed_good" "$out/$name" "$edit" <<'PY'
import json, sys
source, target, edit = sys.argv[1:]
report = json.load(open(f"{source}/report.json"))
log = open(f"{source}/nextpnr.log").read().splitlines()
exec(edit)
if report is not None:
    json.dump(report, open(f"{target}/report.json", "w"), indent=1)
open(f"{target}/nextpnr.log", "w").write("\n".join(log) + "\n")
PY
}

expect() {
  local name=$1 want=$2 message=$3
  shift 3
  python3 flow/report.py "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$want" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^report: PASS' "$out/$name.log"; then
      echo "test_flow: ok: $name passes"
      return
    fi
    fail "$name should pass"
  elif [ "$status" -ne 1 ]; then
    fail "$name: exit status $status, expected 1"
  elif ! grep -qF -- "$message" "$out/$name.log"; then
    fail "$name: message '$message' not reported"
  else
    echo "test_flow: ok: $name fails as expected"
    return
  fi
  sed 's/^/    /' "$out/$name.log"
}

# PLACE AND ROUTE REPORTS
make_seed good "pass"
expect good pass "" pnr "$out/good"

make_seed slow_crossing "
for path in report['critical_paths']:
    if path['from'] == 'posedge core_clk' and path['to'] == 'posedge sram_clk':
        path['path'][-1]['delay'] += 8.0"
expect slow_crossing fail "crossing posedge core_clk -> posedge sram_clk takes" pnr "$out/slow_crossing"

make_seed unlisted_crossing "
report['critical_paths'].append({'from': 'posedge sram_clk', 'to': 'posedge tx_clk',
                                 'path': [{'type': 'clk-to-q', 'delay': 0.4}]})"
expect unlisted_crossing fail "crossing posedge sram_clk -> posedge tx_clk is not in the crossing list" \
  pnr "$out/unlisted_crossing"

make_seed missing_crossing "
report['critical_paths'] = [p for p in report['critical_paths'] if p['to'] != 'posedge usb_clk']"
expect missing_crossing fail "no crossing core_clk -> usb_clk in the report" pnr "$out/missing_crossing"

# nextpnr names a promoted clock after its global buffer net, and an input clock after its pad.
make_seed global_names "
renamed = {}
for name, entry in report['fmax'].items():
    renamed['\$glbnet\$' + name + ('\$TRELLIS_IO_IN' if name == 'usb_clk' else '')] = entry
report['fmax'] = renamed
for path in report['critical_paths']:
    for end in ('from', 'to'):
        edge, clock = path[end].split(' ', 1)
        path[end] = edge + ' \$glbnet\$' + clock"
expect global_names pass "" pnr "$out/global_names"

make_seed unknown_clock "report['fmax']['\$glbnet\$core_clk2'] = dict(report['fmax']['core_clk'])"
expect unknown_clock fail "clock \$glbnet\$core_clk2 is not in the clock list" pnr "$out/unknown_clock"

make_seed missing_clock "del report['fmax']['wd_clk']"
expect missing_clock fail "no clock matching wd_clk" pnr "$out/missing_clock"

make_seed default_target "report['fmax']['sram_clk']['constraint'] = 12.0"
expect default_target fail "clock sram_clk constrained to 12 MHz, expected 133.333 MHz" pnr "$out/default_target"

make_seed slow_clock "report['fmax']['core_clk']['achieved'] = 97.5"
expect slow_clock fail "clock core_clk reaches 97.50 MHz against 100.00 MHz" pnr "$out/slow_clock"

make_seed hold "log.append('Info: 3 Hold/min time violations (showing 10 worst paths):')"
expect hold fail "3 hold violations" pnr "$out/hold"

make_seed no_utilization "del report['utilization']"
expect no_utilization fail "has no utilization section" pnr "$out/no_utilization"

make_seed no_timing_report "log = [l for l in log if 'Critical path report' not in l]"
expect no_timing_report fail "the log holds no timing report" pnr "$out/no_timing_report"

make_seed unreadable_delay "report['critical_paths'][-1]['path'][0]['delay'] = 'fast'"
expect unreadable_delay fail "cannot read the delays" pnr "$out/unreadable_delay"

# A seed that fails timing has a log and no JSON report.
make_seed timing_failed "
report = None
log = [l.replace('Info: Max frequency for clock \'core_clk\': 103.20 MHz (PASS',
                 'ERROR: Max frequency for clock \'core_clk\': 97.03 MHz (FAIL') for l in log]"
expect timing_failed fail "report.json missing, nextpnr stopped" pnr "$out/timing_failed"
if ! grep -q "core_clk .* 97.03 .*FAIL" "$out/timing_failed.log" || [ "$(grep -c 'no clock matching' "$out/timing_failed.log")" -ne 0 ]; then
  fail "timing_failed: the figures were not read from the log"
fi

mkdir -p "$out/bad_tables"
printf 'core_clk sram_clk 7.5 extra\n' > "$out/bad_tables/crossings.txt"
expect unparsed_crossings fail "expected 3 fields" pnr "$out/good" --crossings "$out/bad_tables/crossings.txt"
expect missing_clock_list fail "cannot read" pnr "$out/good" --clocks "$out/bad_tables/no_such_file.txt"

# SYNTHESIS AND PACKING REPORTS
expect synth_good pass "" synth "$cases/synth_stat.json" "$cases/synth_warnings.txt"
expect synth_wrong_top fail "no statistics for the top other_top" \
  synth "$cases/synth_stat.json" "$cases/synth_warnings.txt" --top other_top

# The I/O register check reads a netlist that the flow's own scripts synthesize and pack
# from a small design, one pad of each kind, so that it sees what nextpnr really writes.
io_case=tests/cases/flow/io_registers
io=$out/io
if ! { TMPDIR=/tmp flow/synth.sh "$io" io_top "$io_case/io_top.sv" &&
       flow/pack.sh "$io/io_top.json" "$io/pack" "$io_case/io_top.lpf"; } > "$io.log" 2>&1; then
  fail "the I/O register case did not synthesize and pack"
  sed 's/^/    /' "$io.log" | tail -20
fi
io_options=(--packed "$io/pack/packed.json" --lpf "$io_case/io_top.lpf" --io-registers "$io_case/io_registers.txt")

expect pack_good pass "" pack "$cases/pack_good/report.json" "$cases/pack_good/nextpnr.log" "${io_options[@]}"
grep -v "'core_clk'" "$cases/pack_good/nextpnr.log" > "$out/pack_unconstrained_input.log"
expect pack_unconstrained fail "clock core_clk is not constrained" \
  pack "$cases/pack_good/report.json" "$out/pack_unconstrained_input.log" "${io_options[@]}"
sed "s/'sram_clk' to 133.33/'sram_clk' to 12.00/" "$cases/pack_good/nextpnr.log" > "$out/pack_default_input.log"
expect pack_default fail "clock sram_clk constrained to 12 MHz, expected 133.333 MHz" \
  pack "$cases/pack_good/report.json" "$out/pack_default_input.log" "${io_options[@]}"
expect pack_missing fail "missing, packing did not finish" pack "$out/no_such_report.json" "$cases/seed_good/nextpnr.log" \
  "${io_options[@]}"

# I/O REGISTERS
io_pack=(pack "$io/pack/report.json" "$io/pack/nextpnr.log" --clocks "$io_case/clocks.txt")
expect io_good pass "" "${io_pack[@]}" "${io_options[@]}"

# A table that asks for an I/O register where the design has a fabric flip-flop (lamp_n).
sed 's/^lamp_n .*/lamp_n      -      ff      -       -/' "$io_case/io_registers.txt" > "$out/io_fabric.txt"
expect io_fabric fail "lamp_n: output register (ff) not in the I/O cell on 1 of 1 pins" \
  "${io_pack[@]}" "${io_options[@]}" --io-registers "$out/io_fabric.txt"
sed 's/^rx_data .*/rx_data     ff     -       -       SCLK_CENTERED/' "$io_case/io_registers.txt" > "$out/io_kind.txt"
expect io_kind fail "rx_data: input register (ff) not in the I/O cell on 1 of 1 pins (ddr found)" \
  "${io_pack[@]}" "${io_options[@]}" --io-registers "$out/io_kind.txt"

# Netlists edited as nextpnr would leave them: a register left in the fabric has no I/O
# logic at its pad, and a DELAYG whose numeric DEL_VALUE replaced its mode has 0 taps.
edit_packed() {
  local name=$1 edit=$2
  python3 - "$io/pack/packed.json" "$out/$name.json" "$edit" <<'PY'
import json, sys
source, target, edit = sys.argv[1:]
packed = json.load(open(source))
cells = next(iter(packed["modules"].values()))["cells"]
exec(edit)
json.dump(packed, open(target, "w"))
PY
}
edit_packed io_no_logic "
pad = next(c for c in cells.values() if c['type'] == 'TRELLIS_IO' and c['attributes']['LOC'] == 'R7')
site = pad['attributes']['BEL'].replace('PIO', 'IOLOGIC')
del cells[next(n for n, c in cells.items() if c['attributes'].get('BEL') == site)]"
expect io_no_logic fail "bus: input register (ff) not in the I/O cell on 1 of 2 pins" \
  "${io_pack[@]}" "${io_options[@]}" --packed "$out/io_no_logic.json"
edit_packed io_zero_taps "
for cell in cells.values():
    if cell['type'] == 'IOLOGIC' and int(cell['parameters'].get('DELAY.DEL_VALUE', '0'), 2) == 59:
        cell['parameters']['DELAY.DEL_VALUE'] = '0' * 32"
expect io_zero_taps fail "ready_n: input delay SCLK_ZEROHOLD missing on 1 of 1 pins (0 taps found)" \
  "${io_pack[@]}" "${io_options[@]}" --packed "$out/io_zero_taps.json"

# Every located port must have a row, and every row a port.
grep -v '^lamp_n' "$io_case/io_registers.txt" > "$out/io_unlisted.txt"
expect io_unlisted fail "lamp_n[0] at AH30 is not in" "${io_pack[@]}" "${io_options[@]}" --io-registers "$out/io_unlisted.txt"
{ cat "$io_case/io_registers.txt"; echo "spare  -  -  -  -"; } > "$out/io_extra_row.txt"
expect io_extra_row fail "spare of $out/io_extra_row.txt is not in" \
  "${io_pack[@]}" "${io_options[@]}" --io-registers "$out/io_extra_row.txt"
{ cat "$io_case/io_registers.txt"; echo "spare  ff  -  -"; } > "$out/io_short_row.txt"
expect io_short_row fail "expected 5 fields" "${io_pack[@]}" "${io_options[@]}" --io-registers "$out/io_short_row.txt"
expect io_missing fail "cannot read" "${io_pack[@]}" "${io_options[@]}" --packed "$out/no_such_packed.json"

# STAMPS
# A stamp must keep its date across a touch, change with an edit, and refuse a missing input.
mkdir -p "$out/stamp"
echo one > "$out/stamp/input.txt"
flow/stamp.sh "$out/stamp/inputs.sha256" "$out/stamp/input.txt"
touch -d '2000-01-01' "$out/stamp/inputs.sha256"
touch "$out/stamp/input.txt"
flow/stamp.sh "$out/stamp/inputs.sha256" "$out/stamp/input.txt"
if [ "$(stat -c %Y "$out/stamp/inputs.sha256")" -ne "$(date -d '2000-01-01' +%s)" ]; then
  fail "stamp changed after a touch"
else
  echo "test_flow: ok: stamp keeps its date after a touch"
fi
echo two > "$out/stamp/input.txt"
flow/stamp.sh "$out/stamp/inputs.sha256" "$out/stamp/input.txt"
if [ "$(stat -c %Y "$out/stamp/inputs.sha256")" -eq "$(date -d '2000-01-01' +%s)" ]; then
  fail "stamp kept its date after an edit"
else
  echo "test_flow: ok: stamp changes after an edit"
fi
if flow/stamp.sh "$out/stamp/inputs.sha256" "$out/stamp/no_such_file" 2> "$out/stamp/missing.log"; then
  fail "stamp accepted a missing input"
else
  echo "test_flow: ok: stamp refuses a missing input"
fi

# Flow settings: clock targets against flow/clocks.txt and the nextpnr device arguments.
if python3 scripts/check_flow_settings.py . > "$out/settings_good.log" 2>&1; then
  echo "test_flow: ok: flow settings pass"
else
  fail "flow settings: $(grep ERROR "$out/settings_good.log" | head -1)"
fi
mkdir -p "$out/settings_bad/flow" "$out/settings_bad/constraints"
cp flow/*.sh flow/clocks.txt "$out/settings_bad/flow/"
sed 's/\(FREQUENCY NET "core_clk" \)[0-9.]*/\150/' constraints/timing.lpf > "$out/settings_bad/constraints/timing.lpf"
if python3 scripts/check_flow_settings.py "$out/settings_bad" > "$out/settings_bad.log" 2>&1; then
  fail "flow settings accepted a halved core_clk target"
else
  echo "test_flow: ok: a halved core_clk target fails"
fi

# Known misses: a listed error passes, an unlisted one fails, and so does a listed miss that
# no longer happens.
printf 'report: ERROR: TRELLIS_COMB: 9 used, 8 available\n' > "$out/known_over.txt"
printf 'report: ERROR: DP16KD: 9 used, 8 available\n' > "$out/known_other.txt"
printf 'report: PASS\n' > "$out/known_clean.txt"
printf 'pack | TRELLIS_COMB: | over the device\n' > "$out/known_list.txt"
if python3 scripts/check_known.py pack 1 "$out/known_over.txt" "$out/known_list.txt" > "$out/known1.log" 2>&1; then
  echo "test_flow: ok: a listed miss passes"
else
  fail "a listed miss did not pass"
fi
if python3 scripts/check_known.py pack 1 "$out/known_other.txt" "$out/known_list.txt" > "$out/known2.log" 2>&1; then
  fail "an unlisted error passed"
else
  echo "test_flow: ok: an unlisted error fails"
fi
if python3 scripts/check_known.py pack 0 "$out/known_clean.txt" "$out/known_list.txt" > "$out/known3.log" 2>&1; then
  fail "a listed miss that no longer happens passed"
else
  echo "test_flow: ok: a listed miss that no longer happens fails"
fi

if [ "$failures" -ne 0 ]; then
  echo "test_flow: $failures failure(s)"
  exit 1
fi
echo "test_flow: all passed"
