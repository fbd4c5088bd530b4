#!/bin/bash
# =============================================================================
# equiv_frozen.sh: changed RTL against the frozen RTL, by module
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

new=${1:-rtl}
work=${2:-build/equiv}
commit=${EQUIV_COMMIT:-b32d792}
modules=${EQUIV_MODULES:-prd_ingress prd_lane prd_egress prd_track prd_rank prd_dmrs_gen prd_regs prd_cdc prd}
seconds=${EQUIV_SECONDS:-1200}
steps=${EQUIV_STEPS:-24}
memory_gb=${EQUIV_MEMORY_GB:-6}

fail() {
  echo "EQUIV FAIL  $1"
  exit 1
}

for tool in yosys git timeout prlimit; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -d "$new" ] || fail "no RTL folder $new"
ls $new/*.sv > /dev/null 2>&1 || fail "no SystemVerilog in $new"
new=$(cd $new && pwd)

mkdir -p $work
bash scripts/frozen_rtl.sh $work/frozen $commit > $work/frozen.log 2>&1 || fail "frozen RTL, see $work/frozen.log"

# ---- One yosys run per module
proved=0
different=0
undecided=0
echo "RTL $new against $commit"
for module in $modules; do
  run=$work/$module
  rm -rf $run
  mkdir -p $run
  start=$SECONDS
  EQUIV_MODULE=$module EQUIV_FROZEN=$work/frozen EQUIV_NEW=$new EQUIV_WORK=$run EQUIV_STEPS=$steps \
    timeout $seconds prlimit --as=$((memory_gb << 30)) \
    yosys -q -l $run/yosys.log -c scripts/equiv_frozen.tcl > $run/verdict.log 2>&1
  status=$?
  elapsed=$((SECONDS - start))
  line=$(grep "^EQUIV $module " $run/verdict.log | tail -1)
  if [ $status -eq 124 ]; then
    result=undecided
    detail="time-out after $seconds s"
  elif [ -z "$line" ] && grep -q 'uncaught exception' $run/yosys.log; then
    result=undecided
    detail="yosys stopped with an exception, most likely at the $memory_gb GB limit, see $run/yosys.log"
  elif [ -z "$line" ]; then
    result=undecided
    detail="no verdict, yosys exit $status, see $run/yosys.log"
  else
    result=$(echo "$line" | awk '{print $3}')
    detail=$(echo "$line" | cut -d' ' -f4-)
  fi
  case $result in
    proved)         proved=$((proved + 1)) ;;
    not_equivalent) different=$((different + 1)); result="not equivalent" ;;
    *)              undecided=$((undecided + 1)); result=undecided ;;
  esac
  printf "%-14s %-15s %5d s  %s\n" $module "$result" $elapsed "$detail"
done

echo "equivalence with $commit: $proved proved, $different not equivalent, $undecided undecided"
[ $different -eq 0 ] && [ $undecided -eq 0 ]
