# Implementation constraints: the functional clocks with scan_en, scan_mode
# and bist_en left free, so that placement and every repair buffer the test
# nets and time them, and repair hold on the scan chains. Sign-off times
# each mode from its own file.
set acq_period 7.2917
set pclk_period 20.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# scan_en and scan_mode change only in test, where both clocks run at the
# 40 ns shift period. func and bist hold them at 0, and shift times every
# path from them at that period. Here their setup is bounded by 23.78 ns,
# the shift period less the tester's 16 ns and the setup uncertainty, in
# place of an acq_clk cycle that their 9,976 scan-enable and test-enable
# pins and the reset trees cannot meet. The bound counts from the clock
# edge, so after this file's 2.92 ns input delay their paths get 20.86 ns,
# against 23.78 ns in shift. Hold from them is repaired as usual.
set shift_period 40.0
set_max_delay [expr {0.6 * $shift_period - 0.22}] -from [get_ports {scan_en scan_mode}]
