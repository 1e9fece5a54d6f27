#!/bin/sh
# usage: tb/run.sh [test ...], from anywhere in the checkout
set -eu
cd "$(dirname "$0")/.."

build=build/tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tests=${*:-workload backpressure late_refill directed reset_core reset_reg reset_both axil bist shift powerup_refill scan_load}
mkdir -p $build

# the kit's cell models read their pins through delayed_* nets that only their
# specify blocks drive, and Verilator drops those blocks, so the build uses a
# copy with the blocks removed and each delayed net tied to its pin
python3 - "$cells/sg13g2_stdcell.v" "$build/sg13g2_stdcell.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
def tie(match):
    body = match.group(0)
    pins = sorted(set(re.findall(r"\bdelayed_(\w+)", body)))
    assigns = "".join(f"  assign delayed_{pin} = {pin};\n" for pin in pins)
    return body.replace("endmodule", assigns + "endmodule")
text = re.sub(r"\bmodule\b.*?\bendmodule\b", tie, text, flags=re.S)
# The synchronizers chain two sg13g2_dfrbpq_1 on one clock. Verilator can evaluate the
# kit's primitive for both in one pass, so that a reset edge went through both stages at
# one clock edge once the design around them changed; the reset tests then saw the reset
# net one cycle early. The cell gets a model with non-blocking assignment here, with the
# function of the kit's model.
flop = """module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  assign Q = state;
endmodule"""
text, count = re.subn(r"\bmodule sg13g2_dfrbpq_1\b.*?\bendmodule\b", lambda match: flop, text, flags=re.S)
if count != 1:
    sys.exit("sg13g2_dfrbpq_1 not found once in the cell models")
open(sys.argv[2], "w").write(text)
PYTHON

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module tbd_tb -Mdir $build/obj -o tbd_tb \
    tb/tbd_tb.sv rtl/*.sv \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $build/sg13g2_stdcell.v $cells/sg13g2_udp.v > $build/build.log 2>&1; then
  grep -m 20 '%Error' $build/build.log || tail -20 $build/build.log
  echo "build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for test in $tests; do
  start=$(date +%s.%N)
  $build/obj/tbd_tb +test=$test +period_ns=8.695 > $build/$test.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' $build/$test.log | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $build/$test.log; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-16s %-5s %6.2f s\n' "$test" "$verdict" "$seconds"
  grep '^FIGURE ' $build/$test.log || true
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
