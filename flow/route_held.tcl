source [file join [file dirname [info script]] setup.tcl]

# the held route starts from the patched DEF, because routing in a session read from the database crashed
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock milliseconds]

# nets to route
set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route held: no net $name in $::env(PATCHED_DEF)"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "route held: $name is a supply net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name $net
}
close $file
if {![dict size $changed]} {
  error "route held: $::env(CHANGED_NETS) lists no net"
}
set cells [llength [$block getInsts]]

# every special box of a net as text, to compare before and after the route
proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        lappend boxes [list $via {*}[$box getViaXY] [$box getWireShapeType]]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $boxes
}

# every other net held as special wiring with its own shapes
# the boxes are taken from the wire's shapes, which already carry the end extensions and the clocks'
# wider rule, so the held metal is exactly what the DEF drew
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set held 0
set held_boxes 0
set split 0
set open {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net FIXED]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        set layer [$shape getTechLayer]
        if {($x1 - $x0) % 2 && ($y1 - $y0) % 2 && $x1 - $x0 > 1} {
          # a DEF special wire needs an even width, so a patch that is odd both ways is held as two
          # overlapping boxes one unit narrower, whose union is the patch
          odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x1 - 1}] $y1 NONE
          odb::dbSBox_create $swire $layer [expr {$x0 + 1}] $y0 $x1 $y1 NONE
          incr split
        } else {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
      }
      incr held_boxes
    }
    odb::dbWire_destroy $wire
  } elseif {![llength [$net getSWires]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
  $net setSpecial
  incr held
}
# a net that the patch opened but the list leaves out would stay open
if {[llength $open]} {
  error "route held: [llength $open] nets outside the list have no wiring, first [lindex $open 0]"
}

set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    dict set before [$net getName] [special_boxes $net]
  }
}
puts [format "route held: %d nets held as %d special boxes (%d patches split), %d nets to route, in %.1f s" \
  $held $held_boxes $split [dict size $changed] [expr {([clock milliseconds] - $start) / 1000.0}]]

# route up to the given layer so that the masks above it stay as they are
set top $::env(TOP_LAYER)
set top_level [[[[ord::get_db] getTech] findLayer $top] getRoutingLevel]
source $platform/setRC.tcl
switch $top {
  Metal4 { set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4 }
  Metal5 { set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5 }
  default { error "route held: routing up to $top is not provided for" }
}
set route_start [clock milliseconds]
global_route -critical_nets_percentage 0 -verbose
set global_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

# antennas are cured by metal bridges alone, since a metal-only change can take no new diode, and the check below reports what is left
set drc_report $build/route_held_drc.rpt
file delete $drc_report
flow_hook held_route $top $drc_report
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

# nothing outside the list may change
set faults {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    if {[$net isSpecial] || [llength [$net getSWires]]} {
      lappend faults "$name has special wiring"
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend faults "$name got a wire"
  }
  if {![dict exists $before $name]} {
    lappend faults "$name is no longer held"
  } elseif {[special_boxes $net] ne [dict get $before $name]} {
    lappend faults "$name has changed special wiring"
  }
}
if {[llength [$block getInsts]] != $cells} {
  lappend faults "the cell count went from $cells to [llength [$block getInsts]]"
}

# length of the new wiring by layer, and no wire above the top layer
set lengths {}
set vias {}
set routed 0
set single 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single
    continue
  }
  if {$wire eq "NULL"} {
    lappend faults "$name was not routed"
    continue
  }
  incr routed
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
      dict incr vias [$via getName]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend faults "$name has wire on [$layer getName]"
    }
    if {![$shape isVia] && ![$walk isPatch]} {
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set wide [expr {min([$shape getDX], [$shape getDY])}]
      dict incr lengths [$layer getName] [expr {$long - $wide}]
    }
  }
}
foreach fault [lrange $faults 0 49] {
  puts "route held: $fault"
}
if {[llength $faults]} {
  error "route held: [llength $faults] faults in the held wiring or the routed nets"
}

# router violations and antennas of the routed nets
if {![file exists $drc_report]} {
  error "route held: the router wrote no $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antenna_report [open $build/route_held_antennas.rpt w]
set antennas 0
dict for {name net} $changed {
  set count [check_antennas -net $name]
  puts $antenna_report "$name $count"
  incr antennas $count
}
close $antenna_report

write_def $build/held_routed.def

puts "route held: $routed of [dict size $changed] nets routed, $single left with their driver alone, other nets and special wiring unchanged"
set total 0
dict for {layer length} [lsort -stride 2 -index 0 $lengths] {
  puts [format "route held: %-7s %10.1f um" $layer [expr {double($length) / $dbu}]]
  incr total $length
}
puts [format "route held: total   %10.1f um, %d vias" [expr {double($total) / $dbu}] [tcl::mathop::+ 0 {*}[dict values $vias]]]
puts "route held: router violations $violations ($drc_report)"
puts "route held: antenna violations $antennas on [dict size $changed] nets"
puts [format "route held: global route %.1f s, global and detailed route %.1f s, stage %.1f s" \
  $global_seconds $route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]]
