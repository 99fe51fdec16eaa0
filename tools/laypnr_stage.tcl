# laypnr -exit tools/laypnr_stage.tcl, with STAGE naming a script of flow/
# under --no-guess an sdc line that matches nothing stops the stage, and the stage ends on the checks named here
set stage $::env(STAGE)
set checks {
  floorplan {}
  scan_swap {}
  pdn {power_grid}
  place {}
  scan_stitch {placement power_grid timed}
}
# the unstitched scan data pins are unconstrained until the stitch, and the end checks time both corners
set allowed {
  place {STA-9764}
  scan_stitch {STA-1556}
}
check_run -allow [expr {[dict exists $allowed $stage] ? [dict get $allowed $stage] : {}}] [dict get $checks $stage]
source [file join [file dirname [info script]] .. flow $stage.tcl]
