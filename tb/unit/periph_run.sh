#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${PERIPH_RTL:-$root/rtl}
out=${PERIPH_OUT:-$root/build/periph}
cell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seeds=${*:-1 2 3}

sources=(
  "$cell/sg13g2_udp.v"
  "$cell/sg13g2_stdcell.v"
  "$rtl/chest_sync.sv"
  "$rtl/chest_reset_sync.sv"
  "$rtl/chest_cg.sv"
  "$rtl/chest_sample_in.sv"
  "$rtl/chest_sample_fifo.sv"
  "$rtl/chest_ahb.sv"
  "$rtl/chest_regs.sv"
  "$root/tb/unit/periph_tb.sv"
)

mkdir -p "$out"

# plain: the RTL synchronizers; jitter: first stages that resolve late at random
build() {
  local name=$1
  shift
  printf '%s\n' "$@" > "$out/$name.f"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module periph_tb -Mdir "$out/$name" "$@" > "$out/$name.log" 2>&1 || {
    tail -20 "$out/$name.log"
    echo "periph: $name build failed"
    exit 1
  }
}

jitter_sources=("${sources[@]/#$rtl\/chest_sync.sv/$root/tb/unit/periph_sync_jitter.sv}")
build plain "${sources[@]}"
build jitter "${jitter_sources[@]}"

status=0
for name in plain jitter; do
  for seed in $seeds; do
    log=$out/$name-$seed.log
    "$out/$name/Vperiph_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
    rc=$?
    echo "$name seed $seed: $(grep -E 'passed, [0-9]+ failed' "$log" | tail -1) (exit $rc)"
    grep '^FAIL' "$log" | head -10
    grep -q '^BENCH PASS' "$log" && [ $rc -eq 0 ] || status=1
  done
done
exit $status
