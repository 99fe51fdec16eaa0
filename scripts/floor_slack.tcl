set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
foreach input [list $::env(FLOOR_DEF) $::env(FLOOR_SDC) $::env(FLOOR_SPEF) $::env(FLOOR_CONES_LOG)] {
  if {![file readable $input]} {
    puts stderr "floor slack: cannot read $input"
    exit 1
  }
}

# slow corner, with the parasitics that sign-off extracted from the same layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_def $::env(FLOOR_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOOR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOOR_SPEF)

# the inputs that B0 changes, as the cone census names them
set endpoints {}
set log [open $::env(FLOOR_CONES_LOG)]
foreach line [split [read $log] \n] {
  if {[regexp {^changed (\S+)/(\S+)$} $line -> cell pin]} {
    lappend endpoints [list $cell $pin]
  }
}
close $log
if {![llength $endpoints]} {
  puts stderr "floor slack: $::env(FLOOR_CONES_LOG) names no changed input"
  exit 1
}

set report [open $::env(FLOOR_REPORT) w]
set worst ""
set by_group {}
foreach endpoint $endpoints {
  lassign $endpoint cell pin
  set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $cell]/$pin"]
  if {[llength $pins] != 1} {
    puts stderr "floor slack: no pin $cell/$pin in $::env(FLOOR_DEF)"
    exit 1
  }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {![llength $path]} {
    puts stderr "floor slack: no timed path to $cell/$pin"
    exit 1
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts $report [format "%-50s %8.3f  from %s" "$cell/$pin" $slack $start]
  regsub {\[\d+\]\$_DFF_P_$} $cell {} group
  regsub {\$_DFF_P_$} $group {} group
  if {![dict exists $by_group $group] || $slack < [dict get $by_group $group]} {
    dict set by_group $group $slack
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $report ""
dict for {group slack} $by_group {
  puts $report [format "worst %-44s %8.3f" $group $slack]
}

# the floor's own paths: from the real half of each lane's write data and, in B0, from its diagonal flag
set starts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core\.g_lane\\?\[[01]\\?\]\.u_lane\.cp_wr_data\\?\[(\d+)\\?\]} $name -> bit] && $bit < 16} {
    lappend starts [sta::find_pin "$name/CLK"]
  }
}
# B0's diagonal flags stand on spare flip-flops whose output nets carry the registers' names
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^u_core\.g_lane\\?\[[01]\\?\]\.u_lane\.cp_wr_diag$} [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend starts [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      }
    }
  }
}
if {[llength $starts] < 32} {
  puts stderr "floor slack: [llength $starts] of the lanes' 32 write data registers found"
  exit 1
}
set path [find_timing_paths -from $starts -path_delay max -group_path_count 1]
set floor [get_property $path slack]
puts $report [format "floor paths from %d registers: worst %.3f ns, from %s to %s" [llength $starts] $floor \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $report
puts [format "floor slack: %d changed inputs, worst setup slack %.3f ns at the slow corner; floor paths %.3f ns" \
  [llength $endpoints] $worst $floor]
