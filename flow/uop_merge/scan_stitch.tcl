# ============================================================================
# scan_stitch.tcl -- the top's own scan chain, stitched by placement
# ============================================================================
# Chain 8 holds every scan flop of the top. The core clock's flops come first
# and the ring clock's last, so the chain changes clock once. Its launch there
# is the core clock, whose tree is the later one, so the link keeps hold when
# the tester pulses both clocks together. Within a clock, flops are taken in
# bands of ten rows, west to east and back.

set block  [ord::get_db_block]
set band   [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain  8
set clocks {clk ring_clk}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock and band
# ----------------------------------------------------------------------------
foreach clock $clocks {
  set flops($clock) {}
}
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  set clock [clock_port [$flop findITerm CLK]]
  if {[lsearch -exact $clocks $clock] < 0} {
    utl::error FLW 7041 "scan_stitch: [$flop getName] is clocked by '$clock', not by a known clock port"
  }
  lassign [$flop getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops($clock) [list $row $key $flop]
}

set ordered {}
foreach clock $clocks {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]] {
    lappend ordered [lindex $entry 2]
  }
}
if {![llength $ordered]} {
  utl::error FLW 7042 "scan_stitch: no scan flops"
}

# The chain must not end on a synchronizer's first stage
if {[string match *first_stage* [[lindex $ordered end] getName]]} {
  set last [lindex $ordered end]
  set ordered [linsert [lrange $ordered 0 end-2] end $last [lindex $ordered end-1]]
  if {[string match *first_stage* [[lindex $ordered end] getName]]} {
    utl::error FLW 7043 "scan_stitch: the chain still ends on a synchronizer's first stage"
  }
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
set scan_in [$block findBTerm "scan_in\[$chain\]"]
set scan_out [$block findBTerm "scan_out\[$chain\]"]
if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
  utl::error FLW 7044 "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
}
if {[$scan_in getNet] eq "NULL"} {
  $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
}
set previous [$scan_in getNet]

foreach flop $ordered {
  set shift_in [$flop findITerm SI]
  if {[$shift_in getNet] ne "NULL"} {
    $shift_in disconnect
  }
  $shift_in connect $previous
  set previous [[$flop findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$flop getName]_scan_out]
    [$flop findITerm QN] connect $previous
  }
}

# Chain output, in place of the constant from the RTL
set constant [$scan_out getNet]
if {$constant ne "NULL"} {
  $scan_out disconnect
  foreach pin [$constant getITerms] {
    set driver [$pin getInst]
    if {[string match TIE* [[$driver getMaster] getName]] && [llength [[$pin getNet] getITerms]] == 1} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$constant getITerms]] == 0 && [llength [$constant getBTerms]] == 0} {
    odb::dbNet_destroy $constant
  }
}
$scan_out connect $previous

# ----------------------------------------------------------------------------
# Report for the shift simulation
# ----------------------------------------------------------------------------
set length [llength $ordered]
set report [open $::env(REPORTS_DIR)/scan_chain.txt w]
puts $report "chain        scan_in\[$chain\] -> scan_out\[$chain\]"
puts $report "flops        $length"
puts $report "inverted     [expr {$length % 2 ? "yes" : "no"}]"
foreach clock $clocks {
  puts $report [format "%-12s %d" $clock [llength $flops($clock)]]
}
close $report
utl::info FLW 7045 "scan_stitch: $length flops from scan_in\[$chain\] to scan_out\[$chain\],\
  [join [lmap clock $clocks {format "%d on %s" [llength $flops($clock)] $clock}] {, }]"
