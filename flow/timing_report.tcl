# slack figures of one stage, and the failing constraints that stop the flow
proc report_stage {stage {unstitched 0}} {
  global build
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "%s: setup worst slack %.3f ns, tns %.3f ns, hold worst slack %.3f ns" $stage \
    [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
  report_design_area
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout} -digits 3 > $build/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $build/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_limits.rpt

  # enables of the clock gates at the slow corner, those that synthesis inferred apart from the wrappers' gates
  set inferred {}
  set wrapper {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set pin [sta::find_pin "[$inst getName]/GATE"]
      if {[string match clockgate* [$inst getName]]} {
        lappend inferred $pin
      } else {
        lappend wrapper $pin
      }
    }
  }
  set line "$stage: clock gate enables"
  foreach {kind pins} [list inferred $inferred wrapper $wrapper] {
    set worst none
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "none"} {
      set worst [format %.3f $worst]
    }
    append line ", $kind [llength $pins] worst slack $worst ns"
  }
  puts $line
  report_checks -path_delay max -to [concat $inferred $wrapper] -group_path_count 20 -sort_by_slack -digits 3 > $build/${stage}_gate_enables.rpt

  # before the stitch every scan data pin is open, so only those may be missing
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $build/${stage}_check_setup.rpt
  set gaps 0
  set report [open $build/${stage}_check_setup.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "  *" $line]} {
      if {!($unstitched && [string match */SCD $line])} {
        incr gaps
      }
    } elseif {[string match "Warning: *" $line] && ![string match "Warning: There are * unconstrained endpoints." $line]} {
      incr gaps
    }
  }
  close $report
  if {$gaps} {
    error "$stage: constraints leave $gaps gaps, see ${stage}_check_setup.rpt"
  }
}
