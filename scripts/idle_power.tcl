# Power of one workload window at the typical corner, from a VCD of the gate-level run

foreach name {NETLIST CELL_LIB SRAM_LIB SDC VCD SCOPE REPORT} {
  if {![info exists ::env($name)]} {
    puts "idle_power error: $name is not set"
    exit 1
  }
}

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design hopeite_acq
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation

# whole design, then the SRAMs on their own
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
puts "idle_power srams [llength $sram_cells]"
report_power -digits 6
puts "idle_power sram_begin"
report_power -instances $sram_cells -digits 6
puts "idle_power sram_end"

# every leaf instance, for the breakdown by unit
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
puts "idle_power leaf_cells [llength $leaf_cells]"
report_power -instances $leaf_cells -digits 6 > $::env(REPORT)

puts "idle_power done"
