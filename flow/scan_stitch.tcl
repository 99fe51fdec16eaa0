source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_room.tcl]
source [file join [file dirname [info script]] place_settings.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] buffer_tree.tcl]
source [file join [file dirname [info script]] port_diodes.tcl]
source [file join [file dirname [info script]] supply_check.tcl]

read_db $build/spares.odb
read_sdc $::env(SDC_FUNC)
hold_eco_room
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 12
set chain_limit 1000

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock domain of a register: the clock port behind its clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan stitch: [[$iterm getInst] getName] has a clock that reaches no clock port"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers, their domains and places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
    lappend flops $inst
    dict set domain $inst [clock_port [$inst findITerm CLK]]
    dict set place $inst [center $inst]
  }
}
# chains that would run over the limit are still built, so that the layout goes on, and the floorplan check fails them
if {[llength $flops] > $chain_count * $chain_limit} {
  puts "scan stitch: [llength $flops] flip-flops do not fit $chain_count chains of $chain_limit"
}

# synchronizer stages: data from a register of another domain, or a reset straight from an asynchronous reset port
set asynchronous {}
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  set from [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$from ne "" && [dict exists $domain [$from getInst]] && [dict get $domain [$from getInst]] ne [dict get $domain $inst]} {
    dict set asynchronous $inst 1
  }
  set reset [[$inst findITerm RESET_B] getNet]
  set ports [expr {$reset eq "NULL" ? {} : [lmap port [$reset getBTerms] { $port getName }]}]
  if {"core_rst_n" in $ports || "fe_rst_n" in $ports} {
    dict set asynchronous $inst 1
  }
}

# regions of equal count by alternate cuts in x and y; an odd number of parts is cut in proportion
proc split_regions {members axis parts} {
  global place
  if {$parts == 1} {
    return [list $members]
  }
  set sorted [lsort -command [list apply {{axis a b} {
    global place
    expr {[lindex [dict get $place $a] $axis] - [lindex [dict get $place $b] $axis]}
  }} $axis] $members]
  set low_parts [expr {$parts / 2}]
  set cut [expr {([llength $sorted] * $low_parts + $parts - 1) / $parts}]
  concat [split_regions [lrange $sorted 0 $cut-1] [expr {1 - $axis}] $low_parts] \
         [split_regions [lrange $sorted $cut end] [expr {1 - $axis}] [expr {$parts - $low_parts}]]
}
set regions [split_regions $flops 0 $chain_count]

# order inside a region: bands of four rows, alternate direction
proc serpentine {members} {
  global place dbu
  set band_height [expr {round(4 * 3.78 * $dbu)}]
  set keyed {}
  foreach inst $members {
    lassign [dict get $place $inst] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # the registers of a clock gate that drives them without a tree share one leaf, so they follow each other
  # from the first of them on; a wrapper's gate feeds a tree of many leaves and keeps the order by place
  set behind {}
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [llength [$net getITerms]] <= 17} {
      dict lappend behind $net $inst
    }
  }
  set grouped {}
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $behind $net]} {
      lappend grouped $inst
    } elseif {[lindex [dict get $behind $net] 0] eq $inst} {
      lappend grouped {*}[dict get $behind $net]
    }
  }
  return $grouped
}

# synchronizer stages that feed a further stage: their output may reach only that stage, so no lockup latch
# or scan output may follow them in a chain (the database keeps the bracket of a register's name escaped)
set inner {}
set stage_before {}
foreach inst $flops {
  if {![regexp {\.stage\\?\[} [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  set from [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$from ne "" && [regexp {\.stage\\?\[} [[$from getInst] getName]]} {
    dict set inner [$from getInst] 1
    if {[dict exists $domain [$from getInst]] && [dict get $domain [$from getInst]] eq [dict get $domain $inst]} {
      dict set stage_before $inst [$from getInst]
    }
  }
}

# a stage goes into the region of the stage that it feeds, so that the chain can run from one to the other
set stage_after {}
dict for {later earlier} $stage_before {
  dict set stage_after $earlier $later
}
proc last_stage {inst} {
  global stage_after
  while {[dict exists $stage_after $inst]} {
    set inst [dict get $stage_after $inst]
  }
  return $inst
}
set region_of {}
for {set k 0} {$k < [llength $regions]} {incr k} {
  foreach inst [lindex $regions $k] {
    dict set region_of $inst $k
  }
}
set regions [lmap members $regions {
  lmap inst $members { expr {[dict get $region_of [last_stage $inst]] == [dict get $region_of $inst] ? $inst : [continue]} }
}]
dict for {inst k} $region_of {
  set home [dict get $region_of [last_stage $inst]]
  if {$home != $k} {
    lset regions $home [concat [lindex $regions $home] [list $inst]]
  }
}

# each stage sits in its chain just ahead of the stage that it feeds, whose scan input it then drives as well
proc group_stages {members} {
  global stage_before stage_after
  set grouped {}
  foreach inst $members {
    if {[dict exists $stage_after $inst]} continue
    set run [list $inst]
    while {[dict exists $stage_before [lindex $run 0]]} {
      set run [linsert $run 0 [dict get $stage_before [lindex $run 0]]]
    }
    lappend grouped {*}$run
  }
  if {[llength $grouped] != [llength $members]} {
    error "scan stitch: grouping the synchronizer stages lost registers"
  }
  return $grouped
}

# moves a register that may not end a stretch away from its end
proc settle_end {stretch} {
  global inner
  for {set i [expr {[llength $stretch] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $inner [lindex $stretch $i]]} {
      break
    }
  }
  if {$i < 0} {
    return $stretch
  }
  concat [lreplace $stretch $i $i] [list [lindex $stretch $i]]
}

# a chain runs through its core registers, and each other domain's registers sit between two core stretches,
# so that every crossing is one between the core and another domain
proc chain_order {members} {
  global domain asynchronous inner
  set core {}
  set other {}
  foreach inst [group_stages [serpentine $members]] {
    if {[dict get $domain $inst] eq "clk_core"} {
      lappend core $inst
    } else {
      dict lappend other [dict get $domain $inst] $inst
    }
  }
  set stretches [expr {[dict size $other] + 1}]
  set order {}
  set start 0
  set index 0
  foreach clock [concat [lsort [dict keys $other]] {{}}] {
    incr index
    set end [expr {[llength $core] * $index / $stretches}]
    lappend order {*}[settle_end [lrange $core $start $end-1]]
    set start $end
    if {$clock ne ""} {
      lappend order {*}[settle_end [dict get $other $clock]]
    }
  }

  # the last register is no synchronizer stage
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $asynchronous [lindex $order $i]] && ![dict exists $inner [lindex $order $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan stitch: a chain holds only synchronizer stages"
  }
  concat [lreplace $order $i $i] [list [lindex $order $i]]
}

# chains numbered west to east, as the scan pins lie on the north edge
proc region_x {members} {
  global place
  set sum 0
  foreach inst $members {
    incr sum [lindex [dict get $place $inst] 0]
  }
  expr {$sum / [llength $members]}
}
set regions [lsort -command [list apply {{a b} { expr {[region_x $a] - [region_x $b]} }}] $regions]
set scan_inputs {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend scan_inputs "scan_in\[$k\]"
}
set scan_inputs [lsort -command [list apply {{a b} {
  set block [ord::get_db_block]
  expr {[[[$block findBTerm $a] getBBox] xMin] - [[[$block findBTerm $b] getBBox] xMin]}
}}] $scan_inputs]

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  $iterm getNet
}

proc place_near {inst other} {
  lassign [center $other] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the scan outputs lose the constant that synthesis gave them
proc free_output {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        $iterm disconnect
        set readers [lmap other [$input getITerms] { expr {[$other isOutputSignal] ? [continue] : $other} }]
        if {[llength $readers] == 0 && [llength [$input getBTerms]] == 0} {
          set tie [driver_of $input]
          if {$tie ne ""} {
            odb::dbInst_destroy [$tie getInst]
          }
          odb::dbNet_destroy $input
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  return $net
}

# stitch
set lockup [$db findMaster sg13g2_dllrq_1]
set tie_high [$db findMaster sg13g2_tiehi]
set port_buffer [$db findMaster sg13g2_buf_2]
set summary [open $build/scan_chains.txt w]
set latches 0
foreach members $regions pin_in $scan_inputs {
  set k [string range $pin_in 8 end-1]
  set order [chain_order $members]
  set net [[$block findBTerm $pin_in] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$k"]
    [$block findBTerm $pin_in] connect $net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$k"]
  [$buffer findITerm A] connect $net
  set net [output_net $buffer X "scan_in_buffered_$k"]
  place_near $buffer [lindex $order 0]
  set previous ""
  set crossings {}
  foreach inst $order {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      # lockup latch on the launching clock, open while that clock is low
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${k}_[llength $crossings]"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_${k}_[llength $crossings]"]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI "scan_lockup_high_${k}_[llength $crossings]"]
      place_near $latch $previous
      place_near $tie $previous
      set net [output_net $latch Q "scan_lockup_q_${k}_[llength $crossings]"]
      lappend crossings "[dict get $domain $previous]>[dict get $domain $inst]"
      incr latches
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q "scan_q_[$inst getId]"]
    set previous $inst
  }
  set pin_out "scan_out\[$k\]"
  set out [free_output $pin_out]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  place_near $buffer $previous
  puts $summary "chain $k: [llength $order] flip-flops, crossings {$crossings}, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}
close $summary
puts "scan stitch: $chain_count chains, [llength $flops] flip-flops, $latches lockup latches"

# scan enable and resets on trees by place, since the repairs of placement chain their buffers
unset_dont_touch scan_en
rebuild_tree [[$block findBTerm scan_en] getNet] scan_enable

set reset_roots {}
foreach inst $flops {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net ne "NULL"} {
    dict incr reset_roots [tree_root $net]
  }
}
set tree_index 0
dict for {root count} $reset_roots {
  puts "scan stitch: [$root getName] resets $count registers"
  set driver [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]} }]
  if {$count >= 64 && ![string match sg13g2_tie* $driver]} {
    rebuild_tree $root reset_tree_[incr tree_index]
  }
}

# the flip-flops without a reset hold RESET_B high from the netlist's two tie cells, whose nets the timing-driven
# placement has already buffered into trees of thousands of cells: the trees go, and a tie cell sits beside every
# eight loads in bands of four rows, its net kept from later repairs; a group ends where the band changes or 100 um
# along it, and an SRAM's constant pins (its bit masks) take tie cells of their own beside its pin edge, since the
# SRAM's centre is far from its pins
proc tie_groups {loads} {
  set band [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set reach [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sorted [lsort -integer -index 2 [lmap load [lsort -integer -index 1 $loads] { linsert $load 2 [expr {[lindex $load 2] / $band}] }]]
  set groups {}
  set group {}
  foreach load $sorted {
    lassign $load iterm x row
    if {[llength $group] == 8 || ([llength $group] && ($row != [lindex $group 0 2] || $x - [lindex $group 0 1] > $reach))} {
      lappend groups [lmap member $group { lreplace $member 2 2 }]
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups [lmap member $group { lreplace $member 2 2 }]
  }
  return $groups
}
# an SRAM's pins, eight to a tie cell in order along its pin edge
proc macro_tie_groups {loads} {
  set groups {}
  set sorted [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $sorted]} {incr first 8} {
    lappend groups [lrange $sorted $first [expr {$first + 7}]]
  }
  return $groups
}
# a tie cell's place: the mean of its loads' pins, moved out of an SRAM across the edge nearest to that mean
proc tie_place {tie group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    lassign $load iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set inst [[lindex $group 0 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set height [[$tie getMaster] getHeight]
    set width [[$tie getMaster] getWidth]
    set edges [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2 * $height}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $height}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 2 * $width}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $width}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}
set tie_nets {}
set tie_index 0
set macro_ties 0
set tie_cells [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![regexp {^(scan|spare)_} [$inst getName]] ? $inst : [continue]}
}]
foreach inst $tie_cells {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set root [$output getNet]
  if {$root eq "NULL"} continue
  lassign [tree_leaves $root] leaves repeaters
  if {[llength $leaves] <= 8 && ![llength $repeaters]} {
    lappend tie_nets [$root getName]
    continue
  }
  foreach repeater $repeaters {
    set net [[$repeater findITerm [expr {[$repeater findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  set opposite [expr {$master eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set ties 0
  foreach polarity {0 1} tie_master [list $master $opposite] {
    set loads {}
    set macro_loads {}
    foreach leaf $leaves {
      lassign $leaf iterm inverted
      if {$inverted != $polarity} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macro_loads [[$iterm getInst] getName] [list $iterm $x $y]
      } else {
        lappend loads [list $iterm $x $y]
      }
    }
    set groups {}
    if {[llength $loads]} {
      set groups [tie_groups $loads]
    }
    dict for {macro pins} $macro_loads {
      lappend groups {*}[macro_tie_groups $pins]
      incr macro_ties [llength [macro_tie_groups $pins]]
    }
    foreach group $groups {
      set name "tie_[incr tie_index]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $tie_net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $tie_net
      }
      tie_place $tie $group
      lappend tie_nets [$tie_net getName]
      incr ties
    }
  }
  puts "scan stitch: [$inst getName] drove [llength $leaves] loads through [llength $repeaters] buffers, now $ties tie cells"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $root
}
set_dont_touch [get_nets $tie_nets]
puts "scan stitch: $tie_index tie cells, $macro_ties of them beside SRAM pins"

# the timing-driven placement takes the input buffer out of some ports that carry a diode, so each signal input
# that meets logic gets a buffer again beside its pin, before the repairs
set input_index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] in {clk_core hclk clk_fe}} continue
  set loads {}
  set first ""
  set logic 0
  set diode ""
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sg13g2_antennanp"} {
      set diode [$iterm getInst]
      continue
    }
    if {![regexp {^sg13g2_buf_\d+$} [$master getName]]} {
      set logic 1
    }
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set first $iterm
  }
  if {!$logic} continue
  set name input_buffer_$input_index
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_1 -buffer_name $name -net_name ${name}_net
  set buffer ""
  foreach iterm [[$first getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne "sg13g2_buf_1"} {
    error "scan stitch: no input buffer at [$bterm getName]"
  }
  if {$diode ne ""} {
    $buffer setLocation {*}[$diode getLocation]
    $buffer setPlacementStatus PLACED
  }
  incr input_index
}
puts "scan stitch: $input_index inputs buffered again at their pins"

# later repairs keep the stitch and the trees as built
set_dont_touch [lmap inst [$block getInsts] {
  expr {[regexp {^(scan|reset_tree)_} [$inst getName]] ? [$inst getName] : [continue]}
}]

# new cells on the grid, then placement again from the present places
global_connect
global_placement -incremental -timing_driven -density $placement_density -random_seed $placement_seed
estimate_parasitics -placement
repair_design -case_ports

# small gates left on long wires of the lanes' datapaths miss the period by their slew, so they are sized and buffered here
# the logic stays as synthesized, so that the equivalence check can follow it
repair_timing -setup -skip_pin_swap
detailed_placement

# legalizing the repair's buffers in the crowded lanes undoes part of it, so a second round repairs what moved
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
puts "scan stitch: [expr {[llength [reattach_port_diodes]] / 2}] input diodes back on their ports' nets"
check_placement -verbose
global_connect
check_supplies placed

estimate_parasitics -placement
report_stage placed

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
