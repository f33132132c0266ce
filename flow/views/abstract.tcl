# ============================================================================
# abstract.tcl -- abstract LEF of one level
# ============================================================================
# Run in openroad with VIEWS_ODB and VIEWS_LEF, the abstract to write.

foreach name {VIEWS_ODB VIEWS_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "abstract: $name is not set"
    }
}

read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
