# ============================================================================
# no_spares.tcl -- copy of a placed block without its spare cells
# ============================================================================
# Run in openroad with FAULT_IN and FAULT_OUT.

read_db $::env(FAULT_IN)

set block [ord::get_db_block]
set nets  [lsearch -all -inline -glob [lmap net [$block getNets] {list [$net getName] $net}] spare_*]
foreach entry $nets {
    [lindex $entry 1] setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach entry $nets {
    odb::dbNet_destroy [lindex $entry 1]
}

write_db $::env(FAULT_OUT)
