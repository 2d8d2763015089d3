# Power grid: Metal1 followpins, TopMetal1 vertical straps as the block's
# supply pins, Metal5 horizontal straps over the SRAM rows.
#
# Metal1 and Metal5 both run east-west, so the followpins join TopMetal1
# by stacked vias where they cross it; Metal5 only carries the SRAMs'
# Metal4 supply pins up to TopMetal1.
#
# Sizing, for a 3% (36 mV) static drop at 1.2 V: the block draws about
# 50 mW, about 17 uW per 1000 um2 of core (14 nA/um2). A VDD followpin
# (0.44 um, 0.135 ohm/sq, so 0.31 ohm/um) feeds a 7.56 um strip, about
# 0.1 uA/um. Between straps P apart it drops i*r*P^2/8, 0.02 mV at
# P = 76.8 um. A TopMetal1 strap fed only at its two ends carries
# 42 mA * P / 2170 um = 1.5 mA over 1356 um; at 0.021 ohm/sq and 3.2 um
# width it drops I*R*L/8 = 1.7 mV. Both leave the drop far below the
# limit, so the pitch is set by the SRAMs instead: about ten straps over
# each 784 um SRAM column. An SRAM draws under 10 mA while active; five
# 2 um Metal5 straps over its 119 um height share that with under 1 mV.

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 76.8 -offset 20.0 -spacing 35.2 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 across the rows, down to the Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 23.52 -offset 6.0 -spacing 9.76
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
