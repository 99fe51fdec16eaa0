# the liberty list ends with the srams, since the first file sets the units
lassign $argv out_dir file_list sdc
set libraries [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)
foreach lib $libraries {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# the scan swap adds scan flops, lockup latches and tie cells by name after the floorplan; clock gates are the wrappers' and the inferred ones below
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $channel

set_reset_inputs {core_rst_n fe_rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top chest {*}$sources

set ::synthesis_resets_as_inputs 1
read_sdc -read_dir /opt/signoff $sdc

# clock gates for banks of eight or more registers on a free clock that share an enable, but for the excepted ones
set exceptions {}
foreach line [split [read [set channel [open $::env(CLOCK_GATING_EXCEPTIONS)]]] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend exceptions $line
  }
}
close $channel
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -max_bits 64 -not_behind_gates -except $exceptions
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.txt

# cells and area with and without the SRAMs and buffers, for the run table
set counts {all 0 cells 0 unbuffered 0}
set areas {all 0.0 cells 0.0 unbuffered 0.0}
set usage [open $out_dir/synth_cells.txt]
foreach line [split [read $usage] \n] {
  if {[string match "*Chip area*" $line]} break
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(sg13g2_\S+|RM_\S+)$} $line -> count area cell]} continue
  set kinds [list all]
  if {![string match RM_* $cell]} {
    lappend kinds cells
    if {![string match sg13g2_buf_* $cell]} {
      lappend kinds unbuffered
    }
  }
  foreach kind $kinds {
    dict incr counts $kind $count
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
}
close $usage
set summary [open $out_dir/synth_summary.txt w]
foreach kind {all cells unbuffered} {
  puts $summary [format "%-11s %7d cells %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
close $summary
