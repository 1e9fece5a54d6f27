#!/usr/bin/env bash
# Equivalence proof for the surviving mutant of the window check in rtl/spoke_ctrl.sv.
#
# The sign-off mutant draw (seed 0, draw "all", number 27) inverts bit 0 of the constant
# 4'(b) in '4'(b) < pending_theta[3:0]' of the window check, for bank b = 0 (the mutated
# netlist compares 1'h1 < pending_theta[3:0] in the unrolled bank-0 term). The command's own
# proof ended undecided at its time limit, so it counts the mutant as a survivor.
#
# This script cuts the window check (the always_comb block after the comment "window check
# against the bank tags") out of the RTL as it stands, writes it twice, once as written and
# once with the mutant, and proves with a SAT solver that window_check is the same for every
# pending_theta, tag_valid and tag_azimuths. The block is purely combinational and
# window_check is its only output, so equal outputs for all inputs mean that no bench can
# catch the mutant. It proves nothing about any other mutant.
#
#   tests/formal/window_mutant.sh              proves the drawn mutant (bank 0): must pass
#   tests/formal/window_mutant.sh --self-test  also applies the same change at bank 9, which
#                                              changes window_check for pending_theta[3:0] = 9,
#                                              and requires the proof to fail there
set -u -o pipefail
cd "$(dirname "$0")/../.."

build=build/formal/window_mutant
rm -rf "$build"
mkdir -p "$build"

block=$(awk '
  /\/\/ window check against the bank tags/ { found = 1; next }
  found && /^  always_comb begin/ { inside = 1 }
  inside { print }
  inside && /^  end$/ { exit }
' rtl/spoke_ctrl.sv)
if [ -z "$block" ] || ! grep -q 'window_check = 1'"'"'b0;' <<< "$block"; then
  echo "FAIL: window check block not found in rtl/spoke_ctrl.sv"
  exit 1
fi
target="expected = (4'(b) < pending_theta[3:0])"
if [ "$(grep -cF "$target" <<< "$block")" -ne 1 ]; then
  echo "FAIL: the mutated compare \"$target\" is not found once in the window check"
  exit 1
fi

# one module with the block as written (or with the constant of bank K changed)
write_module() {
  local name=$1 bank=$2
  local body=$block
  if [ "$bank" != none ]; then
    body=${body//"$target"/"expected = ((4'(b) ^ 4'(b == $bank)) < pending_theta[3:0])"}
  fi
  cat <<MODULE
module $name (
  input  logic [11:0]  pending_theta,
  input  logic [15:0]  tag_valid,
  input  logic [191:0] tag_azimuths,
  output logic         window_check
);
$body
endmodule
MODULE
}

# prove: 0 when the two modules agree for every input, 1 when a counterexample exists
prove() {
  local bank=$1 log=$build/prove_bank$1.log
  {
    write_module window_original none
    write_module window_mutant "$bank"
    cat <<'MITER'
module window_miter (
  input  logic [11:0]  pending_theta,
  input  logic [15:0]  tag_valid,
  input  logic [191:0] tag_azimuths,
  output logic         differ
);
  logic original, mutant;
  window_original a (.pending_theta, .tag_valid, .tag_azimuths, .window_check(original));
  window_mutant   b (.pending_theta, .tag_valid, .tag_azimuths, .window_check(mutant));
  assign differ = original != mutant;
endmodule
MITER
  } > "$build/window_bank$bank.sv"
  yosys -q -l "$log" -p "read_slang $build/window_bank$bank.sv --top window_miter; proc; flatten; opt; sat -prove differ 0 -show-inputs -verify" > /dev/null 2>&1
  local status=$?
  if grep -q 'SAT proof finished - no model found: SUCCESS' "$log" && [ $status -eq 0 ]; then
    return 0
  fi
  if grep -q 'SAT proof finished - model found: FAIL' "$log"; then
    return 1
  fi
  echo "FAIL: the proof for bank $bank did not end, see $log"
  exit 1
}

if prove 0; then
  echo "PASS: the mutant at bank 0 leaves window_check unchanged for every input ($build/prove_bank0.log)"
else
  echo "FAIL: the mutant at bank 0 changes window_check, see $build/prove_bank0.log"
  exit 1
fi

if [ "${1:-}" = --self-test ]; then
  if prove 9; then
    echo "FAIL: self-test: the change at bank 9 was proved harmless, which it is not"
    exit 1
  fi
  echo "PASS: self-test: the change at bank 9 is found to change window_check ($build/prove_bank9.log)"
fi
