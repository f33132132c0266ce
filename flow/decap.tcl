# ============================================================================
# decap.tcl -- decap cells in free row space before detailed routing
# ============================================================================
# Sourced by a level's detailed routing hook once global routing and its
# repairs are done. The hook may set decap_priority (boxes in um) first:
# gaps there take decap over decap_priority_share of their width, other
# gaps over decap_share. The rest of each gap stays free at its east end,
# at least decap_keep sites, for the ECO's buffers and then filler.

# ORFS sources its hooks inside a procedure, so decap_priority is global.
global decap_priority
if {![info exists decap_priority]} {
    set decap_priority {}
}
set decap_priority_share 0.7
set decap_share          0.4
set decap_keep           10
set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set masters [lmap name $decap_masters {$db findMaster $name}]

# ----------------------------------------------------------------------------
# Occupied sites of each row
# ----------------------------------------------------------------------------

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    dict lappend rows [lindex [$row getOrigin] 1] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Hard placement blockages count as taken.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach y [dict keys $rows] {
        if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc in_priority {x y} {
    global decap_priority
    foreach box $decap_priority {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Decap in each gap, from its west end
# ----------------------------------------------------------------------------

set count 0
set area  [dict create priority 0.0 other 0.0]
dict for {y segments} $rows {
    set height [expr {$row_height}]
    set spans  [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach row $segments {
        set site_width [[$row getSite] getWidth]
        set start      [lindex [$row getOrigin] 0]
        set end        [expr {$start + [$row getSiteCount] * $site_width}]
        set cursor     $start
        foreach span [concat $spans [list [list $end $end]]] {
            lassign $span low high
            if {$high <= $cursor} continue
            set low [expr {min($low, $end)}]
            set gap_sites [expr {($low - $cursor) / $site_width}]
            if {$gap_sites > $decap_keep} {
                set centre_x [expr {($cursor + $low) / 2.0 / $dbu}]
                set kind [expr {[in_priority $centre_x [expr {($y + $height / 2.0) / $dbu}]] ? "priority" : "other"}]
                set share [expr {$kind eq "priority" ? $decap_priority_share : $decap_share}]
                set budget [expr {min(int($gap_sites * $share), $gap_sites - $decap_keep)}]
                set x $cursor
                foreach master $masters {
                    set width [expr {[$master getWidth] / $site_width}]
                    while {$budget >= $width} {
                        set inst [odb::dbInst_create $block $master decap_$count]
                        $inst setOrient [$row getOrient]
                        $inst setLocation $x $y
                        $inst setPlacementStatus PLACED
                        set x [expr {$x + [$master getWidth]}]
                        set budget [expr {$budget - $width}]
                        dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * $height / double($dbu) / $dbu}]
                        incr count
                    }
                }
            }
            if {$low >= $end} break
            set cursor [expr {max($cursor, $high)}]
        }
    }
}
global_connect

utl::info FLW 781 [format "decap: %d cells, %.1f um2 in the priority regions and %.1f um2 elsewhere" \
    $count [dict get $area priority] [dict get $area other]]
