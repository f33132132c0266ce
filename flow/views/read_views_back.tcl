# ============================================================================
# read_views_back.tcl -- abstract and timing model read back together
# ============================================================================
# Run in openroad with READBACK_TECH_LEF, READBACK_LEF, READBACK_LIB,
# READBACK_DESIGN and READBACK_CORNER. Exits 1 on any error or warning, on a
# model of another corner and on pins that differ between the two views.

proc fail {message} {
    puts "FAIL read_views_back: $message"
    exit 1
}

foreach name {READBACK_TECH_LEF READBACK_LEF READBACK_LIB READBACK_DESIGN READBACK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {READBACK_TECH_LEF READBACK_LEF READBACK_LIB} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        fail "no file $::env($name)"
    }
}
set design $::env(READBACK_DESIGN)
set corner $::env(READBACK_CORNER)

# Operating conditions of the kit's corners (V, C)
set conditions {slow {0.63 100} typical {0.70 25} fast {0.77 0}}
if {![dict exists $conditions $corner]} {
    fail "unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

sta::redirect_string_begin
set failed [catch {
    read_lef $::env(READBACK_TECH_LEF)
    read_lef $::env(READBACK_LEF)
    read_liberty $::env(READBACK_LIB)
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    fail $message
}
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    fail $line
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "[file tail $::env(READBACK_LEF)] has no macro $design"
}
if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    fail "macro $design is of class [$master getType], [$master getWidth] x [$master getHeight]"
}
# Supply pins count too, since write_timing_model gives VDD and VSS as inputs.
set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set cell [sta::find_liberty_cell $design]
if {$cell eq "NULL" || $cell eq ""} {
    fail "[file tail $::env(READBACK_LIB)] has no cell $design"
}
set lib_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend lib_pins [get_name [$members next]]
        }
        $members finish
    } else {
        lappend lib_pins [get_name $port]
    }
}
$ports finish

set handle [open $::env(READBACK_LIB)]
set head [read $handle 4000]
close $handle
lassign [dict get $conditions $corner] voltage temperature
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> found_voltage]
        || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> found_temperature]} {
    fail "[file tail $::env(READBACK_LIB)] gives no nominal voltage and temperature"
}
if {abs($found_voltage - $voltage) > 0.001 || abs($found_temperature - $temperature) > 0.1} {
    fail "[file tail $::env(READBACK_LIB)] is at $found_voltage V, $found_temperature C, not the $corner corner"
}

# ----------------------------------------------------------------------------
# Pins of both views
# ----------------------------------------------------------------------------

set lef_only [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
set lib_only [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
if {[llength $lef_only] || [llength $lib_only]} {
    fail "pins only in the LEF: [lrange $lef_only 0 9], only in the Liberty: [lrange $lib_only 0 9]"
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "read_views_back: %s %s, %d pins, %.2f x %.2f um, %s V, %s C" $design $corner \
          [llength $lib_pins] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
          $found_voltage $found_temperature]
