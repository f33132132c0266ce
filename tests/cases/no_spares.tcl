# ============================================================================
# no_spares.tcl -- copy of a placed block without its spare cells
# ============================================================================
# Run in openroad with FAULT_IN and FAULT_OUT.

read_db $::env(FAULT_IN)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}

write_db $::env(FAULT_OUT)
