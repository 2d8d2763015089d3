# Scan shift mode, both clocks at 25 MHz
set acq_period 40.0
set pclk_period 40.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# scan_en and scan_mode are left free, so that their own paths (scan and
# clock-gate test enables, reset bypass muxes, root gates and bank enables)
# are timed here at the shift period, and capture and bist_en with them.
# The tester holds scan_mode at 1 and toggles scan_en between shift and
# capture.

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
