#!/bin/bash
# each scoreboard assertion must fire on a sequencer or core with its guard removed
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/core/checks
mkdir -p "$work"
passed=0
failed=0

check() {
  local name=$1 file=$2 from=$3 to=$4
  shift 4
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$root/rtl/$file" "$dir/$file"
  if [ -n "${UNITS:-}" ]; then
    cp "$UNITS"/*.sv "$dir/" 2>/dev/null
    cp "$root/rtl/$file" "$dir/$file"
  fi
  python3 - "$dir/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: guard not found once: {old}")
open(path, "w").write(text.replace(old, new))
PY
  if [ $? -ne 0 ]; then
    echo "$name: could not remove the guard"
    failed=$((failed + 1))
    return
  fi
  UNITS=$dir BUILD_NAME=checks/$name/build "$root/tb/unit/core_run.sh" "$@" > "$dir/run.log" 2>&1
  if grep -q "Assertion failed in .*$name" "$dir/run.log"; then
    echo "$name: fires"
    passed=$((passed + 1))
  else
    echo "$name: did not fire (see $dir/run.log)"
    failed=$((failed + 1))
  fi
}

check gain_after_cov chest_seq.sv \
  '&& bit_of(cov_done_now, gv) &&' '&&' workload
check gain_after_taps chest_seq.sv \
  '&& bit_of(taps_done_now, gv);' ';' backpressure +hold=8000
check taps_after_beats chest_seq.sv \
  '& ~taps_done_now & ~taps_owed_now;' '& ~taps_done_now;' backpressure +hold=8000
check gain_idle chest_seq.sv \
  '&& (!gain_busy[lane] || gp_done[lane]) && !gp_busy[lane]' '' workload
check one_request_a_port chest_core.sv \
  '.gp_macro    (gv),' '.gp_macro    (3'"'"'d0),' workload

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
