# ============================================================================
# detail_route.tcl -- decap ahead of detailed routing
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The rows within 8 um of the bank row take decap first.
global decap_priority
set low  1e9
set high -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set low  [expr {min($low, [[$inst getBBox] yMin] / double($dbu))}]
    set high [expr {max($high, [[$inst getBBox] yMax] / double($dbu))}]
}
if {$low > $high} {
    utl::error FLW 782 "detail_route: no bank found"
}
set decap_priority [list [list [expr {[$core xMin] / double($dbu)}] [expr {$low - 8.0}] \
                              [expr {[$core xMax] / double($dbu)}] [expr {$high + 8.0}]]]

source [file join $::env(FLOW_ROOT) flow decap.tcl]
