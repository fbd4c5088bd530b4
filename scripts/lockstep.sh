#!/bin/bash
# =============================================================================
# lockstep.sh: frozen and changed RTL on every bench case
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

new=${1:-rtl}
work=${2:-build/lockstep}
commit=${LOCKSTEP_COMMIT:-b32d792}
jobs=${LOCKSTEP_JOBS:-2}

fail() {
  echo "LOCKSTEP FAIL  $1"
  exit 1
}

for tool in verilator make git python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -d "$new" ] || fail "no RTL folder $new"
ls $new/*.sv > /dev/null 2>&1 || fail "no SystemVerilog in $new"

rm -rf $work
mkdir -p $work
bash scripts/frozen_rtl.sh $work/frozen $commit > $work/frozen.log 2>&1 || fail "frozen RTL, see $work/frozen.log"

# ---- Build
# Packages first, as Verilator resolves an import only after its package.
sources=$(ls $new/*_pkg.sv $work/frozen/*_pkg.sv; ls $new/*.sv $work/frozen/*.sv | grep -v '_pkg\.sv$')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --cc --main --exe --top-module lockstep_tb --Mdir $work/obj -o lockstep \
  tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv $sources tb/prd_tb.sv tb/lockstep_tb.sv \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; fail "verilator, see $work/build.log"; }
make -s -C $work/obj -f Vlockstep_tb.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 > $work/compile.log 2>&1 \
  || { tail -20 $work/compile.log; fail "compile, see $work/compile.log"; }

# ---- Runs
# Every bench run twice: from the all-zero state that the bench uses,
# compared from time zero, and from a random state, compared after the
# first reset of each domain.
runs=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))") \
  || fail "no bench runs in design.json"
[ -n "$runs" ] || fail "no bench runs in design.json"

run_one() {
  local init=$1 plusargs=$2
  local name=$(echo $plusargs | sed 's/+case=\([a-z_]*\).*/\1/')_$init
  local extra="+verilator+rand+reset+0"
  if [ $init = random ]; then
    extra="+verilator+rand+reset+2 +verilator+seed+$(echo $plusargs | sed 's/.*+seed=\([0-9]*\).*/\1/') +after_reset"
  fi
  timeout 600 $work/obj/lockstep $plusargs +period_ns=1 $extra > $work/$name.log 2>&1
  local status=$?
  if grep -q '^LOCKSTEP PASS' $work/$name.log && grep -q '^BENCH PASS' $work/$name.log && [ $status -eq 0 ]; then
    echo "PASS  $name: $(grep '^LOCKSTEP PASS' $work/$name.log | sed 's/.*, //')"
  elif grep -q '^LOCKSTEP MISMATCH' $work/$name.log; then
    echo "FAIL  $name: $(awk '/^LOCKSTEP MISMATCH/ {found = 1} found && /^(LOCKSTEP MISMATCH|  )/' $work/$name.log \
      | sed 's/^LOCKSTEP MISMATCH //' | tr -s ' ' | paste -sd ';')"
  elif grep -q '^BENCH FAIL' $work/$name.log; then
    echo "FAIL  $name: outputs agreed, but the bench failed: $(grep -m1 '^ERROR' $work/$name.log | cut -c1-160)"
  else
    echo "FAIL  $name: no verdict, exit $status, see $work/$name.log"
  fi
}
export -f run_one
export work

for init in zero random; do
  echo "$runs" | sed "s/^/$init\t/"
done | xargs -P $jobs -d '\n' -I{} bash -c 'run_one $(echo "{}" | cut -f1) "$(echo "{}" | cut -f2)"' \
  | sort -k2 > $work/results.txt

cat $work/results.txt
passed=$(grep -c '^PASS' $work/results.txt)
failed=$(grep -c '^FAIL' $work/results.txt)
echo "lockstep with $commit: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
