# the paths from the real half of each lane's write data are held 3.0 ns under the period in the layout, so that
# the covariance floor of the next stepping fits between those registers and the crossbar on spare cells alone
proc hold_eco_room {} {
  set room 3.0
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_core\.g_lane\\?\[[01]\\?\]\.u_lane\.cp_wr_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit < 16} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  if {[llength $pins] != 32} {
    error "eco room: [llength $pins] of the lanes' 32 write data registers found"
  }
  set_max_delay [expr {[get_property [get_clocks clk_core] period] - $room}] -from $pins
}
