.. ============================================================================
.. 2026-12-25-release-1.1.rst -- release 1.1 build of one commit
.. ============================================================================

==============================================================
Run record: release 1.1 build from a clean checkout
==============================================================

This record gives the release 1.1 build: both levels rebuilt from a fresh
clone with an empty ``build/``, the first with spare clusters at both
levels, decap placed ahead of detailed routing with filler-only fill, and a
hold margin in the partition's ECO. Both levels end in SIGNOFF PASS at
commit 5b962d8 and every own check passes. The skew across both levels at
SS (77.6 ps) is above the 70 ps that this release aimed to keep, though
within the specification's 100 ps (section 4).

.. image:: 2026-12-25-release-1.1.png

The picture shows the routed unit of this build (``make -C flow
uop_merge-picture``): banks dark grey, the partitions' cells blue, the
spine's cells orange, and the spare clusters as red squares, 14 in each
partition copy and 23 in the top.

1. Build
========

The clone's ``build/`` was a link to an empty folder. The flow was run as
``make levels`` until both levels had passed their flow checks, and then
``make signoff SIGNOFF_ARGS=--record``, ``make views`` and ``make -k -C
checks faults THREADS=4``. Three scripts stopped the build on its way, and
each was fixed on main and pulled into the clone. The flow compares file
contents (``flow/restamp.py``), so each restart redid only the stages whose
inputs had changed. Steps, in UTC:

=====  =======  ==========================================================
time   commit   step
=====  =======  ==========================================================
19:06  22d004a  ``make levels`` from the empty folder. The partition was
                built to GDS, its ECO and views passed, and its clock
                report stopped with a domain error: the spare flops' clock
                pins, tied low, have no arrival.
19:47  d36ac19  ``make levels`` again: the clock reports count registers on
                a clock only. The partition's checks passed and the top was
                built to its ECO, which stopped at once with RSZ-0074
                (section 3).
21:01  5b962d8  ``make levels`` again: the top's ECO holds a net named by
                RSZ-0074 and repairs again. The top passed its ECO, tap,
                scan and spare checks (21:31).
21:31  5b962d8  ``make signoff SIGNOFF_ARGS=--record``: both levels SIGNOFF
                PASS, then every own check passed (22:03).
22:03  5b962d8  ``make views`` failed on the read-back of the partition's
                SDC: 28 unclocked register pins, all of them spare flops.
22:07  5b962d8  ``make -k -C checks faults THREADS=4``: all 13 cases as
                they must be (section 5).
22:18  1473b0c  ``make views``, with the spare flops' tied clock pins left
                out of the read-back (section 5): passed (22:25).
=====  =======  ==========================================================

Between 22d004a and 5b962d8 only ``flow/report_clock.tcl``,
``flow/uop_merge/eco.tcl``, ``flow/lib/eco_repair.tcl``,
``flow/uop_merge/Makefile.inc``, ``tests/cases/no_spares.tcl``, the DRC
coverage script and its make target, the specification and the table of
releases changed. None of them is an input of a flow stage ahead of the
top's ECO, so the partition's database is the one built at 22d004a, the
top's routed database the one built at d36ac19, and the top's ECO and
everything after it were made at 5b962d8.

2. Spare cells and decap
========================

The spare clusters were created after global placement (FLW-0773) and
measured on the final databases by ``check_spares``; decap was placed
after global routing (FLW-0781).

=========  ========  ========  =====  ===========  ==================  ====================
level      clusters  area      share  farthest     decap before route  decap as fill, eddffb4
                                      register
=========  ========  ========  =====  ===========  ==================  ====================
partition  14        20.0 um2  1.10%  22.2 um      1,095.9 um2         2,643.2 um2
top        23        32.9 um2  1.58%  21.0 um      9,086.2 um2         23,012.5 um2
=========  ========  ========  =====  ===========  ==================  ====================

At global placement the partition's 14 clusters held 1.22% and the top's 23
held 1.98% of the cells then placed; the top needed 16 clusters to reach
every register within 20 um beside the 7 at required sites (flush ports,
both ends of the rename port's run, the four edges of the centre group,
whose box was 244.6 to 278.5 by 83.1 to 121.8 um). Of the partition's
decap, 498.7 um2 lies in the bank rows; of the top's, 577.8 um2 in the box
of the centre group. The kit's Liberty has no decap cell, and sign-off's
power lists the decap instances at 0 W, so their leakage is not counted.
The partition's floorplan check on its placed database passed with the
clusters (utilization 52.2%, farthest register 22.2 um), and
``check-floorplan-faults`` failed it on a stray plain flop and on a copy
without spares, as it must.

3. ECOs
=======

The partition's ECO (hold margin 8 ps, new in this release) came to its
routed database at +18.9 ps setup and +7.2 ps hold (the ECO's own figures
at SS and FF) and removed the 60,166 filler cells, keeping the decap. It
resized or added 3 cells, routed their 6 nets again on the first try, and
ended at +18.8 ps setup and +7.7 ps hold.

The top's ECO came to the routed top at +0.3 ps setup and +4.7 ps hold,
with no slew miss and no clock pin over 60 ps, and removed 491,513 filler
cells. Its setup repair stopped on its first try with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'g_grant\[7\].grant.grt_out\[0\]$_SDFF_PN0_/QN' and net '_00258_' at
    grid (304095, 90345): found route to 1 pins, expected 2

The net has three pins, the flop's output and a repair buffer's input in
one gcell and a wire buffer's input 7.7 um east; its guides cover all
three. In scratch sessions on the same database, a full global route
ahead of the incremental start did not change the message, and the repair
without the incremental global route crashed OpenROAD (signal 11); with
``_00258_`` held dont_touch the repair reached +21.0 ps. The ECO now does
that by script (``flow/lib/eco_repair.tcl``), up to five tries: the second
try passed. Hold repair passed on its first try. The ECO resized or added 5
cells, routed their 12 nets on the first try (no DRT-1231 in this build)
and ended at +21.0 ps setup and +8.3 ps hold.

4. Results
==========

``signoff run signoff/uop_queue.toml --record`` (commit 5b962d8): SIGNOFF
PASS, 27 passed. ``signoff run signoff/uop_merge.toml --record``: SIGNOFF
PASS, 28 passed. The lock item is not applicable in the clone, which holds
no locked limits; ``signoff run --only lock`` on both levels beside them
passed (at commit 1473b0c, whose limits are those of 5b962d8).
The figures are compared with the build of commit eddffb4 below.

===================================  ==================  ==================
figure                               build of eddffb4    release 1.1
===================================  ==================  ==================
partition setup SS / hold FF         +35.2 / +4.7 ps     +28.0 / +7.7 ps
top setup SS / hold FF               +21.0 / +7.5 ps     +21.0 / +8.3 ps
partition / top cell area            1,796.5 / 2,044.6   1,816.9 / 2,078.6
                                     um2                 um2
partition utilization                54.30%              54.60%
power, partition / unit (TT)         49.55 / 407.8 mW    49.55 / 407.8 mW
IR drop, partition / top             0.66% / 1.82%       0.66% / 1.82%
mutants, partition / top             29 of 30 / 30 of    29 of 30 / 30 of
                                     30                  30
DRC, judged markers (seed 0)         0 / 0               0 / 0
===================================  ==================  ==================

The project's own checks (``make -j4 -k -C checks all`` after the two
sign-off runs, ending at 22:03, commit 5b962d8, all PASS):

====================================  ===============================  ========================
check                                 figure                           result
====================================  ===============================  ========================
flat timing, func SS                  setup +18.3, hold +27.1 ps       met
flat timing, func FF                  setup +286.1, hold +7.7 ps       met
flat timing, shift SS / FF            setup +4,210.6 / +4,451.9 ps,    met
                                      hold +27.1 / +7.7 ps
flat against views, 8 classes         every class within 10 ps at SS   pass
                                      and FF (worst -6.5 ps, rows
                                      hold at SS)
slew at the partition pins, flat      worst 219.6 ps (scan in)         pass (320 ps)
tap spread, SS / FF                   6.7 / 5.8 ps                     pass (15 ps)
insertion, SS / FF                    450.1 / 285.8 ps                 pass (595 ps)
skew across both levels, SS / FF      77.6 / 57.4 ps                   pass (100 ps)
hold buffers, both levels             6.19% of cell area               pass (10%)
SLVT, both levels                     10.96% of cells                  pass (32%)
summed IR drop, VDD / VSS             2.18% / 2.47%                    pass (3%)
queue read to rename port             4 cycles                         pass (4)
four-state run after reset            no unknown control output        pass
hold at FF across partition pins      every class met                  pass
partition wells stand-in              the top's wells check passes     pass
====================================  ===============================  ========================

Flat hold at FF rose from +4.7 to +7.7 ps, which the partition's ECO
margin gave, above the +4 ps that this release aimed to keep. The skew
across both levels at SS rose from 63.4 to 77.6 ps, above the 70 ps aimed
at: the latest sink is now a bank's read clock pin in partition 0 (450.1
ps, where the build of eddffb4 had a write-stage flop at 444.8 ps), and the
earliest a tag-store flop of partition 7 (372.5 ps, 381.3 ps before). The
partition's own skew reads 64.1 ps at SS in its clock report. Both ends lie
inside the partition, whose tree was built on a placement that the spare
clusters changed; the cause was not traced further
and no attempt to bring it back was made in this build. The tap spread rose
from 2.6 to 6.7 ps at SS and stays within 15 ps. The per-copy tap arrivals
and inter-partition hold are in ``2026-12-25-release-1.1-tap-hold.rst``.

5. Views and fault cases
========================

Each of the 13 cases of ``make -k -C checks faults`` (22:07 to 22:18 UTC,
commit 5b962d8) made its check fail on its bad input, as it must.

``make views`` failed at 5b962d8 on the read-back of the partition's SS
SDC::

    FAIL read_sdc_back: check_setup: Warning: There are 28 unclocked
    register/latch pins.

All 28 are spare flops' clock pins, tied low. Commit 4226680 makes the
read-back run check_setup's checks itself and fail on any finding that
names another object. On the same hand-off files the read-back then passed
(4,835 endpoints, setup +44.1 ps), and the same SDC without the decode
ports' input delays failed it with 158 ports. ``make views`` at commit
1473b0c (22:18 to 22:25 UTC; the commits after 5b962d8 change the
read-back, the picture script and documents only) passed and wrote the
manifest ``2026-12-25-release-1.1-manifest.rst``. The manifest says that
the working tree had uncommitted changes: the only one was
``runs/signoff.csv``, which the sign-off runs' ``--record`` had written.

The floorplan check's fault cases (``make -C flow
check-floorplan-faults``) ran in the clone on the placed partition at about
19:12 UTC. Its first runs stopped in the copy without spares, which could
not remove dont_touch cells and nets (ODB-0362, ODB-0372); with
``tests/cases/no_spares.tcl`` as committed in 81e5975 it passed: the stray
plain flop failed it (``FAULT stray_flop (DFFHQNx1_ASAP7_75t_R) is not a
scan flop``) and so did the copy without spares (``FAULT spares: no
spare_* cluster``).

6. DRC across the die
=====================

The ASAP7 deck of the sign-off command checks a die of more than 36
windows of 10 um on 36 of them or a fifth, whichever is more, and
``--seed N`` draws others. The draw is not uniform: it favours the windows
that hold more of the level's own signal wire. At the top that wire is the
top's alone, so the windows over the partitions, where the top has no
wire, are drawn less often; their layout is the partition's, which the
partition's own draws check. Each seed was run as
``signoff run signoff/LEVEL.toml -j 3 --only drc --seed N --out FOLDER``
(``-j 5`` for the top's seeds 12 to 14) beside the sign-off run (seed 0), and ``make -C flow drc-coverage`` found
the window of each ``window<K>.gds`` and wrote the reports below, with per
seed the windows drawn and the markers found, the cumulative coverage, and
each window never drawn with what it holds.

=========================  ======  =======================  ==================  ===================================
build, level               seeds   windows drawn            signal wire in      report
                                                            windows drawn
=========================  ======  =======================  ==================  ===================================
eddffb4, partition         0-5     57 of 77 (74.0%)         91.9%               2026-12-25-build-eddffb4-drc-uop_queue
eddffb4, top               0-9     611 of 920 (66.4%)       93.5%               2026-12-25-build-eddffb4-drc-uop_merge
release 1.1, partition     0-16    63 of 77 (81.8%)         95.8%               2026-12-25-release-1.1-drc-uop_queue
release 1.1, top           0-14    721 of 920 (78.4%)       96.4%               2026-12-25-release-1.1-drc-uop_merge
=========================  ======  =======================  ==================  ===================================

The runs of each build went three to five side by side beside the other
runs: a partition seed took 5 to 9 minutes, a top seed 25 to 70 minutes.
No run of either build found a marker of a judged rule, so no fix in the
flow was needed; each run's markers all lie in the 14 (partition) or 17
(top) rules that stock blocks break too. The window (5,9) of the top, which
held the two M6.W.3 markers of the build of 3e0b407, was in the sign-off
draw (seed 0) of the build of eddffb4, and in 10 of the 15 draws of
release 1.1, seed 0 among them.

At the top 199 windows were never drawn in the 15 draws of release 1.1.
186 of them hold no wire of the top: they lie over a partition, in a
channel or in the die's margin. The 13 that do are all in the spine or at its edge over a
partition's pin row, with 17,248 um of signal wire (3.6%) between them;
the most is in windows 6,8 (2,337 um), 41,8 (2,112 um) and 13,11 (1,998
um). The chance that a window was missed is not the 4% of a uniform draw
of a fifth: it depends on the window's wire, and a spine window with as
much wire as these was missed in all 15 draws.

In the partition, 17 draws left 14 of the 77 windows unchecked, with
5,321 um of signal wire (4.2%) between them. Three hold logic below the
bank row (windows 6,3, 5,3 and 9,2, 3,114 um), five lie over banks inside
the row, and six at the outline's east and west edges, over the end banks
or logic. The partition's draws were taken to 17, beyond the 5 aimed at,
because its runs are short; seeds 5 to 12 added six windows in all, and
seeds 13 to 16 none.

7. Not done and open
====================

- The skew across both levels at SS is 77.6 ps, above the 70 ps aimed at
  (section 4).
- The partition's mutant draw leaves its one survivor (29 of 30), the tag
  store's close enable of entry 52 stuck at 1. No test was added: no
  stimulus that the interface allows can show it at a pin, since the order
  table grants a row only after its push (*Micro-op merge unit:
  specification*, section 12.1).
- Why RSZ-0074 names net ``_00258_`` was not established; the ECO holds it
  and repairs around it.
- The metal-only ECO flow that would use the spares is not part of this
  release.
