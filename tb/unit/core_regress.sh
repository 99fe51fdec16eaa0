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
  run "$lanes" workload +restart=1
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

# random configurations, drops and stalls on the stimulus of the workload case
extra=$root/build/core/random
rm -rf "$extra"
mkdir -p "$extra"
git -C "$root" archive HEAD tests/cases/workload | tar -x -C "$extra"
for seed in 1 2 3 4 5 6; do
  lanes=$((2 + seed % 2))
  python3 "$root/tb/unit/core_random_case.py" "$extra/tests/cases/workload" "$extra/seed$seed" "$seed" > /dev/null
  run "$lanes" "$extra/seed$seed" +stall=$((seed % 3 * 30)) +hold=$((seed * 700)) +late=$((seed % 2 * 1500))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
