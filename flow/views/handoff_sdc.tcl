# ============================================================================
# handoff_sdc.tcl -- stand-alone SDC of one mode and corner
# ============================================================================
# tclsh handoff_sdc.tcl SOURCE ARRIVAL CORNER OUTPUT ?options?
#   -env NAMES      environment variables that the SDC's branches see as set
#   -drop_drivers   leave out set_driving_cell
#   -commit HASH    commit of SOURCE, named in the header
#   -database FILE  final database whose clock arrival ARRIVAL holds
#   -delays FILE    also write the port delays as budgeted, one Tcl list each

source [file join [file dirname [info script]] text.tcl]

proc fail {message} {
    puts stderr "handoff_sdc: $message"
    exit 1
}

if {[llength $argv] < 4} {
    fail "usage: handoff_sdc.tcl SOURCE ARRIVAL CORNER OUTPUT ?-env NAMES? ?-drop_drivers? ?-commit HASH? ?-database FILE? ?-delays FILE?"
}
lassign $argv source_file arrival_file corner output_file
set options [dict create -env {} -drop_drivers 0 -commit unknown -database "" -delays ""]
set rest [lrange $argv 4 end]
while {[llength $rest]} {
    set rest [lassign $rest option]
    if {![dict exists $options $option]} {
        fail "unknown option $option"
    }
    if {$option eq "-drop_drivers"} {
        dict set options -drop_drivers 1
        continue
    }
    if {![llength $rest]} {
        fail "$option needs a value"
    }
    set rest [lassign $rest value]
    dict set options $option $value
}

foreach file [list $source_file $arrival_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Clock arrival of this corner
# ----------------------------------------------------------------------------

set handle [open $arrival_file]
set arrival [read $handle]
close $handle
if {[catch {dict size $arrival}] || ![dict size $arrival]} {
    fail "$arrival_file holds no clock arrival"
}
dict for {clock values} $arrival {
    if {![dict exists $values mean] || ![string is double -strict [dict get $values mean]]} {
        fail "$arrival_file gives no mean arrival for $clock"
    }
}

# ----------------------------------------------------------------------------
# Source, split into commands
# ----------------------------------------------------------------------------

set handle [open $source_file]
set lines [split [read $handle] \n]
close $handle
if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}

# Each chunk is one complete Tcl command, or one comment or blank line.
proc chunks {lines} {
    set result {}
    set buffer ""
    foreach line $lines {
        if {$buffer eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend result $line
            continue
        }
        append buffer [expr {$buffer eq "" ? "" : "\n"}] $line
        if {[info complete "$buffer\n"]} {
            lappend result $buffer
            set buffer ""
        }
    }
    if {$buffer ne ""} {
        fail "unterminated command: [lindex [split $buffer \n] 0]"
    }
    return $result
}

# Body of an if branch, with its common indentation taken off
proc body_lines {body} {
    set lines [split [string trim $body \n] \n]
    set indent ""
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        regexp {^(\s*)} $line -> lead
        if {$indent eq "" || [string length $lead] < [string length $indent]} {
            set indent $lead
        }
    }
    return [lmap line $lines {string range $line [string length $indent] end}]
}

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

set references {}
set delays {}
set propagated 0

proc condition_holds {condition} {
    if {![regexp {^(!?)\[info exists ::env\((\w+)\)\]$} [string trim $condition] -> negate name]} {
        fail "cannot resolve the condition {$condition}"
    }
    set holds [expr {$name in [dict get $::options -env]}]
    return [expr {$negate eq "!" ? !$holds : $holds}]
}

proc rewrite {lines} {
    set result {}
    foreach chunk [chunks $lines] {
        set text [string trim $chunk]

        # Comments and blank lines
        if {$text eq "" || [string index $text 0] eq "#"} {
            lappend result $chunk
            continue
        }

        # Branches on the environment
        if {[regexp {^if\s} $text]} {
            if {[catch {llength $text} count] || ($count != 3 && $count != 5)
                    || ($count == 5 && [lindex $text 3] ne "else")} {
                fail "cannot resolve the branch: [lindex [split $text \n] 0]"
            }
            if {[condition_holds [lindex $text 1]]} {
                lappend result {*}[rewrite [body_lines [lindex $text 2]]]
            } elseif {$count == 5} {
                lappend result {*}[rewrite [body_lines [lindex $text 4]]]
            }
            continue
        }

        # The sign-off tool's own procedures
        if {$text eq "source /opt/signoff/sdc.tcl"} {
            lappend result "# Clocks are propagated on the routed tree." "set_propagated_clock \[all_clocks\]"
            set ::propagated 1
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
            if {![dict exists $::arrival $clock]} {
                fail "no arrival measured for clock $clock"
            }
            dict set ::references $name $clock
            continue
        }

        # Port delays from the mean clock arrival
        if {[regexp {^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)\s+(-?[0-9.]+)\s+(.+)$} \
                 $chunk -> command space1 name space2 side budget ports]} {
            if {![dict exists $::references $name]} {
                fail "\$$name is not a clock arrival: $text"
            }
            set clock [dict get $::references $name]
            set mean  [dict get $::arrival $clock mean]
            set delay [expr {$command eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
            lappend result "$command$space1-clock $clock$space2-$side [format %.1f $delay] $ports"
            regexp {^\[get_ports\s+\{?([^\}\]]*)\}?\]$} $ports -> ports
            lappend ::delays [list [string range $command 4 end-6] $ports $clock $side $budget]
            continue
        }

        if {[regexp {^set_driving_cell\s} $text] && [dict get $::options -drop_drivers]} {
            continue
        }

        foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built ::env(} {
            if {[string first $word $text] >= 0} {
                fail "cannot rewrite: [lindex [split $text \n] 0]"
            }
        }
        foreach {match name} [regexp -all -inline {\$(\w+)} $text] {
            if {[dict exists $::references $name]} {
                fail "\$$name is used outside a port delay: [lindex [split $text \n] 0]"
            }
        }
        lappend result $chunk
    }
    return $result
}

if {![regexp {^# =+$} [lindex $lines 0]] || ![regexp {^# (\S+) -- (.+)$} [lindex $lines 1] -> source_name description]
        || ![regexp {^# =+$} [lindex $lines 2]]} {
    fail "$source_file does not open with its banner"
}
set body [rewrite [lrange $lines 3 end]]
if {!$propagated || ![dict size $references] || ![llength $delays]} {
    fail "$source_file has no port delays from at_mean_arrival"
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

set rule "# [string repeat = 76]"
set header [list $rule "# [file tail $output_file] -- $description, $corner corner" $rule]

set database [dict get $options -database]
set built ""
if {$database ne ""} {
    if {![file exists $database]} {
        fail "no database $database"
    }
    set built " [file tail $database] of [clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
}
set env_names [dict get $options -env]
set set_names [expr {[llength $env_names] ? "the branches on [join $env_names {, }] taken as set" : "no environment variable set"}]
set drivers [expr {[dict get $options -drop_drivers] ? " Port drivers are left out." : ""}]

lappend header {*}[wrap "Written by make views from [file tail [file dirname $source_file]]/$source_name at commit [dict get $options -commit],\
    for the final database$built, with $set_names.$drivers It reads no other file." "# "] "#"
lappend header {*}[wrap "Clocks are propagated. Each port delay counts from the clock edge at the\
    clock port. The mean clock arrival at the registers at this corner, measured on the final netlist\
    and SPEF, is added to every input delay and subtracted from every output delay." "# "] "#"

lappend header [format "#   %-9s %-9s %s" clock mean "register nearest the mean, early and late"]
dict for {clock values} $arrival {
    set mean [format "%.1f ps" [dict get $values mean]]
    set nearest "--"
    if {[dict exists $values reference]} {
        set nearest [format "%s, %.1f and %.1f ps" [dict get $values reference] [dict get $values early] [dict get $values late]]
    }
    lappend header [format "#   %-9s %-9s %s" $clock $mean $nearest]
}
lappend header "#" {*}[wrap "Sign-off reads the same budgets from the register nearest the mean, at its\
    late arrival for setup and its early arrival for hold. Against this file, its slack on input paths is\
    lower by the late arrival less the mean for setup and by the mean less the early arrival for hold,\
    and its slack on output paths is higher by the same amounts." "# "]
if {[string trim [lindex $body 0]] ne ""} {
    lappend header ""
}

set handle [open $output_file w]
puts $handle [join [concat $header $body] \n]
close $handle

if {[dict get $options -delays] ne ""} {
    set handle [open [dict get $options -delays] w]
    foreach row $delays {
        puts $handle [list {*}$row]
    }
    close $handle
}
