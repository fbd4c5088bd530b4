#!/bin/bash
# =============================================================================
# run_gate.sh: gate-level checks on a netlist and on planted faults
# =============================================================================

# The netlist is the first argument. Both checks must pass it, and each must
# fail on the copies of it that tests/cases/gate_faults.tcl breaks. The four
# simulations run side by side, one thread each.

set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/prd/6_final.v}
work=build/gate
mkdir -p $work
passed=0
failed=0

[ -f "$netlist" ] || { echo "FAIL  no netlist $netlist"; exit 1; }

# ---- Planted faults
NETLIST=$netlist FAULT_DIR=$work/faults openroad -exit -no_init -threads 1 \
  tests/cases/gate_faults.tcl > $work/faults.log 2>&1 \
  || { tail -20 $work/faults.log; echo "FAIL  planting faults, see $work/faults.log"; exit 1; }
grep -E '^(scan_link|gate_se|irq_x):' $work/faults.log

# ---- Runs
start=$SECONDS
bash scripts/scan_shift.sh $netlist $work/scan > $work/scan.log 2>&1 &
bash scripts/xprop.sh $netlist $work/xprop > $work/xprop.log 2>&1 &
bash scripts/scan_shift.sh $work/faults/gate_se.v $work/scan_gate_se > $work/scan_gate_se.log 2>&1 &
bash scripts/xprop.sh $work/faults/irq_x.v $work/xprop_irq_x > $work/xprop_irq_x.log 2>&1 &
wait
bash scripts/scan_shift.sh $work/faults/scan_link.v $work/scan_link > $work/scan_link.log 2>&1
echo "runs took $((SECONDS - start)) s"

# ---- Verdicts
expect_pass() {
  local name=$1 verdict=$2 log=$3
  if grep -q "^$verdict PASS" $log; then
    echo "PASS  $name: passed the netlist"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: failed the netlist, see $log"
    grep -E "FAIL|[1-9][0-9]* judged$|mismatches$" $log | grep -v " 0 mismatches" | head -8 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

expect_fail() {
  local name=$1 pattern=$2 log=$3
  if grep -q "PASS$" $log || ! grep -q "FAIL" $log; then
    echo "FAIL  $name: the check passed a bad input, see $log"
    failed=$((failed + 1))
  elif grep -qE -- "$pattern" $log; then
    echo "PASS  $name: failed as expected ($pattern)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: failed without naming $pattern, see $log"
    failed=$((failed + 1))
  fi
}

expect_pass scan_shift          SCAN  $work/scan.log
expect_pass xprop               XPROP $work/xprop.log
expect_fail scan_shift_link     "off chain: scan flop" $work/scan_link.log
expect_fail scan_shift_gate_se  "scan_out x" $work/scan_gate_se.log
expect_fail xprop_irq_x         "^irq +[1-9][0-9]* judged" $work/xprop_irq_x.log

echo "gate-level checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
