source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth.v
link_design chest

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the netlist
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area $name]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $name]}]
    if {[dict exists $scan_twins $name]} {
      set scan_growth [expr {$scan_growth + [master_area [dict get $scan_twins $name]] - [master_area $name]}]
    }
  }
}
# The outline is fixed at RTL freeze. It was derived from the frozen netlist
# (67,046 cells, 11,240 registers) at 56% starting utilization of cells, scan
# growth and macros: a 3:2 die with margins of 21 sites and 3 rows around the
# core, rounded to whole rows and sites. Later netlists keep it; the stage
# stops if one would start above 58%.
set row_height 3.78
set site_width 0.48
set rows 454
set sites 5392
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set start_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $scan_growth $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * $start_utilization}]]
if {$start_utilization > 0.58} {
  error [format "floorplan: the netlist starts at %.1f%% of the fixed core, above 58%%" [expr {100 * $start_utilization}]]
}

initialize_floorplan -rows $rows -sites $sites -core_space [list $margin_y $margin_y $margin_x $margin_x] -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42
}
make_tracks TopMetal1
# tracks moved into step with the rows where they miss the cells' pins
flow_hook tracks
set_routing_layers -signal Metal2-Metal5

# macros by master and instance name
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set index 0
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count instances of $master matching $pattern, found [llength $found]"
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
set sample_macros [find_macros RM_IHPSG13_1P_256x48_c2_bm_bist {u_samplebuf\.u_ram(\d+)\.u_macro$} 8]
set cov_macros [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist {u_covmem\.u_ram(\d+)\.u_macro$} 6]
set tap_macro [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist {u_tapmem\.u_ram()\.u_macro$} 1]
set dec_macro [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist {u_decring\.u_ram()\.u_macro$} 1]

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc snap_up {value step origin} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}
proc snap_down {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# stack pairs: lower mirrored with its pins up, upper unrotated with its pins down, the channel between
set core_x $margin_x
set core_y $margin_y
set back_to_back 10.0
proc stack_offsets {height count channel gap} {
  global row_height
  set y 0.0
  set offsets {}
  for {set pair 0} {$pair < $count} {incr pair} {
    set upper [snap_up [expr {$y + $height + $channel}] $row_height 0]
    lappend offsets $y $upper
    set y [snap_up [expr {$upper + $height + $gap}] $row_height 0]
  }
  list $offsets [expr {[lindex $offsets end] + $height}]
}
proc place_column {macros x offsets bottom} {
  foreach inst $macros y $offsets {
    set orientation [expr {[lsearch $macros $inst] % 2 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$bottom + $y}]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# sample column at the west edge
lassign [size_of [lindex $sample_macros 0]] sample_width sample_height
set sample_channel 50.0
lassign [stack_offsets $sample_height 4 $sample_channel $back_to_back] sample_offsets sample_span
set sample_bottom [snap_down [expr {$core_y + ($core_height - $sample_span) / 2}] $row_height $core_y]
place_column $sample_macros $core_x $sample_offsets $sample_bottom
set sample_right [expr {$core_x + $sample_width}]

# covariance column east of the strip, channels as wide as the height allows up to 200 um
set strip_width 100.0
lassign [size_of [lindex $cov_macros 0]] cov_width cov_height
set cov_x [snap_up [expr {$sample_right + $strip_width}] $site_width $core_x]
set cov_margin 20.0
set cov_channel [expr {min(200.0, ($core_height - 2 * $cov_margin - 6 * $cov_height - 2 * $back_to_back - 2 * $row_height) / 3)}]
if {$cov_channel < 120.0} {
  error "floorplan: covariance channels of $cov_channel um are too narrow for the crossbar and write-back registers"
}
lassign [stack_offsets $cov_height 3 $cov_channel $back_to_back] cov_offsets cov_span
set cov_bottom [snap_down [expr {$core_y + ($core_height - $cov_span) / 2}] $row_height $core_y]
place_column $cov_macros $cov_x $cov_offsets $cov_bottom
set cov_right [expr {$cov_x + $cov_width}]

# tap macro on the south edge with its pins up, decision macro in the north-east corner with its pins down
set edge_clearance 30.0
lassign [size_of $tap_macro] tap_width tap_height
set tap_x [snap_down [expr {$die_width - $edge_clearance - $tap_width}] $site_width $core_x]
set tap_y [snap_up $edge_clearance $row_height $core_y]
if {$tap_x < $cov_right + 20.0} {
  error "floorplan: the tap macro at x $tap_x reaches the covariance column, which ends at $cov_right"
}
place_macro -macro_name [$tap_macro getName] -location [list $tap_x $tap_y] -orientation MX -exact
$tap_macro setPlacementStatus FIRM

lassign [size_of $dec_macro] dec_width dec_height
set dec_x [snap_down [expr {$die_width - $edge_clearance - $dec_width}] $site_width $core_x]
set dec_y [snap_down [expr {$die_height - $edge_clearance - $dec_height}] $row_height $core_y]
place_macro -macro_name [$dec_macro getName] -location [list $dec_x $dec_y] -orientation R0 -exact
$dec_macro setPlacementStatus FIRM

# rows stop short of every macro
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# back-to-back gaps are closed to cells
proc close_gaps {macros} {
  foreach {lower upper} [lrange $macros 1 end-1] {
    set top [[$lower getBBox] yMax]
    set bottom [[$upper getBBox] yMin]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    create_blockage -region [list [expr {double([[$lower getBBox] xMin]) / $dbu}] [expr {double($top) / $dbu}] \
      [expr {double([[$lower getBBox] xMax]) / $dbu}] [expr {double($bottom) / $dbu}]]
  }
}
close_gaps $sample_macros
close_gaps $cov_macros

# channel mouths at half density so that wires can leave the channels
set mouth_depth 25.0
set mouth_density 50
foreach {lower upper} $sample_macros {
  set y1 [expr {double([[$lower getBBox] yMax]) / $dbu}]
  set y2 [expr {double([[$upper getBBox] yMin]) / $dbu}]
  create_blockage -region [list [expr {$sample_right - $mouth_depth}] $y1 $sample_right $y2] -max_density $mouth_density
}
foreach {lower upper} $cov_macros {
  set y1 [expr {double([[$lower getBBox] yMax]) / $dbu}]
  set y2 [expr {double([[$upper getBBox] yMin]) / $dbu}]
  create_blockage -region [list $cov_x $y1 [expr {$cov_x + $mouth_depth}] $y2] -max_density $mouth_density
  create_blockage -region [list [expr {$cov_right - $mouth_depth}] $y1 $cov_right $y2] -max_density $mouth_density
}

# the sample channel nearest mid-height, which the sample stream pins face
set middle [expr {$die_height / 2}]
set best {}
foreach {lower upper} $sample_macros {
  set y1 [expr {double([[$lower getBBox] yMax]) / $dbu}]
  set y2 [expr {double([[$upper getBBox] yMin]) / $dbu}]
  set distance [expr {abs(($y1 + $y2) / 2 - $middle)}]
  if {$best eq "" || $distance <= [lindex $best 0]} {
    set best [list $distance $y1 $y2]
  }
}
lassign $best distance fe_y1 fe_y2

# signal pins where release 1.0 placed them, so that the top's footprint and pin order stay
set placed 0
set plan [open [file join [file dirname [info script]] pin_plan.csv]]
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
  lassign [split $line ,] name direction edge order layer x y width height
  if {$edge eq "area"} continue
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the pin plan names $name, which the netlist does not have"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
    [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}] \
    [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $height / 2) * $dbu)}]
  $pin setPlacementStatus FIRM
  incr placed
}
close $plan
set open_pins [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]] ? [$bterm getName] : [continue]}
}]
if {[llength $open_pins]} {
  error "floorplan: the pin plan leaves [llength $open_pins] pins unplaced, such as [lindex $open_pins 0]"
}

puts "floorplan: $placed signal pins from the pin plan"
puts [format "floorplan: sample channel %.2f um, covariance channel %.2f um, strip %.2f um, fe pins %.2f..%.2f um" \
  [expr {$sample_offsets ne "" ? [lindex $sample_offsets 1] - $sample_height : 0}] \
  [expr {[lindex $cov_offsets 1] - $cov_height}] [expr {$cov_x - $sample_right}] $fe_y1 $fe_y2]

write_db $build/floorplan.odb
