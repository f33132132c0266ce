# ============================================================================
# check_ports.tcl -- boundary buffer at every signal pin
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit 5.0

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set checked 0
set failed  0
set worst   0.0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
  if {$net eq "NULL"} {
    puts "FAIL [$port getName]: no net"
    incr failed
    incr checked
    continue
  }

  set cells [$net getITerms]
  set cell  [[lindex $cells 0] getInst]
  if {[llength $cells] != 1 || ![string match BUFx* [[$cell getMaster] getName]]} {
    puts "FAIL [$port getName]: [llength $cells] cells on the port net, first [[$cell getMaster] getName]"
    incr failed
    incr checked
    continue
  }

  lassign [centre [$port getBBox]] port_x port_y
  lassign [centre [$cell getBBox]] cell_x cell_y
  set distance [expr {(abs($port_x - $cell_x) + abs($port_y - $cell_y)) / $dbu}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    puts [format "FAIL %s: %s at %.1f um" [$port getName] [$cell getName] $distance]
    incr failed
  }
  incr checked
}

puts [format "ports %d, worst distance %.1f um, limit %.1f um, failed %d" $checked $worst $limit $failed]
if {$failed > 0 || $checked == 0} {
  utl::error FLW 752 "check_ports: $failed ports without a buffer at the pin"
}
