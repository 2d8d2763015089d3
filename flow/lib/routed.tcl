# Fails unless every signal net with two or more pins has wires (ODB)
read_db $::env(ODB)
set open 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL" } {
    if { $open < 10 } {
      puts "unrouted: [$net getName]"
    }
    incr open
  }
}
if { $open > 0 } {
  puts "CHECK FAIL routed: $open nets without wires"
  exit 1
}
puts "CHECK PASS routed: every net with two or more pins has wires"
