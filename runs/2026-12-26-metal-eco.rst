.. ============================================================================
.. 2026-12-26-metal-eco.rst -- metal-only ECO flow on both levels
.. ============================================================================

==============================================================
Run record: metal-only ECO flow on both levels
==============================================================

This record gives the first runs of the metal-only ECO flow
(``flow/metal_eco.tcl``, ``flow/lib/metal_patch.tcl``) and of its check
(``flow/check_metal_only.tcl``) on both levels. The source databases are
the eco variants (``6_final.odb`` with its ``6_final.spef`` and
``6_final.sdc``) of a release build of commit 7901ceb in a clean clone:
the partition's (SHA-256 e95a2679...36610) and the top's (SHA-256
c5f1b9a9...cddec4). Each level's whole work folder was copied into a
folder of its own once the partition's views and the top's eco variant
were written. The flow was run from the working tree at 7901ceb with the
files of this change added, through ``make -C flow`` with ``QUEUE_WORK``
and ``TOP_WORK`` set to those copies, ``PARTITION_VIEWS`` set to the copied
partition views, and 4 threads.

1. Runs
=======

The runs are listed below, in UTC. A metal run of the partition took
about 14 minutes, of which detailed routing took about 9, although only
four nets had been touched. The top's took 53 minutes, 47 of them in
detailed routing.

=====  ==========================================  ==================================
time   command                                     result
=====  ==========================================  ==================================
12:41  ``uop_queue-metal-eco`` and                 the patch stopped on its own
       ``uop_queue-metal-check`` with              error (a load pin named as a Tcl
       ``tests/cases/metal_inverters.tcl``         list); the flow stopped before
                                                   routing, and the patch was mended
12:41  the same                                    routed with 0 violations, check
                                                   passed (12:55)
12:57  ``check-metal-faults``                      PASS (13:11)
13:12  ``check-metal-eco``                         PASS (13:25), with the same
                                                   connections, lengths and slacks
                                                   as the run of 12:41
13:58  ``uop_merge-metal-eco`` with                stopped at once: the top's ORFS
       ``tests/cases/metal_top_buffer.tcl``        settings do not export
                                                   ``FLOW_ROOT``, which the flow used
                                                   to find its library. It now finds
                                                   it beside its own script.
14:00  the same, then ``uop_merge-metal-check``    routed with 0 violations, check
                                                   passed (14:53)
14:55  ``check-metal-eco`` with the flow as        PASS (15:09), with the same
       changed at 13:58                            connections, lengths and slacks
                                                   as before
15:10  ``check-metal-faults`` with the flow as     PASS (15:26), with the same
       changed at 13:58                            fault lines as at 13:11
15:27  ``uop_queue-metal-check`` and               no fault on either level, with the
       ``uop_merge-metal-check`` again, after a    lines given below
       change to the check that does not alter
       its findings
=====  ==========================================  ==================================

2. Patch and check
==================

The good patch (``tests/cases/metal_inverters.tcl``) takes the net into
the D pin of ``write_stage.close_row[3]``, which has one load, through two
spare inverters in series. Its driver (``_11820_``, OA21x2) lies 1.8 um
from ``spare_3_inv1`` and 2.2 um from ``spare_3_inv0``, which
``spare_pick`` chose. The register's setup slack at SS was 394.0 ps
before the patch. Detailed routing of the metal variant ended with 0
violations. The check's lines on the good patch (``check-metal-eco``,
13:25) were::

    pin moved        write_stage.close_row\[3\]$_DFF_P_/D write_stage.lane1_row\[3\] -> metal_close_row_3
    spare used       spare_3_inv0 (INVx2_ASAP7_75t_R): A spare_3_low -> metal_close_row_3_inverted, Y - -> metal_close_row_3
    spare used       spare_3_inv1 (INVx2_ASAP7_75t_R): A spare_3_low -> write_stage.lane1_row\[3\], Y - -> metal_close_row_3_inverted
    net touched      metal_close_row_3, 2.93 um routed
    net touched      metal_close_row_3_inverted, 2.62 um routed
    net touched      spare_3_low, 5.33 um routed
    net touched      write_stage.lane1_row\[3\], 2.99 um routed
    instances compared        80667
    spares used                   2
    other pins moved              1
    nets touched                  4
    other nets rerouted          20
    check_metal_only: no fault in 6_final.odb

The bad patch (``tests/cases/metal_resize.tcl``) makes the same edits and
takes ``write_stage.close_row[3]`` from SDFHx1 to SDFHx2. The flow applied
it and routed it with 0 violations, and the check failed it
(``check-metal-faults``, 13:11)::

    FAULT master: write_stage.close_row\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L
    ...
    check_metal_only: 1 faults in 6_final.odb

On a database that is not there it printed
``FAULT input: CHECK_ODB (.../metal_tests/absent.odb) is not a file`` and
failed. The flow's own guard on the number of instances does not stop a
resize, so the check is the only stop for it.

3. Timing before and after
==========================

The figures below are from the run of 13:12. The final reports are ORFS's
``6_report`` of the eco and the metal variant, which load both corners in
one session and give the worst slack of either. The per-corner figures
are those that ``flow/metal_eco.tcl`` prints at its start (the eco
variant's SPEF) and at its end (its own extraction). The patched
register's slacks were read in an OpenROAD session on the final database
and SPEF of each variant with the functional constraints, as the flow
reads them.

================================================  ==========  ==========
figure                                            eco         metal
================================================  ==========  ==========
final report, worst setup (ps)                    +44.36      +43.80
final report, worst hold (ps)                     +5.14       +5.14
final report, clock skew, setup (ps)              126.2       125.7
SS setup, flow's session (ps)                     +46.3       +45.8
SS hold, flow's session (ps)                      +23.1       +23.6
FF setup, flow's session (ps)                     +240.8      +240.7
FF hold, flow's session (ps)                      +8.0        +8.0
``write_stage.close_row[3]/D`` setup at SS (ps)   +394.0      +363.6
``write_stage.close_row[3]/D`` hold at FF (ps)    +92.6       +103.6
================================================  ==========  ==========

The patched path's setup slack at SS fell by 30.4 ps, of which the two
inverters take 26.3 ps (14.9 and 11.4 ps). In the session on the final
databases the worst setup path (``grt_out[2]`` into
``read_stage.slots[6].stored_uop[5]``) went from +46.3 to +46.0 ps with
every cell delay of its data path unchanged. The clock arrival that its
input budget counts from rose from 212.5 to 213.0 ps, and that at the
capturing register from 183.5 to 183.7 ps.

4. Nets that the router moved
=============================

Detailed routing runs over the whole partition. Its first iteration
ended with 13 violations, which the later ones removed, where the eco
variant's route had ended with none. It rerouted 20 nets that the patch
had not touched, among them the clock nets ``clk``, ``clk_regs``,
``clknet_0_clk`` and ``clknet_0_clk_regs``. Their routed lengths changed
by a few tenths of a micrometre (``clk`` from 41.38 to 41.48 um,
``clknet_0_clk_regs`` from 44.12 to 44.52 um), which accounts for the
clock arrivals of section 3. Some of these nets lie more than 40 um from
the patch (``_03791_``, driven at 48.5, 11.3 um). Why the router changed
them was not established. Holding every other wire would need the touched
nets routed apart and spliced back, which this flow does not do. The
check lists the first 20 such nets and counts them, so that their effect
can be judged in sign-off.

5. Top
======

The top's patch (``tests/cases/metal_top_buffer.tcl``) takes the net into
the D pin of ``control_ring.ring[49]``, on the ring clock, through the
nearest spare buffer, which ``spare_pick`` found 0.76 um from the net's
driver (``spare_21_buf1``). Detailed routing ended with 0 violations after
four iterations (120 violations after the first). The check's lines
(14:53) were::

    pin moved        control_ring.ring\[49\]$_SDFF_PN0_/D _04131_ -> metal_ring_49
    spare used       spare_21_buf1 (BUFx2_ASAP7_75t_R): A spare_21_low -> _04131_, Y - -> metal_ring_49
    net touched      _04131_, 0.86 um routed
    net touched      metal_ring_49, 1.03 um routed
    net touched      spare_21_low, 7.28 um routed
    instances compared       552489
    spares used                   1
    other pins moved              1
    nets touched                  3
    other nets rerouted          78
    check_metal_only: no fault in 6_final.odb

The 78 other nets include the root nets of the spine's local clock trees
(``clknet_0_clock_local_centre_out`` and the column nets) and of the trees
behind the control ring's clock gates. The top's figures before and after, taken as in
section 3, are listed below.

================================================  ==========  ==========
figure                                            eco         metal
================================================  ==========  ==========
final report, worst setup (ps)                    +33.67      +33.74
final report, worst hold (ps)                     +7.86       +8.25
SS setup, flow's session (ps)                     +33.7       +33.7
SS hold, flow's session (ps)                      +34.0       +34.7
FF setup, flow's session (ps)                     +298.3      +298.1
FF hold, flow's session (ps)                      +8.5        +9.0
``control_ring.ring[49]/D`` setup at SS (ps)      +889.7      +863.0
``control_ring.ring[49]/D`` hold at FF (ps)       +54.5       +66.7
================================================  ==========  ==========

Flat timing across both levels was not run on the metal variants.

6. Not run or not checked
=========================

- ``signoff`` was not run on either metal variant, so their DRC, LVS,
  antennas, equivalence and timing at sign-off are not checked. No
  sign-off configuration exists for a metal variant, and the project's own
  checks (``make -C checks all``) were not run on them.
- ``spare_clock`` was run only on unrouted copies: on the partition's
  clock tree database of the same build, where it chose
  ``clock_level2863`` for ``spare_3_dff0`` (driver 5.9 um away), and on the
  top's base ``6_final.odb``, where it chose a leaf of the spine's column
  1 tree for ``spare_15_dff1`` and, for ``ring_clk``, a leaf 180 um away
  for ``spare_18_dff1``. No test patch uses a flip-flop, so no routed run
  covers it.
- The spare checks (``uop_queue-spare-check``, ``uop_merge-spare-check``)
  were not run on the metal variants; they report every input of a used
  spare as not tied low.
