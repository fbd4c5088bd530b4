#!/bin/bash
# =============================================================================
# run.sh: the project's own checks on known-bad inputs
# =============================================================================

# Each check must fail, and name the planted fault, on an input broken on
# purpose. The build folder of the flow is given as the first argument.

set -u
build=${1:-build/prd}
work=build/checks
mkdir -p $work
passed=0
failed=0

expect_fail() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > $log 2>&1; then
    echo "FAIL  $name: the check passed a bad input"
    failed=$((failed + 1))
  elif grep -q "$pattern" $log; then
    echo "PASS  $name: failed as expected ($pattern)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: failed without naming $pattern"
    failed=$((failed + 1))
  fi
}

# ---- Technology set-up
rm -rf $work/tech_bad
cp -r build/tech $work/tech_bad
sed -i 's/^export PLACE_SETUP_MARGIN_PS *=.*/export PLACE_SETUP_MARGIN_PS = 90/' $work/tech_bad/tech.mk
echo "INVx2_ASAP7_75t_L" >> $work/tech_bad/clock_cells.txt
expect_fail check_tech "FAIL" $work/check_tech.log tclsh scripts/check_tech.tcl $work/tech_bad
rm -rf $work/tech_bad_wire
cp -r build/tech $work/tech_bad_wire
sed -i 's/^set_wire_rc -signal -h_resistance [^ ]*/set_wire_rc -signal -h_resistance 3.3e-02/' $work/tech_bad_wire/layer_rc.tcl
expect_fail check_tech_wire_rc "FAIL signal wire resistance" $work/check_tech_wire_rc.log \
  tclsh scripts/check_tech.tcl $work/tech_bad_wire

# The hold estimate's resistance: the set-up's own passes, a line without
# a number fails
scale=$(sed -n 's/^export SIGNAL_R_SCALE *= *//p' build/tech/tech.mk)
if TECH_DIR=build/tech SIGNAL_R_SCALE=$scale tclsh tests/checks/wire_rc.tcl > $work/wire_rc.log 2>&1; then
  echo "PASS  wire_rc: the set-up's own line gives the hold resistance"
  passed=$((passed + 1))
else
  echo "FAIL  wire_rc: the set-up's own line fails, see $work/wire_rc.log"
  failed=$((failed + 1))
fi
rm -rf $work/tech_bad_hold
cp -r build/tech $work/tech_bad_hold
sed -i 's/-v_capacitance [^ ]*/-v_capacitance/' $work/tech_bad_hold/layer_rc.tcl
expect_fail wire_rc_bad_line "no number for -v_capacitance" $work/wire_rc_bad.log \
  env TECH_DIR=$work/tech_bad_hold SIGNAL_R_SCALE=$scale tclsh tests/checks/wire_rc.tcl

# ---- Tree targets: run 017's report passes, a chain four deep fails
if python3 scripts/targets.py --only tree --tree-report tests/cases/targets/cts_tree_run017.txt > $work/tree_good.log 2>&1; then
  echo "PASS  tree_targets: run 017's tree report meets the tree targets"
  passed=$((passed + 1))
else
  echo "FAIL  tree_targets: run 017's tree report fails, see $work/tree_good.log"
  failed=$((failed + 1))
fi
expect_fail tree_delay_chain "TARGET tree_delay_chain 4 3 FAIL" $work/tree_chain.log \
  python3 scripts/targets.py --only tree --tree-report tests/cases/targets/cts_tree_chain4.txt

# ---- Endpoint split with path reach: the hand-written lists give one far
# optimistic path from the derotator into the correlator; a reach list that
# lacks an endpoint fails
cases=tests/cases/endpoint_delta
python3 scripts/endpoint_delta.py $cases/stage.txt $cases/signoff.txt --margin 10 --reach $cases/reach.txt \
  > $work/endpoint_delta.log 2>&1
if [ $? -eq 0 ] && grep -q "^1 of 3 endpoints optimistic" $work/endpoint_delta.log \
   && grep -Eq "g_lane\[1\]\.lane/derot -> g_lane\[1\]\.lane/corr +1 +1$" $work/endpoint_delta.log; then
  echo "PASS  endpoint_delta: one far optimistic path from the derotator into the correlator"
  passed=$((passed + 1))
else
  echo "FAIL  endpoint_delta: see $work/endpoint_delta.log"
  failed=$((failed + 1))
fi
expect_fail endpoint_delta_reach "the reach list lacks 1 endpoints" $work/endpoint_delta_short.log \
  python3 scripts/endpoint_delta.py $cases/stage.txt $cases/signoff.txt --margin 10 --reach $cases/reach_short.txt

# ---- ECO route violations by their nets: one of each kind in the
# hand-written report; a box line without its layer fails
cases=tests/cases/eco_violations
python3 scripts/eco_violations.py $cases/report.rpt $cases/freed.txt > $work/eco_violations.log 2>&1
if [ $? -eq 0 ] && grep -Eq "^  kept only +1$" $work/eco_violations.log \
   && grep -Eq "^  freed and kept +1$" $work/eco_violations.log \
   && grep -Eq "^  freed and fixed +1$" $work/eco_violations.log; then
  echo "PASS  eco_violations: each violation counted by its kind of sources"
  passed=$((passed + 1))
else
  echo "FAIL  eco_violations: see $work/eco_violations.log"
  failed=$((failed + 1))
fi
expect_fail eco_violations_bad "cannot read" $work/eco_violations_bad.log \
  python3 scripts/eco_violations.py $cases/report_bad.rpt $cases/freed.txt

# ---- Floorplan and scan targets
odb=$build/3_1_global_place.odb
[ -f $odb ] || odb=$build/2_floorplan.odb
GOOD_ODB=$odb BAD_ODB=$work/bad.odb openroad -exit -no_init tests/checks/bad_floorplan.tcl > $work/bad_floorplan.log 2>&1
expect_fail check_floorplan_orient "FAIL  macro_orient" $work/check_floorplan_orient.log \
  make --no-print-directory check-floorplan ODB=$work/bad.odb
expect_fail check_floorplan_gate "FAIL  clock_gate_test" $work/check_floorplan_gate.log \
  make --no-print-directory check-floorplan ODB=$work/bad.odb
expect_fail check_floorplan_utilization "FAIL  utilization" $work/check_floorplan_utilization.log \
  make --no-print-directory check-floorplan ODB=$work/bad.odb
expect_fail check_floorplan_die_area "FAIL  die_area" $work/check_floorplan_die_area.log \
  make --no-print-directory check-floorplan ODB=$work/bad.odb

# ---- Routed ECO: clock nets and pins, nets outside the set, kept wires
eco_check() {
  env BUILD_DIR=$PWD/$build ORFS_VARS=$PWD/$build/objects/vars.tcl SDC_FILE=$PWD/constraints/func.sdc \
    ECO_CHECK_ODB=$odb ECO_CHECK_CASE=$1 ECO_CHECK_LEVEL=${2:-2} openroad -exit -no_init -threads 1 tests/checks/eco_checks.tcl
}
if eco_check good > $work/eco_good.log 2>&1 && grep -q "^PASS  ECO checks" $work/eco_good.log; then
  echo "PASS  eco_checks: a changed flop's data net and pin are accepted"
  passed=$((passed + 1))
else
  echo "FAIL  eco_checks: the good case fails, see $work/eco_good.log"
  failed=$((failed + 1))
fi
# Wires over a changed cell: at level 2 (M2) the M2 net is freed; with the
# level set to 1 it is missed, which the case must report
if eco_check over_cell > $work/eco_over_cell.log 2>&1 && grep -q "^PASS  ECO checks" $work/eco_over_cell.log; then
  echo "PASS  eco_over_cell: the M2 net over a changed flop is freed, M4 and clock wires kept"
  passed=$((passed + 1))
else
  echo "FAIL  eco_over_cell: see $work/eco_over_cell.log"
  failed=$((failed + 1))
fi
expect_fail eco_over_cell_level "over_cell: freed ''" $work/eco_over_cell_level.log eco_check over_cell 1
expect_fail eco_clock_net "clock nets without wires before the ECO route" $work/eco_clock_net.log eco_check clock_net
expect_fail eco_outside_net "reach no changed or neighbouring cell" $work/eco_outside_net.log eco_check outside_net
expect_fail eco_clock_pin "on a clock net, which the ECO never unroutes" $work/eco_clock_pin.log eco_check clock_pin
expect_fail eco_outside_pin "outside the changed cells and their neighbours" $work/eco_outside_pin.log eco_check outside_pin
expect_fail eco_kept_wire "changed the wires of 1 nets that it had to keep" $work/eco_kept_wire.log eco_check kept_wire

# ---- Clock model removed before the tree
printf '%s\n' 'proc fail {message} {puts "ERROR: $message"; exit 1}' \
  'source flow/clock_model.tcl' 'check_no_clock_latency [lindex $argv 0]' > $work/check_latency.tcl
expect_fail clock_latency "holds a clock latency" $work/clock_latency.log \
  tclsh $work/check_latency.tcl tests/cases/clock_latency.sdc

# ---- Frozen RTL against changed RTL
# The formal run on the step fault searches six steps deep and takes over
# two minutes, so it is left to a run by hand. The lane fault is not seen
# at the ports, so only the formal run is expected to fail on it.
for fault in drop_step_enable drop_lane_enable; do
  rm -rf $work/rtl_$fault
  cp -r rtl $work/rtl_$fault
  sed -i -f tests/checks/$fault.sed $work/rtl_$fault/*.sv
  if diff -rq rtl $work/rtl_$fault > /dev/null; then
    echo "FAIL  $fault: the fault changes nothing in rtl/"
    failed=$((failed + 1))
  fi
done
expect_fail lockstep_step_enable "frozen 0x.*changed 0x" $work/lockstep_step_enable.log \
  bash scripts/lockstep.sh $work/rtl_drop_step_enable $work/lockstep_step_enable
expect_fail equiv_lane_enable "prd_lane .*not equivalent .*nco\." $work/equiv_lane_enable.log \
  env EQUIV_MODULES=prd_lane bash scripts/equiv_frozen.sh $work/rtl_drop_lane_enable $work/equiv_lane_enable

echo "own checks on bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
