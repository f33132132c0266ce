# ============================================================================
# tap_hold_table.tcl -- tap arrivals and boundary hold slack table
# ============================================================================
# Run in sta with the inputs of flat_design.tcl and CHECK_OUT, the folder
# that takes this session's figures as MODE-CORNER.tsv. The session that has
# TABLE_RST set also reads the figures listed in TABLE_INPUTS and writes the
# table there. Exits 1 on a missing or unreadable figure or a hold violation.

set check tap_hold_table
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] partition_classes.tcl]
suppress_msg 1010

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
}
if {![info exists ::env(CHECK_OUT)] || $::env(CHECK_OUT) eq ""} {
    fail "CHECK_OUT is not set"
}
check_class_cover $partitions [concat $path_classes $constant_classes]
sta::worst_slack_cmd max

set figures {}
lappend figures [list session $mode $corner]

# ----------------------------------------------------------------------------
# Tap arrivals
# ----------------------------------------------------------------------------

# The clk pin is hierarchical and has no arrival of its own in a flat run.
# Its arrival is bracketed by the H-tree leaf that drives it and by the
# clock cells that it drives inside the partition, a few micrometres on.
foreach partition $partitions {
    set leaves [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $partition/clk]] \
                    -filter "direction == output"]
    set inside [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input"]
    if {[llength $leaves] != 1} {
        fail "[llength $leaves] drivers on the clock net of $partition"
    }
    if {![llength $inside]} {
        fail "no cell on the clock pin of $partition"
    }
    set leaf [lindex $leaves 0]
    set arrivals [list [get_property $leaf arrival_max_rise] [get_property $leaf arrival_min_rise] \
                      [tcl::mathfunc::min {*}[lmap pin $inside {get_property $pin arrival_max_rise}]] \
                      [tcl::mathfunc::min {*}[lmap pin $inside {get_property $pin arrival_min_rise}]]]
    foreach value $arrivals {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "no clock arrival at the tap of $partition"
        }
    }
    lappend figures [list tap $partition [get_full_name $leaf] {*}[lmap value $arrivals {format %.1f $value}]]
}

# ----------------------------------------------------------------------------
# Hold slack per class and copy
# ----------------------------------------------------------------------------

if {$corner eq "FF"} {
    foreach {key title patterns} $path_classes {
        foreach partition $partitions {
            set worst [worst_path min [class_pins [list $partition] $patterns]]
            if {[llength $worst]} {
                lassign $worst slack start end
                lappend figures [list hold $key $partition [format %.1f $slack] $start $end]
            } else {
                lappend figures [list hold $key $partition none - -]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Paths between partitions
# ----------------------------------------------------------------------------

# Timed paths of any kind, unconstrained ones included, from the outputs of
# one copy to the inputs of the others
if {$corner eq "FF"} {
    foreach partition $partitions {
        set outputs [get_pins $partition/* -filter "direction == output"]
        set inputs {}
        foreach other $partitions {
            if {$other ne $partition} {
                lappend inputs {*}[get_pins $other/* -filter "direction == input"]
            }
        }
        set ends [find_timing_paths -path_delay min_max -unconstrained -through $outputs -through $inputs \
                      -group_path_count 1000 -endpoint_path_count 1]
        lappend figures [list between $partition [llength $ends]]
        foreach end $ends {
            set slack [get_property $end slack]
            lappend figures [list path $partition [get_full_name [get_property $end startpoint]] \
                                 [get_full_name [get_property $end endpoint]] \
                                 [expr {[string is double -strict $slack] ? [format %.1f $slack] : "none"}]]
        }
    }

    # Netlist cone of each copy's outputs through the top's combinational
    # cells, up to registers and ports, independent of the constraints
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach partition $partitions {
        set queue [lmap pin [get_pins $partition/* -filter "direction == output"] {get_nets -of_objects $pin}]
        set visited {}
        set stops {}
        set ports {}
        set reached {}
        while {[llength $queue]} {
            set net [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            set net_name [get_full_name $net]
            if {[dict exists $visited $net_name]} {
                continue
            }
            dict set visited $net_name 1
            foreach port [get_ports -quiet -of_objects $net] {
                dict set ports [get_full_name $port] 1
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $load]
                set owner [lsearch -inline -exact $partitions [lindex [split $name /] 0]]
                if {$owner ne ""} {
                    if {[get_property $load is_hierarchical]} {
                        dict set reached $name 1
                    }
                    continue
                }
                set cell [get_full_name [get_cells -of_objects $load]]
                if {[dict exists $registers $cell]} {
                    dict set stops $cell 1
                    continue
                }
                foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {[llength $next] && $next ne "NULL"} {
                        lappend queue $next
                    }
                }
            }
        }
        if {![dict size $stops] && ![dict size $ports]} {
            fail "the outputs of $partition reach no register and no port"
        }
        lappend figures [list reach $partition [dict size $visited] [dict size $stops] [dict size $ports] \
                             [dict size $reached] {*}[dict keys $reached]]
    }
}

# ----------------------------------------------------------------------------
# Figures of this session
# ----------------------------------------------------------------------------

lappend figures [list end]
file mkdir $::env(CHECK_OUT)
set session_file [file join $::env(CHECK_OUT) $mode-$corner.tsv]
set out [open $session_file w]
foreach row $figures {
    puts $out [join $row \t]
}
close $out
puts "$check: figures of $mode $corner in $session_file"

if {![info exists ::env(TABLE_RST)] || $::env(TABLE_RST) eq ""} {
    puts "PASS $check: figures of $mode $corner written"
    exit 0
}

# ----------------------------------------------------------------------------
# Figures of every session
# ----------------------------------------------------------------------------

# Every figure is read back from the files, this session's too, so that a
# truncated or damaged file fails here.
set taps {}
set holds {}
set between {}
set paths {}
set reach {}
set sessions {}
foreach file [concat [split $::env(TABLE_INPUTS)] [list $session_file]] {
    if {$file eq ""} {
        continue
    }
    if {![file readable $file]} {
        fail "no figures at $file"
    }
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set first [split [lindex $lines 0] \t]
    if {[lindex $first 0] ne "session" || [llength $first] != 3} {
        fail "$file does not start with its session"
    }
    set session [join [lrange $first 1 2] -]
    if {[lindex $lines end] ne "end"} {
        fail "$file ends early"
    }
    lappend sessions $session
    foreach line [lrange $lines 1 end-1] {
        set fields [split $line \t]
        set numbers {}
        switch -- [lindex $fields 0] {
            tap {
                lassign $fields - partition leaf leaf_late leaf_early late early
                set numbers [list $leaf_late $leaf_early $late $early]
                dict set taps $session $partition [list $leaf $leaf_late $leaf_early $late $early]
            }
            hold {
                lassign $fields - key partition slack start end
                if {$slack ne "none"} {
                    set numbers [list $slack]
                }
                dict set holds $session $key $partition [list $slack $start $end]
            }
            between {
                lassign $fields - partition count
                set numbers [list $count]
                dict set between $session $partition $count
            }
            path {
                lassign $fields - partition start end slack
                if {$slack ne "none"} {
                    set numbers [list $slack]
                }
                dict lappend paths $session [list $partition $start $end $slack]
            }
            reach {
                lassign $fields - partition nets registers ports inputs
                set numbers [list $nets $registers $ports $inputs]
                dict set reach $session $partition [lrange $fields 2 end]
            }
            default {
                fail "unreadable line in $file: $line"
            }
        }
        if {[llength $fields] < 3} {
            fail "unreadable line in $file: $line"
        }
        foreach value $numbers {
            if {![string is double -strict $value]} {
                fail "unreadable number in $file: $line"
            }
        }
    }
}

# Each section must be there, for every copy and class
foreach session {func-SS func-FF} {
    foreach partition $partitions {
        if {![dict exists $taps $session $partition]} {
            fail "no tap arrival of $partition at $session"
        }
    }
}
foreach session {func-FF shift-FF} {
    foreach partition $partitions {
        foreach {key title patterns} $path_classes {
            if {![dict exists $holds $session $key $partition]} {
                fail "no $key hold figure of $partition at $session"
            }
        }
        if {![dict exists $between $session $partition]} {
            fail "no query of paths between partitions from $partition at $session"
        }
        if {![dict exists $reach $session $partition]} {
            fail "no netlist cone of $partition at $session"
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc literal {text} {
    return [expr {$text in {- ""} ? "" : "``$text``"}]
}

# A reStructuredText simple table, with the first column left blank-free
proc rst_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-${width}s $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

proc copy_number {partition} {
    regexp {\[(\d+)\]} $partition -> index
    return $index
}

set root [file dirname [file dirname [file normalize [info script]]]]
proc project_path {path} {
    if {[string first $::root/ $path] == 0} {
        return [string range $path [string length $::root/] end]
    }
    return $path
}

set text {}
lappend text ".. [string repeat = 76]"
lappend text ".. [file tail $::env(TABLE_RST)] -- tap arrivals and boundary hold at FF"
lappend text ".. [string repeat = 76]"
lappend text ".. Generated by checks/tap_hold_table.tcl through 'make -C checks tap-hold-table'."
lappend text ".. Do not edit, run the target again."
lappend text ""
lappend text "======================================"
lappend text "Tap arrivals and boundary hold slack"
lappend text "======================================"
lappend text ""
lappend text "The figures come from flat timing of uop_merge with its eight uop_queue copies, each"
lappend text "copy with the partition's extracted parasitics under its own path, in sta with 5% OCV and"
lappend text "propagated clocks. The FF sessions read the following files, and the SS session reads the"
lappend text "SS parasitics from the same folders."
lappend text ""
lappend text "* Top: [literal [project_path $::env(TOP_NETLIST)]], [literal [project_path $::env(TOP_SPEF)]]"
lappend text "* Partition: [literal [project_path $::env(PART_NETLIST)]], [literal [project_path $::env(PART_SPEF)]]"
lappend text "* Constraints: [literal [project_path $::env(CHECK_SDC)]] and the shift-mode file beside it"
lappend text ""

# Taps
lappend text "1. Tap arrivals"
lappend text "==============="
lappend text ""
lappend text "Table 1 gives the arrival of the rising edge of clk at each partition's clock pin, in ps from"
lappend text "the clk port, in functional mode. The pin has no timing node in a flat run, so it is"
lappend text "bracketed by the late arrival at the output of the H-tree leaf that drives it (leaf) and by"
lappend text "the late and early arrivals at the first clock cells behind it, a few micrometres inside."
lappend text ""
set rows {}
set spread {}
foreach partition $partitions {
    set row [list [copy_number $partition]]
    lassign [dict get $taps func-SS $partition] leaf
    lappend row [literal [lindex [split $leaf /] 0]]
    foreach session {func-SS func-FF} {
        lassign [dict get $taps $session $partition] leaf leaf_late leaf_early late early
        lappend row $leaf_late $late $early
        dict lappend spread $session $late
    }
    lappend rows $row
}
set row [list spread ""]
foreach session {func-SS func-FF} {
    set lates [dict get $spread $session]
    lappend row "" [format %.1f [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]] ""
}
lappend rows $row
lappend text "Table 1: Clock arrival at the partition clock pins (ps)"
lappend text ""
lappend text [rst_table {Copy "H-tree leaf" "SS leaf" "SS late" "SS early" "FF leaf" "FF late" "FF early"} $rows]
lappend text ""
lappend text "The spread row is the range of the late arrivals behind the pins."
lappend text ""

# Hold
lappend text "2. Hold slack between the partitions and the top at FF"
lappend text "======================================================"
lappend text ""
lappend text "Each class of path between a partition copy and the top is named by the partition pins that"
lappend text "its paths cross, as listed below."
lappend text ""
set rows {}
foreach {key title patterns} $path_classes {
    lappend rows [list [literal $key] $title [join [lmap pattern $patterns {literal $pattern}] ", "]]
}
lappend text [rst_table {Class Paths "Partition pins"} $rows]
lappend text ""

set violations 0
set table_number 2
foreach session {func-FF shift-FF} title {"functional mode" "scan shift mode"} {
    set rows {}
    foreach {key class_title patterns} $path_classes {
        foreach partition $partitions {
            lassign [dict get $holds $session $key $partition] slack start end
            if {$slack eq "none"} {
                if {$session eq "func-FF" || $key eq "scan"} {
                    fail "no $key hold path of $partition at $session"
                }
                lappend rows [list [literal $key] [copy_number $partition] "no path" ""]
                continue
            }
            if {$slack < 0} {
                incr violations
            }
            lappend rows [list [literal $key] [copy_number $partition] $slack [literal $end]]
        }
    }
    lappend text "Table $table_number gives the worst hold slack at FF in $title for each class and copy,"
    lappend text "with the endpoint of that path."
    lappend text ""
    lappend text "Table $table_number: Worst hold slack at FF, $title (ps)"
    lappend text ""
    lappend text [rst_table {Class Copy Slack Endpoint} $rows]
    lappend text ""
    incr table_number
}
lappend text "A class marked no path has no timed path in that mode. Scan shift holds scan_en high, so"
lappend text "only the scan class must have paths there."
lappend text ""

# Between partitions
lappend text "3. Paths between partitions"
lappend text "==========================="
lappend text ""
lappend text "Table 4 gives, for each copy, the paths that run from its outputs to the inputs of another"
lappend text "copy without a register of the top between them. The timing query is find_timing_paths from"
lappend text "the copy's output pins through the other copies' input pins, minimum and maximum delay,"
lappend text "unconstrained paths included, at FF in each mode. The netlist cone follows the copy's output"
lappend text "nets through the top's combinational cells up to the registers and ports that it reaches."
lappend text ""
set rows {}
set direct 0
foreach partition $partitions {
    lassign [dict get $reach func-FF $partition] nets registers ports inputs
    set row [list [copy_number $partition] [dict get $between func-FF $partition] [dict get $between shift-FF $partition]]
    lappend row $nets $registers $ports $inputs
    lappend rows $row
    incr direct [dict get $between func-FF $partition]
    incr direct [dict get $between shift-FF $partition]
    incr direct $inputs
}
lappend text "Table 4: Paths from each copy to the other copies"
lappend text ""
lappend text [rst_table {Copy "Timed, func" "Timed, shift" "Top nets in cone" "Registers reached" \
                             "Ports reached" "Copy inputs reached"} $rows]
lappend text ""
if {$direct} {
    lappend text "Paths between partitions, with their slack at FF:"
    lappend text ""
    foreach session {func-FF shift-FF} {
        if {![dict exists $paths $session]} {
            continue
        }
        foreach path [dict get $paths $session] {
            lassign $path partition start end slack
            lappend text "* $session: [literal $start] to [literal $end], $slack ps"
            if {$slack ne "none" && $slack < 0} {
                incr violations
            }
        }
    }
    foreach partition $partitions {
        foreach input [lrange [dict get $reach func-FF $partition] 4 end] {
            lappend text "* netlist: [literal $partition] outputs reach [literal $input]"
        }
    }
} else {
    lappend text "No path runs directly between two partitions. Every path from a copy's outputs"
    lappend text "ends at a register or port of the top, and reaches another copy only from there."
}
lappend text ""

file mkdir [file dirname $::env(TABLE_RST)]
set out [open $::env(TABLE_RST) w]
puts $out [join $text \n]
close $out
puts "$check: table in $::env(TABLE_RST)"

if {$violations} {
    puts "FAIL $check: $violations hold violations across the partition pins at FF"
    exit 1
}
puts "PASS $check: every boundary class meets hold at FF, [expr {$direct ? "$direct paths" : "no path"} ] between partitions"
