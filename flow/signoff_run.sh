#!/usr/bin/env bash
# Steps of `make signoff` in three phases. The slice is built first; its
# sign-off then runs beside the top's flow and ECO, and flat timing and the
# scan checks beside the top's sign-off. Each step's start, end and exit code
# go to the stage log, and every step runs whatever an earlier one returned.
# Usage: signoff_run.sh RUN_DIR MAKE
set -u
run_dir=$1
make_cmd=$2
log=$run_dir/stages.txt

step() {
  local name=$1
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

( rc=0; step top-final || rc=1; step top-eco || rc=1; exit $rc ) &
top_flow=$!
step slice-signoff || status=1
wait $top_flow || status=1

step top-signoff &
top_signoff=$!
step flat-timing &
flat=$!
step scan-shift-final || status=1
wait $flat || status=1
wait $top_signoff || status=1

step utilization || status=1

cat "$log"
exit $status
