# laypnr -exit tools/laypnr_stage.tcl, with STAGE naming a script of flow/
# under --no-guess an sdc line that matches nothing stops the stage, and the stage ends on the checks named here
set stage $::env(STAGE)
set checks {
  floorplan {}
  scan_swap {}
  pdn {power_grid}
  place {}
  spares {}
  scan_stitch {placement power_grid timed}
  cts {placement power_grid clocked}
  global_route {placement power_grid clocked}
  detailed_route {placement power_grid routed route_violations antennas clocked}
  eco {placement power_grid routed route_violations antennas clocked}
  eco_b0 {placement power_grid}
  route_held {routed route_violations antennas}
  eco_b0_check {placement power_grid routed route_violations antennas clocked}
}
# the unstitched scan data pins are unconstrained until the stitch, and the end checks time both corners
# behind the tree laypnr takes the inputs that drive nothing for endpoints (STA-9764) and fails its timed check on them,
# so these stages leave that check to their own report, which counts every other gap
# in the held route every wire is special, and the placement check takes held Metal1 over a cell for a blocked layer (DPL-0010),
# so that stage leaves placement to the check of the spliced layout
# the router keeps none of the LEF's density, current density and preferred enclosure rules (DRT-9890), which the decks judge,
# and the root clock wires taper to the plain rule at their pins (DRT-9919)
set allowed {
  place {STA-9764}
  scan_stitch {STA-1556}
  cts {STA-1556 STA-9764}
  global_route {STA-1556 STA-9764}
  detailed_route {STA-1556 STA-9764 DRT-9890 DRT-9919}
  eco {STA-1556 STA-9764 DRT-9890 DRT-9919}
  eco_b0 {STA-1556 STA-9764}
  route_held {DRT-9890}
  eco_b0_check {STA-1556 STA-9764 DRT-9890 DRT-9919}
}
check_run -allow [expr {[dict exists $allowed $stage] ? [dict get $allowed $stage] : {}}] [dict get $checks $stage]

# steps that only this tool has; the stage scripts name them by purpose
proc flow_hook {name args} {
  switch $name {
    tracks {
      align_tracks
    }
    routed_repair {
      # sign-off reads 12% more wire capacitance at the slow corner than the extraction here, which left
      # it 0.44 to 0.48 ns below the stage's own figure on the sample buffer's read path in two runs;
      # at the fast corner it reads 12% less, which left hold 0.09 ns below the stage's figure on scan data pins
      # in route 4, so hold is repaired with 0.1 ns in hand
      # the repair stops where its gain costs more area than it is worth, which left the 160 MHz grade 0.17 ns
      # short of its margin and sign-off 13 ps short of the period; the core has room, so area is held cheap
      lassign $args rules
      set_opt_config -area_per_period 10
      repair_routed_timing -rounds 3 -setup_margin 0.5 -hold_margin 0.1 -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap} -design_args {-cap_margin 15 -slew_margin 15}
    }
    held_route {
      # the held route of a metal-only change: antennas are cured with metal bridges alone, since such a change can
      # take no new diode, and without timing, as only the changed nets are routed
      lassign $args top report
      detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top -no_timing -bridge_antennas -output_drc $report -verbose 1
    }
    default {
      error "flow_hook: no step $name"
    }
  }
}

source [file join [file dirname [info script]] .. flow $stage.tcl]
