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

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

estimate_parasitics -placement
report_stage place 1

write_db $build/place.odb
