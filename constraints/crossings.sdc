# Resets and clock-domain crossings.

set reset_bound [expr {$acq_period - 0.22}]

# Both resets are asserted asynchronously and released through synchronizers
# in their own domain, so only the time to reach every register is bounded.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {acq_rst_n presetn}]
# Release is synchronized, so the raw pins have no hold relation to a clock
set_false_path -hold -from [get_ports {acq_rst_n presetn}]

# acq_clk and pclk are asynchronous. Every crossing goes through a
# synchronizer or a held handshake word, so its delay is bounded by one
# acq_clk period instead of being timed against either clock.
set_max_delay -ignore_clock_latency $reset_bound -from [get_clocks acq_clk] -to [get_clocks pclk]
# Crossing into pclk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks acq_clk] -to [get_clocks pclk]
# Crossing into acq_clk: bounded like the other direction
set_max_delay -ignore_clock_latency $reset_bound -from [get_clocks pclk] -to [get_clocks acq_clk]
# Crossing into acq_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks acq_clk]
