# ============================================================================
# pins.tcl -- pin placement of the queue partition
# ============================================================================
# All pins are on M5 at three-track pitch. The decode port sits on the north
# edge over the four pin channels of the bank row. The spine-facing south
# edge takes the clock tap at its centre, the control pins around it and the
# rotated row on both sides, slots 0 to 3 to the west and 4 to 7 to the east.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set north  [expr {[$die yMax] / double($dbu)}]
set south  [expr {[$die yMin] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# M5 track grid, shared with the procedures below (ORFS sources this file
# inside a procedure)
global track_offset track_pitch pin_pitch
set track_offset 0.012
set track_pitch  0.048
set pin_pitch    [expr {3 * $track_pitch}]

proc on_track {x} {
    global track_offset track_pitch
    return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_run {pins first y} {
    global pin_pitch
    set x [on_track $first]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
}

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# North edge: decode port over the pin channels
# ----------------------------------------------------------------------------

# Lanes interleaved bit by bit, so that both inputs of a bank's write select
# arrive together.
set decode {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend decode "dec_uop\[$bit\]" "dec_uop\[[expr {64 + $bit}]\]"
}
for {set bit 0} {$bit < 14} {incr bit} {
    lappend decode "dec_tag\[$bit\]" "dec_tag\[[expr {14 + $bit}]\]"
}
lappend decode {dec_valid[0]} {dec_valid[1]} dec_credit
for {set bit 32} {$bit < 64} {incr bit} {
    lappend decode "dec_uop\[$bit\]" "dec_uop\[[expr {64 + $bit}]\]"
}

set bank_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set channel    [expr {([$core dx] / double($dbu) - 8 * $bank_width) / 4}]
set left       [expr {[$core xMin] / double($dbu)}]
set share      [expr {int(ceil([llength $decode] / 4.0))}]
for {set pair 0} {$pair < 4} {incr pair} {
    set pins   [lrange $decode [expr {$pair * $share}] [expr {($pair + 1) * $share - 1}]]
    set middle [expr {$left + $pair * (2 * $bank_width + $channel) + $bank_width + $channel / 2}]
    place_run $pins [expr {$middle - ([llength $pins] - 1) * $pin_pitch / 2}] $north
}

# ----------------------------------------------------------------------------
# South edge: clock tap, control and the rotated row
# ----------------------------------------------------------------------------

set west_control [concat [bus grt_take 0 3] [bus grt_first 0 2] [bus grt_out 0 2] grt_fin grt_flush \
                      [bus hd_seq 0 9] cfg_enable rst_n scan_en scan_in]
set east_control [concat scan_out blk_valid [bus blk_seq 0 4] [bus blk_count 0 3] \
                      [bus sts_occupancy 0 6] sts_error]

set tap [on_track $centre]
place_pin -pin_name clk -layer M5 -location [list $tap $south] -pin_size {0.024 0.192} -force_to_die_boundary
place_run $west_control [expr {$tap - [llength $west_control] * $pin_pitch}] $south
place_run $east_control [expr {$tap + $pin_pitch}] $south

proc row_slot {slot} {
    return [concat "row_valid\[$slot\]" [bus row_tag [expr {14 * $slot}] [expr {14 * $slot + 13}]] \
                [bus row_uop [expr {64 * $slot}] [expr {64 * $slot + 63}]]]
}
set west_row [concat [row_slot 0] [row_slot 1] [row_slot 2] [row_slot 3]]
set east_row [concat [row_slot 4] [row_slot 5] [row_slot 6] [row_slot 7]]

set gap 0.5
place_run $west_row [expr {$tap - ([llength $west_control] + [llength $west_row]) * $pin_pitch - $gap}] $south
place_run $east_row [expr {$tap + ([llength $east_control] + 1) * $pin_pitch + $gap}] $south

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 731 "pins: [$port getName] has no place"
    }
}
