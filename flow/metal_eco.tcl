# ============================================================================
# metal_eco.tcl -- metal-only ECO through the spare cells
# ============================================================================
# Run through ORFS (make run) in a variant of its own with METAL_ODB,
# METAL_SPEF, METAL_SDC and METAL_PATCH set. No cell is added, removed,
# resized or moved, and the fill stays: only the patch's connections and
# the wires of the nets that it touched change.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] lib eco_route.tcl]
source [file join [file dirname [file normalize [info script]]] lib metal_patch.tcl]

read_db $::env(METAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(METAL_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]

proc report_corners {when} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 781 [format "metal: %s, %s corner, setup %.1f ps, hold %.1f ps" $when $corner \
                               [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}
report_corners start

set block [ord::get_db_block]
set instances [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::env(METAL_PATCH)
metal_summary

foreach name [dict keys $metal_touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[llength [$block getInsts]] != $instances} {
    utl::error FLW 782 "metal: the patch changed the number of instances from $instances to [llength [$block getInsts]]"
}
write_db [file join $::env(RESULTS_DIR) 6_metal_edit.odb]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
eco_detailed_route $block
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file rootname $::env(METAL_ODB)].sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# Extraction waits until the database is written, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_metal.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_corners end
