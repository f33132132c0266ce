# ============================================================================
# port_delays.tcl -- table of a level's port delays by mode
# ============================================================================
# tclsh port_delays.tcl WORK LEVEL MODES CORNERS OUTPUT, from the port delays
# and clock arrivals that handoff_sdc.tcl and mean_arrival.tcl left in WORK.

source [file join [file dirname [info script]] text.tcl]

proc fail {message} {
    puts stderr "port_delays: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

if {[llength $argv] != 5} {
    fail "usage: port_delays.tcl WORK LEVEL MODES CORNERS OUTPUT"
}
lassign $argv work level modes corners output

# ----------------------------------------------------------------------------
# Delays and arrivals
# ----------------------------------------------------------------------------

# Budgets by {kind ports clock}, then mode and side. Every corner must carry
# the same budgets, since only the clock arrival changes with the corner.
set budgets [dict create]
set arrivals [dict create]
foreach mode $modes {
    set first ""
    foreach corner $corners {
        set rows [string trim [read_file $work/$level.$mode.$corner.delays]]
        if {$rows eq ""} {
            fail "no port delay in $level.$mode.$corner"
        }
        if {$first eq ""} {
            set first $rows
        } elseif {$rows ne $first} {
            fail "$level.$mode.$corner carries other budgets than the first corner"
        }
        dict for {clock values} [read_file $work/$level.$mode.$corner.arrival] {
            dict set arrivals $clock $mode $corner [format %.1f [dict get $values mean]]
        }
    }
    foreach row [split $first \n] {
        lassign $row kind ports clock side budget
        dict set budgets [list $kind $ports $clock] $mode $side $budget
    }
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

set title "Micro-op merge unit: $level port delays"
set lines [list \
    ".. [string repeat = 76]" \
    ".. [file tail $output] -- port delays of $level by mode" \
    ".. [string repeat = 76]" \
    "" \
    [string repeat = [string length $title]] \
    $title \
    [string repeat = [string length $title]] \
    "" \
    "1. Port delays" \
    "==============" \
    ""]
lappend lines {*}[wrap "The constraints of $level give every port delay from the mean clock arrival\
    at the registers of $level. The table below lists the delays in ps as the committed constraints\
    of each mode carry them. They are derived in *Micro-op merge unit: partition budgets*."] ""

set header [list ports kind clock]
foreach mode $modes {
    lappend header "$mode min" "$mode max"
}
set rows {}
dict for {key by_mode} $budgets {
    lassign $key kind ports clock
    set row [list "``$ports``" $kind $clock]
    foreach mode $modes {
        foreach side {min max} {
            lappend row [expr {[dict exists $by_mode $mode $side] ? [dict get $by_mode $mode $side] : "--"}]
        }
    }
    lappend rows $row
}
lappend lines {*}[rst_table $header $rows]

lappend lines \
    "" \
    "2. Clock arrival" \
    "================" \
    ""
lappend lines {*}[wrap "The hand-off SDC of each mode and corner counts its port delays from the\
    clock edge at the clock port instead. It adds the mean clock arrival below (ps) to every input\
    delay and subtracts it from every output delay."] ""
set header [list clock mode {*}$corners]
set rows {}
dict for {clock by_mode} $arrivals {
    dict for {mode by_corner} $by_mode {
        lappend rows [list $clock $mode {*}[lmap corner $corners {dict get $by_corner $corner}]]
    }
}
lappend lines {*}[rst_table $header $rows]

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
