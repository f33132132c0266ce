.. ============================================================================
.. 2026-12-25-clock-layers.rst -- global routing layers of the top's clock nets
.. ============================================================================

==============================================================
Run record: global routing layers of the top's clock nets
==============================================================

In the build of commit 3e0b407 (run 2026-12-25-build-3e0b407) the tap
spread at SS was 16.1 ps against 15 ps: the taps of partitions 2, 3, 6 and
7 came 16 ps after the others. The run record of that build traced it to
the H-tree's centre net (``clock_htree_centre_out``), whose east half was
routed on M4 instead of M6, with 106 ps of slew at the east quarter node
(63 ps in release 1.0). Setting the clock range to M5 to M7 ahead of global
routing (commits 92360a9 and 8ad7de7) did not change the guides. This
record shows what the router does under each range and gives the change
of commit 8ad3ab4. Figures below are
from global routing run again on the clock tree database of that build
(``4_cts.odb``), with the SS libraries, the partition's slow view and the
flow's own constraints; no layout was kept from these runs.

1. Routed wire of the H-tree, by layer
======================================

Lengths in um of the routed wire (``5_2_route.odb``), read from the wire
paths of each net with the OpenROAD Python API (vias left out):

=========================  ==========================  ==========================
net                        release 1.0 (3820fb0)       build of 3e0b407
=========================  ==========================  ==========================
clock_htree_trunk_0_out    M6 111.4                    M6 111.4
clock_htree_centre_out     M6 227.7, M5 7.2, M4 0.8    M6 72.1, M4 156.1, M5 7.4
clock_htree_quarter_0_out  M6 114.1                    M6 113.6
clock_htree_quarter_1_out  M6 113.6                    M6 113.4
=========================  ==========================  ==========================

The build of commit 8ad7de7 gave the centre net 154.2 um of M4, within
2 um of the 3e0b407 figure.

2. Global routing run again
===========================

Each run reads the database, runs ``pin_access`` and ``global_route
-congestion_iterations 30 -congestion_report_iter_step 5 -verbose`` (the
flow's arguments) at 6 or 12 threads, then sums the guides of each H-tree
net by layer (the longer side of each guide box). Guides of about 1 to
2 um on M1 to M5 are the pins' via stacks.

==============================================  ===========================  ========  =====================
clock layer range                               centre net's guides (um)     overflow  total wire (um)
==============================================  ===========================  ========  =====================
M5-M7, as read from the database (as built)     M4 168.2, M6 67.8, M5 9.1    0         504,642
M5-M7, centre net without its non-default rule  M4 127.7, M6 106.6, M5 12.5  0         504,084
M5-M7, no non-default rule on any net           M4 67.8, M6 165.9            0         500,673
M6-M7, set with ``set_routing_layers -clock``   M6 237.1, M7 4.6             0         504,422
M6-M7, written into the database only           M6 237.1, M7 4.6             0         504,422
==============================================  ===========================  ========  =====================

With M5 to M7 the router puts part of the centre net on M4, below the
range, with or without the non-default rule; other non-leaf clock nets stay
in the range (their vertical pieces on M5, their horizontal on M6). With M6
to M7 the whole net stays on M6, vertical pieces of other non-leaf clock
nets go to M7, and there is no overflow. Why the router leaves the range
for this one net under M5 to M7 was not established; the runs show only
that M6 to M7 removes it. The last two rows agree to the um, so the router
reads the range stored in the database, as set by the clock tree step
(``flow/uop_merge/clock_tree.tcl``); no setting at global routing is
needed.

The column nets end on the partitions' clock pins, which are register
clocks to the router, so they are leaf nets and keep the signal range in
every run (``clock_htree_column_0_out``: M3 about 45 to 51 um, M2 about
29 um; the other three columns on M5).

Clock arrivals at global route (``estimate_parasitics -global_routing``,
SS, propagated clock), in ps:

===============================  =======================  =======================
figure                           M5-M7 (as built)         M6-M7
===============================  =======================  =======================
slew at quarter 0 / quarter 1    93.7 / 107.4             66.3 / 65.5
taps, partitions 0 to 3          253.5 252.0 257.5 255.9  236.6 235.8 233.9 231.8
taps, partitions 4 to 7          252.6 252.0 257.5 255.9  236.4 235.8 233.9 231.8
tap spread                       5.5                      4.8
===============================  =======================  =======================

The global-route estimate put the spread of the built tree at 5.5 ps, where
sign-off's extracted wires gave 16.1 ps, so it is no measure of the
spread; it shows the slews and the 16 to 24 ps earlier taps once the
centre net is on M6. The spread comes from the next build.

3. Change
=========

Commit 8ad3ab4 sets the non-leaf clock nets' range to M6 and M7 in
``flow/uop_merge/clock_tree.tcl``. The same commit gives the top's ECO a
recovery from DRT-1231 (a pin without access point), on which the build of
commit 8ad7de7 stopped: the router's messages go to a file
(``6_eco_route_<try>.log`` in the top's reports), the nets of the pins
that DRT-1231 names lose their wires, and the route runs again, up to three
tries. Its pin lookup was run on that build's message (it found net7588, the
net of ``g_grant[1].grant.hd_seq[5]$_DFF_P_/D``) and on a pin name that
does not exist (it stopped with an error). As first written, ``tee`` took
the router's ``-output_drc`` as its own option and the ECO of the build of
8ad3ab4 stopped before routing; commit eddffb4 calls the router through a
proc. In the build of eddffb4 the recovery met DRT-1231 at the same pin and
the route completed on its second try (run 2026-12-25-build-eddffb4), with
the centre net on M6 and a tap spread of 2.6 ps at SS.

4. Script
=========

The global routing runs used this script (OpenROAD 26Q2, ``openroad
-threads 6 -exit``; ``VARIANT`` names a file of Tcl run ahead of routing,
such as ``set_routing_layers -clock M6-M7``). ``BUILD`` stands for the
build folder of commit 3e0b407::

    foreach lib [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*] { read_liberty $lib }
    read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
    read_liberty BUILD/uop_queue/views/uop_queue_slow.lib
    set R BUILD/uop_merge/results/asap7/uop_merge/base
    read_db $R/4_cts.odb
    read_sdc $R/4_cts.sdc
    source /opt/orfs/flow/platforms/asap7/setRC.tcl
    set b [ord::get_db_block]
    if {[info exists ::env(VARIANT)]} { source $::env(VARIANT) }
    pin_access
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
    foreach nm {clock_htree_trunk_0_out clock_htree_trunk_1_out clock_htree_centre_out
                clock_htree_quarter_0_out clock_htree_quarter_1_out} {
      set n [$b findNet $nm]
      array unset L
      foreach g [$n getGuides] {
        set bx [$g getBox]
        incr L([[$g getLayer] getName]) [expr {max([$bx dx], [$bx dy])}]
      }
      set s ""
      foreach l [lsort [array names L]] { append s " $l=[format %.1f [expr {$L($l) / 1000.0}]]" }
      puts "GUIDES $nm:$s"
    }
    # for the arrivals
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    foreach p [get_pins g_part*/clk] { puts "TAP [get_full_name $p] [get_property $p arrival_max_rise]" }
