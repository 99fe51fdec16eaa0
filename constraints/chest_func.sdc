# the grade's mode variables, each grade's signoff configuration and make setting them in the environment: clk_core's period
# and the bound on the crossings and on the asynchronous reset inputs, 7.142 and 7.0 ns in the 140 MHz part (the default)
# and 6.25 and 6.0 ns in the 160 MHz grade
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 7.142}]
set core_bound [expr {[info exists ::env(CORE_BOUND_NS)] ? $::env(CORE_BOUND_NS) : 7.0}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period 12.5 [get_ports hclk]
create_clock -name clk_fe -period 32.552 [get_ports clk_fe]

# functional mode: scan muxes and clock gate test enables are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] chest_common.sdc]

# joint detector
set core [at_mean_arrival clk_core]
set detector_in [get_ports {dec_data[*] dec_first dec_valid mid_data[*] mid_first mid_valid tap_ready}]
set detector_out [get_ports {dec_ready mid_ready tap_data[*] tap_last tap_valid}]
set_input_delay {*}$core -max 2.9 $detector_in
set_input_delay {*}$core -min 0 $detector_in
set_output_delay {*}$core -max 2.9 $detector_out
set_output_delay {*}$core -min 0 $detector_out

# interrupt
set_output_delay {*}$core -max 3.6 [get_ports done_irq]
set_output_delay {*}$core -min 0 [get_ports done_irq]

# test ports
set test_budget [expr {0.25 * $core_period}]
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $test_budget $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# ahb slave, hresetn included: it is released with hclk and timed for recovery and removal
set ahb [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb -max 6.3 $ahb_in
set_input_delay {*}$ahb -min 0 $ahb_in
set_output_delay {*}$ahb -max 6.9 $ahb_out
set_output_delay {*}$ahb -min 0 $ahb_out

# sample stream
set front_end [at_mean_arrival clk_fe]
set sample_in [get_ports {fe_data[*] fe_valid fe_slot}]
set_input_delay {*}$front_end -max 14.6 $sample_in
set_input_delay {*}$front_end -min 0 $sample_in

# asynchronous resets
if {[info exists ::synthesis_resets_as_inputs]} {
  # synthesis keeps the hold multiplexer of every enable that a path with an exception reaches, and the resets reach
  # nearly all enables through the synchronizers' clear pins, so synthesis times them as inputs at the start of the cycle
  set_input_delay {*}$core -max 0 [get_ports core_rst_n]
  set_input_delay {*}$front_end -max 0 [get_ports fe_rst_n]
} else {
  # core_rst_n and fe_rst_n are asserted at any time and released through two-stage synchronizers, so only their delay to the first stages is bounded
  set_max_delay $core_bound -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}]
  # hold has no meaning for an input that has no clock
  set_false_path -hold -from [get_ports {core_rst_n fe_rst_n}]
}

# clock domain crossings
# the core and the ahb side meet only at synchronizers and at the handshake's held address and data, so the wire delay is bounded by the core period
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# the core and the ahb side meet only at synchronizers and at the handshake's held address and data, so the wire delay is bounded by the core period
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# samples cross in the fifo with gray pointers and the drop count is gray coded, so the wire delay is bounded by the core period
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# the read pointer and the core reset reach the front end through synchronizers, so the wire delay is bounded by the core period
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# the clocks are asynchronous, so no hold relation exists between them; in shift mode one tester clock drives
# all three trees, so each crossing path is held at 0.5 ns or more to outlast the skew between the trees
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {hclk clk_fe}]
# the clocks are asynchronous, so no hold relation exists between them; in shift mode one tester clock drives
# all three trees, so each crossing path is held at 0.5 ns or more to outlast the skew between the trees
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks {hclk clk_fe}] -to [get_clocks clk_core]

# covariance floor of the B0 stepping, whose slot copy A0 lacks: the floor fields stand still through every covariance
# pass and on every edge that captures a covariance write (the core's assertions floor_steady_in_pass and
# floor_steady_at_write), so their paths into the write data take two cycles
set floor_fields [get_nets -quiet {u_core.u_seq.floor_k* u_core.u_seq.floor_en}]
if {[llength $floor_fields]} {
  set floor_registers [get_cells -of_objects [get_pins -of_objects $floor_fields -filter "direction == output"]]
  # two cycles from the slot copy's floor fields, as above
  set_multicycle_path -setup 2 -from $floor_registers
  # hold against the edge that launched the fields, as above
  set_multicycle_path -hold 1 -from $floor_registers
}
