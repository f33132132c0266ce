# ============================================================================
# scan_stitch.tcl -- the top's own scan chain, stitched by placement
# ============================================================================
# Chain 8 holds every scan flop of the top. The core clock's flops come first
# and the ring clock's last, so the chain changes clock once, through a lockup
# latch. Within a clock, flops are taken in bands of ten rows, west to east
# and back.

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
  set clock_of([$flop getName]) $clock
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

# Lockup of an earlier stitch
set lockup_name scan_lockup_$chain
set lockup [$block findInst $lockup_name]
if {$lockup ne "NULL"} {
  set output [[$lockup findITerm Q] getNet]
  odb::dbInst_destroy $lockup
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

# The link from the core clock to the ring clock passes a DLLx1 on the last
# core flop's clock net. The latch is open while that clock is low, so its bit
# reaches the ring flop half a period before the rising edge and stays until
# the falling edge after it. The link then keeps setup and hold for any skew
# between the two trees up to half a period.
set lockup NULL
set previous_flop NULL
foreach flop $ordered {
  if {$previous_flop ne "NULL" && $clock_of([$flop getName]) ne $clock_of([$previous_flop getName])} {
    if {$lockup ne "NULL" || $clock_of([$previous_flop getName]) ne "clk"} {
      utl::error FLW 7046 "scan_stitch: the chain changes clock again at [$flop getName]"
    }
    regexp {_ASAP7_75t_\w+$} [[$previous_flop getMaster] getName] flavour
    set master [[ord::get_db] findMaster DLLx1$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 7047 "scan_stitch: no DLLx1$flavour in the libraries"
    }
    set lockup [odb::dbInst_create $block $master $lockup_name]
    [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
    [$lockup findITerm D] connect $previous
    set previous [odb::dbNet_create $block ${lockup_name}_out]
    [$lockup findITerm Q] connect $previous

    lassign [$previous_flop getLocation] from_x from_y
    lassign [$flop getLocation] to_x to_y
    $lockup setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
    $lockup setPlacementStatus PLACED
  }
  set previous_flop $flop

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
global_connect

# ----------------------------------------------------------------------------
# Report for the shift simulation
# ----------------------------------------------------------------------------
# The lockup passes its bit upright within the same shift cycle, so length
# and polarity count the flops alone.
set length [llength $ordered]
set report [open $::env(REPORTS_DIR)/scan_chain.txt w]
puts $report "chain        scan_in\[$chain\] -> scan_out\[$chain\]"
puts $report "flops        $length"
puts $report "inverted     [expr {$length % 2 ? "yes" : "no"}]"
foreach clock $clocks {
  puts $report [format "%-12s %d" $clock [llength $flops($clock)]]
}
if {$lockup ne "NULL"} {
  puts $report "lockup       [$lockup getName] ([[$lockup getMaster] getName]) on [[[$lockup findITerm CLK] getNet] getName]"
}
close $report
utl::info FLW 7045 "scan_stitch: $length flops from scan_in\[$chain\] to scan_out\[$chain\],\
  [join [lmap clock $clocks {format "%d on %s" [llength $flops($clock)] $clock}] {, }],\
  [expr {$lockup ne "NULL" ? "lockup [$lockup getName]" : "no lockup"}]"
