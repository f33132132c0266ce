# ============================================================================
# clock_repair.tcl -- level buffers and timing repair once the tree stands
# ============================================================================

source [file join $::env(FLOW_ROOT) flow uop_queue clock_groups.tcl]

set block [ord::get_db_block]

# Leaf nets of the tree: nets driven by the builder's buffers
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        lappend leaves [[$inst findITerm Y] getNet]
    }
}

# ----------------------------------------------------------------------------
# Level buffers of ungated registers
# ----------------------------------------------------------------------------

# The tree balances the gates' clock pins against the ungated flops' own, so
# an ungated flop would be clocked a gate delay (about 45 ps at SS) early.
# Each leaf's ungated flops get a BUFx3, which matches an ICGx4 into 13 fF
# within about 10 ps.
set level_buffers 0
foreach net $leaves {
    set flops {}
    foreach pin [$net getITerms] {
        if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} {
            lappend flops [clock_pin_point $pin]
        }
    }
    if {![llength $flops]} {
        continue
    }
    set loads [lmap point $flops {
        set pin [lindex $point 2]
        get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx3_ASAP7_75t_L \
        -location [centre_of $flops] -buffer_name clock_level_buffer -net_name clock_level
    incr level_buffers
}

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# Each bank's two clock pins (50 fF) are hung on the leaf nearest to them
# through a BUFx12f of their own, which takes 47 ps into them at SS, as an
# ICGx4 does into 16 flops. A BUFx12 took 58 ps and made a bank the latest
# sink of the tree.
set clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend clock_pins {*}[lmap name {rclk wclk} {$inst findITerm $name}]
    }
}
foreach pin $clock_pins {
    if {[$pin getNet] ne "NULL"} {
        utl::error FLW 742 "clock_repair: [[$pin getInst] getName]/[[$pin getMTerm] getName] is still connected"
    }
}

set banks {}
foreach pin $clock_pins {
    dict lappend banks [[$pin getInst] getName] $pin
}
set bank_leaves {}
dict for {bank pins} $banks {
    lassign [centre_of [lmap pin $pins {clock_pin_point $pin}]] x y
    set nearest ""
    set distance 1e9
    foreach net $leaves {
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set span [expr {abs($driver_x / $dbu - $x) + abs($driver_y / $dbu - $y)}]
        if {$span < $distance} {
            set distance $span
            set nearest $net
        }
    }
    foreach pin $pins {
        $pin connect $nearest
    }
    lappend bank_leaves $nearest
    regexp {(\d+)} $bank -> slot
    insert_buffer -net [$nearest getName] -load_pins [lmap name {rclk wclk} {get_pins $bank/$name}] \
        -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name bank_clock_buffer_$slot -net_name bank_clock_$slot
}

# The builder sized each leaf buffer for the load it saw, without the bank
# buffers hung on it since. In the release 1.1 build the three leaves next
# to the bank row took up to eight bank buffers besides their gates, and
# their BUFx8 took 51 to 53 ps against 38 to 45 ps elsewhere, which made
# those banks and the write-stage gates beside them the latest sinks of the
# unit. A leaf buffer that drives a bank buffer becomes a BUFx16f.
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach net [lsort -unique $bank_leaves] {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne [$leaf_master getName]} {
        $driver swapMaster $leaf_master
        incr upsized
    }
}

global_connect
detailed_placement
utl::info FLW 744 "clock_repair: $upsized leaf buffers that drive bank buffers upsized to [$leaf_master getName]"
utl::info FLW 743 "clock_repair: $level_buffers level buffers, [dict size $banks] banks hung on the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# constraints can name only once the tree is built, so they are read again
# here, ahead of the repair that ORFS would otherwise run on ideal budgets.
set ::clock_tree_built 1
read_sdc $::env(QUEUE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Repair and hold buffers join the grid
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
