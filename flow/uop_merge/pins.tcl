# ============================================================================
# pins.tcl -- top ports by interface, clear of supply straps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Tracks of a layer in a band along the die edge that no supply strap covers,
# as coordinates across the edge.
proc free_tracks {layer_name low high band} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set keep [expr {[$layer getSpacing] + [$layer getWidth]}]

  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMax] < [$band xMin] || [$box xMin] > [$band xMax]} continue
        if {[$box yMax] < [$band yMin] || [$box yMin] > [$band yMax]} continue
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        }
      }
    }
  }

  set tracks {}
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track < $low || $track > $high} continue
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend tracks $track }
  }
  return $tracks
}

# A port on a track at the die edge, its inner end flush with the edge.
proc place_port {name layer_name edge track} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set width  [$layer getWidth]
  set length [expr {4 * $width}]
  switch $edge {
    north { set x $track; set y [expr {[$die yMax] - $length / 2}]; set size [list $width $length] }
    south { set x $track; set y [expr {[$die yMin] + $length / 2}]; set size [list $width $length] }
    east  { set y $track; set x [expr {[$die xMax] - $length / 2}]; set size [list $length $width] }
    west  { set y $track; set x [expr {[$die xMin] + $length / 2}]; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size [list [expr {[lindex $size 0] / double($dbu)}] [expr {[lindex $size 1] / double($dbu)}]]
}

# Port names that match a pattern, in bit order.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# The free track nearest to a wanted coordinate that no other port has taken.
proc nearest_track {tracks wanted taken_name} {
  upvar $taken_name taken
  set best ""
  foreach track $tracks {
    if {[info exists taken($track)]} continue
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} { set best $track }
  }
  if {$best eq ""} { utl::error FLW 7010 "no free track left near $wanted" }
  set taken($best) 1
  return $best
}

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "uop_queue"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} { set spine_low [expr {max($spine_low, [$box yMax])}] }
  if {[$box yMin] >= $middle} { set spine_high [expr {min($spine_high, [$box yMin])}] }
}
set inset    [expr {int(1.0 * $dbu)}]
set spine_low [expr {$spine_low + $inset}]
set spine_high [expr {$spine_high - $inset}]
set centre   [expr {($spine_low + $spine_high) / 2}]
set depth    [expr {int(6.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Decode ports
# ----------------------------------------------------------------------------
# Each decode port stands on the die edge straight over the partition pin
# that it drives, on that pin's layer, moved to the nearest free track where
# a strap is in the way.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "uop_queue"} continue
  set box [$inst getBBox]
  set edge [expr {[$box yMin] >= $middle ? "north" : "south"}]
  if {$edge eq "north"} {
    set band [odb::new_Rect [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax]]
  } else {
    set band [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]]
  }
  array unset taken
  set free [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match dec_* [[$iterm getMTerm] getName]]} continue
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 7011 "[$inst getName]/[[$iterm getMTerm] getName] reaches [llength $bterms] ports"
    }
    set pin_box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer_name [[$shape getTechLayer] getName]
    if {![dict exists $free $layer_name]} {
      dict set free $layer_name [free_tracks $layer_name [$box xMin] [$box xMax] $band]
    }
    set wanted [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set track [nearest_track [dict get $free $layer_name] $wanted taken]
    place_port [[lindex $bterms 0] getName] $layer_name $edge $track
  }
}

# ----------------------------------------------------------------------------
# Rename and flush ports
# ----------------------------------------------------------------------------
# Slots 0 to 3 below the flush and credit ports and slots 4 to 7 above them,
# spread evenly over every other M4 and M6 track of the spine's east end.
# The scan ports of partitions 2, 3, 6 and 7 join them, below the slots for
# the south row and above them for the north row, because from the west
# edge their wires ran up to 400 um, and scan_out[7] missed setup by 44 ps.
set east_scan_south {}
set east_scan_north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "uop_queue"} continue
  set box [$inst getBBox]
  if {[$box xMin] < ([$die xMin] + [$die xMax]) / 2} continue
  foreach pin_name {scan_in scan_out} {
    set bterms [[[$inst findITerm $pin_name] getNet] getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 7014 "[$inst getName]/$pin_name reaches [llength $bterms] ports"
    }
    if {[$box yMin] >= $middle} {
      lappend east_scan_north [[lindex $bterms 0] getName]
    } else {
      lappend east_scan_south [[lindex $bterms 0] getName]
    }
  }
}

set east_order [lsort -dictionary $east_scan_south]
for {set slot 0} {$slot < 8} {incr slot} {
  if {$slot == 4} {
    lappend east_order {*}[port_names ren_credit*] {*}[port_names flush_*]
  }
  lappend east_order "ren_valid\[$slot\]"
  for {set bit 0} {$bit < 14} {incr bit} { lappend east_order "ren_tag\[[expr {14 * $slot + $bit}]\]" }
  for {set bit 0} {$bit < 64} {incr bit} { lappend east_order "ren_uop\[[expr {64 * $slot + $bit}]\]" }
}

lappend east_order {*}[lsort -dictionary $east_scan_north]

set band [odb::new_Rect [expr {[$die xMax] - $depth}] $spine_low [$die xMax] $spine_high]
set slots {}
foreach layer_name {M4 M6} {
  set index 0
  foreach track [free_tracks $layer_name $spine_low $spine_high $band] {
    if {$index % 2 == 0} { lappend slots [list $track $layer_name] }
    incr index
  }
}
set slots [lsort -integer -index 0 $slots]
if {[llength $slots] < [llength $east_order]} {
  utl::error FLW 7012 "[llength $east_order] east ports need more than the [llength $slots] free tracks"
}
set stride [expr {double([llength $slots]) / [llength $east_order]}]
set index 0
foreach name $east_order {
  lassign [lindex $slots [expr {int($index * $stride)}]] track layer_name
  place_port $name $layer_name east $track
  incr index
}

# ----------------------------------------------------------------------------
# Clock, reset, ring and scan ports
# ----------------------------------------------------------------------------
# The clock enters at the spine's centre line, where the H-tree trunk starts.
# The scan ports of partitions 0, 1, 4 and 5 and of chain 8 stay here.
set west_order {}
foreach name [port_names scan_in*] {
  if {$name ni $east_order} { lappend west_order $name }
}
lappend west_order scan_en rst_n clk ring_clk ring_rst_n ring_si ring_shift ring_capture ring_update ring_so
foreach name [port_names scan_out*] {
  if {$name ni $east_order} { lappend west_order $name }
}

set band [odb::new_Rect [$die xMin] $spine_low [expr {[$die xMin] + $depth}] $spine_high]
set tracks [free_tracks M4 $spine_low $spine_high $band]
set step [expr {int(1.0 * $dbu)}]
set clock_index [lsearch -exact $west_order clk]
array unset taken
set index 0
foreach name $west_order {
  set wanted [expr {$centre + ($index - $clock_index) * $step}]
  place_port $name M4 west [nearest_track $tracks $wanted taken]
  incr index
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 7013 "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
