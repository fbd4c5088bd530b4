#!/bin/bash
# =============================================================================
# eco.sh: routed ECO rounds with a timing check on the routed result
# =============================================================================

set -eo pipefail

build=$BUILD_DIR
logs=$build/logs
flow=$(dirname "$0")
stage() {
  openroad -exit -no_init -threads $ECO_CORES "$@"
}

case ${ECO_REPAIR_ROUNDS:-} in
  1|2) ;;
  *) echo "eco.sh: ECO_REPAIR_ROUNDS is '${ECO_REPAIR_ROUNDS:-}', not 1 or 2"; exit 1 ;;
esac

rm -f $build/5_eco.odb $build/5_eco_grt.odb $build/5_eco2_grt.odb

# Round 1 on the first route, round 2 on the ECO route where a margin is
# missed there. Status 10 of eco.tcl means that the margins are met.
for round in $(seq 1 $ECO_REPAIR_ROUNDS); do
  input=$([ $round = 1 ] && echo 5_route || echo 5_eco)
  prefix=$([ $round = 1 ] && echo 5_eco || echo 5_eco2)
  EXTRACT_INPUT=$input.odb stage $flow/extract.tcl 2>&1 | tee $logs/5_extract_$input.log

  status=0
  ECO_ROUND=$round stage $flow/eco.tcl 2>&1 | tee $logs/5_eco_round$round.log || status=$?
  if [ $status = 10 ]; then
    [ $round = 1 ] && cp $build/5_route.odb $build/5_eco.odb
    break
  fi
  [ $status = 0 ] || exit $status

  ECO_ROUTE_PREFIX=$prefix stage $flow/eco_route.tcl 2>&1 | tee $logs/5_eco_route_round$round.log
done

# Setup at SS and hold at FF on the routed result, which sign-off sees
EXTRACT_INPUT=5_eco.odb stage $flow/extract.tcl 2>&1 | tee $logs/5_extract_5_eco.log
ECO_ROUND=check stage $flow/eco.tcl 2>&1 | tee $logs/5_eco_routed.log
