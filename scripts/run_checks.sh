#!/usr/bin/env bash
# Runs each named check, keeps going after a failure, and ends with a count.
# Usage: run_checks.sh NAME=COMMAND ...
set -u

passed=0
failed=0
failures=()
mkdir -p build/checks

# ONE STEP
# Its time is left in seconds, for a lane's results.
run_step() {
  local name=${1%%=*} command=${1#*=}
  local log=build/checks/$name.log start status=0
  start=$(date +%s)
  echo "=== $name: $command"
  bash -o pipefail -c "$command" > "$log" 2>&1 || status=1
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    echo "=== $name passed in $seconds s"
  else
    echo "=== $name FAILED in $seconds s; last lines of $log:"
  fi
  tail -n 25 "$log"
  return "$status"
}

count() {
  if [ "$2" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# ONE AFTER ANOTHER
if [ "${1-}" != -j ] && [ "${1-}" != --lane ]; then
  for step in "$@"; do
    if run_step "$step"; then count "${step%%=*}" passed; else count "${step%%=*}" FAILED; fi
  done
  if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "checks: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# LANES
# run_checks.sh [-j LANES] --lane LANE NAME=COMMAND ... --lane LANE ...
# At most LANES lanes (4 unless given) run side by side. The steps of a lane
# run one after another, each whatever the verdict of the one before.
lanes=4
if [ "$1" = -j ]; then
  lanes=${2-}
  shift 2
fi
[[ $lanes =~ ^[1-9][0-9]*$ ]] || { echo "run_checks.sh: -j takes a number of lanes" >&2; exit 2; }

# Every lane and its steps are read before any starts.
names=()
firsts=()
counts=()
steps=()
while [ $# -gt 0 ]; do
  if [ "$1" != --lane ] || [ $# -lt 3 ] || [[ $2 == -* ]] || [ "$3" = --lane ]; then
    echo "run_checks.sh: expected --lane LANE NAME=COMMAND ... at $1" >&2
    exit 2
  fi
  names+=("$2")
  firsts+=("${#steps[@]}")
  shift 2
  while [ $# -gt 0 ] && [ "$1" != --lane ]; do
    steps+=("$1")
    shift
  done
  counts+=($(( ${#steps[@]} - ${firsts[-1]} )))
done
lane_dir=build/checks/lanes
rm -rf "$lane_dir" && mkdir -p "$lane_dir"

# The lane's output goes to LANE.log, one line a step (NAME VERDICT SECONDS)
# to LANE.results and its wall time to LANE.time
run_lane() {
  local lane=$1 start step verdict
  shift
  start=$(date +%s)
  for step in "$@"; do
    if run_step "$step"; then verdict=passed; else verdict=FAILED; fi
    echo "${step%%=*} $verdict $seconds" >> "$lane_dir/$lane.results"
  done > "$lane_dir/$lane.log" 2>&1
  echo $(( $(date +%s) - start )) > "$lane_dir/$lane.time"
  echo "--- lane $lane finished in $(cat "$lane_dir/$lane.time") s"
}

start=$(date +%s)
running=0
for index in "${!names[@]}"; do
  lane_steps=("${steps[@]:${firsts[index]}:${counts[index]}}")
  if [ "$running" -ge "$lanes" ]; then
    wait -n
    running=$((running - 1))
  fi
  : > "$lane_dir/${names[index]}.results"
  echo "--- lane ${names[index]} started: ${lane_steps[*]%%=*}"
  run_lane "${names[index]}" "${lane_steps[@]}" &
  running=$((running + 1))
done
wait

# REPORT
# A step without a result line (its lane was stopped) counts as failed.
echo
for index in "${!names[@]}"; do
  lane=${names[index]}
  echo "lane $lane: $(cat "$lane_dir/$lane.time" 2> /dev/null || echo '?') s, log $lane_dir/$lane.log"
  for step in "${steps[@]:${firsts[index]}:${counts[index]}}"; do
    name=${step%%=*}
    read -r verdict seconds < <(awk -v name="$name" '$1 == name { print $2, $3; found = 1; exit }
      END { if (!found) print "FAILED ?" }' "$lane_dir/$lane.results")
    printf '  %-24s %-7s %5s s\n' "$name" "$verdict" "$seconds"
    count "$name" "$verdict"
  done
done
echo "lanes: $(( $(date +%s) - start )) s in all, at most $lanes at a time"

for name in "${failures[@]}"; do
  echo "=== $name FAILED; last lines of build/checks/$name.log:"
  tail -n 25 "build/checks/$name.log" 2> /dev/null
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
