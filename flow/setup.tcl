set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_DIR)
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# the platform's technology LEF names the via rules as sign-off reads them, and its SRAM views win where it has them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
}

# setup at the slow corner, hold also at the fast one
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# scan twins of the flip-flops that synthesis uses
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
