set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok text} {
  global failures
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr failures
  }
}
# on a routed layout the placement figures and the wire walk are left to the placed check and to sign-off
set routed [info exists ::env(ROUTED)]
proc skipped {name text} {
  puts [format "%-14s %s  %s" $name skip $text]
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# outline and utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict outline [expr {abs($die_width / $die_height - 1.5) < 0.01}] [format "die %.2f x %.2f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
if {$routed} {
  skipped utilization "judged on the placed layout"
} else {
  verdict utilization [expr {$utilization >= 55.5 && $utilization <= 65.0}] [format "%.1f%% of the core after placement, from 56%% at the floorplan" $utilization]
}

# macros: orientation, clearances, spacing
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
verdict orientation [expr {![llength $bad]}] "[llength $macros] macros, R0 or MX only [join $bad {, }]"

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[regexp {u_(tapmem|decring)\.} [$inst getName]]} {
    set clearance [um [tcl::mathfunc::min [$box xMin] [$box yMin] [expr {[$die xMax] - [$box xMax]}] [expr {[$die yMax] - [$box yMax]}]]]
    if {$clearance < 30.0} {
      lappend bad [format "%s %.2f um from the die edge" [$inst getName] $clearance]
    }
  }
}
verdict clearance [expr {![llength $bad]}] "tap and decision macros 30 um or more from the die edges [join $bad {, }]"

# neighbours: facing pins need a channel, backs need 10 um under a hard blockage
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]}
}
proc blocked {x1 y1 x2 y2} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
        [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
set bad {}
set pairs 0
foreach lower $macros {
  set a [$lower getBBox]
  foreach upper $macros {
    set b [$upper getBBox]
    if {$lower eq $upper || ![overlap $a $b] || [$b yMin] < [$a yMin]} continue
    if {[$b yMin] < [$a yMax]} {
      lappend bad "[$lower getName] overlaps [$upper getName]"
      continue
    }
    set gap [um [expr {[$b yMin] - [$a yMax]}]]
    if {$gap > 300} continue
    if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} {
      incr pairs
      if {$gap < 40.0} {
        lappend bad [format "channel of %.2f um between %s and %s" $gap [$lower getName] [$upper getName]]
      }
    } elseif {$gap < 10.0} {
      lappend bad [format "%.2f um between the backs of %s and %s" $gap [$lower getName] [$upper getName]]
    } elseif {$gap < 40.0 && ![blocked [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]} {
      lappend bad "no hard blockage between [$lower getName] and [$upper getName]"
    }
  }
}
verdict spacing [expr {![llength $bad] && $pairs == 7}] "$pairs face-to-face pairs, backs 10 um apart under blockages [join $bad {, }]"

# halos: no cell within 5 um of a macro
set halo [expr {round(5.0 * $dbu) - 1}]
set bad 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo &&
        [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo} {
      incr bad
    }
  }
}
verdict halo [expr {!$bad}] "$bad cells within 5 um of a macro"

set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr mouths
  }
}
verdict mouths [expr {$mouths == 10}] "$mouths channel mouths at partial density, 4 sample and 6 covariance"

# pins: sides by interface, none south, the sample stream at a sample channel
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  lindex [lsort -integer -stride 2 -index 0 $distances] 1
}
set bad {}
set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted [expr {[regexp {^(fe_|clk_fe$)} $name] ? "west" : [regexp {^(dec_|mid_|tap_)} $name] ? "east" : "north"}]
  set actual [side $bterm]
  dict incr counts $actual
  if {$actual ne $wanted} {
    lappend bad "$name $actual"
  }
  if {$wanted eq "west"} {
    set y [um [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]
    set inside 0
    foreach macro $macros {
      set m [$macro getBBox]
      if {[$macro getOrient] ne "MX" || [um [$m xMin]] > 50} continue
      foreach other $macros {
        set o [$other getBBox]
        if {[$other getOrient] eq "R0" && [$o xMin] == [$m xMin] && [$o yMin] > [$m yMax] && [um [expr {[$o yMin] - [$m yMax]}]] < 100 &&
            $y > [um [$m yMax]] && $y < [um [$o yMin]]} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      lappend bad "$name outside the sample channels"
    }
  }
}
verdict pins [expr {![llength $bad] && ![dict exists $counts south]}] "by side $counts [join [lrange $bad 0 9] {, }]"

# input diodes: one on each signal input's net, fixed within 20 um of its pin
set bad {}
set inputs 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  incr inputs
  set pin [$bterm getBBox]
  set nearest ""
  if {[$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || ![$inst isFixed]} continue
      set box [$inst getBBox]
      set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
      set distance [um [expr {$dx + $dy}]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq ""} {
    lappend bad "[$bterm getName] has no fixed diode"
  } elseif {$nearest > 20.0} {
    lappend bad [format "%s diode %.1f um away" [$bterm getName] $nearest]
  } else {
    set farthest [expr {max($farthest, $nearest)}]
  }
}
verdict diodes [expr {$inputs > 0 && ![llength $bad]}] [format "%d inputs, farthest diode %.1f um from its pin %s" $inputs $farthest [join [lrange $bad 0 9] {, }]]

# layers: signal pins and wires on Metal1 to Metal5, supply pins on TopMetal1, and the flow's routing setting
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set bad {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? {TopMetal1} : $signal_layers}]
      if {$layer ni $allowed} {
        lappend bad "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [expr {$routed ? {} : [$block getNets]}] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $signal_layers} {
      lappend bad "[$net getName] wired on $layer"
    }
  }
}
foreach script [glob [file join [file dirname [info script]] .. flow *.tcl]] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {line top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $text] {
    if {$top ni $signal_layers} {
      lappend bad "[file tail $script] routes signals up to $top"
    }
  }
}
verdict layers [expr {![llength $bad]}] "signals on Metal1 to Metal5[expr {$routed ? " (pins and settings only)" : ""}], supply pins on TopMetal1 [join [lrange $bad 0 9] {, }]"

# room for the covariance floor: each covariance channel keeps 15% of its rows free, and the write-back registers sit in the channels
set pairs_by_height [lsort -integer -index 0 [lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" ? [list [[$inst getBBox] yMin] [$inst getBBox]] : [continue]}
}]]
set channels {}
foreach {low high} $pairs_by_height {
  set low_box [lindex $low 1]
  set high_box [lindex $high 1]
  lappend channels [list [$low_box xMin] [$low_box yMax] [$low_box xMax] [$high_box yMin]]
}
set used_text {}
set bad {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set cells [expr {$cells + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $x1)}]
    set right [expr {min([$box xMax], $x2)}]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && $right > $left} {
      set rows [expr {$rows + [um [expr {$right - $left}]] * [um [$box dy]]}]
    }
  }
  set used [expr {$rows > 0 ? 100.0 * $cells / $rows : 100.0}]
  lappend used_text [format "%.0f%%" $used]
  if {$used > 85.0} {
    lappend bad [format "channel at y %.0f um %.0f%% used" [um $y1] $used]
  }
}
set write_back 0
set in_channel 0
foreach inst [$block getInsts] {
  if {![regexp {u_covmem\.b_(wdata|addr)} [$inst getName]]} continue
  incr write_back
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    # the mouth of a channel reaches 120 um into the logic region
    if {$x >= $x1 && $x < $x2 + round(120 * $dbu) && $y >= $y1 && $y < $y2} {
      incr in_channel
      break
    }
  }
}
if {$write_back == 0 || $in_channel < 0.9 * $write_back} {
  lappend bad "$in_channel of $write_back write-back registers in the channels"
}
if {$routed} {
  skipped b0_room "judged on the placed layout"
} else {
verdict b0_room [expr {[llength $channels] == 3 && ![llength $bad]}] "covariance channels used [join $used_text {, }], $in_channel of $write_back write-back registers in them [join $bad {, }]"
}

# scan chains: traced from each scan_in through buffers, flip-flops and lockup latches to its scan_out
# loads of a chain net behind buffers, hold delay cells and inverter pairs; an odd number of inverters shows as its own kind
proc scan_loads {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [expr {$inverted ? "inverted" : "port"}] $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {$pin eq "SCD"} {
        lappend found [list [expr {$inverted ? "inverted" : "flop"}] $iterm]
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend found [list [expr {$inverted ? "inverted" : "latch"}] $iterm]
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfrbp|dlh)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
set bad {}
set lengths {}
set stitched 0
set chain_count 12
set chain_of {}
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set previous ""
  set previous_clock ""
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend bad "chain $k branches or ends after $length flip-flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "inverted"} {
      lappend bad "chain $k is inverted after $length flip-flops"
      break
    }
    if {$kind eq "port"} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    set clock [clock_port $inst]
    if {$kind eq "flop"} {
      incr length
      dict set chain_of [$inst getName] $k
      if {$previous eq "flop" && $clock ne $previous_clock} {
        lappend bad "chain $k crosses from $previous_clock to $clock without a lockup latch"
      }
    } elseif {$previous ne "flop" || $clock ne $previous_clock} {
      lappend bad "lockup latch [$inst getName] does not follow a register of its own clock"
    }
    set previous $kind
    set previous_clock $clock
    set net [[$inst findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$k\]"} {
    lappend bad "chain $k ends at {$end}"
  }
  if {$length > 1000} {
    lappend bad "chain $k holds $length flip-flops"
  }
  lappend lengths $length
  incr stitched $length
}
if {$stitched != $scan_flops} {
  lappend bad "$stitched of $scan_flops scan flip-flops on the chains"
}
if {$plain_flops} {
  lappend bad "$plain_flops flip-flops or latches without scan"
}
verdict chains [expr {![llength $bad]}] "lengths $lengths [join [lrange $bad 0 9] {, }]"

# spare cells: each as the spares stage placed it, gates with every input tied and no load, flip-flops on
# a leaf of the free core clock in a chain, and at a floor site on a leaf that clocks the site's own registers
# once the tree is built
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc free_leaf {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
# the lanes' write-back registers run on the covariance gate's clock, so a lane site's flip-flops need a free leaf only
set site_registers {
  crossbar01 {^u_core\.u_covmem\.b_(wdata|addr)\\?\[[01]\\?\]}
  crossbar23 {^u_core\.u_covmem\.b_(wdata|addr)\\?\[[23]\\?\]}
  crossbar45 {^u_core\.u_covmem\.b_(wdata|addr)\\?\[[45]\\?\]}
  config {^u_regs\.ar_shift}
  slot_copy {^u_core\.u_seq\.ar_shift}
}
set bad {}
set spare_count 0
set spare_flops 0
set floor_flops 0
if {![info exists ::env(SPARES)] || ![file readable $::env(SPARES)]} {
  lappend bad "no spare list"
} else {
  set list [open $::env(SPARES)]
  foreach line [split [string trim [read $list]] \n] {
    if {[llength $line] != 5} {
      lappend bad "unreadable spare line {$line}"
      continue
    }
    lassign $line name master site x y
    incr spare_count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend bad "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend bad "$name is a [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [list $x $y]} {
      lappend bad "$name moved to [$inst getLocation]"
    }
    if {$master eq "sg13g2_sdfrbp_1"} {
      incr spare_flops
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq "NULL" || ![free_leaf $leaf]} {
        lappend bad "$name is not on a leaf of the free clk_core"
        continue
      }
      set own 0
      set pre_tree [llength [$leaf getBTerms]]
      foreach iterm [expr {$pre_tree ? {} : [$leaf getITerms]}] {
        set other [[$iterm getInst] getName]
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend bad "$name shares its leaf with the SRAM $other"
        }
        if {[dict exists $site_registers $site] && [regexp [dict get $site_registers $site] $other]} {
          set own 1
        }
      }
      if {[dict exists $site_registers $site]} {
        incr floor_flops
        if {!$own && !$pre_tree} {
          lappend bad "$name at the $site site is on a leaf without the site's registers"
        }
      }
      if {![dict exists $chain_of $name]} {
        lappend bad "$name is in no chain"
      }
      if {[[$inst findITerm D] getNet] eq "NULL" || [[$inst findITerm RESET_B] getNet] eq "NULL"} {
        lappend bad "$name has an open data or reset pin"
      }
    } elseif {[regexp {^sg13g2_tie} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 9} {
          lappend bad "$name drives more than eight inputs"
        }
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend bad "$name drives a load"
          }
        } elseif {$net eq "NULL" || [set driver [net_driver $net]] eq "" ||
                  ![regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]} {
          lappend bad "$name has its input [[$iterm getMTerm] getName] untied"
        }
      }
    }
  }
  close $list
}
verdict spares [expr {$spare_count && ![llength $bad]}] "$spare_count spare cells, $spare_flops flip-flops ($floor_flops at floor sites) on free clk_core leaves and in chains [join [lrange $bad 0 9] {, }]"

# clock gates: each test enable on test_mode, as in shift every register behind a gate must be clocked
proc source_port {net} {
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [expr {$inverted ? "inverted $port" : $port}]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
        set input [[$iterm getInst] findITerm A]
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
set bad {}
set inferred 0
set wrapper 0
set most 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[string match clockgate* [$inst getName]]} {
    incr inferred
  } else {
    incr wrapper
  }
  set test_enable [source_port [[$inst findITerm SCE] getNet]]
  if {$test_enable ne "test_mode"} {
    lappend bad "[$inst getName] has its test enable on {$test_enable}"
  }
  set clock [clock_port $inst]
  if {$clock ni {clk_core hclk clk_fe}} {
    lappend bad "[$inst getName] is clocked from {$clock}"
  }
  if {![string match clockgate* [$inst getName]]} continue
  set registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr registers
    }
  }
  if {$registers > $most} {
    set most $registers
  }
}
if {$most > 64} {
  lappend bad "an inferred gate drives $most registers"
}
verdict clock_gates [expr {![llength $bad]}] "$inferred inferred and $wrapper wrapper gates, at most $most loads on an inferred gate's output [join [lrange $bad 0 9] {, }]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks pass"
