# ============================================================================
# flat_design.tcl -- both levels linked flat with extracted parasitics
# ============================================================================
# Sourced by the flat checks in sta. Reads CHECK_CORNER (SS or FF),
# CHECK_SDC, TOP_NETLIST, PART_NETLIST, TOP_SPEF, PART_SPEF and SEQ_LIB_DIR.

suppress_msg 1212 198

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_CORNER CHECK_SDC TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SEQ_LIB_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {CHECK_SDC TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
    if {![file readable $::env($name)]} {
        fail "no file for $name at $::env($name)"
    }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The kit's clock gates carry a when condition on their CLK to GCLK arc,
# under which OpenSTA passes no rising edge while SE is held at 1, so the
# registers behind them would go untimed in shift mode. The sequential
# views are read from SEQ_LIB_DIR, where the Makefile puts copies without
# that condition.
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

# The banks have a typical view only, which serves every corner.
read_liberty $kit/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The partition is read last, so that its netlist replaces any empty module
# of the same name in the top's.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design uop_merge

# Cells without a timing view are allowed only where they are physical,
# such as taps, fill and decap.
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
    if {![llength [get_cells -quiet $partition/*]]} {
        fail "$partition is empty"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each copy of the partition gets the same SPEF under its own instance path.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
}

# A driver without parasitics is allowed only where its net has no load,
# such as the dummy loads of the clock trees.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "report_parasitic_annotation could not be read"
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr bare
    }
}
if {$bare} {
    fail "$bare driven nets have no parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The partition's own constraints give the banks twice the cell derate,
# because they have a typical view only. The top's constraints contain no
# banks, so the flat run adds it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

puts "$::check: corner $corner, [file tail $::env(CHECK_SDC)], [llength $partitions] partitions"
puts "$::check: top $::env(TOP_NETLIST) with $::env(TOP_SPEF)"
puts "$::check: partition $::env(PART_NETLIST) with $::env(PART_SPEF)"
