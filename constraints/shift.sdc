# Scan shift mode, both clocks at 25 MHz
set acq_period 40.0
set pclk_period 40.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come from the pins and the root clock gates are open
set_case_analysis 1 [get_ports scan_mode]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
