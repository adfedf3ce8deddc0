#!/bin/bash
# Detailed route of a top ECO stage's changed nets (flow/mesquite_sgf/eco_route.tcl), in new
# sessions until one ends without DRT-1231: a pin that the router finds without an access point
# goes on the stage's list, and the next session destroys its net's wire first. Six sessions at
# most. Called by make with FLOW_* set; $1 is the stage, $2 the level's build folder.
set -u
stage=$1
out=$2
list=$out/reports/${stage}_reroute.txt
rm -f "$list"
for attempt in 1 2 3 4 5 6; do
  echo "${stage}_route: attempt $attempt"
  start=$(date +%s)
  FLOW_STAGE=$stage FLOW_REROUTE_LIST=$list TMPDIR=/tmp \
    openroad -exit -no_init -threads "$FLOW_THREADS" flow/mesquite_sgf/eco_route.tcl \
    > "$out/reports/${stage}_route_$attempt.log" 2>&1
  status=$?
  echo "${stage}_route: attempt $attempt ended with $status in $(( $(date +%s) - start )) s"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$out/reports/${stage}_route_$attempt.log" | head -1)
  if [ $status -ne 3 ] || [ -z "$pin" ]; then
    tail -20 "$out/reports/${stage}_route_$attempt.log"
    exit 1
  fi
  echo "${stage}_route: $pin has no access point, its net's wire goes"
  echo "$pin" >> "$list"
done
echo "${stage}_route: no route after 6 attempts"
exit 1
