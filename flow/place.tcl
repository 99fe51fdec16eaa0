source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] place_settings.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

read_db $build/pdn.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5

buffer_ports

# the stitch builds the scan enable tree by place, after this placement
set_dont_touch scan_en

# each covariance pair's write-back registers stay in a band of eight rows across the middle of the
# channel that the pair's pins face, where the covariance floor of the next stepping will be added beside
# them; the placer keeps other cells out of the band, and the rest of the channel stays open to the
# crossbar and the read-data registers
set block [ord::get_db_block]
set covariance {}
foreach inst [$block getInsts] {
  if {[regexp {u_covmem\.u_ram([0-5])\.u_macro} [$inst getName] -> vector]} {
    dict set covariance $vector [$inst getBBox]
  }
}
foreach pair {{0 1} {2 3} {4 5}} {
  lassign $pair low high
  set low_box [dict get $covariance $low]
  set high_box [dict get $covariance $high]
  if {[$low_box yMin] > [$high_box yMin]} {
    lassign [list $high_box $low_box] low_box high_box
  }
  set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set middle [expr {([$low_box yMax] + [$high_box yMin]) / 2}]
  set band_bottom [expr {$core_y + round(double($middle - $core_y) / $row_pitch - 4) * $row_pitch}]
  set region [odb::dbRegion_create $block "write_back_$low$high"]
  odb::dbBox_create $region [$low_box xMin] $band_bottom [$low_box xMax] [expr {$band_bottom + 8 * $row_pitch}]
  set group [odb::dbGroup_create $region "write_back_$low$high"]
  foreach inst [$block getInsts] {
    if {[regexp "u_covmem\\.b_(wdata|addr)\\\\?\\\[($low|$high)\\\\?\\\]" [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts "place: [llength [$group getInsts]] write-back registers of macros $low and $high in their channel"
}

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

estimate_parasitics -placement
report_stage place 1

write_db $build/place.odb
