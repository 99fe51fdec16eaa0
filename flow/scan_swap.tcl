source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# each flip-flop becomes its scan twin under the same name, with the scan enable on SCE and SCD left for the stitch
set flops [lmap inst [$block getInsts] {
  expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}

# synthesis ties the test enable of the clock gates that it infers low; like the wrappers' gates they open in test mode,
# so that shift and capture clock every register behind them
set test_mode [[$block findBTerm test_mode] getNet]
set gates 0
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $test_mode} continue
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $test_mode
  incr opened
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
puts "scan swap: $opened of $gates clock gates had their test enable moved to test_mode"

set left [llength [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master] ? $inst : [continue]}
}]]
puts "scan swap: [llength $flops] flip-flops swapped, $left plain flip-flops or latches left"
if {$left} {
  error "scan swap: $left flip-flops or latches have no scan twin"
}

write_db $build/scan_swap.odb
