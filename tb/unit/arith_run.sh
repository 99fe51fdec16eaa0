#!/bin/bash
# usage: tb/unit/arith_run.sh [seed]; lane and gain unit benches against generated vectors
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/arith
cell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${1:-1}
failed=0

mkdir -p "$out"

python3 "$root/tb/unit/gen_arith_vectors.py" --check-model "$root/model/chest_model.py" --seed "$seed" || failed=1
python3 "$root/tb/unit/gen_arith_vectors.py" --out "$out/slots3" --seed "$seed" || failed=1
python3 "$root/tb/unit/gen_arith_vectors.py" --out "$out/slots2" --seed "$seed" --slots 2 --lane-cases 12 || failed=1

build() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$out/$name" "$@" \
    "$cell/sg13g2_udp.v" "$cell/sg13g2_stdcell.v" "$root/rtl/chest_cg.sv" "$root/rtl/chest_satshift.sv" \
    "$root/rtl/chest_cmul.sv" > "$out/$name.log" 2>&1 || {
    tail -20 "$out/$name.log"
    echo "arith: $name build failed"
    failed=1
  }
}

build lane3 lane_tb -GSLOTS=3 "$root/tb/unit/lane_tb.sv" "$root/rtl/chest_lane.sv" "$root/rtl/chest_scale.sv"
build lane2 lane_tb -GSLOTS=2 "$root/tb/unit/lane_tb.sv" "$root/rtl/chest_lane.sv" "$root/rtl/chest_scale.sv"
build gain gain_tb "$root/tb/unit/gain_tb.sv" "$root/rtl/chest_gain.sv" "$root/rtl/chest_recip.sv"

# random latencies and grants, then the crossbar's fixed four cycles and a free tap memory
"$out/lane3/Vlane_tb" +vectors="$out/slots3/lane_cases.hex" || failed=1
"$out/lane3/Vlane_tb" +vectors="$out/slots3/lane_cases.hex" +latency=4 || failed=1
"$out/lane2/Vlane_tb" +vectors="$out/slots2/lane_cases.hex" || failed=1
"$out/gain/Vgain_tb" +vectors="$out/slots3/gain_cases.hex" || failed=1
"$out/gain/Vgain_tb" +vectors="$out/slots3/gain_cases.hex" +grant=100 +latency=2 || failed=1

if [ $failed -ne 0 ]; then
  echo "arith: FAIL"
  exit 1
fi
echo "arith: PASS"
