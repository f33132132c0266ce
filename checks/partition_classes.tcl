# ============================================================================
# partition_classes.tcl -- classes of path across the partition pins
# ============================================================================
# Sourced by the flat and view checks after the design is linked. Needs the
# proc fail.

# Key, title and pin patterns of each class of path between a partition
# copy and the top
set path_classes {
    decode  "decode in, credit out"  {dec_*}
    grant   "grant"                  {grt_*}
    hd_seq  "head sequence"          {hd_seq*}
    rows    "rows"                   {row_*}
    push    "block push"             {blk_*}
    reset   "reset"                  {rst_n}
    status  "enable and status"      {cfg_enable sts_*}
    scan    "scan in and out"        {scan_in scan_out}
}

# Pins held constant or clocked, which carry no data path but have a slew
set constant_classes {
    scan_en "scan enable"            {scan_en}
    clock   "clock"                  {clk}
}

# The pins of a class on the given partitions. A pattern that matches no
# pin on some copy fails the check, so that a renamed port can never leave
# a class empty.
proc class_pins {partitions patterns} {
    set pins {}
    foreach partition $partitions {
        foreach pattern $patterns {
            set found [get_pins -quiet $partition/$pattern]
            if {![llength $found]} {
                fail "no pin $partition/$pattern"
            }
            lappend pins {*}$found
        }
    }
    return $pins
}

# Worst path through any of the pins: slack in ps, startpoint, endpoint.
# Empty where no constrained path passes.
proc worst_path {side pins} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            fail "unreadable slack $slack through [get_full_name [lindex $pins 0]]"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Every partition pin must fall in exactly one class. The views list the
# supply pins as plain inputs, so those are left out by name.
proc check_class_cover {partitions classes} {
    foreach partition $partitions {
        set owner {}
        foreach {key title patterns} $classes {
            foreach pin [class_pins [list $partition] $patterns] {
                set name [get_full_name $pin]
                if {[dict exists $owner $name]} {
                    fail "$name is in classes [dict get $owner $name] and $key"
                }
                dict set owner $name $key
            }
        }
        foreach pin [get_pins $partition/*] {
            set name [get_full_name $pin]
            if {[dict exists $owner $name] || [get_name $pin] in {VDD VSS}} {
                continue
            }
            if {[get_property $pin direction] in {input output}} {
                fail "$name is in no class"
            }
        }
    }
}
