#!/usr/bin/env bash
# usage: [CHECKS_DIR=build/checks] scripts/four_state_sim.sh [--self-test] [NETLIST.v|DATABASE.odb]
set -u -o pipefail

cd "$(dirname "$0")/.."

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
source_file=${1:-}
work=${CHECKS_DIR:-build/checks}/four_state
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
passed=0
failed=0

mkdir -p "$work"

# design: the RTL, or a netlist written from a database
if [ -z "$source_file" ]; then
  design=(rtl/*.sv)
  echo "design: RTL"
elif [[ $source_file == *.odb ]]; then
  echo "write_verilog from $source_file"
  printf 'read_db %s\nwrite_verilog %s\n' "$source_file" "$work/netlist.v" > "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || {
    cat "$work/write_netlist.log"
    echo "0 passed, 1 failed"
    exit 1
  }
  design=("$work/netlist.v")
elif [ -f "$source_file" ]; then
  design=("$source_file")
  echo "design: $source_file"
else
  echo "missing $source_file"
  echo "0 passed, 1 failed"
  exit 1
fi

# combinational cells from the Liberty functions, sequential cells from tests/scan
# Fill, decap and antenna cells have no function there and come out as empty modules
# with their signal pins only, which is all a netlist written without supplies needs.
rm -f "$work/cells.v"
sequential=$(awk '/^ *cell *\(/ { name = $2 } /^ *(ff|latch) *\(/ { print name }' "$liberty" | tr -d '()"' | sort -u)
yosys -q -p "read_liberty -ignore_miss_func $liberty; delete $(echo $sequential); write_verilog -noattr $work/cells.v" \
  2>&1 | grep -v "did not match any module"
if [ ! -s "$work/cells.v" ]; then
  echo "no cell models from $liberty"
  echo "0 passed, 1 failed"
  exit 1
fi

# a failed compile must not leave the previous run's image behind
echo "iverilog four_state_tb"
rm -f "$work/four_state.vvp"
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  tests/four_state/four_state_tb.sv "${design[@]}" "$work/cells.v" tests/scan/sg13g2_*.v \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  2>&1 | grep -v "sorry: constant selects" > "$work/compile.log"
compiled=${PIPESTATUS[0]}
if [ "$compiled" -ne 0 ] || [ ! -s "$work/four_state.vvp" ] || grep -q "error" "$work/compile.log"; then
  cat "$work/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

run() {
  local name=$1
  shift
  echo "vvp $name $*"
  vvp -n "$work/four_state.vvp" "$@" > "$work/$name.log" 2>&1
  grep -q "^CHECK after_reset scan_phase" "$work/$name.log"
}

if run reset; then
  grep "^CHECK .* FAIL" "$work/reset.log"
  passed=$((passed + $(grep -c "^CHECK .* PASS$" "$work/reset.log")))
  failed=$((failed + $(grep -c "^CHECK .* FAIL" "$work/reset.log")))
else
  tail -n 20 "$work/reset.log"
  failed=$((failed + 1))
fi

# self-test: a register reset released before its first edge leaves the AXI4-Lite side unknown
if [ $self_test = 1 ]; then
  if run early_release +early_reg_release && grep -q "^CHECK after_reset s_axil_.* FAIL" "$work/early_release.log"; then
    echo "self-test early_release: $(grep -c "^CHECK .* FAIL" "$work/early_release.log") checks fail, as expected"
    passed=$((passed + 1))
  else
    echo "self-test early_release: the early release was not caught"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
