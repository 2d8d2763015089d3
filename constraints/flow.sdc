# Implementation constraints: functional clocks with scan_en and bist_en
# left free, so that placement and repair also see the shift and BIST
# paths (hold on the scan chains in particular). Sign-off times each mode
# from its own file.
set acq_period 7.2917
set pclk_period 20.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# scan_mode is static within every mode. The reset bypass and the forced
# clock gates that it selects are timed by the shift mode at 25 MHz, so
# the implementation need not fit them into an acq_clk cycle.
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# scan_en changes only between shift and capture, and the tester drives it
# at the shift clock (25 MHz). Timed at acq_clk, and against pclk through
# the crossing's maximum delay, its 9,976 scan-enable pins took the whole
# setup repair, so the implementation leaves its setup out. Hold from it
# is still repaired. Sign-off's shift mode times the same paths at their
# real period with no exception, and func and bist hold it at 0.
set_false_path -setup -from [get_ports scan_en]
