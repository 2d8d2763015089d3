# Synthesis tied the test enable of its clock gates low. Join them to
# scan_en so that shift clocks every register, and drop the tie cells
# that are left without a load.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if { $net eq "NULL" || $net eq $scan_enable } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo" } {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  lappend ties [$driver getInst]
  incr joined
}
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L_LO] getNet]
  if { [$net getITermCount] == 1 && [$net getBTermCount] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 901 "Clock gates joined to scan_en: $joined"
