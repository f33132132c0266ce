# ============================================================================
# report_clock.tcl -- clock tree and cell-share targets of a block
# ============================================================================
# Run through ORFS (make run) with one corner in CORNERS, and REPORT_ODB,
# REPORT_SDC and optionally REPORT_SPEF set. Exits 1 when a target is missed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set corner     [lindex $::env(CORNERS) 0]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 220.0}]
set slew_limit 60.0
set faults     0
puts "report_clock: corner $corner, $parasitics parasitics"

# ----------------------------------------------------------------------------
# Insertion and skew from the clock pin
# ----------------------------------------------------------------------------

# Latency is counted from the block's clock pin, where the top's tree hands
# over, to each flop's clock pin and each bank's clock pins, midway between
# early and late. The clock pin is read at the first cell it drives, since
# the timer gives a port no arrival.
sta::worst_slack_cmd max
proc arrival {pin side} {
    return [get_property $pin arrival_${side}_rise]
}
set tap_arrival 1e9
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set tap_arrival [expr {min($tap_arrival, ([arrival $pin max] + [arrival $pin min]) / 2.0)}]
}

# Registers on a clock only: spare flops have their clock pins tied low.
set latencies {}
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    set latency [expr {([arrival $pin max] + [arrival $pin min]) / 2.0 - $tap_arrival}]
    lappend latencies [list $latency [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
set values    [lmap entry $latencies {lindex $entry 0}]
set mean      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin

puts [format "  clock pins          %6d" [llength $values]]
puts [format "  insertion, mean     %6.1f ps" $mean]
puts [format "  insertion, latest   %6.1f ps  %s" $latest $latest_pin]
puts [format "  insertion, earliest %6.1f ps  %s" $earliest $earliest_pin]
puts [format "  skew                %6.1f ps" [expr {$latest - $earliest}]]
if {$corner eq "slow" && $latest > $insertion_limit} {
    puts "FAULT insertion: $latest_pin at [format %.1f $latest] ps, over $insertion_limit ps"
    incr faults
}

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------

set worst_slew 0.0
set over       0
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    if {[string match */?clk [get_full_name $pin]]} {
        continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
        incr over
    }
}
puts [format "  clock slew, worst   %6.1f ps  %s" $worst_slew $worst_slew_pin]
if {$corner eq "typical" && $over} {
    puts "FAULT clock slew: $over register clock pins over $slew_limit ps"
    incr faults
}

# ----------------------------------------------------------------------------
# Hold buffers and SLVT share
# ----------------------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set cells     0
set slvt      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "  hold buffer area    %6.1f%% of %.1f um2" $hold_share $cell_area]
puts [format "  SLVT cells          %6.1f%% of %d" [expr {100.0 * $slvt / $cells}] $cells]
if {$hold_share >= 10.0} {
    puts "FAULT hold buffers: [format %.1f $hold_share]% of the cell area"
    incr faults
}
if {100.0 * $slvt / $cells > 32.0} {
    puts "FAULT SLVT: [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells"
    incr faults
}

if {$faults} {
    puts "report_clock: $faults faults at $corner"
    exit 1
}
puts "report_clock: targets met at $corner"
