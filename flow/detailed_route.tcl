source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_room.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
source [file join [file dirname [info script]] supply_check.tcl]

read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
hold_eco_room
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5

# fill before the route, without decap cells, which break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

detailed_route -output_drc $build/detailed_route_drc.rpt -verbose 1
check_antennas -report_file $build/detailed_route_antennas.rpt
global_connect
check_supplies routed

# the router's patches are lost to extraction, so the layout is written first
write_db $build/routed.odb
write_def $build/routed.def

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
report_tree_stage routed
