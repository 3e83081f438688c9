if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCK
set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : 943.4}]
create_clock -name clk_core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views exist at the typical corner only, so their arcs carry a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# PORT DRIVERS AND LOADS
set port_load 3.0
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load $port_load [all_outputs]

# MODE
if {$sdc_mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Every scan register shifts and every clock gate is open in scan shift.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT BUDGETS
# The top owns 70% of the period on each partition port, so 30% is left for the path inside.
# Functional inputs arrive at least 10% of the functional period after the clock, so their hold
# checks start there in both modes. The top provides this by a register and its wiring, or for
# pix_ready, which comes from the block's pixk_ready port through the link's reset gate, by hold
# padding that the top's sign-off checks.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set outside [expr {0.7 * $core_period}]
set outside_min [expr {0.1 * 943.4}]

# Scan enable
# Scan enable changes only between scan loads, with the shift clock idle, so its tree gets the whole period.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Reset and scan
set control_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$core_clock -max $outside $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max $outside [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]

# North: return bus and header messages in, credits out
set north_inputs [get_ports {ret_valid ret_data[*] ret_error hdr_valid hdr_msg[*]}]
set north_outputs [get_ports {hdr_credit word_free}]
set_input_delay {*}$core_clock -max $outside $north_inputs
set_input_delay {*}$core_clock -min $outside_min $north_inputs
set_output_delay {*}$core_clock -max $outside $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# South: pixel link
set south_inputs [get_ports pix_ready]
set south_outputs [get_ports {pix_valid pix_data[*] pix_tag[*] pix_last pix_error}]
set_input_delay {*}$core_clock -max $outside $south_inputs
set_input_delay {*}$core_clock -min $outside_min $south_inputs
set_output_delay {*}$core_clock -max $outside $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs
