#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=2
if [ "${1:-}" = "-l" ]; then
  lanes=$2
  shift 2
fi
case_name=${1:-workload}
shift || true

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=$root/build/core/${BUILD_NAME:-lanes$lanes}
mkdir -p "$build"

# UNITS=DIR takes a unit from DIR where DIR holds a copy of it
sources=()
for file in "$root"/rtl/chest_*.sv; do
  if [ -n "${UNITS:-}" ] && [ -f "$UNITS/$(basename "$file")" ]; then
    sources+=("$UNITS/$(basename "$file")")
  else
    sources+=("$file")
  fi
done

verilator --binary --timing --assert -j 2 ${TRACE:+--trace} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module core_tb -GLANES="$lanes" --Mdir "$build/obj" -o core_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "${sources[@]}" "$root/tb/unit/core_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# committed cases only, so that a case being regenerated does not change the run;
# a folder given by its path is taken as it is
if [ -d "$case_name" ]; then
  case_dir=$(cd "$case_name" && pwd)
else
  rm -rf "$build/cases"
  mkdir -p "$build/cases"
  git -C "$root" archive HEAD "tests/cases/$case_name" | tar -x -C "$build/cases"
  case_dir=$build/cases/tests/cases/$case_name
fi

cd "$build"
"$build/obj/core_tb" +case="$case_dir" "$@"
