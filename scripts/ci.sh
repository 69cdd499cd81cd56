#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/ci
rm -rf "$logs"
mkdir -p "$logs"

# one lane runs its steps in order and stops at the first failure, since each step needs the
# one before it; a step's output goes to its log, its result and time to the summary
lane() {
  local name command start status
  for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    start=$(date +%s)
    $command > "$logs/$name.log" 2>&1
    status=$?
    echo "$name $status $(( $(date +%s) - start ))" >> "$logs/summary"
    if [ $status -ne 0 ]; then
      return 1
    fi
  done
}

# the function checks and the flow share no files, so they run side by side
start=$(date +%s)
lane "model=make model-test" "cases=make cases-check" "function=make bench" &
checks=$!
lane "synthesis=make synth" "placement=make place" "equivalence=make equivalence-placed" "early=make early" &
flow=$!
wait $checks
wait $flow

passed=0
failed=0
for name in model cases function synthesis placement equivalence early; do
  result=$(grep "^$name " "$logs/summary")
  if [ -z "$result" ]; then
    echo "=== $name: not run"
    failed=$((failed + 1))
    continue
  fi
  read -r _ status seconds <<< "$result"
  if [ "$status" -eq 0 ]; then
    echo "=== $name: pass in $seconds s"
    tail -3 "$logs/$name.log"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL in $seconds s, last lines of $logs/$name.log:"
    tail -40 "$logs/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
