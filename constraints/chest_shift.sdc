# the tester drives all three clock pins from one 25 mhz source, so they are timed as one synchronous group
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name hclk -period 40 [get_ports hclk]
create_clock -name clk_fe -period 40 [get_ports clk_fe]

# shift mode: scan muxes select the chain and clock gates are open
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan muxes select the chain and clock gates are open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] chest_common.sdc]

# every port at a quarter of the tester period
set budget 10.0

# core side, test ports and the core reset, which reaches every core register while the synchronizers are bypassed
set core [at_mean_arrival clk_core]
set core_in [get_ports {core_rst_n dec_data[*] dec_first dec_valid mid_data[*] mid_first mid_valid tap_ready test_mode scan_en scan_in[*]}]
set core_out [get_ports {dec_ready mid_ready tap_data[*] tap_last tap_valid done_irq scan_out[*]}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# ahb slave
set ahb [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb -max $budget $ahb_in
set_input_delay {*}$ahb -min 0 $ahb_in
set_output_delay {*}$ahb -max $budget $ahb_out
set_output_delay {*}$ahb -min 0 $ahb_out

# sample stream and the front-end reset
set front_end [at_mean_arrival clk_fe]
set sample_in [get_ports {fe_rst_n fe_data[*] fe_valid fe_slot}]
set_input_delay {*}$front_end -max $budget $sample_in
set_input_delay {*}$front_end -min 0 $sample_in
