set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply straps
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
