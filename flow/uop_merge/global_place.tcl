# ============================================================================
# global_place.tcl -- scan chain and spare cells after global placement
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir uop_merge scan_stitch.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Value at a fraction of a sorted list
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# ----------------------------------------------------------------------------
# Spare sites
# ----------------------------------------------------------------------------

# The scheduler's centre group (order table and take loop) keeps its
# registers' pin access to itself: clusters stand at the middle of each
# edge of its central box, 3 um outside, and none inside.
global spare_required spare_keepouts
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![string match take_loop.* [$inst getName]] && ![string match table_store.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
}
if {![llength $xs]} {
    utl::error FLW 774 "global_place: no register of the scheduler's centre group"
}
set x0 [expr {[quantile $xs 0.1] - 2.0}]
set x1 [expr {[quantile $xs 0.9] + 2.0}]
set y0 [expr {[quantile $ys 0.1] - 2.0}]
set y1 [expr {[quantile $ys 0.9] + 2.0}]
set spare_keepouts [list [list $x0 $y0 $x1 $y1]]
set spare_required [list \
    [list [expr {($x0 + $x1) / 2}] [expr {$y0 - 3.0}]] \
    [list [expr {($x0 + $x1) / 2}] [expr {$y1 + 3.0}]] \
    [list [expr {$x0 - 6.0}] [expr {($y0 + $y1) / 2}]] \
    [list [expr {$x1 + 3.0}] [expr {($y0 + $y1) / 2}]]]

# Beside the flush ports and at both ends of the rename port's run, on the
# east edge
set east [expr {[$core xMax] / double($dbu) - 8.0}]
foreach {pattern fractions} {flush_* {0.5} ren_* {0.15 0.85}} {
    set ys {}
    foreach port [$block getBTerms] {
        if {![string match $pattern [$port getName]]} continue
        foreach pin [$port getBPins] {
            lappend ys [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu}]
        }
    }
    if {![llength $ys]} {
        utl::error FLW 775 "global_place: no port matches $pattern"
    }
    foreach fraction $fractions {
        lappend spare_required [list $east [quantile $ys $fraction]]
    }
}
utl::info FLW 776 [format "global_place: centre group box %.1f %.1f %.1f %.1f um" $x0 $y0 $x1 $y1]

source [file join $flow_dir spares.tcl]
