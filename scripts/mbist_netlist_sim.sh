#!/usr/bin/env bash
# usage: [CHECKS_DIR=build/checks] scripts/mbist_netlist_sim.sh [--self-test] [NETLIST.v|DATABASE.odb]
set -u -o pipefail

cd "$(dirname "$0")/.."

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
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

# all banks sound, then bank 9 with a stuck read bit
runs=(sound faulty)
if [ $self_test = 1 ]; then
  runs+=(unexpected)
fi
for name in "${runs[@]}"; do
  defines=(-DFUNCTIONAL)
  if [ $name = faulty ]; then
    defines+=(-DFAULTY_BANK)
  elif [ $name = unexpected ]; then
    defines+=(-DFAULTY_BANK -DEXPECT_SOUND)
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
  if [ $name = unexpected ]; then
    # self-test: the faulty bank judged as sound must fail bank 9 and nothing else
    misses=$(grep "^CHECK .* FAIL$" "$work/$name.log")
    if grep -q "^CHECK bank 15" "$work/$name.log" && [ "$(echo "$misses" | grep -c .)" -eq 1 ] \
        && echo "$misses" | grep -q "^CHECK bank 9 "; then
      echo "self-test unexpected: bank 9 alone fails against the sound result, as expected"
      passed=$((passed + 1))
    else
      echo "self-test unexpected: the faulty bank was not caught"
      failed=$((failed + 1))
    fi
  elif grep -q "^CHECK bank 15" "$work/$name.log"; then
    passed=$((passed + $(grep -c "^CHECK .* PASS$" "$work/$name.log")))
    failed=$((failed + $(grep -c "^CHECK .* FAIL$" "$work/$name.log")))
  else
    tail -n 20 "$work/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
