# Clock latency, skew and slew by clock group at the typical corner
#
# Inputs: ODB, SPEF, SDC, LIBS (Liberty files of one corner), REPORT.
# Latency and skew are over register and SRAM clock pins, slew over every
# sink. A register, clock gate or SRAM clock pin belongs to the root clock gate
# (u_clk/u_gate_NAME) that its clock passes, to "free" when it comes
# straight from acq_clk, or to "pclk".
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Builds the timing graph, which pin properties need first
report_worst_slack -max

set block [ord::get_db_block]
set group_of_net [dict create]

proc net_group {net} {
  global group_of_net
  set name [$net getName]
  if { [dict exists $group_of_net $name] } {
    return [dict get $group_of_net $name]
  }
  set group ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set group [expr {[$bterm getName] eq "pclk" ? "pclk" : "free"}]
    }
  }
  if { $group eq "" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    if { [regexp {^u_clk/u_gate_(.*)\.u_cell$} [$inst getName]] } {
      set group [regsub {^u_clk/u_gate_(.*)\.u_cell$} [$inst getName] {\1}]
    } else {
      set upstream ""
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin in {A CLK} } {
          set upstream [$iterm getNet]
        }
      }
      if { $upstream eq "" } {
        error "no clock input on [$inst getName], driver of $name"
      }
      set group [net_group $upstream]
    }
  }
  dict set group_of_net $name $group
  return $group
}

# Sinks by group
set latency [dict create]
set slews [dict create]
set worst_pin [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      continue
    }
    set pin_name [$mterm getName]
    if { ![regexp {CLK$} $pin_name] } {
      continue
    }
    set group [net_group [$iterm getNet]]
    set pin [get_pins "[$inst getName]/$pin_name"]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if { $arrival eq "" || $slew eq "" } {
      error "no arrival or slew at [get_full_name $pin]"
    }
    # Clock gates are balanced against their own insertion delay, so
    # latency and skew count registers and SRAMs only
    if { ![string match *slgcp* $master] } {
      dict lappend latency $group $arrival
    }
    if { ![dict exists $slews $group] || $slew > [dict get $slews $group] } {
      dict set slews $group $slew
      dict set worst_pin $group [get_full_name $pin]
    }
  }
}
if { [dict size $latency] == 0 } {
  error "no clock sinks found"
}

set out [open $::env(REPORT) w]
puts $out [format "%-8s %6s %9s %9s %9s %9s  %s" group sinks "min ns" "max ns" "skew ns" "slew ps" "worst slew at"]
foreach group [lsort [dict keys $latency]] {
  set values [lsort -real [dict get $latency $group]]
  set low [lindex $values 0]
  set high [lindex $values end]
  puts $out [format "%-8s %6d %9.3f %9.3f %9.3f %9.1f  %s" $group [llength $values] $low $high \
    [expr {$high - $low}] [expr {1000.0 * [dict get $slews $group]}] [dict get $worst_pin $group]]
}
close $out
puts [exec cat $::env(REPORT)]
