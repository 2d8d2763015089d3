# Port drivers, loads and budgets by interface.
# Budgets count from the mean clock arrival at the registers, so
# at_mean_arrival gives a reference pin once the clock tree is built.

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set acq_edge [at_mean_arrival acq_clk]
set pclk_edge [at_mean_arrival pclk]

proc port_inputs {pattern} {
  return [get_ports -filter "direction == input" $pattern]
}

proc port_outputs {pattern} {
  return [get_ports -filter "direction == output" $pattern]
}

# Sample streams, west
set_input_delay {*}$acq_edge -max 2.6 [port_inputs {sat_* ter_*}]
set_input_delay {*}$acq_edge -min 0.0 [port_inputs {sat_* ter_*}]
set_output_delay {*}$acq_edge -max 2.6 [port_outputs {sat_* ter_*}]
set_output_delay {*}$acq_edge -min 0.0 [port_outputs {sat_* ter_*}]

# Handover and tracking, east
set_output_delay {*}$acq_edge -max 3.6 [port_outputs {ho_* trk_*}]
set_output_delay {*}$acq_edge -min 0.0 [port_outputs {ho_* trk_*}]

# SRAM BIST bus, south
set_input_delay {*}$acq_edge -max 2.9 [port_inputs bist_*]
set_input_delay {*}$acq_edge -min 0.0 [port_inputs bist_*]
set_output_delay {*}$acq_edge -max 2.9 [port_outputs bist_*]
set_output_delay {*}$acq_edge -min 0.0 [port_outputs bist_*]

# APB, north
set_input_delay {*}$pclk_edge -max 9.0 [port_inputs apb_*]
set_input_delay {*}$pclk_edge -min 0.0 [port_inputs apb_*]
set_output_delay {*}$pclk_edge -max 9.0 [port_outputs apb_*]
set_output_delay {*}$pclk_edge -min 0.0 [port_outputs apb_*]

# Scan, south: chains 0 to 7 on acq_clk, chain 8 on pclk. The tester gets
# 40% of the chain clock's period on each side.
set acq_scan_budget [expr {0.4 * $acq_period}]
set pclk_scan_budget [expr {0.4 * $pclk_period}]
set acq_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set acq_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$acq_edge -max $acq_scan_budget [concat $acq_scan_inputs [get_ports {scan_en scan_mode}]]
set_input_delay {*}$acq_edge -min 0.0 [concat $acq_scan_inputs [get_ports {scan_en scan_mode}]]
set_input_delay {*}$pclk_edge -max $pclk_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$acq_edge -max $acq_scan_budget $acq_scan_outputs
set_output_delay {*}$acq_edge -min 0.0 $acq_scan_outputs
set_output_delay {*}$pclk_edge -max $pclk_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[8]}]
