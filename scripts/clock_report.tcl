set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CLOCK_CORNER)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_library macro_corner
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/$cell_library.lib
foreach master $macro_masters {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# routed layouts are extracted with the kit's rules, placed ones estimated; the timer sees an extraction only through spef
if {[info exists ::env(CLOCK_ROUTED)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc latency {pin} {
  get_property $pin arrival_max_rise
}

# port registers: the ends of paths from inputs with a budget, and the starts of paths to outputs
set held {scan_en test_mode core_rst_n fe_rst_n}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in [concat $held $clock_ports] ? [continue] : $port} }]
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %-5s %-40s %6s %8s %8s %8s %8s %10s" clock corner sinks count min mean max skew from_mean]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set ports {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set value [latency $pin]
    if {[get_name [$inst cell]] in $macro_masters} {
      lappend macros [list [get_full_name $pin] $value]
    } else {
      lappend registers $value
      if {[dict exists $port_registers [get_full_name $inst]]} {
        lappend ports $value
      }
    }
  }
  lassign [summary $registers] count low mean high
  foreach {kind values} [list registers $registers "port registers" $ports] {
    if {![llength $values]} continue
    lassign [summary $values] n least average most
    set apart [expr {max($most - $mean, $mean - $least)}]
    puts $report [format "%-9s %-5s %-40s %6d %8.3f %8.3f %8.3f %8.3f %10.3f" $name $corner $kind $n $least $average $most [expr {$most - $least}] $apart]
  }
  foreach macro [lsort -index 0 $macros] {
    lassign $macro pin value
    puts $report [format "%-9s %-5s %-40s %6s %8.3f %8s %8s %8s %10.3f" $name $corner $pin 1 $value - - - [expr {$value - $mean}]]
  }
}
close $report
