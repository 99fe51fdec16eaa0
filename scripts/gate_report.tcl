set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
foreach input [list $::env(GATES_DEF) $::env(GATES_SDC)] {
  if {![file readable $input]} {
    puts stderr "gate report: cannot read $input"
    exit 1
  }
}

# fast corner alone, as sign-off times hold
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
  read_liberty $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_def $::env(GATES_DEF)
set ::clock_tree_built 1
read_sdc $::env(GATES_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [file rootname $::env(GATES_REPORT)].spef
write_spef $spef
read_spef $spef

# registers behind each inferred gate, through the tree's buffers, and their distance from the gate
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_of {}
set escaped {}
set spans {}
set gates 0
foreach gate [$block getInsts] {
  if {![string match clockgate* [$gate getName]]} continue
  incr gates
  set box [$gate getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2}]
  set span 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set gate_of [string map {\\ {}} [$load getName]] [$gate getName]
        dict set escaped [string map {\\ {}} [$load getName]] [$load getName]
        set box [$load getBBox]
        set span [expr {max($span, abs(([$box xMin] + [$box xMax]) / 2 - $gx) + abs(([$box yMin] + [$box yMax]) / 2 - $gy))}]
      }
    }
  }
  lappend spans [expr {double($span) / $dbu}]
}
if {!$gates} {
  puts stderr "gate report: no inferred clock gate in $::env(GATES_DEF)"
  exit 1
}
set spans [lsort -real $spans]
set report [open $::env(GATES_REPORT) w]
puts $report [format "inferred gates %d, registers behind them %d" $gates [dict size $gate_of]]
puts $report [format "gate to farthest register (Manhattan): median %.1f um, 90th percentile %.1f um, largest %.1f um" \
  [lindex $spans [expr {$gates / 2}]] [lindex $spans [expr {$gates * 9 / 10}]] [lindex $spans end]]

# hold at the fast corner on paths that leave one inferred gate's registers for another's
set pins [lmap name [dict values $escaped] { sta::find_pin "$name/CLK" }]
set ends [find_timing_paths -path_delay min -from $pins -to [lmap name [dict values $escaped] { sta::find_pin "$name/D" }] \
  -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set across {}
set within {}
foreach path_end $ends {
  set start [get_full_name [[get_property $path_end startpoint] instance]]
  set end [get_full_name [[get_property $path_end endpoint] instance]]
  set slack [get_property $path_end slack]
  if {[dict get $gate_of $start] eq [dict get $gate_of $end]} {
    lappend within [list $slack $start $end]
  } else {
    lappend across [list $slack $start $end]
  }
}
puts $report [format "hold paths between registers of inferred gates: %d from one gate to another, %d within one gate" \
  [llength $across] [llength $within]]
foreach {kind list} [list "between gates" $across "within a gate" $within] {
  foreach entry [lrange [lsort -real -index 0 $list] 0 4] {
    lassign $entry slack start end
    puts $report [format "  %-13s %7.3f ns  %s (%s) -> %s (%s)" $kind $slack $start [dict get $gate_of $start] $end [dict get $gate_of $end]]
  }
}
close $report
