set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

switch $::env(MUTATION) {
  orientation {
    set macro [$block findInst u_core.u_covmem.u_ram0.u_macro]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
  }
  south_pin {
    set pin [lindex [[$block findBTerm hsel] getBPins] 0]
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create [$block findBTerm hsel]]
    odb::dbBox_create $pin $layer 1000000 0 1000280 600
    $pin setPlacementStatus FIRM
  }
  halo {
    set macro [[$block findInst u_core.u_covmem.u_ram2.u_macro] getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        $inst setLocation [expr {[$macro xMax] + 480}] [$macro yMin]
        break
      }
    }
  }
  broken_chain {
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
        [$inst findITerm SCD] disconnect
        break
      }
    }
  }
  far_diode {
    set diode [$block findInst antenna_hsel]
    $diode setPlacementStatus PLACED
    $diode setLocation [expr {[lindex [$diode getLocation] 0]}] [expr {[lindex [$diode getLocation] 1] - 100 * 3780}]
  }
  write_back_east {
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
      if {[regexp {u_covmem\.b_wdata} [$inst getName]]} {
        $inst setLocation [expr {[$core xMax] - 100000}] [lindex [$inst getLocation] 1]
      }
    }
  }
  gate_sce_low {
    foreach inst [$block getInsts] {
      if {[string match clockgate* [$inst getName]]} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_tie]
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        set low [odb::dbNet_create $block bad_tie_low]
        [$tie findITerm L_LO] connect $low
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $low
        break
      }
    }
  }
  spare_gated_leaf {
    set gated ""
    foreach inst [$block getInsts] {
      if {[string match sg13g2_*lgcp_1 [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set gated [[$inst findITerm GCLK] getNet]
        break
      }
    }
    foreach inst [$block getInsts] {
      if {[string match spare_*sdfrbp_1_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $gated
        break
      }
    }
  }
  long_chain {
    set out [[$block findBTerm "scan_out\[0\]"] getNet]
    set in [[$block findBTerm "scan_in\[1\]"] getNet]
    foreach iterm [$in getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
  }
}
write_def $::env(BAD_DEF)
