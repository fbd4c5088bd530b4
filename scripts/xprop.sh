#!/bin/bash
# =============================================================================
# xprop.sh: four-state simulation of the netlist after reset
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/prd/6_final.v}
work=${2:-build/gate/xprop}
mkdir -p $work

fail() {
  echo "XPROP FAIL  $1"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -f "$netlist" ] || fail "no netlist $netlist"

bash scripts/cell_models.sh $work/models || fail "cell models"

iverilog -g2012 -o $work/xprop.vvp -s xprop_tb \
  tb/gate/xprop_tb.sv "$netlist" tb/models/fakeram_256x128.sv $work/models/*.v \
  > $work/compile.log 2>&1 || { tail -20 $work/compile.log; fail "compile, see $work/compile.log"; }

timeout 900 vvp -n $work/xprop.vvp > $work/sim.log 2>&1
status=$?
grep -v 'access with unknown control' $work/sim.log | tail -24
[ $status -eq 0 ] || fail "simulator exit $status"

# An SRAM access with an unknown address or write enable is an unknown
# control signal too, although no port shows it.
accesses=$(grep -c 'access with unknown control' $work/sim.log)
echo "SRAM accesses with unknown control  $accesses"
[ $accesses -eq 0 ] || fail "$accesses SRAM accesses with unknown control"

grep -q '^XPROP PASS' $work/sim.log && exit 0
grep -q '^XPROP FAIL' $work/sim.log || fail "no verdict in $work/sim.log"
exit 1
