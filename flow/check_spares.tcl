# ============================================================================
# check_spares.tcl -- spare clusters of a block against their targets
# ============================================================================
# Run in openroad with CHECK_ODB set; exits 1 on any fault.

source [file join [file dirname [info script]] lib common.tcl]
read_db $::env(CHECK_ODB)

if {[check_spares 25.0 1.0 2.0]} {
    puts "check_spares: faults in [file tail $::env(CHECK_ODB)]"
    exit 1
}
puts "check_spares: no fault in [file tail $::env(CHECK_ODB)]"
