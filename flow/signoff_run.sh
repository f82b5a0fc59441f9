#!/usr/bin/env bash
# Steps of `make signoff` in three phases. The slice is built first; its
# sign-off then runs beside the top's flow and ECO, and flat timing and the
# scan checks beside the top's sign-off. Each step's start, end and exit code
# go to the stage log, and every step runs whatever an earlier one returned.
#
# The stage log is kept between calls in one build folder, so that a run cut
# off by the end of a session goes on with the same command. A step that
# ended with exit 0 is kept as long as no step before it ran again in this
# call; the flow's own make targets redo only stages whose inputs are newer.
# Usage: signoff_run.sh RUN_DIR MAKE
set -u
run_dir=$1
make_cmd=$2
log=$run_dir/stages.txt
previous=$run_dir/stages.previous
touch "$log"
cp "$log" "$previous"
echo "call start $(date -u +%FT%TZ) at $(git rev-parse --short HEAD 2>/dev/null || echo unknown)" >> "$log"
rerun=0

passed_before() {
  local last
  last=$(grep -E "^$1 (start|end) " "$previous" | tail -n 1)
  [[ $last == "$1 end "*" exit 0" ]]
}

ran_now() {
  awk -v name="$1" '/^call start/ { ran = 0 } $1 == name && $2 == "start" { ran = 1 } END { exit !ran }' "$log"
}

step() {
  local name=$1
  if [[ $rerun == 0 ]] && passed_before "$name"; then
    echo "$name kept $(date -u +%FT%TZ)" >> "$log"
    return 0
  fi
  rerun=1
  echo "$name start $(date -u +%FT%TZ)" >> "$log"
  $make_cmd --no-print-directory signoff-$name > "$run_dir/$name.log" 2>&1
  local rc=$?
  echo "$name end $(date -u +%FT%TZ) exit $rc" >> "$log"
  return $rc
}

status=0
for name in slice-final slice-eco slice-views-final; do
  step $name || status=1
done

# The top's steps and the slice's sign-off each keep their own chain
chain=$rerun
( rc=0; step top-final || rc=1; step top-eco || rc=1; step top-eco-fix || rc=1; exit $rc ) &
top_flow=$!
step slice-signoff || status=1
wait $top_flow || status=1
rerun=$chain
if ran_now top-final || ran_now top-eco || ran_now top-eco-fix; then
  rerun=1
fi

step top-signoff &
top_signoff=$!
step flat-timing &
flat=$!
step scan-shift-final || status=1
wait $flat || status=1
wait $top_signoff || status=1

step utilization || status=1

echo "call end $(date -u +%FT%TZ) exit $status" >> "$log"
cat "$log"
exit $status
