#!/bin/bash
# =============================================================================
# eco_route.sh: detailed route of the ECO, run again after DRT-1231
# =============================================================================
#
# Usage: eco_route.sh THREADS LOG_DIR
#
# flow/eco_route.tcl exits with status 3 when the router stopped with
# DRT-1231; it has then destroyed the named nets' wires and written
# 5_eco_retry.odb, from which the next attempt starts. Any other failure,
# or DRT-1231 on every attempt, fails the stage.

set -o pipefail

threads=$1
log_dir=$2
attempts=${ECO_ROUTE_ATTEMPTS:-3}

if [ -z "$threads" ] || [ -z "$log_dir" ] || [ -z "$BUILD_DIR" ]; then
  echo "usage: BUILD_DIR=... eco_route.sh THREADS LOG_DIR" >&2
  exit 2
fi

rm -f "$BUILD_DIR/5_eco_retry.odb" "$BUILD_DIR/5_eco.odb"
input=5_eco_grt.odb
for ((attempt = 1; attempt <= attempts; attempt++)); do
  status=0
  ECO_ROUTE_INPUT=$input openroad -exit -no_init -threads "$threads" \
    "$(dirname "$0")/eco_route.tcl" 2>&1 | tee "$log_dir/5_eco_route_$attempt.log" || status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ]; then
    echo "eco_route.sh: attempt $attempt failed with status $status" >&2
    exit $status
  fi
  input=5_eco_retry.odb
done
echo "eco_route.sh: DRT-1231 on each of $attempts attempts" >&2
exit 1
