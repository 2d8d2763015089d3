# SRAM BIST mode
set acq_period 7.2917
set pclk_period 20.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# BIST mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# BIST mode: scan muxes on the resets and clock gates select function
set_case_analysis 0 [get_ports scan_mode]
# bist_en is left free: the BIST controller raises and lowers it with
# acq_clk running, so its path into the first bist_en stage is timed here.

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
