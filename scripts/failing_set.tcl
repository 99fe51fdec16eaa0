# every setup endpoint under a slack bound at the slow corner of a sign-off run's layout and parasitics, with the SDC
# read under the grade's mode variables from the environment: one full path for each endpoint, for failing_set.py
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set run $::env(FAILING_RUN)
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set odb $run/layout/final.odb
set spef $run/parasitics/slow_1p08V_125C.spef
foreach input [list $odb $spef $::env(FAILING_SDC)] {
  if {![file readable $input]} {
    puts stderr "failing set: cannot read $input"
    exit 1
  }
}
# the platform's views win where it has them, as sign-off reads them
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
  set view $platform/lib/${master}_slow_1p08V_125C.lib
  read_liberty [expr {[file exists $view] ? $view : "$kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib"}]
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(FAILING_SDC)
set_propagated_clock [all_clocks]
# FAILING_FROM, if given, keeps the paths from the clock pins of the registers that it matches
set from {}
if {[info exists ::env(FAILING_FROM)]} {
  set starts [get_pins -quiet $::env(FAILING_FROM)]
  if {![llength $starts]} {
    puts stderr "failing set: no pin matches $::env(FAILING_FROM)"
    exit 1
  }
  set from [list -from $starts]
}
report_checks -path_delay max {*}$from -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(FAILING_BOUND) \
  -digits 3 > $::env(FAILING_REPORT)
puts "failing set: written $::env(FAILING_REPORT)"
