source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] supply_check.tcl]

read_db $build/scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails fed by stacked vias from upright TopMetal1 straps, which are also the supply pins
# Metal5 stays free for signals outside the srams, since it is the only layer that crosses them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 25.2 -spacing 46.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# srams: Metal5 straps across their upright Metal4 supply pins, tied to the TopMetal1 straps above
# a VDD strap must cross both the periphery's short VDD! pins and the array's VDDARRAY! pins
# the pitch is below the shortest of these, 38.8 um on the tall srams and 18.9 um on the tap sram
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_(1P_256x48|2P_256x32|1P_256x32)_c2_bm_bist} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -pitch 20.16 -offset 4.0 -spacing 8.88
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -name tap_sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid tap_sram -layer Metal5 -width 1.2 -pitch 12.6 -offset 2.0 -spacing 5.1
add_pdn_connect -grid tap_sram -layers {Metal4 Metal5}
add_pdn_connect -grid tap_sram -layers {Metal5 TopMetal1}

pdngen

check_supplies pdn -floorplanning

write_db $build/pdn.odb
