# ============================================================================
# eco.tcl -- last slew and timing repair on the routed top
# ============================================================================
# The partition's ECO (flow/uop_queue/eco.tcl) with a slew repair ahead of
# the timing repair: on the extracted wires of the third top pass, one long
# net between two repair buffers had 336 ps of slew at the next buffer's
# input (limit 320 ps), which the placement estimate behind the flow's own
# repair had put under the limit.
# Run through ORFS (make run) with ECO_ODB, ECO_SDC and ECO_RESULTS set.
# Writes ECO_RESULTS/6_1_fill.odb and .sdc for the eco variant's final
# report and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the final report at both corners. Extraction waits until
# the database is written, because it drops the router's patches.
# They are read ahead of the constraints: the port delays count from the
# register nearest the mean clock arrival (at_mean_arrival), which the
# constraints choose when they are read. Read before the parasitics, as up
# to commit 3f78344, they chose a register clocked 16.8 ps later at FF than
# the one that sign-off chooses with its extracted wires, and the ECO read
# the hold of flush_seq[4] into flush.sampled_seq[4] at +12.1 ps where
# sign-off read -3.2 ps.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(ECO_RESULTS)

# The partition's timing view gives its input pins no slew limit, so the
# top's repair left grant nets reaching partition 4 at up to 434 ps, seen
# only flat. The cells' own limit is set on the whole design here, which
# holds the nets into the partitions to it as well.
set_max_transition 320 [current_design]

set block [ord::get_db_block]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_before  [sta::max_slew_violation_count]
utl::info FLW 751 [format "eco: start, setup %.1f ps, hold %.1f ps, %d slew misses" $setup_before $hold_before $slew_before]

source [file join [file dirname [file dirname [file normalize [info script]]]] lib eco_route.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] lib eco_repair.tcl]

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

# A hold margin (ECO_HOLD_MARGIN, ps) covers what the repair's own figure
# does not see: in the build of commit f78f2d1 the ECO repaired hold to
# +2.1 ps with a margin of 2 ps, and the repaired endpoints read -0.6 ps
# once their nets were routed and extracted. The ECO session also times
# both corners against one reference register, where sign-off chooses one
# for each corner (1.7 ps apart at FF on that build).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# Slew is repaired with a margin of ECO_SLEW_MARGIN percent of the limit.
# The extracted wires put many more nets over the flow's placement margin
# (SLEW_MARGIN, 50%), and the ECO repairs only those near the limit.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]

# Clock pins over the clock slew limit
# Sign-off holds every clock pin to 60 ps of slew at TT. This session has no
# TT view, so the limit is applied at SS, the slower corner. In the release
# build's first ECO two status-frame registers read 63.3 and 62.4 ps at TT
# (72.1 and 71.2 ps here), 42 um from their BUFx8 leaf buffer, and the next
# clock pin read 52.5 ps here. Spare flops' clock pins are tied low and left
# out.
set clock_slew_limit 60.0
proc clock_slew_misses {limit} {
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match spare_* [get_full_name $pin]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver ne ""} { dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1 }
    }
    return [dict keys $drivers]
}
set clock_drivers [clock_slew_misses $clock_slew_limit]
utl::info FLW 756 "eco: [llength $clock_drivers] clock drivers with a pin over $clock_slew_limit ps"

if {$setup_before < $setup_margin || $hold_before < $hold_margin || $slew_before > 0 || [llength $clock_drivers] > 0} {
    remove_filler_cells $block
    set_dont_use $::env(DONT_USE_CELLS)
    global_route -start_incremental

    # Each such driver goes one size up, BUFx8 to BUFx12f to BUFx16f.
    set sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    foreach inst $clock_drivers {
        set name  [$inst getName]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            utl::warn FLW 757 "eco: clock driver $name ([[$inst getMaster] getName]) has no larger size here"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        utl::info FLW 758 "eco: clock driver $name now [lindex $sizes [expr {$index + 1}]]"
    }
    if {$slew_before > 0} {
        eco_repair slew repair_design -slew_margin $slew_margin
        utl::info FLW 755 "eco: [sta::max_slew_violation_count] slew misses after slew repair"
    }
    # Buffer removal is left out: on the routed top it crashed OpenROAD 26Q2
    # (signal 11 in Resizer::stitchTrees, from UnbufferMove) at its first
    # endpoint, g_grant[0].grant.hd_seq[5]. The routed design's buffers are
    # kept; sizing, pin swaps and new buffers remain.
    eco_repair setup repair_timing -setup -setup_margin $setup_margin -hold_margin 0 -skip_last_gasp -skip_buffer_removal
    # Decode inputs run from the die edge straight into the partitions,
    # which close their hold inside against the partition budget. Their
    # nets are held while hold is repaired, as after the clock tree
    # (clock_repair.tcl): with the margin, the repair put 45 of its 55
    # buffers on them in a trial on the build of commit f78f2d1.
    set decode_nets {}
    foreach port [$block getBTerms] {
        if {[regexp {^dec\d+_(valid|uop|tag)} [$port getName]]} {
            lappend decode_nets [get_nets [[$port getNet] getName]]
        }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == uop_queue"] -filter "direction == input"] {
        if {[string match dec_* [get_property $pin lib_pin_name]]} {
            lappend decode_nets [get_nets -of_objects $pin]
        }
    }
    set_dont_touch $decode_nets
    eco_repair hold repair_timing -hold -hold_margin $hold_margin
    unset_dont_touch $decode_nets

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
    utl::info FLW 753 "eco: no setup or hold miss, the database is kept"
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
utl::info FLW 759 "eco: [llength [clock_slew_misses $clock_slew_limit]] clock drivers left with a pin over $clock_slew_limit ps"
utl::info FLW 754 [format "eco: end, setup %.1f ps, hold %.1f ps, %d slew misses" \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                       [sta::max_slew_violation_count]]
