#!/bin/bash
# usage: tb/unit/core_run.sh [-l LANES] [case] [plusargs...]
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
build=$root/build/core/lanes$lanes
mkdir -p "$build"

# units not yet in rtl/ come from the stubs of the build folder
sources=()
for file in "$root"/rtl/chest_*.sv; do
  sources+=("$file")
done
for unit in chest_samplebuf chest_decring chest_tapmem chest_covmem chest_remod chest_innov chest_gain chest_lane; do
  if [ ! -f "$root/rtl/$unit.sv" ]; then
    sources+=("$root/build/core/stub/$unit.sv")
  fi
done

verilator --binary --timing --assert -j 2 ${TRACE:+--trace} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module core_tb -GLANES="$lanes" --Mdir "$build/obj" -o core_tb \
  "$root/tb/unit/clock_gate_model.sv" \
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

cd "$build"
"$build/obj/core_tb" +case="$root/tests/cases/$case_name" "$@"
