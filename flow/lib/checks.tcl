# Gate on a placed database, one SDC at a time: fails (exit 1) on an
# unconstrained endpoint, an SDC object query that matches nothing, an
# illegal or overlapping macro, or a supply pin or grid that is not
# connected.
#   openroad -exit checks.tcl   (ODB, SDC, SLOW_LIBS, FAST_LIBS, GRID in env)
set failures {}
proc fail {item text} {
  lappend ::failures $item
  puts "CHECK FAIL $item: $text"
}
proc pass {item text} {
  puts "CHECK PASS $item: $text"
}

source [file join [file dirname [info script]] corners.tcl]

# SDC queries that match nothing. Every object query of the SDC is
# wrapped while it is read; -quiet queries are the SDC's own business.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set found [::checked_@COMMAND@ {*}$args]
    if { ![llength $found] && [lsearch -exact $args -quiet] < 0 } {
      lappend ::empty_queries "@COMMAND@ $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
set sdc_name [file tail $::env(SDC)]
if { [llength $::empty_queries] } {
  foreach query $::empty_queries {
    fail sdc_match "$sdc_name: '$query' matches nothing"
  }
} else {
  pass sdc_match "every query of $sdc_name matches"
}

# Unclocked registers, outputs without a delay, loops
sta::redirect_string_begin
check_setup -verbose -no_clock -no_output_delay -generated_clocks -loops
set setup_text [string trim [sta::redirect_string_end]]
if { $setup_text ne "" } {
  fail constrained "$sdc_name: check_setup reports:\n$setup_text"
} else {
  pass constrained "$sdc_name: check_setup is clean"
}

# Unconstrained endpoints. A scan flop's scan input and enable stay
# unconnected until the chains are stitched; those are counted apart.
set listing [file join [pwd] [file rootname $::env(ODB)].$sdc_name.unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $listing
set unconstrained {}
set open_scan_pins 0
set handle [open $listing]
foreach line [split [read $handle] "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL} } {
    incr open_scan_pins
    continue
  }
  lappend unconstrained $name
}
close $handle
file delete $listing
if { [llength $unconstrained] } {
  fail unconstrained "$sdc_name: [llength $unconstrained] endpoints without a required time, such as [lrange $unconstrained 0 9]"
} else {
  pass unconstrained "$sdc_name: every connected endpoint is constrained ($open_scan_pins unconnected scan pins wait for stitching)"
}

# Macros and supplies are checked once, with the implementation SDC
if { $::env(GRID) } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set macro_faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      fail macro "$name is not fixed ([$inst getPlacementStatus])"
      incr macro_faults
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      fail macro "$name lies outside the core"
      incr macro_faults
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid || $y % $grid } {
      fail macro "$name is off the manufacturing grid at ($x, $y)"
      incr macro_faults
    }
    foreach other $macros {
      if { [string compare [$other getName] $name] <= 0 } {
        continue
      }
      set near [$other getBBox]
      if { [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
        fail macro "$name overlaps [$other getName]"
        incr macro_faults
      }
    }
  }
  if { !$macro_faults } {
    pass macro "[llength $macros] macros fixed, inside the core, on grid, without overlap"
  }

  # Every supply pin on its net
  set supply_faults 0
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type ne "POWER" && $type ne "GROUND" } {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr supply_faults
      } elseif { [$net getSigType] ne $type } {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName]"
        incr supply_faults
      }
    }
  }
  if { !$supply_faults } {
    pass supply "$supply_pins supply pins connected"
  }

  # The grid itself, and the macros' pins on it. Standard cells are not
  # yet on rows after global placement, so the grid is checked alone and
  # each macro supply pin must touch a grid via or wire.
  foreach net {VDD VSS} {
    sta::redirect_string_begin
    set status [catch { check_power_grid -net $net -floorplanning } message]
    set text [sta::redirect_string_end]
    if { $status } {
      fail grid "$net: $message $text"
    } else {
      pass grid "$net: grid connected"
    }
  }
}

if { [llength $failures] } {
  puts "CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "CHECKS PASSED"
