.. ============================================================================
.. 2026-12-24-uop_merge-second-pass.rst -- top with scan, new grid and ECO
.. ============================================================================

=====================================================
Run record: top level, second pass to GDS and sign-off
=====================================================

1. Changes
==========

The first whole sign-off of the top (run 2026-12-24-uop_merge-signoff) left
seven misses. This pass took the top from its floorplan to GDS again with
these changes, each aimed at one of them.

================================  ===============================================
miss of the first run             change
================================  ===============================================
``scan_in[8]`` unread,            the top's flops become scan flops after the
``scan_out[8]`` constant          floorplan, and chain 8 is stitched after global
                                  placement, the core clock's 1,396 flops first
                                  and the ring clock's 90 last
``scan_en`` slew 2.29 ns          the flow leaves ``scan_en`` free, so repair
                                  buffers it; its setup is false in the flow only
``ring_clk`` slew 188 ps (TT)     the ring clock's gated nets go to the tree
                                  builder
grant into partition 7, -9.3 ps   repair aims at half the slew limit
                                  (``SLEW_MARGIN`` = 50)
IR 4.7% / 4.9%                    M7 at 1.8 um over each partition, M7 at 5.4 um
                                  over the spine, M8 1.0 / 4.0 um, M9 1.8 / 6.0 um
no ECO                            ``make -C flow uop_merge-eco``
================================  ===============================================

The grid was chosen from a static analysis of the floorplan with the
partitions' 49.5 mW each and the sign-off layer resistances, fed at the bump
points. With the old grid it gave 4.67% on VDD and 4.85% on VSS, as sign-off
did. Straps of 1.6 um at 4 um on M8 and M9 gave 1.25% but break the deck's
1 um spacing beside wide straps. M8 at a pitch of 5.2 or 6 um stopped the
grid generator (PDN-0179, unrepaired channels below the partitions). The
chosen grid gave 1.63% on VDD and 1.82% on VSS at the partitions' pins.

2. Flow
=======

The top placed at +23.8 ps (SS, ideal clock), came out of the tree at +4.3
ps with tap spread 2.6 ps, globally routed with no overflow and routed with
no violation after four passes (6,062, 805, 4, 0). Its final report read
-5.7 ps of setup. The ECO resized one cell and ended at +8.3 ps setup and
+6.6 ps hold. A shift through all nine chains passed on the final netlist
(1,699 flops in chains 0 to 7, inverted; 1,486 in chain 8, not inverted).

An earlier start of this pass timed ``scan_en`` at 933 MHz in the flow and
placed at -181.8 ps over 1,351 scan-enable endpoints. It was stopped, and
setup from ``scan_en`` was made false in the flow's constraints alone.

3. Sign-off
===========

::

    signoff run signoff/uop_merge.toml -j 8

The run ends in SIGNOFF FAIL with 21 checks passing. Structure, electrical
and setup now pass, and their pending rows were removed. DRC passes with the
new grid. What fails is listed below.

==========  ============================================================  ===================
check       figure                                                        cause
==========  ============================================================  ===================
crossings   ``control_ring.ring[40]`` (ring_clk) to ``scan_out[8]``       chain 8 ends on a
            (clk), unlisted                                               ring register
clocks      168.4 ps at TT on 17 pins (limit 60), ``enables.frame``      frame gates drive
                                                                          15 flops over 44 um
ir          VSS 3.44% at (289.0, 76.14)                                   first spine row's
                                                                          rail not strapped
lvs         1,960 n-wells reach no tap, all listed inside partitions      see below
levels      no run has judged the partition GDS                           see below
==========  ============================================================  ===================

The partition's sign-off was run again at the same time (its configuration
had gained the outline goals), and the top's run read the partition's power
and its sign-off while that run had emptied its folder. The top's IR figure
above therefore counts no partition current, and its levels check failed.
``signoff run --only ir`` after the partition's run had passed gave 1.65% on
VDD and 1.82% on VSS at the partitions' pins, and the same 3.46% on VSS in
the spine's first row above the south partitions. Runs of the two levels are
not to share a start again.

The VSS miss lies in the row at y = 76.14 um, just above the 2 um halo of
the south partitions' grid. The spine's M5 straps stopped at the halo's edge,
0.01 um short of that row's VSS rail, so the rail was fed only in the
channels between partitions, 114 um apart. The halo was cut to 1 um, and the
straps now reach the rail.

The frame registers of the status capture stand across the spine's height
at one column, and their gate clones, grouped along x, each drive 15 of them
over 44 um. Gated nets whose registers spread over more than 20 um now go to
the tree builder.

The top's lvs run counts the partition copies' own rows as untapped. Each
listed place lies inside a partition, the count is at most the partition's
248 row positions times eight copies (1,984 in the first run, 1,960 in this
one), and the partition's own run passes its wells on the same GDS. The
top's own cells meet the tap distance in the placement check. This is taken
as a limit of the command, listed with a 'tool:' reason, and
``checks/partition_wells.py`` stands in for it.

4. Flat timing
==============

Flat timing at func SS on this run's outputs found one miss, against 391 in
the first run: ``scan_out[3]`` from partition 3's last scan flop, -12.5 ps
against its 480 ps output budget. The top's own run, which times the
partition by its view, met it. The top's ECO now repairs to a setup margin
of 25 ps.

5. Not checked here
===================

The project's other checks were not run on this pass, since the next pass
follows at once. The banks' paths, power and IR drop rest on their
typical-only model and are estimates.
