# ============================================================================
# eco.tcl -- last timing repair on the routed partition
# ============================================================================
# Run through ORFS (make run) with ECO_ODB, ECO_SDC and ECO_RESULTS set.
# Writes ECO_RESULTS/6_1_fill.odb and .sdc for the eco variant's final
# report and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(FLOW_ROOT) flow lib eco_route.tcl]

read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics of the final report at both corners. Extraction waits until
# the database is written, because it drops the router's patches.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
file mkdir $::env(ECO_RESULTS)

set block [ord::get_db_block]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 751 [format "eco: start, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and sizes before, so that every changed net can be found after
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# A setup margin (ECO_SETUP_MARGIN, ps) covers what the top's timing through
# the partition's views does not see of the flat design.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

# A hold margin (ECO_HOLD_MARGIN, ps) keeps the fast corner's hold inside
# the partition, which reads 4 to 6 ps worse in flat timing than alone.
# Repaired endpoints also lose about 3 ps once their nets are routed and
# extracted (the top's ECO in the build of commit f78f2d1).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
    remove_filler_cells $block
    set_dont_use $::env(DONT_USE_CELLS)
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -hold_margin 0 -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin

    # Only new and resized cells move.
    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets of changed cells are routed again.
    set rerouted {}
    foreach inst $changed {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
                dict set rerouted [$net getName] 1
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    global_route -end_incremental
    utl::info FLW 752 "eco: [llength $changed] cells added or resized, [dict size $rerouted] nets rerouted"

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    eco_detailed_route $block
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
} else {
    utl::info FLW 753 "eco: setup and hold within their margins, the database is kept"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db [file join $::env(ECO_RESULTS) 6_1_fill.odb]
file copy -force [file join $::env(RESULTS_DIR) 6_1_fill.sdc] [file join $::env(ECO_RESULTS) 6_1_fill.sdc]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(ECO_RESULTS) 6_eco.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
utl::info FLW 754 [format "eco: end, setup %.1f ps, hold %.1f ps" \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
