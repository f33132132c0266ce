# ============================================================================
# metal_patch.tcl -- connection edits of a metal-only ECO
# ============================================================================
# A patch file is Tcl that calls the procs below, and only those, to change
# the connections of the loaded block. Each proc records the pins it moves
# and the nets it touches, so that metal_eco.tcl knows which wires to
# destroy and check_metal_only.tcl knows which moves the patch declared.
# An edit made in a patch by any other means is not recorded, so the check
# reports it as a fault. Pins are named inst/PIN and positions are in um.

set ::metal_moved   [dict create]
set ::metal_touched [dict create]
set ::metal_spares  [dict create]
set ::metal_picked  [dict create]

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

# A name is looked up as written and without its escapes.
proc metal_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal: no instance $name"
}

proc metal_iterm {pin} {
    set slash [string last / $pin]
    if {$slash < 1} {
        error "metal: $pin is not of the form inst/PIN"
    }
    set inst  [metal_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal: no pin $pin"
    }
    return $iterm
}

proc metal_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc spare_number {name} {
    if {[regexp {^spare_(\d+)_[a-z]+\d*$} $name -> number]} {
        return $number
    }
    return ""
}

# Origin of a pin's instance in um
proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[[metal_iterm $pin] getInst] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc net_of {pin} {
    set net [[metal_iterm $pin] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc driver_of {net_name} {
    set driver [[metal_net $net_name] getFirstOutput]
    if {$driver eq "NULL"} {
        error "metal: net $net_name has no driving pin"
    }
    return [pin_name $driver]
}

# Input pins on a net, as inst/PIN
proc loads_of {net_name} {
    set loads {}
    foreach iterm [[metal_net $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [pin_name $iterm]
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# odb refuses a connection change on a dont_touch instance or net, and the
# spare gates, tie cells and tie nets are all dont_touch. The mark is lifted
# for the one edit and set again, so that later timing repair leaves a used
# spare as it is too.
proc metal_reconnect {iterm net} {
    global metal_moved metal_touched metal_spares
    set inst   [$iterm getInst]
    set old    [$iterm getNet]
    set pin    [pin_name $iterm]
    set held   {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$net eq "NULL"} {
        $iterm disconnect
    } else {
        $iterm connect $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }

    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    set new_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach name [list $old_name $new_name] {
        if {$name ne ""} {
            dict set metal_touched $name 1
        }
    }
    if {[spare_number [$inst getName]] ne ""} {
        dict set metal_spares [$inst getName] 1
    } elseif {[dict exists $metal_moved $pin]} {
        dict set metal_moved $pin [list [lindex [dict get $metal_moved $pin] 0] $new_name]
    } else {
        dict set metal_moved $pin [list $old_name $new_name]
    }
    puts "metal: $pin [expr {$old_name eq {} ? {-} : $old_name}] -> [expr {$new_name eq {} ? {-} : $new_name}]"
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "metal: net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set ::metal_touched $name 1
    return $name
}

proc connect_pin {pin net_name} {
    metal_reconnect [metal_iterm $pin] [metal_net $net_name]
}

proc disconnect_pin {pin} {
    metal_reconnect [metal_iterm $pin] NULL
}

# Takes each pin off its old net and puts it on net_name
proc move_loads {net_name pins} {
    foreach pin $pins {
        connect_pin $pin $net_name
    }
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is unused while every input is on its cluster's tie net and no
# output is connected.
proc spare_unused {inst} {
    set low spare_[spare_number [$inst getName]]_low
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || [$net getName] ne $low} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Nearest unused spare of a role (inv, buf, nand, nor, mux, aoi, oai, dff,
# or a whole role such as inv1) to x y, by the distance of its origin
proc spare_pick {role x y} {
    global metal_picked
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_distance 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_\d+_([a-z]+)(\d+)$} $name -> kind index]} continue
        if {$role ne $kind && $role ne "$kind$index"} continue
        if {[dict exists $metal_picked $name] || ![spare_unused $inst]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {hypot($ix / double($dbu) - $x, $iy / double($dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no unused spare $role"
    }
    dict set metal_picked $best 1
    puts [format "metal: spare_pick %s near %.2f %.2f: %s, %.2f um away" $role $x $y $best $best_distance]
    return $best
}

# The net that drives a clock pin traced up through buffers and inverters:
# returns the port at its root and the number of inversions, or an empty
# list where a clock gate or any other cell lies on the way.
proc clock_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} {
                return {}
            }
            return [list [[lindex $ports 0] getName] $inversions]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return {}
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Moves a spare flop's clock pin from the tie net to the nearest leaf net
# of the tree from port clock_port that no clock gate drives. A leaf net
# here is a net on the clock pin of a register, and its distance is that
# of its driver, since the leaf's wire runs from there. The flop's own
# timing and the leaf's skew must then be checked in sign-off.
proc spare_clock {flop {clock_port clk}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [metal_inst $flop]
    if {[spare_number $flop] eq "" || ![[$inst getMaster] isSequential]} {
        error "metal: $flop is not a spare flop"
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock_pin $iterm
        }
    }
    lassign [$inst getLocation] x y

    set leaves [dict create]
    foreach register [$block getInsts] {
        set master [$register getMaster]
        if {![$master isSequential] || [$master isBlock] || [spare_number [$register getName]] ne ""} continue
        foreach iterm [$register getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
            dict set leaves [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set best ""
    set best_distance 1e9
    dict for {name net} $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [clock_root $net] ne [list $clock_port 0]} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no ungated leaf of $clock_port for $flop"
    }
    puts [format "metal: spare_clock %s: leaf %s, driver %.2f um away" $flop [$best getName] $best_distance]
    metal_reconnect $clock_pin $best
    return [$best getName]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc metal_summary {} {
    global metal_moved metal_touched metal_spares
    foreach name [lsort [dict keys $metal_spares]] {
        puts "metal: spare used $name ([[[metal_inst $name] getMaster] getName])"
    }
    dict for {pin nets} $metal_moved {
        puts "metal: pin moved $pin [lindex $nets 0] -> [lindex $nets 1]"
    }
    foreach name [lsort [dict keys $metal_touched]] {
        puts "metal: net touched $name"
    }
    puts "metal: [dict size $metal_spares] spares used, [dict size $metal_moved] pins of other cells moved,\
          [dict size $metal_touched] nets touched"
}
