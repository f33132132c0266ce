# ============================================================================
# timing_model.tcl -- Liberty timing model of one level, one corner
# ============================================================================
# Run in openroad with VIEWS_LIBS, VIEWS_ODB, VIEWS_SPEF, VIEWS_SDC (without
# port drivers) and VIEWS_LIB, the model to write. Optional:
#   VIEWS_CLOCK_SLEW   transition (ps) at the clock ports, as the parent
#                      delivers it; an ideal edge without it
#   VIEWS_CHECK_SLEWS  input transitions (ps) at which check_arcs.tcl
#                      measures the setup and hold arcs with the derates;
#                      without it the arcs stay as write_timing_model wrote
#                      them, without derates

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

# The model is written with an ideal edge at the clock ports: a driving
# cell adds its own delay to every arc, and a transition set there raised
# the partition's clock-to-output arcs by 22 ps for 35 ps where its paths
# grew by 10 ps. check_arcs.tcl adds the clock transition that the parent
# delivers (VIEWS_CLOCK_SLEW) from its own measurement.
if {[info exists ::env(VIEWS_CLOCK_SLEW)] && $::env(VIEWS_CLOCK_SLEW) ne "" &&
    !([info exists ::env(VIEWS_CHECK_SLEWS)] && $::env(VIEWS_CHECK_SLEWS) ne "")} {
    error "timing_model: VIEWS_CLOCK_SLEW needs VIEWS_CHECK_SLEWS"
}

set model $::env(VIEWS_LIB)
write_timing_model $model

if {[info exists ::env(VIEWS_CHECK_SLEWS)] && $::env(VIEWS_CHECK_SLEWS) ne ""} {
    source [file join [file dirname [info script]] check_arcs.tcl]
}
