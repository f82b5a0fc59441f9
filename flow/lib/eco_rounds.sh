#!/usr/bin/env bash
# Rounds of the top ECO, each in sessions of its own (flow/ganymede_atu/eco.tcl):
# the round's edits, its detailed route and the extraction that the next round
# reads. A route that stops with DRT-1231 is run again with the named net's
# wires taken out too, up to three times; a route that still fails, or leaves
# violations, is run again from the guides with every signal wire taken out
# (flow/lib/eco_route.tcl), and a failure there stops the ECO.
# Usage: eco_rounds.sh MAKE RESULTS_DIR FIRST_ROUND LAST_ROUND
set -u
make_cmd=$1
results=$2
first=$3
rounds=$4
step() {
  $make_cmd --no-print-directory top-eco-step "$@"
}
for round in $(seq "$first" "$rounds"); do
  last=$(( round == rounds ))
  blocked=$results/eco_route_${round}_blocked.txt
  rm -f "$blocked"
  step ECO_SCRIPT=flow/ganymede_atu/eco.tcl ECO_ROUND=$round ECO_STEM=round_$round || exit 1
  routed=0
  for attempt in 0 1 2 3; do
    if step ECO_SCRIPT=flow/lib/eco_route.tcl ECO_ROUND=$round ECO_LAST=$last ECO_ROUTE_ITERATIONS=32 \
         ECO_STEM=route_${round}_$attempt; then
      routed=1
      break
    fi
    # Another attempt only where this one listed a net without an access point
    listed=0
    [ -f "$blocked" ] && listed=$(wc -l < "$blocked")
    [ "$listed" -gt "$attempt" ] || break
  done
  if [ $routed = 0 ]; then
    rm -f "$blocked"
    step ECO_SCRIPT=flow/lib/eco_route.tcl ECO_ROUND=$round ECO_LAST=$last ECO_ROUTE_ITERATIONS=64 \
      ECO_FULL_ROUTE=1 ECO_STEM=full_route_$round || exit 1
  fi
  if [ $last = 0 ]; then
    step ECO_SCRIPT=flow/lib/eco_extract.tcl ECO_ROUND=$round ECO_STEM=extract_$round || exit 1
  fi
done
