# ============================================================================
# check_floorplan.tcl -- placed partition against its floorplan targets
# ============================================================================
# Run through ORFS (make run) with CHECK_ODB set; exits 1 on any fault.

source [file join [file dirname [info script]] lib common.tcl]
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults 0

proc fault {message} {
    upvar #0 faults faults
    puts "FAULT $message"
    incr faults
}

proc um {value} {
    upvar #0 dbu dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_max 56.0
set utilization_min 46.0
set slvt_max        32.0
set halo            [expr {min($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]
set top_layer       M6
set spare_reach     25.0
set spare_share_min 1.0
set spare_share_max 2.0

# ----------------------------------------------------------------------------
# Utilization and threshold voltage
# ----------------------------------------------------------------------------

set cell_area 0.0
set cells     0
set slvt      0
set banks     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend banks $inst
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
set slvt_share  [expr {100.0 * $slvt / max($cells, 1)}]
if {$utilization > $utilization_max || $utilization < $utilization_min} {
    fault [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_min $utilization_max]
}
if {$slvt_share > $slvt_max} {
    fault [format "SLVT %.1f%% of cells, above %.0f%%" $slvt_share $slvt_max]
}

# ----------------------------------------------------------------------------
# Bank row: slot order, outer edge, orientation, keep-outs
# ----------------------------------------------------------------------------

set ordered {}
foreach bank $banks {
    regexp {(\d+)} [$bank getName] -> slot
    lappend ordered [list $slot $bank]
}
set ordered [lsort -integer -index 0 $ordered]
if {[llength $ordered] != 8} {
    fault "[llength $ordered] banks, not 8"
}
set west [$core xMin]
foreach entry $ordered {
    lassign $entry slot bank
    set box    [$bank getBBox]
    set expect [expr {$slot % 2 ? "R0" : "MY"}]
    if {[$bank getOrient] ne $expect} {
        fault "bank $slot is [$bank getOrient], not $expect"
    }
    if {[$box xMin] < $west} {
        fault "bank $slot is not east of bank [expr {$slot - 1}]"
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.1} {
        fault "bank $slot is not on the north core edge"
    }
    set west [$box xMax]

    set margin [expr {int($halo * $dbu) - 1}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
            [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
            fault "[$inst getName] lies in the keep-out of bank $slot"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins: sides and layers
# ----------------------------------------------------------------------------

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach port [$block getBTerms] {
    set name  [$port getName]
    set boxes [lmap pin [$port getBPins] {lindex [$pin getBoxes] 0}]
    if {![llength $boxes]} {
        fault "port $name has no pin"
        continue
    }
    set shape [lindex $boxes 0]
    set layer [[$shape getTechLayer] getName]
    if {[$port getSigType] in {POWER GROUND}} {
        if {$layer ne $top_layer} {
            fault "supply pin $name on $layer, not $top_layer"
        }
        continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        fault "port $name on $layer, above $top_layer"
    }
    set side [expr {[$shape yMax] >= [$die yMax] ? "north" : ([$shape yMin] <= [$die yMin] ? "south" : "east or west")}]
    set want [expr {[string match dec_* $name] ? "north" : "south"}]
    if {$side ne $want} {
        fault "port $name on the $side edge, not $want"
    }
    if {$name eq "clk" && abs(([$shape xMin] + [$shape xMax]) / 2 - $centre) > $dbu} {
        fault "clock tap [format %.2f [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]] um from the west end, not at the centre"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fault "flow routes to $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            set layer [$shape getTechLayer]
            if {[$shape isVia] == 0 && [$layer getRoutingLevel] > $top_level} {
                fault "[$net getName] has a strap on [$layer getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan: every flop a scan flop, one chain through all of them
# ----------------------------------------------------------------------------

# Port behind a net, through buffers
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Spare flops (spare_*) are plain flops on purpose. A metal fix that uses
# one takes it off its tie cell, and no chain may pass through it before.
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        fault "[$inst getName] ($master) is not a scan flop"
    }
    if {[string match SDFH* $master]} {
        incr flops
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            fault "[$inst getName] has SE off scan_en"
        }
    }
}

# Nets reached from a net through buffers
proc buffered {net} {
    set reached [list $net]
    for {set index 0} {$index < [llength $reached]} {incr index} {
        foreach pin [[lindex $reached $index] getITerms] {
            if {[[$pin getMTerm] getName] eq "A" && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                set output [[[$pin getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend reached $output
                }
            }
        }
    }
    return $reached
}

set scan_out [$block findBTerm scan_out]
set net      [[$block findBTerm scan_in] getNet]
set chain    0
set ended    0
set seen     [dict create]
while {$net ne "NULL"} {
    set next "NULL"
    foreach branch [buffered $net] {
        if {[$scan_out getNet] eq $branch} {
            set ended 1
        }
        foreach pin [$branch getITerms] {
            set inst [$pin getInst]
            if {$next eq "NULL" && [[$pin getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                incr chain
                set next [[$inst findITerm QN] getNet]
            }
        }
    }
    if {$next ne "NULL"} {
        set ended 0
    }
    set net $next
}
if {$chain != $flops || !$ended} {
    fault "scan chain from scan_in passes $chain of $flops flops and [expr {$ended ? "ends" : "does not end"}] at scan_out"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

incr faults [check_spares $spare_reach $spare_share_min $spare_share_max]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "%-22s %8.1f %%" utilization $utilization]
puts [format "%-22s %8.1f %%" "SLVT cells" $slvt_share]
puts [format "%-22s %8d" "scan flops in chain" $chain]
puts [format "%-22s %8s" "routing layers" "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"]
if {$faults} {
    puts "check_floorplan: $faults faults in [file tail $::env(CHECK_ODB)]"
    exit 1
}
puts "check_floorplan: no fault in [file tail $::env(CHECK_ODB)]"
