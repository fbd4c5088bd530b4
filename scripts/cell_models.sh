#!/bin/bash
# =============================================================================
# cell_models.sh: kit cell models prepared for gate-level simulation
# =============================================================================

set -euo pipefail

out_dir=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out_dir

# The kit models only the RVT names, and every threshold voltage has the
# same function, so each file is written once per suffix under that name.
# Flops and latches get a 20 ps clock-to-output delay, because the clock
# tree is zero-delay in simulation and a capture behind more clock buffers
# than its launch would otherwise see the new value.
for vt in R L SL; do
  for model in $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
    [ -f $model ] || { echo "FAIL  missing kit model $model"; exit 1; }
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
           -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' \
           $model > $out_dir/$(basename $model .v)_$vt.v
  done
  grep -q 'buf #(0.02)' $out_dir/asap7sc7p5t_SEQ_*_$vt.v \
    || { echo "FAIL  no flop output found to delay in the kit's SEQ model"; exit 1; }
done

# Physical-only cells of a placed netlist
for vt in R L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $kit/empty.v > $out_dir/empty_$vt.v
done
