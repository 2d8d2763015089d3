# Clocks, uncertainty and on-chip variation.
# The mode file sets acq_period and pclk_period before sourcing this file.

create_clock -name acq_clk -period $acq_period [get_ports acq_clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.22 [get_clocks acq_clk]
set_clock_uncertainty -hold 0.05 [get_clocks acq_clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Every cell and the SRAM have slow and fast views, so 5% applies throughout
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
