#!/bin/bash
# =============================================================================
# run_track.sh: tracking loop and status crossing checked inside the RTL
# =============================================================================

# The bench is built with tb/prd_track_probe.sv and tb/prd_cdc_probe.sv
# bound in, and every run of design.json must pass with no loop longer than
# the limit. A copy of the RTL whose tracking unit has one extra output
# stage must then fail, and so must one whose status copy side copies while
# it sees the core reset.

set -u
cd "$(dirname "$0")/../.."

work=build/track
limit=24
threads=${TRACK_THREADS:-3}
mkdir -p $work
failed=0

read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print($1)"
}

rtl=$(read_design "' '.join(d['files'])")
bench=$(read_design "' '.join(d['bench']['files'])")
period=$(read_design "d['clocks'][0]['period_ns']")
mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")

build() {
  local dir=$1
  shift
  mkdir -p $dir
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module prd_tb \
    -o bench --Mdir $dir/obj -Itb/models -Itb -Irtl "$@" > $dir/build.log 2>&1 \
    && make -s -C $dir/obj -f Vbench.mk -j $threads OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $dir/build.log 2>&1
}

# ---- Loop and status crossing of the RTL
if ! build $work/rtl $rtl $bench tb/prd_track_probe.sv tb/prd_cdc_probe.sv; then
  tail -20 $work/rtl/build.log
  echo "FAIL  track: the bench with the probes does not build, see $work/rtl/build.log"
  exit 1
fi

steps=0
step_most=-1
retirements=0
enable_most=-1
reset_edges=0
for index in "${!runs[@]}"; do
  log=$work/rtl/run$index.log
  $work/rtl/obj/bench ${runs[$index]} +period_ns=$period > $log 2>&1
  line=$(grep '^TRACK steps' $log)
  cdc_line=$(grep '^CDC status' $log)
  if ! grep -q '^BENCH PASS' $log || grep -q '^BENCH FAIL' $log; then
    echo "FAIL  track: run ${runs[$index]} does not pass, see $log"
    grep -m 3 '^ERROR' $log | sed 's/^/      /'
    failed=1
  fi
  edges=$(echo "$cdc_line" | sed -nE 's/^CDC status ([0-9]+) apb_clk edges in core reset, [0-9]+ strobes$/\1/p')
  if [ -z "$edges" ]; then
    echo "FAIL  cdc: run ${runs[$index]} printed no CDC line, see $log"
    failed=1
  else
    reset_edges=$((reset_edges + edges))
  fi
  if [ -z "$line" ]; then
    echo "FAIL  track: run ${runs[$index]} printed no TRACK line, see $log"
    failed=1
    continue
  fi
  read -r count most retired latest < <(echo "$line" | \
    sed -E 's/^TRACK steps ([0-9]+) loads, -?[0-9]+ to (-?[0-9]+) cycles; lane enables ([0-9]+) retirements, -?[0-9]+ to (-?[0-9]+) cycles$/\1 \2 \3 \4/')
  if ! [[ "$count $most $retired $latest" =~ ^[0-9]+\ -?[0-9]+\ [0-9]+\ -?[0-9]+$ ]]; then
    echo "FAIL  track: unreadable line in $log: $line"
    failed=1
    continue
  fi
  echo "      ${runs[$index]}: $line"
  steps=$((steps + count))
  retirements=$((retirements + retired))
  [ $most -gt $step_most ] && step_most=$most
  [ $latest -gt $enable_most ] && enable_most=$latest
done

if [ $steps -eq 0 ] || [ $retirements -eq 0 ]; then
  echo "FAIL  track: $steps step loads and $retirements retirements measured, both must be above 0"
  failed=1
elif [ $step_most -gt $limit ] || [ $enable_most -gt $limit ]; then
  echo "FAIL  track: steps in $step_most cycles, lane enables in $enable_most cycles, limit $limit"
  failed=1
fi
[ $failed -eq 0 ] && echo "PASS  track: steps in $step_most cycles over $steps loads, lane enables in $enable_most cycles over $retirements retirements, limit $limit"
if [ $reset_edges -eq 0 ]; then
  echo "FAIL  cdc: no apb_clk edge was seen in core reset"
  failed=1
elif [ $failed -eq 0 ]; then
  echo "PASS  cdc: no status copy, strobe or acknowledge at $reset_edges apb_clk edges in core reset"
fi

# ---- Planted fault: one more stage in the loop
late=$work/late
rm -rf $late
mkdir -p $late/rtl
cp rtl/*.sv $late/rtl/
sed -i -E 's/^module prd_track$/module prd_track_core/' $late/rtl/prd_track.sv
late_rtl=$(echo $rtl | sed "s#rtl/#$late/rtl/#g")
workload=$(printf '%s\n' "${runs[@]}" | grep -m 1 'case=workload')
if ! grep -q '^module prd_track_core$' $late/rtl/prd_track.sv; then
  echo "FAIL  track_late: module prd_track not found to rename in rtl/prd_track.sv"
  failed=1
elif ! build $late $late_rtl tests/cases/track_late.sv $bench tb/prd_track_probe.sv; then
  tail -20 $late/build.log
  echo "FAIL  track_late: the planted fault does not build, see $late/build.log"
  failed=1
else
  $late/obj/bench $workload +period_ns=$period > $late/run.log 2>&1
  if grep -q '^BENCH PASS' $late/run.log; then
    echo "FAIL  track_late: the bench passed a loop one cycle longer, see $late/run.log"
    failed=1
  elif grep -q "tracking loop: lane [0-9] holds its new step 25 cycles" $late/run.log; then
    echo "PASS  track_late: failed as expected, $(grep -m 1 -o 'lane [0-9] holds its new step 25 cycles.*' $late/run.log)"
  else
    echo "FAIL  track_late: failed without measuring 25 cycles, see $late/run.log"
    failed=1
  fi
fi

# ---- Planted fault: status copy in core reset
copy=$work/copy_in_reset
rm -rf $copy
mkdir -p $copy/rtl
cp rtl/*.sv $copy/rtl/
sed -i -f tests/cases/copy_in_reset.sed $copy/rtl/prd_cdc.sv
copy_rtl=$(echo $rtl | sed "s#rtl/#$copy/rtl/#g")
reset_run=$(printf '%s\n' "${runs[@]}" | grep -m 1 'case=reset_core')
if cmp -s rtl/prd_cdc.sv $copy/rtl/prd_cdc.sv; then
  echo "FAIL  copy_in_reset: tests/cases/copy_in_reset.sed changed nothing in rtl/prd_cdc.sv"
  failed=1
elif ! build $copy $copy_rtl $bench tb/prd_cdc_probe.sv; then
  tail -20 $copy/build.log
  echo "FAIL  copy_in_reset: the planted fault does not build, see $copy/build.log"
  failed=1
else
  $copy/obj/bench $reset_run +period_ns=$period > $copy/run.log 2>&1
  if grep -q '^BENCH PASS' $copy/run.log; then
    echo "FAIL  copy_in_reset: the bench passed a copy in core reset, see $copy/run.log"
    failed=1
  elif grep -q 'status crossing: status_strobe high in core reset' $copy/run.log; then
    echo "PASS  copy_in_reset: failed as expected, $(grep -m 1 -o 'at [0-9.]* ns, case .*' $copy/run.log)"
  else
    echo "FAIL  copy_in_reset: failed without a status copy in core reset, see $copy/run.log"
    failed=1
  fi
fi

[ $failed -eq 0 ]
