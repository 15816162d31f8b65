#!/bin/bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
unit=$repo/tb/unit
build=${UNIT_BUILD:-$repo/build/unit-tests}
work=$build/mutate
lib=$build/model/libnfmodel.a
hooked=$build/fwlb/fwlb_hooked.o
verilate="verilator --cc --exe --build -j 2 -O2 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style"

make -s -C "$unit" BUILD="$build" "$lib" "$hooked" || exit 1

# MUTANT BUILDS
# Each mutant is a copy of the unit's folder with one sed expression applied. A mutant is
# caught when its run fails with a line that matches the pattern, so a failure of some other
# check is not taken for a catch.
copy_and_mutate() {  # name folder file expression
  local dir=$work/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$repo/rtl/$2"/*.sv "$dir/"
  sed -i "$4" "$dir/$3"
  if cmp -s "$dir/$3" "$repo/rtl/$2/$3"; then echo "MUTATION $1 did not apply"; return 1; fi
}

judge() {  # name pattern status
  local dir=$work/$1
  if [ "$3" = 0 ]; then echo "MUTATION $1 NOT CAUGHT"; return 1; fi
  if ! grep -q "$2" "$dir/run.log"; then echo "MUTATION $1 failed without a matching check"; return 1; fi
  echo "mutation $1 caught: $(grep -m1 "$2" "$dir/run.log")"
}

run_fwlb() {  # name expression file
  copy_and_mutate "$1" fwlb "$3" "$2" || return 1
  local dir=$work/$1
  $verilate --Mdir "$dir/obj" --top-module nf_fwlb \
    "$repo/rtl/common/nf_pkg.sv" "$repo/rtl/conn/nf_conn_pkg.sv" "$dir/nf_fwlb_pkg.sv" \
    "$dir/nf_fwlb_recent.sv" "$dir/nf_fwlb_tcp.sv" "$dir/nf_fwlb_tables.sv" "$dir/nf_fwlb.sv" \
    "$unit/fwlb/fwlb_tb.cpp" -CFLAGS "-std=c++17 -O2 -I$repo/model/ref -I$unit/fwlb" \
    -LDFLAGS "$hooked $lib" -o tb > "$dir/build.log" 2>&1 || { echo "MUTATION $1 build failed"; return 1; }
  timeout 900 "$dir/obj/tb" "${FWLB_BATCHES:-40}" > "$dir/run.log" 2>&1
  judge "$1" "FAIL" $?
}

run_l2() {  # name expression
  copy_and_mutate "$1" l2 nf_l2.sv "$2" || return 1
  local dir=$work/$1
  $verilate --Mdir "$dir/obj" --top-module nf_l2 \
    "$repo/rtl/common/nf_pkg.sv" "$dir/nf_l2.sv" "$unit/l2/l2_tb.cpp" \
    -CFLAGS "-std=c++17 -O2 -I$repo/model/ref" -LDFLAGS "$lib" -o tb > "$dir/build.log" 2>&1 ||
    { echo "MUTATION $1 build failed"; return 1; }
  timeout 600 "$dir/obj/tb" 20000 > "$dir/run.log" 2>&1
  judge "$1" "FAIL" $?
}

# Dispatcher mutants must be caught by a record check, not by the parser phases.
run_dispatch() {  # name expression
  copy_and_mutate "$1" dispatch nf_dispatcher.sv "$2" || return 1
  local dir=$work/$1
  $verilate --Mdir "$dir/obj" --top-module tb_parse \
    -CFLAGS "-std=c++17 -O2 -I$repo/model/ref" -LDFLAGS "$lib" \
    "$repo/rtl/common/nf_pkg.sv" "$repo/rtl/conn/nf_conn_pkg.sv" "$repo/rtl/parser/nf_parser.sv" \
    "$dir/nf_dispatcher.sv" "$dir/nf_path_tables.sv" "$unit/parse/tb_parse.sv" "$unit/parse/parse_tb.cpp" \
    > "$dir/build.log" 2>&1 || { echo "MUTATION $1 build failed"; return 1; }
  timeout 600 "$dir/obj/Vtb_parse" --frames 4000 --seed 21 > "$dir/run.log" 2>&1
  judge "$1" "^ERROR .*: record " $?
}

# MUTANTS
status=0
run_fwlb oldest_place 's/for (int p = PLACES - 1; p >= 0; p--) begin/for (int p = 0; p < PLACES; p++) begin/' nf_fwlb_recent.sv || status=1
run_fwlb fourteen_places 's/localparam int PLACES = 15;/localparam int PLACES = 14;/' nf_fwlb_recent.sv || status=1
run_fwlb expiry_ignored 's/now_hit       = place.word1_low\[20\] \&\& !tick_expired(place.word1_low\[15:0\], in_desc.arrival);/now_hit       = place.word1_low[20];/' nf_fwlb.sv || status=1
run_fwlb wrr_cursor_first 's/if (upper_any != .0) begin/if (1'"'"'b0) begin/' nf_fwlb_tables.sv || status=1
run_fwlb cursor_group_included 's/groups_above = 8.(8.hFE << position\[5:3\]);/groups_above = 8'"'"'(8'"'"'hFF << position[5:3]);/' nf_fwlb_tables.sv || status=1
run_fwlb written_ignored 's/segment\[p\]    <= !differ_identity\[p\]\[21\] \&\& written\[p\];/segment[p]    <= !differ_identity[p][21];/' nf_fwlb_recent.sv || status=1
run_fwlb pure_syn_loose 's/pure_syn  <= (in_tcp.flags \& 8.h17) == 8.h02;/pure_syn  <= in_tcp.flags[1];/' nf_fwlb.sv || status=1
run_fwlb seq_after_equal 's/return differ \&\& 32.(x - y) < 32.h8000_0000;/return 32'"'"'(x - y) < 32'"'"'h8000_0000;/' nf_fwlb_pkg.sv || status=1
run_fwlb initiator_swapped 's/assign ack_is_initiator_end = initiator ? ack_is_end_b : ack_is_end_a;/assign ack_is_initiator_end = initiator ? ack_is_end_a : ack_is_end_b;/' nf_fwlb_tcp.sv || status=1
run_fwlb accept_after_push 's/assign rec_in_ready = step == IDLE \&\& !tables_busy \&\&/assign rec_in_ready = step == IDLE \&\& !tables_busy \&\& !push \&\&/' nf_fwlb.sv || status=1
run_l2 pointer_not_moved 's/update_set.pointer = choice\[1:0\] + 2.d1;/update_set.pointer = choice[1:0];/' || status=1
run_l2 static_leak 's/new_static = host_update \&\& host_data\[3\];/new_static = host_data[3];/' || status=1
run_l2 filter_any_side 's/((found\[0\] && row.way\[0\].side == in_side)/((found[0])/' || status=1
run_l2 source_compared_late 's/RECORD_FILTER: compare_mac <= in_meta.src_mac;/RECORD_FOUND: compare_mac <= in_meta.src_mac;/' || status=1
run_l2 host_index_from_record 's/if (state == IDLE) host_index <= set_of(host_data\[0\], {mac_high, mac_low});/if (state == IDLE) host_index <= set_of(host_data[0], in_meta.src_mac);/' || status=1
run_dispatch highest_server 's/for (int r = 7; r >= 0; r--) if (hits\[r\]) copy = 3.(r);/for (int r = 0; r < 8; r++) if (hits[r]) copy = 3'"'"'(r);/' || status=1
run_dispatch server_order_ignored 's/if (b.direct \&\& (!a.direct || b.direct_index < a.direct_index)) begin/if (b.direct) begin/' || status=1
exit $status
