# ============================================================================
# common.tcl -- checks shared by the partition and top flows
# ============================================================================
# Each check prints one line per fault and returns the number of faults.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads an SDC with every object query made strict, so that a pattern that
# matches nothing is a fault instead of a warning. Each pattern of a list is
# tried alone, since the others would hide it.
proc check_sdc_matches {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [format {
            set found [::loose_%1$s {*}$args]
            if {"-quiet" in $args} {
                return $found
            }
            if {[llength $args] && [lindex $args end-1] ni {-filter -of_objects}} {
                foreach pattern [lindex $args end] {
                    if {![llength [::loose_%1$s {*}[lrange $args 0 end-1] $pattern]]} {
                        error "%1$s $pattern matches nothing"
                    }
                }
            } elseif {![llength $found]} {
                error "%1$s $args matches nothing"
            }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        puts "FAULT sdc: $message"
        return 1
    }
    return 0
}

# Endpoints without a check, ports without a delay, unclocked registers and
# combinational loops.
# Spare flops (spare_*) have their clocks tied low until a metal fix uses
# them, so their clock pins are left out.
proc check_constrained {} {
    set faults 0
    foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lsearch -all -inline -not -glob [lrange $problem 1 end] spare_*]
        if {![llength $objects]} continue
        set message [lindex $problem 0]
        if {[llength $objects] < [llength $problem] - 1} {
            append message " ([expr {[llength $problem] - 1 - [llength $objects]}] spare flop pins left out)"
        }
        puts "FAULT constrained: $message"
        foreach object [lrange $objects 0 9] {
            puts "    $object"
        }
        incr faults
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
proc check_macro_placement {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set grid   [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
    set macros [lsearch -all -inline -exact -index 1 \
                    [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]
    set faults 0
    set boxes {}
    foreach entry $macros {
        set inst [lindex $entry 0]
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "FAULT macro: $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "FAULT macro: $name lies outside the core"
            incr faults
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            puts "FAULT macro: $name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "FAULT macro: $name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes [list $name $box]
    }
    if {![llength $macros]} {
        puts "FAULT macro: the design has no macro"
        incr faults
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net of its kind, and each
# supply net forms one grid with the fixed instances (macros, taps). Cells
# are judged by their connections only, since before legalization they are
# not yet on the rails.
proc check_supplies {} {
    set block  [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set kind [[$pin getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "FAULT supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
                incr faults
            }
        }
    }
    set supplies [lmap net [$block getNets] {
        expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}
    }]
    if {[llength $supplies] < 2} {
        puts "FAULT supply: expected a power and a ground net, found {$supplies}"
        incr faults
    }
    foreach supply $supplies {
        if {[catch {check_power_grid -net $supply -floorplanning} message]} {
            puts "FAULT supply: $supply: $message"
            incr faults
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters of spare_* cells: each holds the full mix with every input tied
# low, its gates dont_touch, and every register lies within radius (um) of
# a cluster's centre. Their area lies between share_low and share_high
# percent of the cell area (taps, fill and decap left out). Prints the
# figures and returns the number of faults.
proc check_spares {radius share_low share_high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set mix   {DFFHQNx1 2 NAND2x1 1 NOR2x1 1 INVx2 2 BUFx2 2 AO22x1 1 AOI21x1 1 OAI21x1 1 TIELOx1 1}
    set faults 0
    set clusters [dict create]
    set registers {}
    set cell_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        lassign [$inst getLocation] x y
        if {![regexp {^spare_(\d+)_} $name -> number]} {
            if {[$master isSequential]} {
                lappend registers [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            continue
        }
        set spare_area [expr {$spare_area + $area}]
        dict lappend clusters $number [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {![$master isSequential] && ![$inst isDoNotTouch]} {
            puts "FAULT spares: $name is not dont_touch"
            incr faults
        }
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND} || [$pin getIoType] ne "INPUT"} continue
            set net [$pin getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                puts "FAULT spares: $name/[[$pin getMTerm] getName] is not tied low"
                incr faults
            }
        }
    }
    if {![dict size $clusters]} {
        puts "FAULT spares: no spare_* cluster"
        return [incr faults]
    }

    # Mix and centre of each cluster
    set centres {}
    dict for {number members} $clusters {
        set count [dict create]
        foreach member $members {
            regsub {_ASAP7.*} [[[lindex $member 0] getMaster] getName] {} kind
            dict incr count $kind
        }
        foreach {kind wanted} $mix {
            set found [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
            if {$found != $wanted} {
                puts "FAULT spares: cluster $number holds $found $kind, not $wanted"
                incr faults
            }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        lappend centres [list $x $y]
    }

    # Register reach
    set farthest 0.0
    set farthest_name ""
    foreach register $registers {
        lassign $register name rx ry
        set nearest 1e9
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot($rx - [lindex $centre 0], $ry - [lindex $centre 1]))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name $name
        }
    }
    if {$farthest > $radius} {
        puts [format "FAULT spares: register %s lies %.1f um from the nearest cluster (limit %.1f um)" $farthest_name $farthest $radius]
        incr faults
    }
    set share [expr {100.0 * $spare_area / $cell_area}]
    if {$share < $share_low || $share > $share_high} {
        puts [format "FAULT spares: %.2f%% of the cell area, outside %.1f to %.1f%%" $share $share_low $share_high]
        incr faults
    }
    puts [format "%-22s %8d" "spare clusters" [dict size $clusters]]
    puts [format "%-22s %8.1f um2" "spare area" $spare_area]
    puts [format "%-22s %8.2f %%" "spare share" $share]
    puts [format "%-22s %8.1f um" "farthest register" $farthest]
    return $faults
}
