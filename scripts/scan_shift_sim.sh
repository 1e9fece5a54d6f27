#!/usr/bin/env bash
# usage: [CHECKS_DIR=build/checks] scripts/scan_shift_sim.sh [--self-test] NETLIST.v|DATABASE.odb [CHAIN_LISTING]
set -u -o pipefail

cd "$(dirname "$0")/.."

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
source_file=${1:?netlist or database}
listing=${2:-build/flow/scan_chains.txt}
work=${CHECKS_DIR:-build/checks}/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
passed=0
failed=0

mkdir -p "$work"
for file in "$source_file" "$listing" "$liberty"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# netlist
netlist=$work/netlist.v
if [[ $source_file == *.odb ]]; then
  echo "write_verilog from $source_file"
  printf 'read_db %s\nwrite_verilog %s\n' "$source_file" "$netlist" > "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || {
    cat "$work/write_netlist.log"
    echo "0 passed, 1 failed"
    exit 1
  }
else
  cp "$source_file" "$netlist"
fi

# Combinational models come from the Liberty functions. Sequential cells and clock gates
# are left out there and taken from tests/scan, whose flops give Q a delay.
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

# bench data, and for the self-test the two broken netlists
bench_options=(--chains "$listing" --out "$work")
if [ $self_test = 1 ]; then
  bench_options+=(--netlist "$netlist")
fi
python3 tests/scan/chain_bench.py "${bench_options[@]}" || {
  echo "0 passed, 1 failed"
  exit 1
}

simulate() {
  local name=$1
  local design=$2
  echo "iverilog $name: $design"
  iverilog -g2012 -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/$name.vvp" \
    tests/scan/scan_shift_tb.sv "$design" "$work/cells.v" tests/scan/sg13g2_*.v \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/$name.compile.log" 2>&1 || {
    cat "$work/$name.compile.log"
    return 1
  }
  (cd "$work" && vvp -n "$name.vvp") > "$work/$name.log" 2>&1
}

# stitched netlist
start=$SECONDS
if simulate shift "$netlist"; then
  grep -E "^(CHECK .*FAIL|NOTE)" "$work/shift.log"
  passed=$((passed + $(grep -c "^CHECK .* PASS$" "$work/shift.log")))
  failed=$((failed + $(grep -c "^CHECK .* FAIL" "$work/shift.log")))
  if ! grep -q "^CHECK unload chain 15" "$work/shift.log"; then
    tail -n 20 "$work/shift.log"
    failed=$((failed + 1))
  fi
else
  failed=$((failed + 1))
fi
echo "simulation took $((SECONDS - start)) s"

# self-test: a cut chain must fail its flush, swapped flops the listing
if [ $self_test = 1 ]; then
  for broken in cut:flush swap:listing; do
    name=${broken%%:*}
    expect=${broken#*:}
    if simulate "$name" "$work/netlist_$name.v" && grep -q "^CHECK $expect chain [01] FAIL" "$work/$name.log"; then
      echo "self-test $name: $(grep -c "^CHECK .* FAIL" "$work/$name.log") checks fail, as expected"
      passed=$((passed + 1))
    else
      echo "self-test $name: the broken netlist was not caught"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
