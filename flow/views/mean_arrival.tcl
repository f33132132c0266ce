# ============================================================================
# mean_arrival.tcl -- mean clock arrival at the registers, one corner
# ============================================================================
# Run in openroad with VIEWS_LIBS, VIEWS_ODB, VIEWS_SPEF, VIEWS_SDC and
# VIEWS_ARRIVAL, the file that takes one line for each clock.

foreach name {VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_ARRIVAL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "mean_arrival: $name is not set"
    }
}

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The committed constraints as sign-off reads them once the tree is built.
# Macros, such as the partitions at the top, are no registers here.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# as in shift mode, and leaves its registers without a clock. SE is held at
# 0 instead, which leaves ENA free and passes the clock as the open gate does.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
                      -filter "lib_pin_name == SE"]
if {[llength $gate_enables]} {
    suppress_msg 1521
    set_case_analysis 0 $gate_enables
}

set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    if {$mean == 0.0} {
        error "mean_arrival: $name reaches no register through a propagated tree"
    }

    # Sign-off's form takes this register's late arrival for setup and its
    # early arrival for hold.
    set pin   [lindex [at_mean_arrival $name] end]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    lappend lines [list $name [dict create mean [format %.3f $mean] reference [get_full_name $pin] \
                                   early [format %.3f $early] late [format %.3f $late]]]
    puts [format "mean_arrival: %-10s %6.1f ps, nearest register %s at %.1f to %.1f ps" \
              $name $mean [get_full_name $pin] $early $late]
}

set handle [open $::env(VIEWS_ARRIVAL) w]
puts $handle [join $lines \n]
close $handle
