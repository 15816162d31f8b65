#!/usr/bin/env bash
set -euo pipefail
[ $# -ge 4 ] || {
  echo "usage: tb/netlist/convert.sh NETLIST_JSON TOP NEW_NAME OUTPUT_DIR [PORT:WIDTH...]" >&2
  exit 2
}

json=$1
top=$2
name=$3
out=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
[ -f "$json" ] || { echo "convert: $json not found" >&2; exit 1; }
mkdir -p "$out"
rm -f "$out/$name.v" "$out/drives.svh" "$out/tristate.il"

# The top is renamed, because the RTL top of the same name runs beside it. TRELLIS_IO goes
# back to the RTL's BB and OB, since Verilator cannot build Yosys's model of it. Internal
# names are dropped, since Verilator makes a class member of each and compiles for hours.
yosys -q -l "$out/convert.log" -p "
  read_json $json
  hierarchy -top $top
  techmap -map $here/io_map.v t:TRELLIS_IO
  opt_clean
  select -assert-none t:TRELLIS_IO
  tee -q -o $out/tristate.il dump t:BB t:\$_TBUF_
  techmap -map $here/lut_map.v t:LUT4
  techmap -autoproc -map +/ecp5/cells_sim.v t:CCU2C t:TRELLIS_FF t:TRELLIS_DPR16X4
  select -assert-none t:LUT4 t:CCU2C t:TRELLIS_FF t:TRELLIS_DPR16X4
  opt_expr
  rename -hide w:* t:\$* t:\$_TBUF_ %d
  opt_clean
  rename -enumerate
  rename $top $name
  tee -q -o $out/stat.txt stat
  write_verilog -noattr $out/$name.v
"

python3 "$here/drives.py" "$out/tristate.il" "$@" > "$out/drives.svh.new"
mv "$out/drives.svh.new" "$out/drives.svh"
