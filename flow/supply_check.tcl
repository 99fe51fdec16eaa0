# every supply pin on a net of its kind, and each supply net in one piece
proc check_supplies {stage args} {
  global build
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "$stage: $open_pins supply pins are unconnected"
  }
  check_power_grid -net VDD {*}$args -error_file $build/${stage}_vdd.rpt
  check_power_grid -net VSS {*}$args -error_file $build/${stage}_vss.rpt
}
