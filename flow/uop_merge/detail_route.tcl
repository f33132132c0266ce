# ============================================================================
# detail_route.tcl -- decap ahead of detailed routing
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The scheduler's centre group (order table and take loop), its central box
# 5 um wider on each side, takes decap first.
global decap_priority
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
    utl::error FLW 783 "detail_route: no register of the scheduler's centre group"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set last [expr {[llength $xs] - 1}]
set decap_priority [list [list [expr {[lindex $xs [expr {int(0.1 * $last)}]] - 5.0}] \
                               [expr {[lindex $ys [expr {int(0.1 * $last)}]] - 5.0}] \
                               [expr {[lindex $xs [expr {int(0.9 * $last)}]] + 5.0}] \
                               [expr {[lindex $ys [expr {int(0.9 * $last)}]] + 5.0}]]]

source [file join [file dirname [file dirname [file normalize [info script]]]] decap.tcl]
