source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_room.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
source [file join [file dirname [info script]] supply_check.tcl]
source [file join [file dirname [info script]] port_diodes.tcl]

read_db $build/placed.odb
read_sdc $::env(SDC_FUNC)
hold_eco_room
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sram clock pins leave the register tree: they get a tree of their own from the port, about 0.8 ns ahead,
# since their data inputs need up to 1.07 ns of hold at the slow corner against 0.37 to 0.46 ns from the registers
set sram_clocks {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks [[lindex [[$iterm getNet] getBTerms] 0] getName] $iterm
      lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
    }
  }
}

# register trees: the cells' fanout limit of 8 holds on clocks too, and the skew bound keeps the builder from spending it on timing;
# clusters stay within 150 um, since one that spanned a sample SRAM gave a register 3 mm of clock wire and 614 ps of slew
# no distance between buffers is given: at 160 um the builder chained repeaters into 39 levels and 4.7 ns of latency, against 12 and 1.9 ns
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 150 -buf_list $tree_cells -root_buf sg13g2_buf_16 -max_skew 0.15 -apply_ndr root_only

# spare flip-flops at a floor site join a leaf of that site's registers where the builder clustered them apart,
# so that a later change clocks them with the registers that they extend
set floor_registers {
  crossbar01 {^u_core\.u_covmem\.b_(wdata|addr)\\?\[[01]\\?\]}
  crossbar23 {^u_core\.u_covmem\.b_(wdata|addr)\\?\[[23]\\?\]}
  crossbar45 {^u_core\.u_covmem\.b_(wdata|addr)\\?\[[45]\\?\]}
  config {^u_regs\.ar_shift}
  slot_copy {^u_core\.u_seq\.ar_shift}
}
set site_leaves {}
foreach inst [$block getInsts] {
  dict for {site pattern} $floor_registers {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      dict set site_leaves $site [[[$inst findITerm CLK] getNet] getName] 1
    }
  }
}
set rejoined 0
set swapped 0
set apart 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_sdfrbp_1_\d+$} [$inst getName] -> site] || ![dict exists $site_leaves $site]} continue
  set clock [$inst findITerm CLK]
  if {[dict exists $site_leaves $site [[$clock getNet] getName]]} continue
  set best ""
  foreach name [dict keys [dict get $site_leaves $site]] {
    set loads [expr {[llength [[$block findNet $name] getITerms]] - 1}]
    if {$loads < 8 && ($best eq "" || $loads < [lindex $best 0])} {
      set best [list $loads $name]
    }
  }
  # on full leaves the spare trades places with a register of another group
  if {$best eq ""} {
    set pattern [dict get $floor_registers $site]
    foreach name [dict keys [dict get $site_leaves $site]] {
      foreach iterm [[$block findNet $name] getITerms] {
        set other [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_sdf* [[$other getMaster] getName]] ||
            [regexp $pattern [$other getName]] || [string match spare_* [$other getName]]} continue
        set best [list swap $name $iterm]
        break
      }
      if {$best ne ""} break
    }
  }
  if {$best eq ""} {
    incr apart
    continue
  }
  set leaf [$clock getNet]
  $clock disconnect
  if {[lindex $best 0] eq "swap"} {
    set other [lindex $best 2]
    $other disconnect
    $other connect $leaf
    incr swapped
  }
  $clock connect [$block findNet [lindex $best 1]]
  incr rejoined
}
puts "cts: $rejoined floor spare flip-flops moved to their site's leaves ($swapped in trade for another register), $apart left apart"

# sram trees from a root buffer beside the port; clusters up to 300 um wide keep them four levels deep
set trees {}
dict for {port pins} $sram_clocks {
  set bterm [$block findBTerm $port]
  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] sram_${port}_root]
  set net [odb::dbNet_create $block sram_$port]
  [$root findITerm A] connect [$bterm getNet]
  [$root findITerm X] connect $net
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [$bterm getBBox]
  set die [$block getDieArea]
  $root setLocation [$box xMin] [expr {min([$box yMin], [$die yMax] - 30 * $dbu)}]
  $root setPlacementStatus PLACED
  lappend trees [$net getName]
  puts "cts: [llength $pins] sram clock pins of $port on [$net getName]"
}
# the sram trees' nets run up to 1.3 mm between buffers: at plain width their resistance spread the leaves by
# 0.5 ns after routing (0.96 to 1.45 ns for a builder's estimate within 0.11 ns), so every level gets the wide rule
clock_tree_synthesis -clk_nets $trees -sink_clustering_size 8 -sink_clustering_max_diameter 300 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -max_skew 0.15 -apply_ndr full
set_propagated_clock [all_clocks]

# the builder takes the pins' diodes behind the clock roots with every other load
puts "cts: [expr {[llength [reattach_port_diodes]] / 2}] input diodes back on their ports' nets"
estimate_parasitics -placement

# the tester drives the three clocks in phase from one source, so the short hclk and clk_fe trees get buffers at their roots
# until their registers' mean latency at the slow corner comes within half a buffer of the core's
proc mean_latency {clock} {
  global sram_pins
  set latencies [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    expr {[get_full_name $pin] in $sram_pins ? [continue] : [get_property $pin arrival_max_rise]}
  }]
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}
# loads of a clock port's net but its input diode, which stays at the pin
proc tree_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# the register tree of clk_core starts behind buffers at the port until every sram leads the registers' mean
# by the plan's 1.0 ns at the slow corner, which the srams' data inputs need for hold
proc sram_lead {} {
  global sram_pins
  set mean [mean_latency clk_core]
  set lead 1e9
  foreach name $sram_pins {
    set lead [expr {min($lead, $mean - [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $lead
}
set sram_roots [lmap name [tree_loads clk_core] { expr {[string match sram_* $name] ? $name : [continue]} }]
set before [sram_lead]
set count 0
while {[sram_lead] < 1.0 && $count < 10} {
  set loads [lmap name [tree_loads clk_core] { expr {$name in $sram_roots ? [continue] : $name} }]
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -buffer_name clk_core_delay_$count -net_name clk_core_delayed_$count
  estimate_parasitics -placement
  incr count
}
puts [format "cts: clk_core registers delayed by %d buffers, smallest sram lead from %.3f to %.3f ns" $count $before [sram_lead]]

set core_latency [mean_latency clk_core]
foreach port {hclk clk_fe} {
  set before [mean_latency $port]
  set count 0
  while {$core_latency - [mean_latency $port] > 0.08 && $count < 40} {
    insert_buffer -load_pins [tree_loads $port] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_delay_$count -net_name ${port}_delayed_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "cts: %s delayed by %d buffers from %.3f to %.3f ns, the core's registers at %.3f ns" $port $count $before [mean_latency $port] $core_latency]
}

# lead of each sram over the mean of its registers at the slow corner
dict for {port pins} $sram_clocks {
  set mean [mean_latency $port]
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "cts: %s %.3f ns ahead of the registers' %.3f ns" $name [expr {$mean - [get_property [get_pins $name] arrival_max_rise]}] $mean]
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree_stage tree

# setup, then hold at both corners; the srams' hold needs the margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
check_supplies cts

estimate_parasitics -placement
report_tree_stage cts

write_db $build/cts.odb
write_def $build/cts.def
