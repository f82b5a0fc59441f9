#!/usr/bin/env bash
# Rounds of the top ECO, each in sessions of its own (flow/ganymede_atu/eco.tcl):
# the round's edits, its detailed route and the extraction that the next round
# reads. A route that stops with DRT-1231 or leaves violations is run again
# from the guides with every signal wire taken out (flow/lib/eco_route.tcl),
# and a failure there stops the ECO.
# Usage: eco_rounds.sh MAKE RESULTS_DIR ROUNDS
set -u
make_cmd=$1
results=$2
rounds=$3
step() {
  $make_cmd --no-print-directory top-eco-step "$@"
}
for round in $(seq 1 "$rounds"); do
  last=$(( round == rounds ))
  step ECO_SCRIPT=flow/ganymede_atu/eco.tcl ECO_ROUND=$round ECO_STEM=round_$round || exit 1
  if ! step ECO_SCRIPT=flow/lib/eco_route.tcl ECO_ROUND=$round ECO_LAST=$last ECO_ROUTE_ITERATIONS=32 \
       ECO_STEM=route_$round; then
    step ECO_SCRIPT=flow/lib/eco_route.tcl ECO_ROUND=$round ECO_LAST=$last ECO_ROUTE_ITERATIONS=64 \
      ECO_FULL_ROUTE=1 ECO_STEM=full_route_$round || exit 1
  fi
  if [ $last = 0 ]; then
    step ECO_SCRIPT=flow/lib/eco_extract.tcl ECO_ROUND=$round ECO_STEM=extract_$round || exit 1
  fi
done
