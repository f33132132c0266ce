# ============================================================================
# views_timing.tcl -- top with partition views, worst slack per class
# ============================================================================
# Run in sta with CHECK_CORNER, CHECK_SDC, SIGNOFF_MODE, TOP_NETLIST,
# TOP_SPEF, SEQ_LIB_DIR, PART_LIB (the partition's Liberty view of the
# corner) and CHECK_VIEWS, the file that takes the figures for
# flat_timing.tcl.

set check views_timing
suppress_msg 1212 198 1010

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_CORNER CHECK_SDC SIGNOFF_MODE TOP_NETLIST TOP_SPEF SEQ_LIB_DIR PART_LIB CHECK_VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {CHECK_SDC TOP_NETLIST TOP_SPEF PART_LIB} {
    if {![file readable $::env($name)]} {
        fail "no file for $name at $::env($name)"
    }
}
set corner $::env(CHECK_CORNER)
set mode   $::env(SIGNOFF_MODE)
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

# Same views as the flat run, the sequential ones from SEQ_LIB_DIR, so
# that the two differ only in the partition.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $kit/asap7sc7p5t_$name
    }
    set sequential $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file readable $sequential]} {
        fail "no sequential view at $sequential"
    }
    read_liberty $sequential
}
read_liberty $kit/fakeregfile_64x64.lib
read_liberty $::env(PART_LIB)

read_verilog $::env(TOP_NETLIST)
link_design uop_merge

set missing {}
foreach instance [sta::network_leaf_instances] {
    set cell [$instance cell]
    if {[$cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$cell name]]} {
        dict incr missing [$cell name]
    }
}
if {[dict size $missing]} {
    fail "cells without a timing view: $missing"
}

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == uop_queue" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
    fail "[llength $partitions] uop_queue instances in the top, not 8"
}
foreach partition $partitions {
    if {[[[sta::find_instance $partition] cell] liberty_cell] eq "NULL"} {
        fail "$partition is not timed by its view"
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A driver without parasitics is allowed only where its net has no load,
# such as the dummy loads of the clock tree.
read_spef $::env(TOP_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation could not be read"
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
    set driver [get_pins -quiet [string trim $line]]
    if {![llength $driver]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr bare
    }
}
if {$bare} {
    fail "$bare driven nets have no parasitics"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "$check: $mode $corner, [file tail $::env(CHECK_SDC)], partitions by [file tail $::env(PART_LIB)]"
puts "$check: top $::env(TOP_NETLIST) with $::env(TOP_SPEF)"

# ----------------------------------------------------------------------------
# Worst slack per class
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] partition_classes.tcl]
check_class_cover $partitions [concat $path_classes $constant_classes]

file mkdir [file dirname $::env(CHECK_VIEWS)]
set out [open $::env(CHECK_VIEWS) w]
puts $out "views\t$mode\t$corner"
puts $out "class\tsetup_ps\tsetup_start\tsetup_end\thold_ps\thold_start\thold_end"
foreach {key title patterns} $path_classes {
    set pins [class_pins $partitions $patterns]
    set line [list $key]
    foreach side {max min} {
        set worst [worst_path $side $pins]
        if {[llength $worst]} {
            lassign $worst slack start end
            lappend line [format %.1f $slack] $start $end
        } else {
            lappend line none - -
        }
    }
    puts $out [join $line \t]
    puts [format "  %-24s setup %8s  hold %8s" $title [lindex $line 1] [lindex $line 4]]
}
# The register whose clock pin each clock's port delays count from, as the
# SDC chose it (at_mean_arrival). Flat timing chooses among the partitions'
# registers too, and moves its port paths to these pins to compare.
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] > 1} {
        fail "clock $clock has [llength $chosen] reference pins"
    }
    if {[llength $chosen]} {
        set pin [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]
        puts $out "reference\t$clock\t$pin"
        puts "  port delays of $clock from $pin"
    }
}
close $out
puts "PASS $check: figures of [expr {[llength $path_classes] / 3}] classes in $::env(CHECK_VIEWS)"
