#!/bin/bash
# The route of one level's B0 ECO, then up to three repair rounds on the routed wires (flow/b0_eco.tcl with ROUND=2
# to 4): each extracts the routed database, repairs the slews and hold misses that the route left, and routes again,
# or stops when nothing is within 5 ps of the slew limit, no hold is missed and the route left no violation. Each route
# runs up to six times while it stops on a pin without an access point (DRT-1231); flow/b0_eco.tcl opens the net of
# each such pin before the next.
# Usage: OPENROAD="openroad ..." flow/b0_rounds.sh LEVEL
set -u
level=$1
openroad=${OPENROAD:?OPENROAD is not set}
out=build/$level/b0
mkdir -p $out/logs

# one session of flow/b0_eco.tcl: STEP LOG [VARIABLE=VALUE ...]
session() {
  local step=$1 log=$2
  shift 2
  echo "$level b0: $log"
  env LEVEL=$level STEP=$step "$@" $openroad flow/b0_eco.tcl > $out/logs/$log.log 2>&1 || { tail -25 $out/logs/$log.log; return 1; }
}

# the detailed route of round $1
route() {
  rm -f $out/6_3_eco_route_pins.txt
  local attempt log pin
  for attempt in 1 2 3 4 5 6; do
    log=$out/logs/6_3_eco_route_r$1_$attempt.log
    echo "$level b0: 6_3_eco_route, round $1, attempt $attempt"
    LEVEL=$level STEP=route $openroad flow/b0_eco.tcl > $log 2>&1 && return 0
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' $log)
    [ -n "$pin" ] || { tail -25 $log; return 1; }
    echo "$pin" >> $out/6_3_eco_route_pins.txt
  done
  echo "$level b0: the route stopped on DRT-1231 in every attempt"
  return 1
}

route 1 || exit 1
for round in 2 3 4; do
  session extract 6_3_extract_r$round ROUND=$round || exit 1
  session eco 6_3_eco_place_r$round ROUND=$round || exit 1
  if [ -f $out/6_3_eco_clean ]; then
    cat $out/6_3_eco_clean
    exit 0
  fi
  route $round || exit 1
done
