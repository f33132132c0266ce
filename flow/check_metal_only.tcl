# ============================================================================
# check_metal_only.tcl -- metal-only ECO database against its source
# ============================================================================
# Run in openroad with CHECK_SOURCE (the database that the patch was applied
# to), CHECK_ODB (the ECO's database) and METAL_PATCH set; exits 1 on any
# fault. The patch is applied again to the source in this session, which
# gives the pins that it declares it moves and the net that each pin must
# end on.

set faults 0

proc fault {message} {
    upvar #0 faults faults
    puts "FAULT $message"
    incr faults
}

proc finish {} {
    upvar #0 faults faults
    set name [expr {[info exists ::env(CHECK_ODB)] ? [file tail $::env(CHECK_ODB)] : "the ECO database"}]
    if {$faults} {
        puts "check_metal_only: $faults faults in $name"
        exit 1
    }
    puts "check_metal_only: no fault in $name"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_SOURCE CHECK_ODB METAL_PATCH} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fault "input: $name [expr {[info exists ::env($name)] ? "($::env($name)) is not a file" : "is not set"}]"
    }
}
if {$faults} {
    finish
}

if {[catch {read_db $::env(CHECK_SOURCE)} message]} {
    fault "input: $::env(CHECK_SOURCE) could not be read: $message"
    finish
}
set source_block [ord::get_db_block]

set eco_db [odb::dbDatabase_create]
if {[catch {odb::read_db $eco_db $::env(CHECK_ODB)} message] || [$eco_db getChip] eq "NULL"} {
    fault "input: $::env(CHECK_ODB) could not be read"
    finish
}
set eco_block [[$eco_db getChip] getBlock]

# Instances, pins and ports of a block as dicts
proc snapshot {block} {
    set insts [dict create]
    set pins  [dict create]
    set ports [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set insts $name [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set pins $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list $insts $pins $ports]
}

# A digest of the wire of every signal net, which changes when its route does
proc wire_digests {block} {
    set digests [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        set sum 0
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire length]} {incr index} {
                incr sum [$wire getData $index]
            }
        }
        dict set digests [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire length] $sum"}]
    }
    return $digests
}

# Routed length of a net in dbu, vias left out
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set total 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                incr total [$box getLength]
            }
        }
    }
    return $total
}

lassign [snapshot $source_block] source_insts source_pins source_ports
set source_wires [wire_digests $source_block]
lassign [snapshot $eco_block] eco_insts eco_pins eco_ports
set eco_wires [wire_digests $eco_block]

source [file join [file dirname [info script]] lib metal_patch.tcl]
if {[catch {source $::env(METAL_PATCH)} message]} {
    fault "input: the patch [file tail $::env(METAL_PATCH)] failed on the source: $message"
    finish
}
set expected_pins [lindex [snapshot $source_block] 1]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set dbu [$source_block getDbUnitsPerMicron]
proc point {location} {
    upvar #0 dbu dbu
    return [format "%.3f %.3f" [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

dict for {name entry} $source_insts {
    if {![dict exists $eco_insts $name]} {
        fault "removed: $name ([lindex $entry 0])"
        continue
    }
    lassign $entry master orient location
    lassign [dict get $eco_insts $name] eco_master eco_orient eco_location
    if {$eco_master ne $master} {
        fault "master: $name $master -> $eco_master"
    }
    if {$eco_orient ne $orient} {
        fault "orientation: $name $orient -> $eco_orient"
    }
    if {$eco_location ne $location} {
        fault "moved: $name ([point $location]) -> ([point $eco_location]) um"
    }
}
dict for {name entry} $eco_insts {
    if {![dict exists $source_insts $name]} {
        fault "added: $name ([lindex $entry 0])"
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# A spare's pins may change as the patch says. Another cell's pin may change
# only if the patch moved it through its procs, and then only to the net the
# patch gave it.

set spares_used [dict create]
set moved 0
set touched [dict create]
dict for {pin eco_net} $eco_pins {
    if {![dict exists $source_pins $pin]} continue
    set source_net   [dict get $source_pins $pin]
    set expected_net [dict get $expected_pins $pin]
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$eco_net eq $source_net && $eco_net eq $expected_net} continue
    foreach net [list $source_net $eco_net] {
        if {$net ne ""} {
            dict set touched $net 1
        }
    }
    set shown "[expr {$source_net eq {} ? {-} : $source_net}] -> [expr {$eco_net eq {} ? {-} : $eco_net}]"
    if {[spare_number $inst] ne ""} {
        if {$eco_net ne $expected_net} {
            fault "pin: spare pin $pin $shown, the patch gives [expr {$expected_net eq {} ? {-} : $expected_net}]"
        } else {
            dict lappend spares_used $inst "[file tail $pin] $shown"
        }
    } elseif {![dict exists $metal_moved $pin]} {
        fault "pin: $pin $shown, not declared by the patch"
    } elseif {$eco_net ne $expected_net} {
        fault "pin: $pin $shown, the patch gives [expr {$expected_net eq {} ? {-} : $expected_net}]"
    } else {
        puts "pin moved        $pin $shown"
        incr moved
    }
}
dict for {port net} $source_ports {
    if {![dict exists $eco_ports $port]} {
        fault "port: $port removed"
    } elseif {[dict get $eco_ports $port] ne $net} {
        fault "port: $port $net -> [dict get $eco_ports $port]"
    }
}
dict for {port net} $eco_ports {
    if {![dict exists $source_ports $port]} {
        fault "port: $port added"
    }
}

# ----------------------------------------------------------------------------
# What changed
# ----------------------------------------------------------------------------

foreach inst [lsort [dict keys $spares_used]] {
    set changes [dict get $spares_used $inst]
    puts "spare used       $inst ([lindex [dict get $eco_insts $inst] 0]): [join $changes {, }]"
}
foreach name [lsort [dict keys $touched]] {
    set net [$eco_block findNet $name]
    if {$net eq "NULL"} {
        puts "net touched      $name, removed"
        continue
    }
    puts [format "net touched      %s, %.2f um routed" $name [expr {[routed_length $net] / double($dbu)}]]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fault "route: touched net $name has no wire"
    }
}

# The router may move the wires of nets that the patch did not touch.
set rerouted {}
dict for {net digest} $source_wires {
    if {[dict exists $touched $net] || ![dict exists $eco_wires $net]} continue
    if {[dict get $eco_wires $net] ne $digest} {
        lappend rerouted $net
    }
}
foreach net [lrange [lsort $rerouted] 0 19] {
    puts "net rerouted     $net"
}

puts [format "%-22s %8d" "instances compared" [dict size $source_insts]]
puts [format "%-22s %8d" "spares used" [dict size $spares_used]]
puts [format "%-22s %8d" "other pins moved" $moved]
puts [format "%-22s %8d" "nets touched" [dict size $touched]]
puts [format "%-22s %8d" "other nets rerouted" [llength $rerouted]]
finish
