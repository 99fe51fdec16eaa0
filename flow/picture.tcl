set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1200 $::env(PICTURE_PNG)
