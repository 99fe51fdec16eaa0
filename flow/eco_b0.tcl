source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
source [file join [file dirname [info script]] supply_check.tcl]
if {[info exists ::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)
}

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set db [ord::get_db]
set block [ord::get_db_block]

# every cell of the start as it lies, for the counts at the end
set start {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco b0: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco b0: no cell $name"
  }
  return $inst
}

# clock domain of a register: the clock port behind its clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set input [expr {[$source findITerm CLK] ne "NULL" ? [$source findITerm CLK] : [$source findITerm A]}]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "eco b0: [$inst getName] has a clock that reaches no clock port"
}

# nets of a buffer tree below a root net whose loads include the given pin
proc tree_leaves {root pin} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        incr loads
      }
    }
    if {$loads} {
      lappend leaves [list $net $loads]
    }
  }
  return $leaves
}

# the nearest leaf of a tree to a cell, below the given number of loads
proc nearest_leaf {root pin inst limit} {
  set best ""
  set best_distance 0
  set place [center $inst]
  foreach entry [tree_leaves $root $pin] {
    lassign $entry net loads
    # the limit holds on every load of the leaf, a clock gate's or a diode's too
    if {[llength [$net getITerms]] - 1 >= $limit} continue
    set driver [driver_of $net]
    set from [expr {$driver eq "" ? $place : [center [$driver getInst]]}]
    set span [distance $from $place]
    if {$best eq "" || $span < $best_distance} {
      set best $net
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "eco b0: no leaf of [$root getName] can take [$inst getName]"
  }
  return $best
}

# among the leaves with room within a distance of the nearest one, the one that the clock reaches first at the
# slow corner: the new flip-flops launch the floor onto the lanes' write data, which their late leaves cost 0.2 ns
proc early_leaf {root inst limit reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest [nearest_leaf $root CLK $inst $limit]
  set place [center $inst]
  set origin [expr {[driver_of $nearest] eq "" ? $place : [center [[driver_of $nearest] getInst]]}]
  set bound [expr {[distance $origin $place] + $reach * $dbu}]
  set best $nearest
  set best_arrival ""
  foreach entry [tree_leaves $root CLK] {
    set net [lindex $entry 0]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] - 1 >= $limit} continue
    if {[distance [center [$driver getInst]] $place] > $bound} continue
    set arrival [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$best_arrival eq "" || $arrival < $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  return $best
}

set touched {}
proc join_net {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco b0: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

remove_fillers
global_route -start_incremental

# the patch: new cells and nets, and the changed inputs moved to the new logic
set new_cells {}
set new_flops {}
set pending {}
set moved_from {}
set patch [open $build/cones.txt]
foreach line [split [string trim [read $patch]] \n] {
  set words [split $line " "]
  lassign $words kind name pin value
  switch $kind {
    cell {
      set master $pin
      if {[dict exists $scan_twins $master]} {
        set master [dict get $scan_twins $master]
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "eco b0: cell $name cannot be made"
      }
      lappend new_cells $inst
      if {[is_flop $inst]} {
        lappend new_flops $inst
      }
    }
    net {
      odb::dbNet_create $block $name
    }
    pin {
      join_net [find_inst $name] $pin [find_net $value]
    }
    clock - tree - tie {
      lappend pending $kind [find_inst $name] $pin $value
    }
    move {
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend moved_from $old
        dict set touched [$old getName] 1
      }
      $iterm disconnect
      join_net [find_inst $name] $pin [find_net $value]
    }
    default {
      error "eco b0: cannot apply '$line'"
    }
  }
}
close $patch

# cells left without loads by the moved inputs
set removed {}
set names [lmap net $moved_from { $net getName }]
while {[llength $names]} {
  set net [$block findNet [lindex $names 0]]
  set names [lrange $names 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads]} continue
  set driver [driver_of $net]
  if {$driver eq ""} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_flop $inst] || [string match sg13g2_*lgcp* $master] || [string match sg13g2_dl* $master]} continue
  set others [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net ? $iterm : [continue]}
  }]
  if {[llength $others]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      lappend names [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed [$inst getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# a place over a macro goes to the nearest channel above or below it, in every round, so that the cells of one cone
# settle in one channel; the mean alone often fell over a covariance macro, and the legalizer then split a cone
# between the channels above and below it, 300 um apart
set macro_boxes {}
set halo [expr {5 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc outside_macros {x y} {
  global macro_boxes
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside ""
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} break
    lassign $inside x0 y0 x1 y1
    set best {}
    foreach point [list [list $x $y0] [list $x $y1]] {
      set span [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span {*}$point]
      }
    }
    lassign $best - x y
  }
  list $x $y
}

# first places: each new cell at the median of the cells that share its nets, the new ones settling over rounds
set core [$block getCoreArea]
set place {}
foreach inst $new_cells {
  dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set at [expr {[dict exists $place $neighbour] ? [dict get $place $neighbour] : [center $neighbour]}]
        lappend xs [lindex $at 0]
        lappend ys [lindex $at 1]
      }
    }
    if {[llength $xs]} {
      set middle [expr {[llength $xs] / 2}]
      dict set place $inst [outside_macros [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
    }
  }
}

# the median drew the lanes' floor logic towards its far loads in the crossbar, and the floored bits then crossed
# the core twice, so a new gate goes to the centroid of the old registers that it reads through new gates instead
proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dll)} [[$inst getMaster] getName]]}
}

set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
set sources_seen {}
proc sources_of {inst} {
  global new_set sources_seen
  if {[dict exists $sources_seen $inst]} {
    return [dict get $sources_seen $inst]
  }
  dict set sources_seen $inst {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[dict exists $new_set $source] && ![is_register $source]} {
      lappend found {*}[sources_of $source]
    } else {
      lappend found $source
    }
  }
  set found [lsort -unique $found]
  dict set sources_seen $inst $found
  return $found
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set fixed {}
set by_registers 0
foreach inst $new_cells {
  if {[is_register $inst] || [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]} continue
  set old [lmap source [sources_of $inst] {
    expr {![dict exists $new_set $source] && [is_register $source] ? [center $source] : [continue]}
  }]
  if {[llength $old]} {
    dict set place $inst [outside_macros {*}[centroid $old]]
    dict set fixed $inst 1
    incr by_registers
  }
}

# a new flip-flop that such gates read goes to the mean of those gates, beside the registers that they read too
foreach inst $new_flops {
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[dict exists $fixed [$iterm getInst]] ? [dict get $place [$iterm getInst]] : [continue]}
  }]
  if {[llength $loads]} {
    dict set place $inst [outside_macros {*}[centroid $loads]]
    dict set fixed $inst 1
  }
}

# the rest, the floor decode and the new configuration registers, go to the mean of their loads, working back from
# the cells placed above; by the median, the decode settled in a write-back band 430 um from both lanes
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $fixed $inst]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load eq $inst || [$other isOutputSignal]} continue
        lappend loads [expr {[dict exists $place $load] ? [dict get $place $load] : [center $load]}]
      }
    }
    if {[llength $loads]} {
      dict set place $inst [outside_macros {*}[centroid $loads]]
    }
  }
}

# a new inverter goes beside its driver, so that it, not the driver, takes the long wire to the loads
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $new_cells {
    if {![regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]} continue
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq ""} continue
    set source [$driver getInst]
    dict set place $inst [expr {[dict exists $place $source] ? [dict get $place $source] : [outside_macros {*}[center $source]]}]
  }
}
puts "eco b0: $by_registers new gates placed by the registers that they read"

# cells that fall in a write-back band join the band's group, since the placer keeps every other cell out of it;
# a wider reach drew the lanes' floor logic into the bands, away from the lanes
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set banded 0
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  set best ""
  foreach region [$block getRegions] {
    if {![string match write_back_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$dx + $dy <= $reach && ($best eq "" || $dx + $dy < [lindex $best 0])} {
        set best [list [expr {$dx + $dy}] $region $box]
      }
    }
  }
  if {$best ne ""} {
    lassign $best - region box
    set x [expr {min(max($x, [$box xMin] + 2000), [$box xMax] - 8000)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - 3780)}]
    [lindex [$region getGroups] 0] addInst $inst
    incr banded
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# clocks, resets and constants from the nearest leaf; a clock leaf keeps under eight loads, the fanout limit
foreach {kind inst pin value} $pending {
  switch $kind {
    clock {
      join_net $inst $pin [early_leaf [find_net $value] $inst 8 100]
    }
    tree {
      join_net $inst $pin [nearest_leaf [find_net $value] $pin $inst 1000000]
    }
    tie {
      set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set best ""
      foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ne $tie_master} continue
        set span [distance [center $other] [center $inst]]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $other]
        }
      }
      if {$best eq ""} {
        error "eco b0: no $tie_master for [$inst getName]"
      }
      set tie [lindex $best 1]
      # the tie nets of the start are dont_touch, which refuses a new pin, so the mark is lifted for the join
      set tie_net [[$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] getNet]
      set held [$tie_net isDoNotTouch]
      $tie_net setDoNotTouch 0
      join_net $inst $pin $tie_net
      $tie_net setDoNotTouch $held
    }
  }
}

# the next element of a chain behind a net, through the buffers and inverter pairs that repair put on scan paths
proc scan_next {net} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {!$parity && ($pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master]) || [string match scan_out_buffer_* [$inst getName]])} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $parity]
      } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return ""
}

# new flip-flops: scan enable from the nearest leaf of its tree, and each one into the chain of its nearest
# flip-flop of the same clock, right behind it; no synchronizer stage or register fed from another clock goes ahead
proc scan_delay {inst net} {
  global db block new_cells
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] "eco_b0_scan_delay_[llength $new_cells]"]
  set delayed [odb::dbNet_create $block "eco_b0_scan_delay_net_[llength $new_cells]"]
  join_net $delay A $net
  join_net $delay X $delayed
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  lappend new_cells $delay
  return $delayed
}

set scan_root [[$block findBTerm scan_en] getNet]
set taken {}
foreach inst $new_flops {
  join_net $inst SCE [nearest_leaf $scan_root SCE $inst 1000000]
  set clock [clock_port $inst]
  set best ""
  foreach other [$block getInsts] {
    if {![is_flop $other] || [lsearch -exact $new_flops $other] >= 0 || [dict exists $taken $other]} continue
    if {[regexp {\.stage\\?\[} [$other getName]]} continue
    set span [distance [center $other] [center $inst]]
    if {$best ne "" && $span >= [lindex $best 0]} continue
    if {[clock_port $other] ne $clock} continue
    set q [[$other findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set next ""
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [lsearch -exact $new_flops [$iterm getInst]] < 0} {
        set next $iterm
      }
    }
    if {$next eq "" || ![is_flop [$next getInst]] || [clock_port [$next getInst]] ne $clock} continue
    set data [[$other findITerm D] getNet]
    set from [expr {$data eq "NULL" ? "" : [driver_of $data]}]
    if {$from ne "" && [is_flop [$from getInst]] && [clock_port [$from getInst]] ne $clock} continue
    set best [list $span $other $next]
  }
  if {$best eq ""} {
    error "eco b0: no chain place for [$inst getName]"
  }
  lassign $best - ahead next
  dict set taken $ahead 1
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "scan_q_eco_[$inst getId]"]
    join_net $inst Q $q
  }
  # a delay cell on each new scan hop: sign-off read 0.12 ns less hold than the stage on the hop from a new
  # flip-flop to the next one (-0.003 ns at the fast corner), more than the routed repair keeps in hand
  set into [scan_delay $inst [[$ahead findITerm Q] getNet]]
  join_net $inst SCD $into
  $next disconnect
  join_net [$next getInst] SCD [scan_delay $inst $q]
  puts "eco b0: [$inst getName] joins the chain behind [$ahead getName]"
}

# only the new cells move, and the cells named in free: the others are locked for the legalization
proc legalize {{free {}}} {
  global start
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $name] &&
        [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# every old cell stays locked, so the new cells take the nearest free sites
global_connect
legalize

# wires of every net whose pins changed, so that the router lays them again
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_b0_patch_drc.rpt -verbose 1

# slew and load limits, then setup, hold and limits on extracted wires, as the A0 ECO stage repairs them
extract_parasitics -ext_model_file $rules -for_timing
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
legalize
global_route -end_incremental
detailed_route -output_drc $build/eco_b0_patch_drc.rpt -verbose 1
flow_hook routed_repair $rules

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $build/eco_b0_drc.rpt -verbose 1

# rerouted long nets can break the antenna rule again, so repair and route in rounds
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $build/eco_b0_antennas.rpt] == 0} break
  remove_fillers
  repair_antennas
  legalize
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/eco_b0_drc.rpt -verbose 1
}
check_antennas -report_file $build/eco_b0_antennas.rpt

global_connect
check_supplies final

# chains as they run now, from each scan input through scan data pins and lockup latches
set chains [open $build/scan_chains.txt w]
foreach line [split [string trim [read [set report [open $::env(ECO_CHAINS)]]]] \n] {
  if {![regexp {^chain (\d+): (\d+) flip-flops, crossings \{([^\}]*)\}} $line -> k count crossings]} {
    error "eco b0: cannot read the chain report line '$line'"
  }
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set order {}
  while {1} {
    set next [scan_next $net]
    if {$next eq ""} {
      error "eco b0: chain $k ends without its scan output"
    }
    set inst [$next getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    if {[is_flop $inst]} {
      lappend order $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  set added [expr {[llength $order] - $count}]
  puts $chains "chain $k: [llength $order] flip-flops, crossings {$crossings}, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  if {$added} {
    puts "eco b0: chain $k holds $added new flip-flops, [llength $order] in all"
  }
}
close $report
close $chains

# counts against the start
set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  if {![dict exists $start $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
  }
}
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
dict for {name -} $start {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
puts "eco b0: [llength $new_cells] cells from the patch ([llength $new_flops] flip-flops, $banded in the write-back bands), [llength $removed] swept"
puts "eco b0: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], moved [dict get $counts moved], nets rerouted by the patch $rerouted"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $rules -for_timing
report_tree_stage final
