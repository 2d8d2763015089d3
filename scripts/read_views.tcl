# Reads one hand-off view back and prints what it holds
#   openroad -exit read_views.tcl   (KIND, VIEW, VIEWS, DESIGN, TECH_LEF, CELL_LEF, SRAM_LEF, LIBS in env)
# KIND is lef, netlist, supply, liberty or sdc. The pin list that the
# views were written with is the reference for every pin count.

proc fail {message} {
  puts "read_views: FAIL $::env(KIND) $::env(VIEW): $message"
  exit 1
}

if {![file readable $::env(VIEW)] || [file size $::env(VIEW)] == 0} {
  fail "missing or empty"
}
set design $::env(DESIGN)

# Reference pins
set expected {}
set handle [open $::env(VIEWS)/$design.pins.txt]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "pin"} {
    dict set expected [lindex $line 1] [lindex $line 2]
  }
}
close $handle
set supplies [dict keys [dict filter $expected value INOUT]]
set signals [lsort [dict keys [dict filter $expected script {name direction} {expr {$direction ne "INOUT"}}]]]
if {[llength $signals] == 0} {
  fail "no pins in $::env(VIEWS)/$design.pins.txt"
}

proc same_pins {what found wanted} {
  set missing {}
  foreach name $wanted {
    if {[lsearch -exact -sorted $found $name] < 0} { lappend missing $name }
  }
  set extra {}
  foreach name $found {
    if {[lsearch -exact -sorted $wanted $name] < 0} { lappend extra $name }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
}

proc read_netlist {path} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $path
  link_design $::env(DESIGN)
}

proc port_names {} {
  set names {}
  foreach port [get_ports *] {
    lappend names [get_full_name $port]
  }
  return [lsort $names]
}

switch $::env(KIND) {
  lef {
    read_lef $::env(TECH_LEF)
    if {[catch {read_lef $::env(VIEW)} message]} {
      fail $message
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "no macro $design"
    }
    set names {}
    foreach mterm [$master getMTerms] {
      lappend names [$mterm getName]
    }
    same_pins "LEF pins" [lsort $names] [lsort [dict keys $expected]]
    set layers {}
    foreach box [$master getObstructions] {
      dict incr layers [[$box getTechLayer] getName]
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "read_views: LEF %s %.2f by %.2f um, %d pins, obstructions on %s" $design \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength $names] [dict keys $layers]]
  }
  netlist {
    if {[catch {read_netlist $::env(VIEW)} message]} {
      fail $message
    }
    same_pins "netlist ports" [port_names] $signals
    set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
    if {[llength $srams] != 8} {
      fail "[llength $srams] SRAMs, not 8"
    }
    puts "read_views: netlist $design, [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [port_names]] ports, [llength $srams] SRAMs"
  }
  supply {
    if {[catch {read_netlist $::env(VIEW)} message]} {
      fail $message
    }
    same_pins "netlist ports with supplies" [port_names] [lsort [dict keys $expected]]
    # OpenSTA drops the supply pins of the cells, so the connections are
    # counted in the text: every cell must have one to each supply.
    set handle [open $::env(VIEW)]
    set text [read $handle]
    close $handle
    set cells [llength [get_cells *]]
    foreach supply $supplies {
      set count [regexp -all "\\.(\\\\)?${supply}!? ?\\(${supply}\\)" $text]
      if {$count < $cells} {
        fail "$count connections to $supply for $cells cells"
      }
      puts "read_views: $supply has $count connections"
    }
    puts "read_views: netlist with supplies $design, [llength [get_cells *]] cells, [llength [port_names]] ports"
  }
  liberty {
    if {[catch {read_liberty $::env(VIEW)} message]} {
      fail $message
    }
    set cell [lindex [get_lib_cells -quiet */$design] 0]
    if {$cell eq ""} {
      fail "no cell $design"
    }

    # Bus names stand beside their bits, and only the bits are pins
    set all {}
    foreach pin [get_lib_pins -of_objects $cell] {
      lappend all [get_full_name $pin]
    }
    set names {}
    foreach name $all {
      if {[lsearch -glob $all "$name\\\[*"] < 0} { lappend names $name }
    }
    same_pins "Liberty pins" [lsort $names] [lsort [dict keys $expected]]

    # Arcs by interface, and the clock pins' insertion delay
    set arcs {}
    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
      # setup, hold and clock-to-output arcs end at the data pin, and a
      # clock's insertion delay ends at the clock pin
      set pin [get_full_name [$arc_set to]]
      dict incr arcs [lindex [split $pin _] 0]
      dict set timed $pin 1
    }
    set total 0
    dict for {group count} $arcs {
      incr total $count
    }
    foreach clock {acq_clk pclk} {
      if {![dict exists $timed $clock]} {
        fail "no insertion delay on $clock"
      }
    }
    foreach group {sat ter ho trk apb bist} {
      if {![dict exists $arcs $group]} {
        fail "no arc on the $group interface"
      }
    }
    set untimed {}
    foreach name $signals {
      if {![dict exists $timed $name]} { lappend untimed $name }
    }
    puts "read_views: Liberty [get_name [$cell liberty_library]] cell $design, [llength $names] pins, $total arcs"
    puts "read_views: arcs by interface: $arcs"
    puts "read_views: [llength $untimed] pins without an arc: $untimed"
  }
  spef {
    # Total capacitance against the nominal extraction, at the corner's scale
    proc total_capacitance {path} {
      set handle [open $path]
      set total 0.0
      set nets 0
      while {[gets $handle line] >= 0} {
        if {[string match "*D_NET *" $line]} {
          set total [expr {$total + [lindex $line 2]}]
          incr nets
        }
      }
      close $handle
      return [list $nets $total]
    }
    set scales {typ 1.0 slow 1.12 fast 0.88}
    set corner [lindex [split [file tail $::env(VIEW)] .] end-1]
    if {![dict exists $scales $corner]} {
      fail "no corner in the file name"
    }
    lassign [total_capacitance $::env(VIEW)] nets total
    lassign [total_capacitance $::env(VIEWS)/$design.typ.spef] nominal_nets nominal
    if {$nets == 0 || $nets != $nominal_nets} {
      fail "$nets nets against $nominal_nets in the nominal extraction"
    }
    set ratio [expr {$total / $nominal}]
    if {abs($ratio - [dict get $scales $corner]) > 0.001} {
      fail [format "capacitance %.4f of the nominal extraction's, not %s" $ratio [dict get $scales $corner]]
    }
    if {[catch {read_netlist $::env(VIEWS)/$design.v} message]} {
      fail "netlist: $message"
    }
    if {[catch {read_spef $::env(VIEW)} message]} {
      fail $message
    }
    puts [format "read_views: SPEF %s, %d nets, %.1f pF in all, %.4f of the nominal extraction" \
      [file tail $::env(VIEW)] $nets $total $ratio]
  }
  sdc {
    set handle [open $::env(VIEW)]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s.*$} $text line]} {
      fail "still sources another file ($line)"
    }
    if {[catch {read_netlist $::env(VIEWS)/$design.v} message]} {
      fail "netlist: $message"
    }
    if {[catch {read_sdc $::env(VIEW)} message]} {
      fail $message
    }
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    set clocks [lsort $clocks]
    if {$clocks ne {acq_clk pclk}} {
      fail "clocks $clocks, not acq_clk and pclk"
    }
    set periods {}
    foreach clock $clocks {
      lappend periods $clock [format %.4f [sta::time_sta_ui [[sta::find_clock $clock] period]]]
    }
    puts "read_views: SDC [file tail $::env(VIEW)], clocks $periods, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
  }
  default {
    fail "unknown kind"
  }
}
puts "read_views: $::env(KIND) [file tail $::env(VIEW)] read"
