#!/bin/sh
# eqcheck_job.sh NETLIST HINTS THREADS LIB..: writes eq_in/netlist.v without scan_out and prints the job
# the proof covers the functional mode: test_mode opens every clock gate, the inferred ones only in the layout
# scan_out may stand on a line of its own in the module's header (the layout's netlists) or end a line of it (synthesis)
set -e
netlist=$1
hints=$2
threads=$3
shift 3

awk '
  /^module chest[ (]/ { in_ports = 1 }
  in_ports && /, scan_out\);/ { sub(/, scan_out\);/, ");") }
  in_ports && /^ *scan_out[,)]/ { sub(/scan_out/, ""); if ($0 ~ /^ *\);/) { sub(/,[ \t]*$/, "", previous) } else if ($0 ~ /^ *,/) next }
  in_ports && /\);/ { in_ports = 0 }
  /^ *output \[[0-9]+:0\] scan_out;/ { sub(/output/, "wire") }
  NR > 1 { print previous }
  { previous = $0 }
  END { print previous }
' "$netlist" > eq_in/netlist.v
grep -Eq "wire \[[0-9]+:0\] scan_out;" eq_in/netlist.v

# where the reference leaves values open, an x of it may take any value, as gatesyn help ref advises
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' eq_in/reference.findings; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' eq_in/reference.findings >&2
fi

libraries=""
for lib in "$@"; do
  libraries="$libraries${libraries:+, }'$lib'"
done
cat <<JOB
input_paths:
  - ['eq_in/reference.v', 'eq_in/reference.v.boxes']
  - ['eq_in/netlist.v', 'eq_in/reference.v.boxes']
verilog_design1_top: 'chest'
verilog_design2_top: 'chest'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'hclk', 'clk_fe']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
clock_gates: as_enables
reset: {core_rst_n: 0, fe_rst_n: 0, hresetn: 0}
reset_cycles: 4
hints: ['$hints']
threads: $threads
budget_wall_s: 900
report_json: 'eqcheck.json'
JOB
