# slack figures of a stage behind the clock tree, and the failing constraints that stop the flow
proc report_tree_stage {stage} {
  global build
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "%s: setup worst slack %.3f ns, tns %.3f ns, hold worst slack %.3f ns" $stage \
    [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
  report_design_area
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout} -digits 3 > $build/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 3 > $build/${stage}_hold.rpt
  report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -digits 3 > $build/${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_limits.rpt

  # once port delays count from a reference pin the timer takes an input that drives nothing for an endpoint, which is no gap
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $build/${stage}_check_setup.rpt
  set block [ord::get_db_block]
  set gaps 0
  set report [open $build/${stage}_check_setup.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "  *" $line]} {
      set port [$block findBTerm [string trim $line]]
      if {$port eq "NULL" || [$port getIoType] ne "INPUT" || ([$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]])} {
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
