# Functional mode
set acq_period 7.2917
set pclk_period 20.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# Functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan muxes on the resets and clock gates select function
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: BIST is off. The rise and fall of bist_en are timed in
# the bist mode.
set_case_analysis 0 [get_ports bist_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
