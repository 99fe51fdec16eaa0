set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply straps
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
