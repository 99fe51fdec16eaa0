source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
source [file join [file dirname [info script]] supply_check.tcl]

read_def $build/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the next element of a chain behind a net, through the buffers and inverter pairs that repair put on scan paths
proc scan_next {net} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {!$parity && [string match scan_out* [$bterm getName]]} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {!$parity && ($pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master]))} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $parity]
      } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return ""
}

# chains as they run now, which must be A0's
set chains [open $build/scan_chains.txt w]
foreach line [split [string trim [read [set report [open $::env(ECO_CHAINS)]]]] \n] {
  if {![regexp {^chain (\d+): (\d+) flip-flops, crossings \{([^\}]*)\}, first (\S+), last (\S+)$} $line -> k count crossings first last]} {
    error "eco b0 check: cannot read the chain report line '$line'"
  }
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set order {}
  while {1} {
    set next [scan_next $net]
    if {$next eq ""} {
      error "eco b0 check: chain $k ends without its scan output"
    }
    if {$next eq "port"} break
    set inst [$next getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend order $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  set now "chain $k: [llength $order] flip-flops, crossings {$crossings}, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  if {$now ne $line} {
    error "eco b0 check: chain $k differs from A0's: $now"
  }
  puts $chains $now
}
close $report
close $chains

check_antennas -report_file $build/eco_b0_antennas.rpt
check_supplies final

write_db $build/final.odb
write_verilog $build/final.v

extract_parasitics -ext_model_file $rules -for_timing
report_tree_stage final
