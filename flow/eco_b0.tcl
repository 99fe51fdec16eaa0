source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco b0: no cell $name"
  }
  return $inst
}

# nets whose pins change; their wires are destroyed and routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# spares, tie cells and tie nets are kept from the repairs, so the mark is lifted for the join and put back
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $kept
  touch $net
}

# the patch
set cells {}
set nets {}
set pins {}
set moves {}
set pending {}
set site_of {}
set patch [open $::env(ECO_CONES)]
foreach line [split [string trim [read $patch]] \n] {
  lassign [split $line " "] kind name pin value
  switch $kind {
    cell { dict set cells $name $pin }
    net { dict set nets $name 1 }
    pin { lappend pins $name $pin $value }
    move { lappend moves $name $pin $value }
    clock - tree - tie { lappend pending $kind $name $pin $value }
    group { dict set site_of $name $pin }
    default { error "eco b0: cannot apply '$line'" }
  }
}
close $patch

# moves lifted through buffers: where every load of a buffer's output moves to one new net, the buffer's input
# moves instead, so that the floored bits take the buffer chains that A0 laid to the crossbar
set lifted 0
while 1 {
  set by_net {}
  foreach {name pin value} $moves {
    set net [[[find_inst $name] findITerm $pin] getNet]
    dict lappend by_net [$net getName] [list $name $pin $value]
  }
  set next {}
  set done {}
  dict for {name entries} $by_net {
    set net [$block findNet $name]
    set values [lsort -unique [lmap entry $entries { lindex $entry 2 }]]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]]
    set driver [driver_of $net]
    if {[llength $values] == 1 && $loads == [llength $entries] && ![llength [$net getBTerms]] && $driver ne "" &&
        [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]] && ![[$driver getInst] isDoNotTouch]} {
      lappend next [[$driver getInst] getName] A [lindex $values 0]
      incr lifted [llength $entries]
    } else {
      foreach entry $entries {
        lappend next {*}$entry
      }
    }
  }
  if {[llength $next] == [llength $moves]} break
  set moves $next
}
puts "eco b0: [expr {[llength $moves] / 3}] moves after $lifted loads were lifted onto the buffers that drive them"

# free spares by type, and where each new cell would sit: the median of the cells that share its nets
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]] && ![regexp {^sg13g2_(tie|antenna)} [[$inst getMaster] getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set members {}
foreach {name pin value} [concat $pins $moves] {
  dict lappend members $value $name
}
set want {}
set spare_of {}
set core [$block getCoreArea]
dict for {name master} $cells {
  dict set want $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
proc neighbours {name} {
  global pins moves members
  set found {}
  foreach {cell pin value} $pins {
    if {$cell ne $name} continue
    if {[dict exists $members $value]} {
      lappend found {*}[dict get $members $value]
    }
    set net [[ord::get_db_block] findNet $value]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend found [[$iterm getInst] getName]
      }
    }
  }
  lsearch -all -inline -not -exact [lsort -unique $found] $name
}
set linked {}
dict for {name master} $cells {
  dict set linked $name [neighbours $name]
}
proc settle {rounds} {
  global cells want linked spare_of
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name master} $cells {
      set xs {}
      set ys {}
      foreach other [dict get $linked $name] {
        if {[dict exists $spare_of $other]} {
          set at [center [dict get $spare_of $other]]
        } elseif {[dict exists $want $other]} {
          set at [dict get $want $other]
        } else {
          set inst [[ord::get_db_block] findInst $other]
          if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
          set at [center $inst]
        }
        lappend xs [lindex $at 0]
        lappend ys [lindex $at 1]
      }
      if {[llength $xs]} {
        set middle [expr {[llength $xs] / 2}]
        dict set want $name [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
      }
    }
  }
}
settle 30

# each new cell takes the nearest free spare of its type, the flip-flops first; rounds then let a cell take a
# nearer spare once its neighbours have theirs
proc take {name} {
  global cells free want spare_of site_of
  set master [dict get $cells $name]
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "eco b0: no free spare $master for $name"
  }
  # a cell of a floor group takes a spare of that group's site while the site has one
  set candidates [dict get $free $master]
  if {[dict exists $site_of $name]} {
    set own [lmap inst $candidates { expr {[string match "spare_[dict get $site_of $name]_*" [$inst getName]] ? $inst : [continue]} }]
    if {[llength $own]} {
      set candidates $own
    }
  }
  set best ""
  foreach inst $candidates {
    set span [distance [center $inst] [dict get $want $name]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $inst]
    }
  }
  set inst [lindex $best 1]
  if {[dict exists $spare_of $name]} {
    dict lappend free $master [dict get $spare_of $name]
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  dict set spare_of $name $inst
}
set order [concat [lmap {name master} $cells { expr {$master eq "sg13g2_sdfrbp_1" ? $name : [continue]} }] \
  [lmap {name master} $cells { expr {$master ne "sg13g2_sdfrbp_1" ? $name : [continue]} }]]
foreach name $order {
  take $name
}
for {set round 0} {$round < 4} {incr round} {
  settle 1
  foreach name $order {
    take $name
  }
}

# flip-flops: the spare's clock leaf and reset must be what the patch asks for, and its output net takes the register's name
proc free_leaf {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set renamed {}
foreach {kind name pin value} $pending {
  set inst [dict get $spare_of $name]
  switch $kind {
    clock {
      if {[free_leaf [[$inst findITerm $pin] getNet]] ne $value} {
        error "eco b0: [$inst getName] for $name is not on a free leaf of $value"
      }
    }
    tree {
      set net [[$inst findITerm $pin] getNet]
      while {[set driver [driver_of $net]] ne "" && [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {[$net getName] ne $value} {
        error "eco b0: [$inst getName] for $name is reset from [$net getName], not from $value"
      }
    }
    tie {
      set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set best ""
      foreach tie [$block getInsts] {
        if {![string match spare_* [$tie getName]] || [[$tie getMaster] getName] ne $master} continue
        set net [[lindex [$tie getITerms] 0] getNet]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            set output $iterm
          }
        }
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$loads >= 8} continue
        set span [distance [center $tie] [center $inst]]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $tie $output]
        }
      }
      if {$best eq ""} {
        error "eco b0: no spare $master with room for $name"
      }
      lassign $best - tie output
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$tie getName]_net"]
        $tie setDoNotTouch 0
        $output connect $net
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
      }
      attach [$inst findITerm $pin] [$output getNet]
    }
  }
}

# new nets, the flip-flops' outputs on the spares' own output nets
set net_of {}
dict for {name -} $nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco b0: net $name exists already"
  }
}
foreach {name pin value} $pins {
  if {[dict get $cells $name] eq "sg13g2_sdfrbp_1" && $pin eq "Q"} {
    set net [[[dict get $spare_of $name] findITerm Q] getNet]
    touch $net
    $net rename $value
    dict set renamed $value [$net getName]
  }
}
proc net_named {name} {
  global nets
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {![dict exists $nets $name]} {
      error "eco b0: no net $name"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# connections: each pin of a spare leaves its tie net or takes its new net, and old loads move
foreach {name pin value} $pins {
  set inst [dict get $spare_of $name]
  if {[dict get $cells $name] eq "sg13g2_sdfrbp_1" && $pin eq "Q"} continue
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco b0: [$inst getName] has no pin $pin"
  }
  attach $iterm [net_named $value]
}
foreach {name pin value} $moves {
  attach [[find_inst $name] findITerm $pin] [net_named $value]
}

# every output of a used spare drives a load, and no input is left on a tie net
set used [dict values $spare_of]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {![$iterm isOutputSignal] && $driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] ne "RESET_B"} {
      error "eco b0: [$inst getName] keeps [[$iterm getMTerm] getName] tied"
    }
  }
}

# the spares used, by type, with their distance from where the cell would sit
set report [open $build/spares_used.txt w]
set spans {}
dict for {name inst} $spare_of {
  set span [expr {double([distance [center $inst] [dict get $want $name]]) / $dbu}]
  puts $report [format "%s %s %s %.1f" [$inst getName] [[$inst getMaster] getName] $name $span]
  dict lappend spans [[$inst getMaster] getName] $span
}
close $report
dict for {master values} $spans {
  set sorted [lsort -real $values]
  puts [format "eco b0: %d %s, median %.1f um, farthest %.1f um from their cones" [llength $values] $master \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

# wires of every changed net go, so that only those are routed again
set changed [open $build/changed_nets.txt w]
set wired 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  puts $changed $name
}
close $changed
puts "eco b0: [dict size $spare_of] spares used, [expr {[llength $moves] / 3}] old loads moved, [dict size $touched] nets changed ($wired of them wired in A0)"

write_def $build/patched.def
write_verilog $build/patched.v
