source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_room.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
source [file join [file dirname [info script]] supply_check.tcl]
source [file join [file dirname [info script]] port_diodes.tcl]
source [file join [file dirname [info script]] spare_access.tcl]

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
hold_eco_room
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# clock trunks stay on Metal4 and Metal5, where the detailed router puts them anyway. Left free, the global router
# ran 1.7 mm of the sram tree's widest net on Metal2 and Metal3, and the estimate from it had sram 2's clock 0.6 ns late
# at the fast corner, for which hold repair put three delay cells before most of its write pins
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# crowded Metal2 slows detailed routing most, and Metal5 is the only layer across the srams
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

puts "global_route: [reserve_spare_outputs] spare outputs keep Metal2 free above them"

global_route -allow_congestion -congestion_report_file $build/global_route_congestion.rpt
estimate_parasitics -global_routing
report_tree_stage routed_globally

# repairs on the global routes, then the moved cells routed again
# limits keep a fifth in hand, also on the buffers that the timing repair adds: these came out of extraction up to 19% over;
# no wire runs over 600 um unbuffered, since sign-off read 2.69 ns of slew at the far end of a 990 um net that the repair took for 1.57
repair_design -cap_margin 20 -slew_margin 20 -max_wire_length 600 -case_ports
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
repair_design -cap_margin 20 -slew_margin 20 -max_wire_length 600 -case_ports
global_route -start_incremental
puts "global_route: [expr {[llength [reattach_port_diodes]] / 2}] input diodes back on their ports' nets"
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build/global_route_antennas.rpt
check_placement -verbose
global_connect
check_supplies global_route

estimate_parasitics -global_routing
report_tree_stage global_route

write_db $build/global_route.odb
write_def $build/global_route.def
write_guides $build/global_route.guide
