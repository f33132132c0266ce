# ============================================================================
# clock_tree.tcl -- clock tree structure of the queue partition
# ============================================================================
# Every register and bank is to be clocked through exactly one cell below the
# tree: its clock gate, or a level buffer where it has none. The level
# buffers are added once the tree stands (clock_repair.tcl), since the
# builder leaves a net alone that already drives a buffer.

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, at 19 ohm/um, and would otherwise be overbuffered.
set_wire_rc -clock -layer M5

source [file join $::env(FLOW_ROOT) flow uop_queue clock_groups.tcl]

set block [ord::get_db_block]
set clock [$block findNet clk]

# ----------------------------------------------------------------------------
# Gate sizes and clones
# ----------------------------------------------------------------------------

# The wrapper's ICGx1 (RVT) takes 105 ps and a 200 ps slew at SS into the ten
# flops of a tag-store entry, far over the 60 ps clock slew allowed at TT.
# Gates of more than four flops become ICGx4 (LVT, 45 ps with a 45 ps slew
# at SS into 13 fF). Gates of four flops or fewer (a tag-store entry's three
# length flops) stay ICGx1 RVT: as ICGx2 LVT they took 22 ps into three
# flops at SS, a gate's delay less than the ICGx4 gates beside them, and
# their flops were the earliest sinks of the whole unit in the release 1.1
# build (372.5 ps, against a latest sink at 450.1 ps).
#
# A gate of 78 flops spread over the bank row's width would also need a tree
# of its own, which the builder does not balance against the rest (315 ps of
# skew). Each such gate is cloned instead, one clone for every group of at
# most 16 neighbouring flops, so that all gated flops hang one gate below
# the tree.
set group_size  16
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set small_gate  [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set clones      0

foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
    if {[llength $sinks] <= 4} {
        $gate swapMaster $small_gate
        continue
    }
    $gate swapMaster $gate_master
    if {[llength $sinks] <= $group_size} {
        continue
    }

    set points [lmap pin $sinks {clock_pin_point $pin}]
    set groups [split_by_location $points [expr {int(ceil([llength $sinks] / double($group_size)))}]]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    set name   [$gate getName]

    set index 0
    foreach group $groups {
        lassign [centre_of $group] x y
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master ${name}_group$index]
            [$clone findITerm CLK] connect $clock
            [$clone findITerm ENA] connect $enable
            [$clone findITerm SE] connect $test
            set net [odb::dbNet_create $block [$gated getName]_group$index]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach point $group {
                set pin [lindex $point 2]
                $pin disconnect
                $pin connect $net
            }
            incr clones
        }
        $clone setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $clone setPlacementStatus PLACED
        incr index
    }
}

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# With the banks on clk, the builder puts them on a macro tree of their own
# and delays the register tree to match it (seven BUFx24). Their clock pins
# are taken off clk here and hung on the register tree after it is built.
set banks 0
foreach pin [$clock getITerms] {
    if {[[[$pin getInst] getMaster] getType] eq "BLOCK"} {
        $pin disconnect
        incr banks
    }
}

# Clones join the grid
global_connect
utl::info FLW 741 "clock_tree: $clones gate clones, $banks bank clock pins taken off clk"

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# Only clk gets a tree; every net below a gate is one leaf.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets clk \
                         -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
