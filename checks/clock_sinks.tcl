# ============================================================================
# clock_sinks.tcl -- clock arrival at every sink, by the cells that feed it
# ============================================================================
# A report, not a check: it judges nothing, and fails only when it cannot
# run. Run in sta with the inputs of flat_design.tcl, the functional
# constraints and CHECK_SINKS, the table to write. For every flip-flop and
# bank clock pin on clk it gives the late arrival of the rising edge, the
# cell that drives the sink's clock net (its last stage: a clock gate, a
# level buffer or a bank buffer) with the arrival at that cell's clock
# input, and the cell one level up (the tree's leaf buffer) with its input
# and output arrivals. The summary splits the skew into the tree's part
# (spread of the arrivals at the last stages' inputs) and the last stages'
# part (their delays to their sinks), and names the latest and earliest
# last stages and leaf buffers.

set check clock_sinks
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(CHECK_SINKS)] || $::env(CHECK_SINKS) eq ""} {
    fail "CHECK_SINKS is not set"
}

sta::worst_slack_cmd max

# The pin that a cell takes its clock on, and the cell that drives a pin's net
proc clock_input {cell} {
    if {[string match ICG* [get_property $cell ref_name]]} {
        return [get_pins [get_full_name $cell]/CLK]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
        fail "[get_full_name $cell] is on the clock path with [llength $inputs] inputs"
    }
    return [lindex $inputs 0]
}
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        fail "no arrival at [get_full_name $pin]"
    }
    return $value
}

set rows {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set last [driver_of $pin]
    if {$last eq ""} {
        fail "no driver on the clock net of [get_full_name $pin]"
    }
    set last_cell [get_cells -of_objects $last]
    set last_in [clock_input $last_cell]
    set leaf [driver_of $last_in]
    if {$leaf eq ""} {
        fail "no driver ahead of [get_full_name $last_cell]"
    }
    set leaf_cell [get_cells -of_objects $leaf]
    set leaf_in [clock_input $leaf_cell]
    lappend rows [list [arrival $pin] [get_full_name $pin] \
                      [get_full_name $last_cell] [get_property $last_cell ref_name] [arrival $last_in] \
                      [get_full_name $leaf_cell] [get_property $leaf_cell ref_name] [arrival $leaf_in] [arrival $leaf]]
}
if {![llength $rows]} {
    fail "no register on clk"
}
set rows [lsort -real -index 0 $rows]

file mkdir [file dirname $::env(CHECK_SINKS)]
set out [open $::env(CHECK_SINKS) w]
puts $out "# written by checks/clock_sinks.tcl, corner $corner, late arrivals of the rising edge in ps"
puts $out "arrival\tsink\tlast_stage\tlast_cell\tlast_in\tleaf\tleaf_cell\tleaf_in\tleaf_out"
foreach row $rows {
    lassign $row arrival sink last last_ref last_in leaf leaf_ref leaf_in leaf_out
    puts $out [format "%.1f\t%s\t%s\t%s\t%.1f\t%s\t%s\t%.1f\t%.1f" \
                   $arrival $sink $last $last_ref $last_in $leaf $leaf_ref $leaf_in $leaf_out]
}
close $out

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Per last stage: its input arrival and the range of its sinks
set stages [dict create]
set leaves [dict create]
foreach row $rows {
    lassign $row arrival sink last last_ref last_in leaf leaf_ref leaf_in leaf_out
    if {![dict exists $stages $last]} {
        dict set stages $last [list $last_ref $last_in $arrival $arrival 0]
    }
    lassign [dict get $stages $last] ref input low high count
    dict set stages $last [list $ref $input [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    dict set leaves $leaf [list $leaf_ref $leaf_in $leaf_out]
}
set inputs [lmap {name stage} $stages {lindex $stage 1}]
set delays_low  [lmap {name stage} $stages {expr {[lindex $stage 2] - [lindex $stage 1]}}]
set delays_high [lmap {name stage} $stages {expr {[lindex $stage 3] - [lindex $stage 1]}}]

puts [format "  %-34s %6d" "sinks" [llength $rows]]
puts [format "  %-34s %6.1f to %.1f ps" "arrival at the sinks" [lindex $rows 0 0] [lindex $rows end 0]]
puts [format "  %-34s %6.1f to %.1f ps, %d stages" "arrival at the last stages' inputs" \
          [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] [dict size $stages]]
puts [format "  %-34s %6.1f to %.1f ps" "last stage, input to sink" \
          [tcl::mathfunc::min {*}$delays_low] [tcl::mathfunc::max {*}$delays_high]]

set by_high [lsort -real -decreasing -index 1 [lmap {name stage} $stages {list $name [lindex $stage 3] [lindex $stage 0] [lindex $stage 1] [lindex $stage 4]}]]
set by_low  [lsort -real -index 1 [lmap {name stage} $stages {list $name [lindex $stage 2] [lindex $stage 0] [lindex $stage 1] [lindex $stage 4]}]]
puts "  latest last stages (latest sink, cell, input arrival, sinks):"
foreach stage [lrange $by_high 0 4] {
    lassign $stage name value ref input count
    puts [format "    %6.1f ps  %-20s in %6.1f ps  %3d  %s" $value $ref $input $count $name]
}
puts "  earliest last stages (earliest sink, cell, input arrival, sinks):"
foreach stage [lrange $by_low 0 4] {
    lassign $stage name value ref input count
    puts [format "    %6.1f ps  %-20s in %6.1f ps  %3d  %s" $value $ref $input $count $name]
}
set by_delay [lsort -real -decreasing -index 1 [lmap {name leaf} $leaves {list $name [expr {[lindex $leaf 2] - [lindex $leaf 1]}] [lindex $leaf 0] [lindex $leaf 1] [lindex $leaf 2]}]]
puts "  slowest leaf buffers (delay, cell, input and output arrival):"
foreach leaf [lrange $by_delay 0 4] {
    lassign $leaf name delay ref input output
    puts [format "    %6.1f ps  %-20s %6.1f -> %6.1f ps  %s" $delay $ref $input $output $name]
}
puts "clock_sinks: wrote $::env(CHECK_SINKS)"
