# ============================================================================
# flat_timing.tcl -- setup and hold across both levels, one corner
# ============================================================================
# Run in sta with the inputs of flat_design.tcl and CHECK_REPORT, the file
# that takes the worst paths. Exits 1 on a violation.

set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set endpoints [llength [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
if {$endpoints == 0} {
    fail "no timed endpoint"
}

set setup_wns  [picoseconds [sta::worst_slack_cmd max]]
set setup_tns  [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns   [picoseconds [sta::worst_slack_cmd min]]
set hold_tns   [picoseconds [sta::total_negative_slack_cmd min]]
# Failing endpoints, counted by the level that holds them
set failing {}
foreach {side check_name} {max setup min hold} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.001]
    set ${check_name}_fail [llength $ends]
    foreach end $ends {
        set level [lindex [split [get_full_name [get_property $end endpoint]] /] 0]
        if {$level ni $partitions} {
            set level top
        }
        dict incr failing "$check_name in $level"
    }
}

puts [format "  %-8s %10s %12s %10s" "" WNS TNS failing]
puts [format "  %-8s %7.1f ps %9.1f ps %10d" setup $setup_wns $setup_tns $setup_fail]
puts [format "  %-8s %7.1f ps %9.1f ps %10d" hold $hold_wns $hold_tns $hold_fail]
puts [format "  %-8s %10d" endpoints $endpoints]
dict for {where count} $failing {
    puts [format "  failing %-30s %6d" $where $count]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Paths of the design review, reported and not judged
# ----------------------------------------------------------------------------
# Worst setup slack of the take-count loop (paths ending at its registers),
# of the grant word into each partition and of the rows out of each
# partition, through the partition's pins.
proc worst_setup {args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        return "no path"
    }
    # get_property gives the slack in the library's unit, ps on this kit
    return [format "%+.1f ps" [get_property [lindex $paths 0] slack]]
}
if {$::env(SIGNOFF_MODE) eq "func"} {
    set loop_registers {}
    foreach register [all_registers -cells] {
        if {[string match take_loop.* [get_full_name $register]]} {
            lappend loop_registers $register
        }
    }
    if {![llength $loop_registers]} {
        fail "no take-count loop register"
    }
    puts [format "  %-40s %s" "take-count loop, worst setup" [worst_setup -to $loop_registers]]
    foreach partition $partitions {
        puts [format "  %-40s %-12s %-12s" "$partition grant in, rows out" \
                  [worst_setup -through [get_pins $partition/grt_*]] \
                  [worst_setup -through [get_pins $partition/row_*]]]
    }
}

file mkdir [file dirname $::env(CHECK_REPORT)]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $::env(CHECK_REPORT)
puts "$check: worst paths in $::env(CHECK_REPORT)"

if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL $check: $setup_fail setup and $hold_fail hold violations at $corner"
    exit 1
}
puts "PASS $check: setup and hold met at $corner"
