#!/bin/bash
# =============================================================================
# scan_shift.sh: scan chain trace and shift simulation of the netlist
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/prd/6_final.v}
work=${2:-build/gate/scan}
mkdir -p $work

fail() {
  echo "SCAN FAIL  $1"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -f "$netlist" ] || fail "no netlist $netlist"

# -----------------------------------------------------------------------------
# Chains from the netlist
# -----------------------------------------------------------------------------

rm -f $work/chains.txt $work/plusargs.txt
NETLIST=$netlist CHAIN_DIR=$work timeout 600 \
  openroad -exit -no_init -threads 1 scripts/trace_chains.tcl > $work/trace.log 2>&1
status=$?
[ -f $work/chains.txt ] || { tail -20 $work/trace.log; fail "chain trace did not run, see $work/trace.log"; }
grep -v '^  off chain' $work/chains.txt
[ $status -eq 0 ] || fail "chain trace"

# The stitching stage's own report, where one lies beside the netlist, must
# give the same lengths.
stitched=$(dirname $netlist)/reports/scan_chains.txt
if [ -f $stitched ]; then
  traced=$(awk '/^[0-7] /{print $1, $2}' $work/chains.txt)
  reported=$(awk '/^chain [0-7] /{print $2, $4}' $stitched)
  [ "$traced" == "$reported" ] || fail "lengths differ from $stitched"
  echo "lengths agree with $stitched"
else
  echo "note: no stitching report beside the netlist, lengths not compared"
fi

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

# The shift runs on the scan cone that the trace wrote, with the kit's
# combinational models and the fast models of tb/gate/scan_cells.svh for
# scan flops and clock gates.
bash scripts/cell_models.sh $work/models || fail "cell models"
cone=$work/scan_cone.v
[ -f $cone ] || fail "no scan cone written"
other=$(grep -oE '^ *(DFF|SDFL|DHL|DLL)[A-Za-z0-9_]+' $cone | sort -u | tr -d ' ')
[ -z "$other" ] || fail "no fast model for $other in the scan cone"
{
  echo '`timescale 1ns/1ps'
  echo '`include "tb/gate/scan_cells.svh"'
  grep -oE '^ *SDFH[A-Za-z0-9_]+' $cone | sort -u | sed -E 's/ *(.*)/`SCAN_FLOP(\1)/'
  grep -oE '^ *ICG[A-Za-z0-9_]+' $cone | sort -u | sed -E 's/ *(.*)/`CLOCK_GATE(\1)/'
} > $work/scan_cells.sv

iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb \
  tb/gate/scan_shift_tb.sv $cone $work/scan_cells.sv \
  $work/models/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_*.v \
  > $work/compile.log 2>&1 || { tail -20 $work/compile.log; fail "compile, see $work/compile.log"; }

timeout 600 vvp -n $work/scan_shift.vvp $(cat $work/plusargs.txt) > $work/sim.log 2>&1
status=$?
tail -12 $work/sim.log
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q '^SCAN PASS' $work/sim.log && exit 0
grep -q '^SCAN FAIL' $work/sim.log || fail "no verdict in $work/sim.log"
exit 1
