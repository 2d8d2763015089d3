# Synthesis
export SYNTH_SCRIPT = $(FLOW_LIB_DIR)/synth.tcl
export SYNTH_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SYNTH_MACRO_LIBS = $(ADDITIONAL_TYP_LIBS)
export SYNTH_BLACKBOXES = $(SRAM)
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# The area script maps for delay against the clock (strash, dch, map -D)
# and met 7 ns here, where the stock speed script left slower logic.
export ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
export ABC_CLOCK_PERIOD_IN_PS = 7292

# Fewer flops than this on one enable keep their enable mux
export CLOCK_GATE_MIN_FLOPS = 4
