# ============================================================================
# eco.tcl -- last slew and timing repair on the routed partition
# ============================================================================
# Slew is repaired ahead of timing: in the release 1.2 build's first
# sign-off of the partition, 14 data pins read up to 338.5 ps of slew at SS
# on the extracted wires (limit 320 ps), which the placement estimate
# behind the flow's own repair had put under the limit.
# Run through ORFS (make run) with ECO_ODB, ECO_SDC and ECO_RESULTS set.
# Writes ECO_RESULTS/6_1_fill.odb and .sdc for the eco variant's final
# report and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(FLOW_ROOT) flow lib eco_route.tcl]

read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the final report at both corners. Extraction waits until
# the database is written, because it drops the router's patches.
# They are read ahead of the constraints, as in the top's ECO: the port
# delays count from the register nearest the mean clock arrival, which the
# constraints choose when they are read. Read after them, up to release
# 1.2, the ECO repaired the partition's FF hold to +8.0 ps where sign-off
# read +3.0 ps, on a decode input into a write-stage register.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(ECO_RESULTS)

# The cells' own slew limit, which sign-off applies to every pin
set_max_transition 320 [current_design]

set block [ord::get_db_block]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_before  [sta::max_slew_violation_count]
utl::info FLW 751 [format "eco: start, setup %.1f ps, hold %.1f ps, %d slew misses" $setup_before $hold_before $slew_before]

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

# Slew is repaired with a margin of ECO_SLEW_MARGIN percent of the limit,
# since sign-off's extraction reads some wires slower than this session's.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set slew_misses [sta::max_slew_violation_count]
if {$slew_margin > 0} {
    set_max_transition [expr {320.0 * (100 - $slew_margin) / 100.0}] [current_design]
    set slew_misses [sta::max_slew_violation_count]
    set_max_transition 320 [current_design]
}
utl::info FLW 766 "eco: $slew_misses pins over the slew limit less $slew_margin%"

# Cells whose master differs from the snapshot, or that are new, are placed
# with every other cell held, and the wires of their nets are destroyed for
# the router. Returns the cells and their nets.
proc eco_place_changed {block before} {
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
    return [list $changed [dict keys $rerouted]]
}

# Slew by driver size. The resizer's slew repair (repair_design) splits
# nets, which then lose their extracted parasitics: with it ahead of the
# timing repair, the hold repair read +8.0 ps where the extraction at the
# end read -2.4 ps (bank 0's write-data pin 18, whose driver had lost half
# its load to a new buffer); after the timing repair, in the same or in a
# second global-routing session, it stopped with RSZ-0074 on one net after
# another. A larger driver leaves every net as it is, so the hold repair
# that follows sees its new delays on the extracted wires. In the release
# 1.2 build the drivers over the limit less the margin were scan flops
# (SDFHx1, QN into four bank write-data gates and the next scan input) and
# placement buffers. Each round takes every cell that drives a pin over
# the limit less the margin one size up within its family (the next larger
# area among the cells that differ from it only in drive strength and are
# not barred by DONT_USE_CELLS), for up to three rounds.
proc drive_family {name} {
    if {[regsub {x\d+(p\d+)?[a-z]*(_ASAP7_75t_\w+)$} $name {\2} family] != 1} {
        return ""
    }
    return $family
}
proc larger_master {master} {
    set family [drive_family [$master getName]]
    if {$family eq ""} {
        return ""
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set other [$candidate getName]
            if {[drive_family $other] ne $family} continue
            # The scan flops are barred from the flow's own choice only.
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $other] && ![string match SDF* $other]} {
                    set barred 1
                }
            }
            if {$barred} continue
            set size [expr {[$candidate getWidth] * [$candidate getHeight]}]
            if {$size <= $area} continue
            if {$best eq "" || $size < [$best getWidth] * [$best getHeight]} {
                set best $candidate
            }
        }
    }
    return $best
}
proc slew_drivers {limit} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        }
        if {$driver ne ""} {
            dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

if {$setup_before < $setup_margin || $hold_before < $hold_margin || $slew_misses > 0} {
    remove_filler_cells $block
    set_dont_use $::env(DONT_USE_CELLS)
    global_route -start_incremental

    set slew_limit [expr {320.0 * (100 - $slew_margin) / 100.0}]
    set upsized 0
    for {set round 1} {$round <= 3 && $slew_misses > 0} {incr round} {
        foreach inst [slew_drivers $slew_limit] {
            set name   [$inst getName]
            set larger [larger_master [$inst getMaster]]
            if {$larger eq ""} {
                utl::warn FLW 767 "eco: $name ([[$inst getMaster] getName]) has no larger size"
                continue
            }
            set old [[$inst getMaster] getName]
            if {![$inst swapMaster $larger]} {
                utl::warn FLW 768 "eco: $name could not take [$larger getName]"
                continue
            }
            utl::info FLW 769 "eco: slew round $round, $name $old -> [$larger getName]"
            incr upsized
        }
        set_max_transition $slew_limit [current_design]
        set slew_misses [sta::max_slew_violation_count]
        set_max_transition 320 [current_design]
    }
    utl::info FLW 755 "eco: $upsized drivers upsized, $slew_misses pins left over the slew limit less $slew_margin%"

    repair_timing -setup -setup_margin $setup_margin -hold_margin 0 -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin

    lassign [eco_place_changed $block $before] changed rerouted
    global_route -end_incremental
    utl::info FLW 752 "eco: [llength $changed] cells added or resized, [llength $rerouted] nets rerouted"

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    eco_detailed_route $block
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
} else {
    utl::info FLW 753 "eco: setup, hold and slew within their margins, the database is kept"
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
utl::info FLW 754 [format "eco: end, setup %.1f ps, hold %.1f ps, %d slew misses" \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                       [sta::max_slew_violation_count]]
