#!/usr/bin/env bash
# usage: [CHECKS_DIR=build/checks] scripts/mbist_netlist_sim.sh [NETLIST.v|DATABASE.odb]
set -u -o pipefail

cd "$(dirname "$0")/.."

source_file=${1:-build/flow/synth.v}
work=${CHECKS_DIR:-build/checks}/bist
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
passed=0
failed=0

mkdir -p "$work"
if [ ! -f "$source_file" ]; then
  echo "missing $source_file"
  echo "0 passed, 1 failed"
  exit 1
fi

# netlist
netlist=$source_file
if [[ $source_file == *.odb ]]; then
  echo "write_verilog from $source_file"
  netlist=$work/netlist.v
  printf 'read_db %s\nwrite_verilog %s\n' "$source_file" "$netlist" > "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || {
    cat "$work/write_netlist.log"
    echo "0 passed, 1 failed"
    exit 1
  }
fi

# combinational cells from the Liberty functions, sequential cells from tests/scan
sequential=$(awk '/^ *cell *\(/ { name = $2 } /^ *(ff|latch) *\(/ { print name }' "$liberty" | tr -d '()"' | sort -u)
yosys -q -p "read_liberty -ignore_miss_func $liberty; delete $(echo $sequential); write_verilog -noattr $work/cells.v" \
  2>&1 | grep -v "did not match any module"

# all banks sound, then bank 9 with a stuck read bit
for name in sound faulty; do
  defines=(-DFUNCTIONAL)
  if [ $name = faulty ]; then
    defines+=(-DFAULTY_BANK)
  fi
  echo "iverilog ${defines[*]} mbist_tb on $netlist"
  if ! iverilog -g2012 "${defines[@]}" -s mbist_tb -o "$work/$name.vvp" \
      tests/bist/mbist_tb.sv "$netlist" "$work/cells.v" tests/scan/sg13g2_*.v \
      "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      > "$work/$name.compile.log" 2>&1; then
    cat "$work/$name.compile.log"
    failed=$((failed + 1))
    continue
  fi
  start=$SECONDS
  vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  grep -E "^(ID|BIST_STATUS)|FAIL" "$work/$name.log"
  echo "$name run took $((SECONDS - start)) s"
  if grep -q "^CHECK bank 15" "$work/$name.log"; then
    passed=$((passed + $(grep -c "^CHECK .* PASS$" "$work/$name.log")))
    failed=$((failed + $(grep -c "^CHECK .* FAIL$" "$work/$name.log")))
  else
    tail -n 20 "$work/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
