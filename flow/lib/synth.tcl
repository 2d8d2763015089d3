# Yosys synthesis: SystemVerilog through read_slang, one level of hierarchy
# kept for the units, clock gates by enable, flops and logic mapped for delay.
yosys -import

set top $::env(DESIGN_NAME)
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set cell_lib $::env(SYNTH_CELL_LIB)

# Cells and macros as black boxes
foreach lib [concat [list $cell_lib] $::env(SYNTH_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources from design.json
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach dir $::env(RTL_INCLUDE_DIRS) {
  lappend slang_args -I$dir
}
foreach macro $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Units keep their own module so that cells can be counted per unit.
# Everything below a unit is flattened into it.
set units [tee -q -s result.string select -list-mod $top/c:* %M A:liberty_cell %d]
setattr -mod -set keep_hierarchy 1 $top/c:* %M A:liberty_cell %d
log "Units kept as modules: $units"

set map_args [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run :fine {*}$map_args
synth -top $top -run fine:check -noabc {*}$map_args
chformal -remove
delete t:\$print

# Registers are named after their output wires, which keeps equivalence
# points readable.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Clock gates by enable. The scan enable SCE is tied low here and joined to
# the scan_en port in the floorplan step, where the netlist is flat.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Delay-oriented mapping: strash, dch, map with a delay target, then sizing
set constr $::env(OBJECTS_DIR)/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use -constr $constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -top $top -liberty $cell_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_2_yosys.v
