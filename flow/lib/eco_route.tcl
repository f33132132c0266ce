# ============================================================================
# eco_route.tcl -- ECO detailed routing and fill of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Detailed routing with recovery from pins without access point
# ----------------------------------------------------------------------------
# On the routed top the ECO's detailed route can stop on DRT-1231 (a pin
# without access point) at a pin whose net the ECO did not touch: in the
# build of commit 8ad7de7 it stopped at g_grant[1].grant.hd_seq[5]$_DFF_P_/D.
# The router's messages are kept in a file; each pin named in a DRT-1231
# message has its net's wires destroyed, and the route runs again, up to
# ECO_ROUTE_TRIES times in all. Any other error, or DRT-1231 on the last
# try or with no pin found in the message, stops the ECO.

# Nets of the pins that DRT-1231 messages in text name, as a dict of name
# to net. A pin's name is looked up as written and without its escapes.
proc drt_1231_nets {block text} {
    set nets {}
    foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm NULL
        foreach name [list $pin [string map {\\ {}} $pin]] {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
                break
            }
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: DRT-1231 names $pin, which is not a connected pin here"
        }
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return $nets
}

# tee reads options of its own, so the route and its options go in a proc.
proc eco_route_once {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}

proc eco_detailed_route {block} {
    set tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 3}]
    for {set try 1} {$try <= $tries} {incr try} {
        set log [file join $::env(REPORTS_DIR) "6_eco_route_$try.log"]
        if {![catch {tee -file $log eco_route_once} message]} {
            utl::info FLW 761 "eco: detailed route done on try $try"
            return
        }
        if {$message ne "DRT-1231" || $try == $tries} {
            error "eco: detailed route stopped on try $try of $tries: $message"
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        set nets [drt_1231_nets $block $text]
        if {[dict size $nets] == 0} {
            error "eco: detailed route stopped on DRT-1231 and its message names no pin ($log)"
        }
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            utl::warn FLW 762 "eco: try $try stopped on DRT-1231; wires of net $name destroyed for the next try"
        }
    }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap is placed ahead of detailed routing and stays. Only filler cells
# are taken out before the ECO's edits and placed again after its route
# (FILL_CELLS holds filler cells only).

proc remove_filler_cells {block} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    utl::info FLW 763 "eco: $removed filler cells removed, decap kept"
}
