# ============================================================================
# spares.tcl -- spare cell clusters after global placement
# ============================================================================
# Sourced by a level's global placement hook, after its scan chain is
# stitched. The hook may set spare_required (sites in um that always get a
# cluster) and spare_keepouts (boxes in um that get none) first. Clusters
# go where they cover the most registers within spare_radius, and more are
# added, farthest from the others, until they hold spare_share percent of
# the cell area.

# ORFS sources its hooks inside a procedure, so the names that procedures
# below share are declared global.
global spare_required spare_keepouts spare_radius register_bins spare_dbu
foreach {name value} {spare_required {} spare_keepouts {}} {
    if {![info exists $name]} {
        set $name $value
    }
}
set spare_radius 20.0
set spare_share  1.3
set spare_pitch  4.0
set spare_bin    2.5

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set spare_dbu $dbu
set core  [$block getCoreArea]

# Cells of one cluster
# The library has no 2:1 mux, so the cluster's AO22 serves as one with an
# inverter on its select. Flops have no scan pins, so no chain takes them.
set cluster_cells {
    dff0  DFFHQNx1_ASAP7_75t_R
    dff1  DFFHQNx1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nor0  NOR2x1_ASAP7_75t_R
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    buf0  BUFx2_ASAP7_75t_R
    buf1  BUFx2_ASAP7_75t_R
    mux0  AO22x1_ASAP7_75t_R
    aoi0  AOI21x1_ASAP7_75t_R
    oai0  OAI21x1_ASAP7_75t_R
}
set tie_cell TIELOx1_ASAP7_75t_R

proc master_area {master} {
    global spare_dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($spare_dbu) / $spare_dbu}]
}

set cluster_area [master_area [$db findMaster $tie_cell]]
foreach {role master_name} $cluster_cells {
    set cluster_area [expr {$cluster_area + [master_area [$db findMaster $master_name]]}]
}

# ----------------------------------------------------------------------------
# Registers, macros and cell area
# ----------------------------------------------------------------------------

set bins       [dict create]
set macros     {}
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macros [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {int($x / $dbu / $spare_bin)}] [expr {int($y / $dbu / $spare_bin)}]]
    dict incr bins $key
}
set register_bins [lmap key [dict keys $bins] {
    list [expr {([lindex $key 0] + 0.5) * $spare_bin}] [expr {([lindex $key 1] + 0.5) * $spare_bin}] [dict get $bins $key]
}]

proc inside_any {x y boxes margin} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Candidate sites and the registers each one covers
# ----------------------------------------------------------------------------

set x_low  [expr {[$core xMin] / double($dbu) + 3.0}]
set x_high [expr {[$core xMax] / double($dbu) - 8.0}]
set y_low  [expr {[$core yMin] / double($dbu) + 1.0}]
set y_high [expr {[$core yMax] / double($dbu) - 1.0}]
set candidates {}
for {set y $y_low} {$y <= $y_high} {set y [expr {$y + $spare_pitch}]} {
    for {set x $x_low} {$x <= $x_high} {set x [expr {$x + $spare_pitch}]} {
        if {[inside_any $x $y $macros 2.0] || [inside_any $x $y $spare_keepouts 0.0]} continue
        lappend candidates [list $x $y]
    }
}
if {![llength $candidates]} {
    utl::error FLW 771 "spares: no candidate site in the core"
}

proc covered_bins {x y} {
    global register_bins spare_radius
    set found {}
    set index 0
    foreach bin $register_bins {
        lassign $bin bx by count
        if {hypot($bx - $x, $by - $y) <= $spare_radius} {
            lappend found $index
        }
        incr index
    }
    return $found
}

# ----------------------------------------------------------------------------
# Sites: required, then register cover, then spread to the area share
# ----------------------------------------------------------------------------

set sites {}
set covered [dict create]
foreach site $spare_required {
    lappend sites $site
    foreach index [covered_bins {*}$site] { dict set covered $index 1 }
}

set candidate_bins [lmap site $candidates {covered_bins {*}$site}]
while {[dict size $covered] < [llength $register_bins]} {
    set best -1
    set best_count 0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        set count 0
        foreach bin [lindex $candidate_bins $index] {
            if {![dict exists $covered $bin]} {
                incr count [lindex $register_bins $bin 2]
            }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
    }
    if {$best < 0} {
        utl::warn FLW 772 "spares: [expr {[llength $register_bins] - [dict size $covered]}] register bins are out of reach of every candidate site"
        break
    }
    lappend sites [lindex $candidates $best]
    foreach bin [lindex $candidate_bins $best] { dict set covered $bin 1 }
}

# Only sites near registers take the extra clusters.
set near {}
for {set index 0} {$index < [llength $candidates]} {incr index} {
    if {[llength [lindex $candidate_bins $index]]} {
        lappend near [lindex $candidates $index]
    }
}
while {([llength $sites] + 1) * $cluster_area <= $spare_share / 100.0 * $cell_area} {
    set best {}
    set best_gap 0.0
    foreach candidate $near {
        set gap 1e9
        foreach site $sites {
            set gap [expr {min($gap, hypot([lindex $candidate 0] - [lindex $site 0], [lindex $candidate 1] - [lindex $site 1]))}]
        }
        if {$gap > $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    if {$best_gap < $spare_pitch} break
    lappend sites $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every input of a cluster, the flops' clocks too, is tied low by the
# cluster's own tie cell. Gates, tie cells and tie nets are dont_touch; the
# flops are not, because a dont_touch flop stops the clock tree builder.
# global_connect skips dont_touch cells, so they are marked once their
# supplies are connected.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set number 0
set held {}
foreach site $sites {
    lassign $site x y
    set x_dbu [expr {int(round($x * $dbu))}]
    set y_dbu [expr {int(round($y * $dbu / $row_height)) * $row_height}]
    set prefix spare_$number

    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x_dbu $y_dbu
    $tie setPlacementStatus PLACED
    lappend held $tie

    set offset [[$tie getMaster] getWidth]
    foreach {role master_name} $cluster_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $pin connect $low
            }
        }
        $inst setLocation [expr {$x_dbu + $offset}] $y_dbu
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
            lappend held $inst
        }
        set offset [expr {$offset + [$master getWidth]}]
    }
    lappend held $low
    incr number
}
global_connect
foreach object $held {
    $object setDoNotTouch 1
}

set spare_area [expr {$number * $cluster_area}]
utl::info FLW 773 [format "spares: %d clusters of %.2f um2, %.1f um2 in all, %.2f%% of %.1f um2 of cells, %d required" \
    $number $cluster_area $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area [llength $spare_required]]
