#!/bin/bash
# usage: tb/unit/memory_run.sh [bench ...]; memory, remodulator and innovation benches
# (remod innov tapmem covmem covmem3 decring samplebuf)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/units
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cell=$kit/sg13g2_stdcell/verilog
units=${*:-remod innov tapmem covmem covmem3 decring samplebuf}

models=(
  -DFUNCTIONAL
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$cell/sg13g2_udp.v"
  "$cell/sg13g2_stdcell.v"
)
wrappers=("$root"/rtl/chest_sram_*.sv "$root/rtl/chest_cg.sv")
libs="read_liberty -lib $cell/../lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in 1P_256x48 1P_256x32 1P_64x64 2P_256x32; do
  libs="$libs; read_liberty -lib $sram/../lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
done

mkdir -p "$out"
python3 "$root/tb/unit/gen_memory_vectors.py" "$out/vectors" || exit 1

status=0
for unit in $units; do
  bench=$unit
  extra=()
  if [ "$unit" = covmem3 ]; then
    unit=covmem
    extra=(-GLANES=3)
  fi
  dut=("$root/rtl/chest_$unit.sv")

  # lint of the unit alone
  verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module "chest_$unit" \
    "${extra[@]}" "${dut[@]}" "${wrappers[@]}" "${models[@]}" 2>&1 \
    | grep "^%\(Warning\|Error\)[^ ]*: $root/rtl/chest_$unit.sv" > "$out/lint_$unit.log"
  if [ -s "$out/lint_$unit.log" ]; then
    echo "lint of chest_$unit:"
    cat "$out/lint_$unit.log"
    status=1
  fi

  # elaboration in yosys
  parameters=""
  [ "$bench" = covmem3 ] && parameters="-G LANES=3"
  if ! yosys -q -l "$out/yosys_$bench.log" -p "$libs; read_slang $parameters --top chest_$unit ${dut[*]} ${wrappers[*]}; hierarchy -check -top chest_$unit; proc" > /dev/null 2>&1; then
    echo "chest_$unit: yosys elaboration failed, see $out/yosys_$bench.log"
    status=1
  fi

  # build and run
  obj=$out/tb_$bench
  rm -rf "$obj"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module "tb_$unit" -Mdir "$obj" -o "tb_$unit" "${extra[@]}" \
      "$root/tb/unit/tb_$unit.sv" "${dut[@]}" "${wrappers[@]}" "${models[@]}" \
      > "$obj.build.log" 2>&1; then
    echo "tb_$unit: build failed, see $obj.build.log"
    status=1
    continue
  fi
  if ! (cd "$root" && timeout 300 "$obj/tb_$unit" +vectors="$out/vectors") > "$obj.log" 2>&1; then
    status=1
  fi
  grep -v "^- \|^$" "$obj.log" | tail -n 12
done
exit $status
