# ============================================================================
# timing_model.tcl -- Liberty timing model of one level, one corner
# ============================================================================
# Run in openroad with VIEWS_LIBS, VIEWS_ODB, VIEWS_SPEF, VIEWS_SDC (without
# port drivers) and VIEWS_LIB, the model to write.

foreach name {VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_model: $name is not set"
    }
}

# Only this corner's libraries are loaded. With several corners in one
# session, every model took the slow corner's clock to output.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model $::env(VIEWS_LIB)
