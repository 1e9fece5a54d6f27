#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1

kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
if [ ! -f "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ]; then
  echo "FAIL: SRAM model not found under PDK_ROOT"
  exit 1
fi

# the kit model times its pins through a specify block, which Verilator ignores, so its functional branch is used
sram="-DFUNCTIONAL $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
banks="rtl/ring_buffer.sv rtl/bank_pair.sv rtl/sram_bank.sv rtl/bank_merge.sv"
lanes="rtl/lane_array.sv rtl/lane.sv rtl/llr_table.sv"
failed=0

run() {
  name=$1
  shift
  build="build/unit/$name"
  rm -rf "$build"
  if ! verilator --binary --timing -Wno-fatal -j 4 -Mdir "$build" -o "$name" "$@" > "build/unit/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see build/unit/$name.build.log"
    failed=1
    return
  fi
  "$build/$name" > "build/unit/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx PASS "build/unit/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see build/unit/$name.log"
    failed=1
  fi
}

mkdir -p build/unit
run ring_buffer_tb --top-module ring_buffer_tb tests/unit/ring_buffer_tb.sv $banks $sram
run lane_array_tb_8 --top-module lane_array_tb -GLANES=8 tests/unit/lane_array_tb.sv $lanes
run lane_array_tb_4 --top-module lane_array_tb -GLANES=4 tests/unit/lane_array_tb.sv $lanes
run mbist_tb --top-module mbist_tb tests/unit/mbist_tb.sv rtl/mbist.sv $banks $sram
run peak_detect_tb --top-module peak_detect_tb tests/unit/peak_detect_tb.sv rtl/peak_detect.sv

if [ $failed -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
