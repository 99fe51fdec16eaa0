#!/bin/bash
# every case the core bench runs, at both lane counts
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
passed=0
failed=0

run() {
  local lanes=$1
  shift
  local log
  log=$("$root/tb/unit/core_run.sh" -l "$lanes" "$@" 2>&1)
  if echo "$log" | grep -q "^PASS"; then
    passed=$((passed + 1))
    echo "pass  lanes $lanes: $*"
  else
    failed=$((failed + 1))
    echo "FAIL  lanes $lanes: $*"
    echo "$log" | grep -v "^-" | tail -8 | sed 's/^/      /'
  fi
  echo "$log" | grep "cycles from\|latency:" | sed 's/^/      /'
}

for lanes in 2 3; do
  run "$lanes" workload
  run "$lanes" latency +latency
  run "$lanes" cells
  run "$lanes" regs
  run "$lanes" saturate
  run "$lanes" corners
  run "$lanes" reset_ahb
  run "$lanes" reset_all
  run "$lanes" reset_fe
  run "$lanes" reset_core +cut=10
  run "$lanes" overrun +overrun
  run "$lanes" backpressure +stall=40 +hold=8000 +late=2000
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
