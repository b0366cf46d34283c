#!/bin/bash
# Proof that the arbiter's grant mutant changes no output

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/mutant_proof
mkdir -p "$work"

# Prove one invariant of pex_arbiter by induction from a start of zeros
prove() {
  name=$1
  checker=$2
  cat > "$work/$name.ys" <<YOSYS
read_slang -G NUM_STREAMS=4 --top pex_arbiter $root/rtl/pex_pkg.sv $root/tests/mutant_proof/icg_cut.sv \
  $root/rtl/pex_clock_gate.sv $root/rtl/pex_arbiter.sv $checker
hierarchy -top pex_arbiter
proc
flatten
select -assert-count 1 t:ICGx1_ASAP7_75t_R
cutpoint t:ICGx1_ASAP7_75t_R
delete t:\$check c:*grant_write_valid %d
select -assert-count 1 t:\$check
chformal -lower
clk2fflogic
opt -fast
sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 4
YOSYS
  echo "mutant_proof: proving $name"
  timeout 600 yosys -q -l "$work/$name.log" "$work/$name.ys" > /dev/null 2>&1
  result=$?
  if [ $result -eq 0 ] && grep -q 'Induction step proven: SUCCESS' "$work/$name.log"; then
    return 0
  fi
  if grep -q 'proof did fail' "$work/$name.log"; then
    return 1
  fi
  echo "mutant_proof: no verdict from $name (exit $result), see $work/$name.log"
  return 2
}

status=0

# grant_write implies grant_valid in every state reached, so wr_form with grant_valid stuck
# at 1 in grant_valid && grant_write (mutant 95 of run full2) equals the design's
prove grant_invariant "$root/tests/mutant_proof/grant_check.sv"
verdict=$?
if [ $verdict -eq 0 ]; then
  echo "mutant_proof: grant_write implies grant_valid, proven; mutant 95 changes no output"
else
  echo "mutant_proof: grant invariant NOT proven"
  status=1
fi

# The reversed invariant does not hold and must fail
prove grant_reversed "$root/tests/cases/grant_check_reversed.sv"
verdict=$?
if [ $verdict -eq 1 ]; then
  echo "mutant_proof: reversed invariant fails as expected"
else
  echo "mutant_proof: reversed invariant did not fail"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "mutant_proof: PASS"
else
  echo "mutant_proof: FAIL"
fi
exit $status
