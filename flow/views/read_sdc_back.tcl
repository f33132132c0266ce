# ============================================================================
# read_sdc_back.tcl -- hand-off SDC read back with netlist and SPEF
# ============================================================================
# Run in sta with READBACK_LIBS (the kit's, this corner), READBACK_VIEWS
# (hand-off Liberty that the netlist instantiates, may be empty),
# READBACK_NETLIST, READBACK_DESIGN, READBACK_SPEF, READBACK_SDC and
# READBACK_RESULT, the file that takes the worst slacks. Exits 1 on any
# error or warning from the hand-off files and on any check_setup finding
# other than the spare flops' tied clock pins.

proc fail {message} {
    puts "FAIL read_sdc_back: $message"
    exit 1
}

foreach name {READBACK_LIBS READBACK_NETLIST READBACK_DESIGN READBACK_SPEF READBACK_SDC READBACK_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set views [expr {[info exists ::env(READBACK_VIEWS)] ? $::env(READBACK_VIEWS) : ""}]
foreach file [concat $views [list $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC)]] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "no file $file"
    }
}

# ----------------------------------------------------------------------------
# Kit libraries, not judged
# ----------------------------------------------------------------------------

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

sta::redirect_string_begin
set failed [catch {
    foreach lib $views {
        read_liberty $lib
    }
    read_verilog $::env(READBACK_NETLIST)
    link_design $::env(READBACK_DESIGN)
    read_spef $::env(READBACK_SPEF)
    read_sdc $::env(READBACK_SDC)
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    fail $message
}
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
    fail "reading the hand-off files: $line"
}

# ----------------------------------------------------------------------------
# Paths and checks
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# as in shift mode, and leaves its registers without a clock. SE is held at
# 0 instead, which leaves ENA free and passes the clock as the open gate does.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
                      -filter "lib_pin_name == SE"]
if {[llength $gate_enables]} {
    suppress_msg 1521
    set_case_analysis 0 $gate_enables
}

report_parasitic_annotation
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# The checks of check_setup, with the spare flops' clock pins left out,
# since they are tied low until a metal fix uses them
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lsearch -all -inline -not -glob [lrange $problem 1 end] spare_*]
    if {[llength $objects]} {
        puts [join [concat [list [lindex $problem 0]] [lrange $objects 0 9]] "\n  "]
        fail "check_setup: [lindex $problem 0] ([llength $objects] objects apart from spare flops)"
    }
}

set endpoints [llength [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
if {$endpoints == 0} {
    fail "no timed endpoint"
}
set setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "read_sdc_back: [file tail $::env(READBACK_SDC)]: $endpoints endpoints, setup $setup ps, hold $hold ps"

set handle [open $::env(READBACK_RESULT) w]
puts $handle [list endpoints $endpoints setup $setup hold $hold]
close $handle
