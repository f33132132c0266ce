# ============================================================================
# eco_repair.tcl -- ECO timing repair with recovery from RSZ-0074
# ============================================================================
# On the routed top of the release 1.1 build, repair_timing stopped at its
# first endpoint with RSZ-0074: the tree built from the global routes of
# net _00258_ (a grant flop's output with two pins in one gcell) reached one
# of its two loads. The repair's messages are kept in a file; each net named
# in an RSZ-0074 message is held dont_touch, and the repair runs again, up to
# ECO_REPAIR_TRIES times in all. The held nets are released afterwards.

# The command and its options, for the proc below, since tee reads options
# of its own
set ::eco_repair_command {}

proc eco_repair_once {} {
    {*}$::eco_repair_command
}

proc eco_repair {name args} {
    set tries [expr {[info exists ::env(ECO_REPAIR_TRIES)] ? $::env(ECO_REPAIR_TRIES) : 5}]
    set held {}
    for {set try 1} {$try <= $tries} {incr try} {
        set log [file join $::env(REPORTS_DIR) "6_eco_${name}_$try.log"]
        set ::eco_repair_command $args
        if {![catch {tee -file $log eco_repair_once} message]} {
            break
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        set nets [regexp -all -inline {\[ERROR RSZ-0074\][^\n]* and net '([^']+)'} $text]
        if {$message ne "RSZ-0074" || ![llength $nets] || $try == $tries} {
            error "eco: $name stopped on try $try of $tries: $message"
        }
        foreach {line net} $nets {
            lappend held $net
            set_dont_touch [get_nets $net]
            utl::warn FLW 764 "eco: $name try $try stopped on RSZ-0074; net $net held for the next try"
        }
    }
    foreach net $held {
        unset_dont_touch [get_nets $net]
    }
    utl::info FLW 765 "eco: $name done on try $try, [llength $held] nets held"
}
