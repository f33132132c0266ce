# ============================================================================
# flat_timing.tcl -- setup and hold across both levels, one corner
# ============================================================================
# Run in sta with the inputs of flat_design.tcl, CHECK_VIEWS from
# views_timing.tcl and CHECK_REPORT, the file that takes the tables and the
# worst paths. Exits 1 on a violation.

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

# ----------------------------------------------------------------------------
# Classes of path across the partition pins, flat and through the views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] partition_classes.tcl]
suppress_msg 1010
check_class_cover $partitions [concat $path_classes $constant_classes]

set mode $::env(SIGNOFF_MODE)
set agreement_limit 10.0

# Every class must have paths in func mode. Shift mode holds scan_en high,
# so there only the scan class must have them.
set required [expr {$mode eq "shift" ? {scan} : [lmap {key title patterns} $path_classes {set key}]}]

# Figures of the top with the partitions as their Liberty views
if {![info exists ::env(CHECK_VIEWS)] || ![file readable $::env(CHECK_VIEWS)]} {
    fail "no figures of the views (CHECK_VIEWS)"
}
set in [open $::env(CHECK_VIEWS)]
set views_lines [split [string trimright [read $in] \n] \n]
close $in
if {[lindex $views_lines 0] ne "views\t$mode\t$corner"} {
    fail "$::env(CHECK_VIEWS) is not of $mode $corner: [lindex $views_lines 0]"
}
set views {}
set views_reference {}
foreach line [lrange $views_lines 2 end] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference" && [llength $fields] == 3} {
        dict set views_reference [lindex $fields 1] [lindex $fields 2]
        continue
    }
    if {[llength $fields] != 7} {
        fail "unreadable line in $::env(CHECK_VIEWS): $line"
    }
    lassign $fields key setup setup_start setup_end hold hold_start hold_end
    foreach value [list $setup $hold] {
        if {$value ne "none" && ![string is double -strict $value]} {
            fail "unreadable slack in $::env(CHECK_VIEWS): $line"
        }
    }
    dict set views $key [list max [list $setup $setup_start $setup_end] min [list $hold $hold_start $hold_end]]
}

# Port delays count from the clock pin of one register a clock
# (at_mean_arrival), the one nearest the mean arrival. Flat, the partitions'
# registers join that mean, so the flat session may count from another pin
# than the views' session. A path from or to a top port is compared as if
# its delay counted from the views' pin: its flat slack is moved by the
# difference of the two pins' arrivals, the late ones on the setup side and
# the early ones on the hold side, as OpenSTA takes a reference pin's
# arrival for input and output delays alike.
proc reference_arrival {pin side} {
    # The register's capturing clock latency: early on a setup check, late
    # on a hold check (seconds). side is the arrival wanted: max late.
    if {![regsub {/CLK$} $pin /D data]} {
        fail "the reference pin $pin is not a register's CLK pin"
    }
    set check_side [expr {$side eq "max" ? "min" : "max"}]
    set ends [find_timing_paths -path_delay $check_side -to [get_pins $data] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no path to $data, the data pin of the reference register"
    }
    set latency [[lindex $ends 0] target_clk_delay]
    if {![string is double -strict $latency]} {
        fail "unreadable clock latency $latency at $pin"
    }
    return [picoseconds $latency]
}

# shift: clock -> {max ps min ps}, the views' pin less the flat session's
set reference_shift {}
set reference_lines {}
dict for {clock views_pin} $views_reference {
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] != 1} {
        fail "the flat session has [llength $chosen] reference pins of $clock, the views' session one"
    }
    set flat_pin [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]
    if {$flat_pin eq $views_pin} {
        continue
    }
    set shift {}
    foreach side {max min} {
        dict set shift $side [expr {[reference_arrival $views_pin $side] - [reference_arrival $flat_pin $side]}]
    }
    dict set reference_shift $clock $shift
    lappend reference_lines [format "Port delays of %s count from %s flat and from %s through the views (%+.1f ps late, %+.1f ps early, flat);" \
                                 $clock $flat_pin $views_pin [dict get $shift max] [dict get $shift min]] \
                            "paths from and to top ports are compared as if counted from the views' pin."
}

# Worst flat slack through pins, with port paths moved to the views'
# reference pins: {slack start end}
proc worst_compared {side pins} {
    global reference_shift
    set worst [worst_path $side $pins]
    if {![llength $worst] || ![dict size $reference_shift]} {
        return $worst
    }
    # Every path within the largest move of the worst can become the worst
    set reach 0.0
    dict for {clock shift} $reference_shift {
        dict for {which value} $shift {
            set reach [expr {max($reach, abs($value))}]
        }
    }
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {[lindex $worst 0] + 2 * $reach + 1}]]
    # A later launch or an earlier setup capture takes from the slack, and
    # gives to it on the hold side
    set sign [expr {$side eq "max" ? 1 : -1}]
    set best {}
    foreach end $ends {
        set slack [get_property $end slack]
        set start [get_property $end startpoint]
        set stop  [get_property $end endpoint]
        # A top port is a pin without a hierarchy separator
        if {[string first / [get_full_name $start]] < 0} {
            set clock [get_full_name [get_property $end startpoint_clock]]
            if {[dict exists $reference_shift $clock]} {
                set slack [expr {$slack - $sign * [dict get $reference_shift $clock $side]}]
            }
        }
        if {[string first / [get_full_name $stop]] < 0} {
            set clock [get_full_name [get_property $end endpoint_clock]]
            if {[dict exists $reference_shift $clock]} {
                set slack [expr {$slack + $sign * [dict get $reference_shift $clock $side]}]
            }
        }
        if {![llength $best] || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name $start] [get_full_name $stop]]
        }
    }
    return $best
}

proc slack_text {slack} {
    return [expr {$slack eq "none" ? "no path" : [format %+.1f $slack]}]
}

set class_lines {}
set path_lines {}
set class_faults {}
lappend class_lines "Worst slack per class of partition pin, flat and through the views, $mode $corner (ps)"
lappend class_lines ""
lappend class_lines [format "  %-22s %10s %10s %7s %10s %10s %7s  %s" class "setup flat" views diff \
                         "hold flat" views diff result]
foreach {key title patterns} $path_classes {
    if {![dict exists $views $key]} {
        fail "no $key row in $::env(CHECK_VIEWS)"
    }
    set pins [class_pins $partitions $patterns]
    set line [format "  %-22s" $title]
    set results {}
    foreach side {max min} check_name {setup hold} {
        set flat_path [worst_compared $side $pins]
        set views_path [dict get $views $key $side]
        set views_slack [lindex $views_path 0]
        if {[llength $flat_path]} {
            lassign $flat_path flat_slack start end
            lappend path_lines [format "  %-8s %-5s flat   %+8.1f  %s -> %s" $key $check_name $flat_slack $start $end]
        } else {
            set flat_slack none
        }
        if {$views_slack ne "none"} {
            lappend path_lines [format "  %-8s %-5s views  %+8.1f  %s -> %s" $key $check_name $views_slack \
                                    [lindex $views_path 1] [lindex $views_path 2]]
        }
        if {$flat_slack eq "none" && $views_slack eq "none"} {
            append line [format " %10s %10s %7s" "no path" "no path" ""]
            if {$key in $required} {
                lappend results "no $check_name path"
                lappend class_faults "$key $check_name: no path"
            } else {
                lappend results "no $check_name path, none expected"
            }
        } elseif {$flat_slack eq "none" || $views_slack eq "none"} {
            append line [format " %10s %10s %7s" [slack_text $flat_slack] [slack_text $views_slack] ""]
            lappend results "$check_name path on one side only"
            lappend class_faults "$key $check_name: path on one side only"
        } else {
            set diff [expr {$flat_slack - $views_slack}]
            append line [format " %10.1f %10.1f %+7.1f" $flat_slack $views_slack $diff]
            if {abs($diff) > $agreement_limit} {
                lappend results "$check_name differs"
                lappend class_faults [format "%s %s: flat %+.1f, views %+.1f ps" $key $check_name $flat_slack $views_slack]
            }
        }
    }
    append line "  [expr {[llength $results] ? [join $results ", "] : "agree"}]"
    lappend class_lines $line
}
lappend class_lines ""
lappend class_lines [format "Diff is flat minus views. The two must agree within %.0f ps on every class." $agreement_limit]
lappend class_lines {*}$reference_lines

# ----------------------------------------------------------------------------
# Slew and capacitance on the nets across the partition pins
# ----------------------------------------------------------------------------

# A hierarchical pin has no slew of its own in a flat run. Each partition
# pin is judged by the tool's own slew and capacitance checks on the two
# nets that meet there, the top's and the partition's, so the far end of
# the wire across the boundary is always among the pins checked.
proc net_limits {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net $net -max_count 1 -verbose
    set text [sta::redirect_string_end]
    set limits {}
    if {[regexp {max slew\s+Pin (\S+) [\^v]\s+max slew\s+(\S+)\s+slew\s+(\S+)\s+-+\s+Slack\s+(\S+)} \
             $text -> pin limit value slack]} {
        dict set limits slew [list $slack $value $limit $pin]
    }
    if {[regexp {max capacitance\s+Pin (\S+) [\^v]\s+max capacitance\s+(\S+)\s+capacitance\s+(\S+)\s+-+\s+Slack\s+(\S+)} \
             $text -> pin limit value slack]} {
        dict set limits cap [list $slack $value $limit $pin]
    }
    dict for {kind figures} $limits {
        foreach value [lrange $figures 0 2] {
            if {![string is double -strict $value]} {
                fail "unreadable $kind check on [get_full_name $net]: $text"
            }
        }
    }
    return $limits
}

set net_figures {}
set over_lines {}
set electrical_lines {}
set slew_over 0
set cap_over 0
lappend electrical_lines "Slew and capacitance on the nets across the partition pins, flat, $mode $corner"
lappend electrical_lines ""
lappend electrical_lines [format "  %-22s %5s %9s %9s %5s  %-30s %s" class pins "slew ps" "limit" over \
                              "partition pin" "at cell pin"]
set cap_lines {}
lappend cap_lines [format "  %-22s %5s %9s %9s %5s  %-30s %s" class pins "cap fF" "limit" over \
                       "partition pin" "driver"]
foreach {key title patterns} [concat $path_classes $constant_classes] {
    set pins [class_pins $partitions $patterns]
    set worst [dict create slew {} cap {}]
    set over [dict create slew 0 cap 0]
    foreach pin $pins {
        set name [get_full_name $pin]
        set found [dict create]
        foreach side {top partition} net [list [get_nets -quiet -of_objects $pin] [get_nets -quiet $name]] {
            if {![llength $net] || $net eq "NULL"} {
                fail "no net on the $side side of $name"
            }
            set net_name [get_full_name $net]
            if {![dict exists $net_figures $net_name]} {
                dict set net_figures $net_name [net_limits $net]
            }
            dict for {kind figures} [dict get $net_figures $net_name] {
                if {![dict exists $found $kind] || [lindex $figures 0] < [lindex [dict get $found $kind] 0]} {
                    dict set found $kind $figures
                }
            }
        }
        if {![dict exists $found slew]} {
            fail "no slew check on either side of $name"
        }
        # The tool checks no capacitance on a net held constant, so the
        # driver's load is read instead and has no limit.
        if {![dict exists $found cap]} {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
            if {[llength $driver] != 1 || [sta::pin_sim_logic_value $driver] ni {0 1}} {
                fail "no capacitance check on either side of $name"
            }
            set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
            dict set found cap [list INF $load none [get_full_name $driver]]
        }
        foreach kind {slew cap} {
            set figures [dict get $found $kind]
            if {[lindex $figures 0] ne "INF" && [lindex $figures 0] < 0} {
                dict incr over $kind
                lassign $figures slack value limit cell_pin
                lappend over_lines [format "  %-5s %8.1f %8.1f  %-30s %s" $kind $value $limit $name $cell_pin]
            }
            set worst_figures [dict get $worst $kind]
            if {![llength $worst_figures]} {
                set worse 1
            } elseif {[lindex $figures 0] eq "INF" || [lindex $worst_figures 0] eq "INF"} {
                set worse [expr {[lindex $worst_figures 0] eq "INF" && [lindex $figures 1] > [lindex $worst_figures 1]}]
            } else {
                set worse [expr {[lindex $figures 0] < [lindex $worst_figures 0]}]
            }
            if {$worse} {
                dict set worst $kind [concat $figures [list $name]]
            }
        }
    }
    lassign [dict get $worst slew] slack value limit cell_pin pin_name
    lappend electrical_lines [format "  %-22s %5d %9.1f %9.1f %5d  %-30s %s" $title [llength $pins] $value $limit \
                                  [dict get $over slew] $pin_name $cell_pin]
    lassign [dict get $worst cap] slack value limit cell_pin pin_name
    lappend cap_lines [format "  %-22s %5d %9.1f %9s %5d  %-30s %s" $title [llength $pins] $value \
                           [expr {$limit eq "none" ? "constant" : [format %.1f $limit]}] \
                           [dict get $over cap] $pin_name $cell_pin]
    incr slew_over [dict get $over slew]
    incr cap_over [dict get $over cap]
}
lappend electrical_lines ""
lappend electrical_lines {*}$cap_lines
lappend electrical_lines ""
if {[llength $over_lines]} {
    lappend electrical_lines "Partition pins over a limit"
    lappend electrical_lines ""
    lappend electrical_lines [format "  %-5s %8s %8s  %-30s %s" check value limit "partition pin" "at cell pin"]
    lappend electrical_lines {*}$over_lines
    lappend electrical_lines ""
}
lappend electrical_lines "Limits are those that the tool applies at each pin, from the Liberty and the SDC."
lappend electrical_lines "The tool checks no capacitance on a net held constant in this mode, which shows as constant."

puts [join $class_lines \n]
puts ""
puts [join $electrical_lines \n]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $::env(CHECK_REPORT)]
set out [open $::env(CHECK_REPORT) w]
puts $out "Flat timing, $mode $corner: setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"
puts $out ""
puts $out [join $class_lines \n]
puts $out ""
puts $out "Worst paths of each class"
puts $out ""
puts $out [join $path_lines \n]
puts $out ""
puts $out [join $electrical_lines \n]
puts $out ""
close $out
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $::env(CHECK_REPORT)
puts "$check: tables and worst paths in $::env(CHECK_REPORT)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults 0
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL $check: $setup_fail setup and $hold_fail hold violations at $corner"
    incr faults
}
foreach fault $class_faults {
    puts "FAIL $check: flat against views at $mode $corner, $fault"
    incr faults
}
if {$slew_over} {
    puts "FAIL $check: $slew_over partition pins over the slew limit at $mode $corner"
    incr faults
}
if {$cap_over} {
    puts "FAIL $check: $cap_over partition pins over the capacitance limit at $mode $corner"
    incr faults
}
if {$faults} {
    exit 1
}
puts "PASS $check: setup and hold met at $corner, flat and views agree per class, partition pins within limits"
