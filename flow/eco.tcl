source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_room.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
source [file join [file dirname [info script]] supply_check.tcl]
source [file join [file dirname [info script]] port_diodes.tcl]
source [file join [file dirname [info script]] spare_access.tcl]

read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
hold_eco_room
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# clock trunks as in global routing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set block [ord::get_db_block]
remove_fillers

# reset pins that a port reaches through buffers alone, by the net that drives them
proc reset_pins {port} {
  set pins [dict create]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict lappend pins [$net getName] "[$inst getName]/RESET_B"
      }
    }
  }
  return $pins
}

# slew and load limits on the extracted wires, with 20% in hand since sign-off's slow corner reads 12% more capacitance
# and a net of 301 fF against 300 passed at 15%; the routed repair below routes what changed and repairs what is left
extract_parasitics -ext_model_file $rules -for_timing
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20

# shift mode times the core reset against the registers' mean clock, and the synchronizer's leaf comes 0.14 ns later
# at the fast corner, where removal missed by 5 ps; a delay cell before its pins costs nothing against the 7 ns bound of functional mode
# the slew repair above may have split those pins over buffers, so each net gets its own delay cell
set index 0
dict for {net pins} [reset_pins core_rst_n] {
  insert_buffer -load_pins $pins -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name core_reset_delay_$index -net_name core_reset_delayed_$index
  incr index
}
if {$index == 0} {
  error "eco: no reset pin found behind core_rst_n"
}

# the 160 MHz grade's layout puts the front-end synchronizer's leaf 0.1 ns after clk_fe's mean at the fast corner,
# where removal of fe_rst_n missed by 8 ps in shift mode, so its reset pins get delay cells too
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "fast"} {
  set index 0
  dict for {net pins} [reset_pins fe_rst_n] {
    insert_buffer -load_pins $pins -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name fe_reset_delay_$index -net_name fe_reset_delayed_$index
    incr index
  }
  if {$index == 0} {
    error "eco: no reset pin found behind fe_rst_n"
  }
}
detailed_placement
global_route -end_incremental

# setup, hold, slew and load repaired on extracted wires in rounds that route and extract again,
# with a setup margin for the capacitance that sign-off adds at the slow corner
flow_hook routed_repair $rules

# diodes that the repair took behind its buffers go back to their pins' nets, which are routed again
global_route -start_incremental
set changed [reattach_port_diodes]
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength [lsort -unique $changed]] nets routed again for the input diodes"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas -report_file $build/eco_antennas.rpt
global_connect
check_supplies final

puts "final: [release_spare_outputs] spare outputs released"
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $rules -for_timing
report_tree_stage final
