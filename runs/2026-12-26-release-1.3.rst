.. ============================================================================
.. 2026-12-26-release-1.3.rst -- release 1.3 build of one commit
.. ============================================================================

==============================================================
Run record: release 1.3 build from a clean checkout
==============================================================

This record gives the release 1.3 build: both levels rebuilt from a fresh
clone with an empty ``build/``, the first in which the partition's ECO
reads the extracted parasitics before its constraints (commit 70bf239) and
the first whose bench has the ``pairs`` run. Both levels end in SIGNOFF
PASS and every own check passes. The partition's own hold at FF is +8.0 ps
(+3.0 ps in release 1.2), and the top's setup at SS +33.7 ps (+17.1 ps).

.. image:: 2026-12-26-release-1.3.png

The picture shows the routed unit of this build (``flow/unit_image.py``,
the script of ``make -C flow uop_merge-picture``, with that target's
arguments on the clone's databases): banks dark grey, the partitions' cells
blue, the spine's cells orange, and the spare clusters as red squares, 14
in each partition copy and 24 in the top.

1. Build
========

The clone's ``build/`` was a link to an empty folder. The build was run as
``make signoff SIGNOFF_ARGS=--record``, then ``make views`` and ``make -k
-C checks faults THREADS=4``. It was started at commit 756eed9, and twelve
minutes in, while the partition was being routed, the clone was brought to
commit 7901ceb. The commits between the two change documents, run records,
the testbench (the ``pairs`` run) and the bench's run lists in
``design.json`` and ``designs/uop_queue.json``, none of which the flow
reads, so every database was built from the same inputs at either commit,
and every sign-off run and check was made at 7901ceb. Steps, in UTC:

=====  =======  ==========================================================
time   commit   step
=====  =======  ==========================================================
11:57  756eed9  ``make signoff SIGNOFF_ARGS=--record`` from the empty
                folder.
12:09  7901ceb  The clone brought to 7901ceb (fast-forward) during the
                partition's detailed routing.
12:39  7901ceb  The partition's ECO, GDS and views written. Its sign-off
                passed at 12:48, beside the top's flow.
13:57  7901ceb  The top's ECO and GDS written; its tap, scan and spare
                checks passed (14:04).
14:49  7901ceb  The top's sign-off passed, and every own check passed
                (14:54).
14:54  7901ceb  ``make views``: passed (15:03).
15:03  7901ceb  ``make -k -C checks faults THREADS=4``: all 13 cases as
                they must be (15:16, section 4).
=====  =======  ==========================================================

DRC runs of other seeds (section 5) ran beside the top's sign-off, which
took 44 minutes against about 25 in release 1.2 for that reason.

2. ECOs
=======

The partition's ECO came to its routed database at +45.9 ps setup and
+2.3 ps hold (its own figures at SS and FF) with 10 slew misses at 320 ps.
It upsized the same four drivers as in release 1.2 (three write-stage
``SDFHx1`` to ``SDFHx2`` and ``place2690`` from ``BUFx2`` to ``BUFx3``),
added or resized 69 cells in all, routed their 143 nets on the first try
and ended at +45.8 ps setup and +8.0 ps hold with no slew miss. Sign-off
then read the partition's hold at FF as +8.0 ps, the figure that the ECO
gave, since the ECO now counts the port budgets from the same reference
register as sign-off.

The top's ECO came to the routed top at +4.2 ps setup and +1.6 ps hold,
with no slew miss and no clock pin over 60 ps. Its setup and hold repairs
passed on their first try with no net held (no RSZ-0074 in this build),
and it resized or added 11 cells, routed their 24 nets on the first try
(no DRT-1231) and ended at +33.7 ps setup and +8.5 ps hold.

3. Results
==========

``signoff run signoff/uop_queue.toml --record`` (commit 7901ceb): SIGNOFF
PASS, 27 passed. ``signoff run signoff/uop_merge.toml --record``: SIGNOFF
PASS, 28 passed. The lock item is not applicable in the clone, which holds
no locked limits; ``signoff run --only lock`` on both levels beside them
passed at commit 7901ceb. The figures are compared with release 1.2 below.

===================================  ==================  ==================
figure                               release 1.2         release 1.3
===================================  ==================  ==================
partition setup SS / hold FF         +46.2 / +3.0 ps     +46.3 / +8.0 ps
top setup SS / hold FF               +17.1 / +8.1 ps     +33.7 / +8.5 ps
top shift setup SS / FF              not recorded        +4,224.3 /
                                                         +4,463.4 ps
top shift hold SS / FF               not recorded        +34.0 / +8.5 ps
partition / top cell area            1,806.6 / 2,080.4   1,810.1 / 2,094.5
                                     um2                 um2
partition utilization                54.45%              54.50%
power, partition / unit (TT)         49.51 / 407.5 mW    49.52 / 407.6 mW
IR drop, partition / top             0.66% / 1.82%       0.66% / 1.82%
mutants, partition / top             29 of 30 / 30 of    29 of 30 / 30 of
                                     30                  30
pairs throughput (bench)             no such run         6.125
DRC, judged markers (seed 0)         0 / 0               0 / 0
===================================  ==================  ==================

The project's own checks (``make -j4 -k -C checks all`` after the two
sign-off runs, ending at 14:54, commit 7901ceb, all PASS):

====================================  ===============================  ========================
check                                 figure                           result
====================================  ===============================  ========================
flat timing, func SS                  setup +32.3, hold +27.9 ps       met
flat timing, func FF                  setup +292.0, hold +8.0 ps       met
flat timing, shift SS / FF            setup +4,224.3 / +4,463.4 ps,    met
                                      hold +27.9 / +8.0 ps
flat against views, 8 classes         every class within 10 ps at SS   pass
                                      and FF (worst -8.1 ps, block
                                      push hold at SS)
slew at the partition pins, flat      worst 264.1 ps (enable and       pass (320 ps)
                                      status, SS)
tap spread, SS / FF                   2.3 / 2.0 ps                     pass (15 ps)
insertion, SS / FF                    436.6 / 280.5 ps                 pass (595 ps)
skew across both levels, SS / FF      59.4 / 53.0 ps                   pass (100 ps)
hold buffers, both levels             5.89% of cell area               pass (10%)
SLVT, both levels                     11.01% of cells                  pass (32%)
summed IR drop, VDD / VSS             2.18% / 2.47%                    pass (3%)
queue read to rename port             4 cycles                         pass (4)
four-state run after reset            no unknown control output        pass
hold at FF across partition pins      every class met                  pass
partition wells stand-in              the top's wells check passes     pass
====================================  ===============================  ========================

Flat hold at FF is +8.0 ps (+7.6 ps in release 1.2), and the partition's
own sign-off reads the same +8.0 ps. The worst agreement between flat
timing and the views is -8.1 ps (block push, hold at SS; -9.5 ps in
release 1.2). The skew across both levels at SS rose from 55.8 to 59.4
ps, within the 70 ps that release 1.1 aimed to keep. The clock-sinks
report on this build's sign-off files (``make -C checks clock-sinks-SS``,
run at commit 286dfc8, after the release; it judges nothing) gives::

      arrival at the sinks                377.2 to 436.6 ps
      arrival at the last stages' inputs  335.0 to 391.7 ps, 1737 stages
      latest last stages (latest sink, cell, input arrival, sinks):
         436.6 ps  BUFx12f_ASAP7_75t_L  in  387.9 ps    1  g_part[4].u_queue/bank_clock_buffer_52872
      earliest last stages (earliest sink, cell, input arrival, sinks):
         377.2 ps  BUFx8_ASAP7_75t_L    in  335.0 ps    6  clkbuf_leaf_26_clock_local_centre_out_regs
         381.4 ps  BUFx8_ASAP7_75t_L    in  337.5 ps   11  clkbuf_leaf_19_clock_local_centre_out_regs

The latest sink is still a bank's clock pin in partition 4, 5 ps earlier
than in release 1.2 (441.6 ps). The earliest are now leaves of the top's
centre group of the spine, 8.5 ps earlier than release 1.2's earliest sink
(385.7 ps), so the rise comes from the top's own local tree, which its
flow builds again in every build. No change was made for it.
The flat clock transition at the partitions' first clock buffer at SS is
45.1 ps at most (partition 4), against the 35 ps that the partition's
views assume. The per-copy tap arrivals and inter-partition hold are in
``2026-12-26-release-1.3-tap-hold.rst``.

Cells placed: 14,093 in the partition, 17,678 in the top and 130,422 in
the whole unit. Spare clusters: 14 in the partition (1.11% of its cell
area, every register within 22.2 um) and 24 in the top (1.64%, 22.3 um).
Decap placed ahead of routing: 1,103.7 um2 in 5,010 cells in the
partition and 9,076.8 um2 in 35,961 cells in the top.

4. Views and fault cases
========================

``make views`` (14:54 to 15:03 UTC, commit 7901ceb) passed and wrote the
manifest ``2026-12-26-release-1.3-manifest.rst``. The manifest says that
the working tree had uncommitted changes: the only one was
``runs/signoff.csv``, which the sign-off runs' ``--record`` had written.
The mean clock arrival at the top's registers at SS is 378.5 ps on ``clk``
(381.7 ps in release 1.2).

Each of the 13 cases of ``make -k -C checks faults`` (15:03 to 15:16 UTC,
commit 7901ceb) made its check fail on its bad input, as it must. The
floorplan check's fault cases (``make -C flow check-floorplan-faults``) are
part of ``make test`` and were not run in the clone.

5. DRC across the die
=====================

The ASAP7 deck of the sign-off command checks a die of more than 36
windows of 10 um on 36 of them or a fifth, whichever is more, and
``--seed N`` draws others. Each seed was run as ``signoff run
signoff/LEVEL.toml -j 3 --only drc --seed N --out FOLDER`` beside the
sign-off run (seed 0), and ``flow/drc_coverage.py`` (the script of ``make
-C flow drc-coverage``, called with the same arguments) found the window of
each ``window<K>.gds`` and wrote the reports below. A partition seed took 6
to 7 minutes, a top seed 37 to 44 minutes, three to five of them side by
side. The top's seeds 5 to 8 and 10 were started after seeds 1 to 4 and 9,
as cores came free; none was stopped.

=========================  ============  =======================  ==================  ===================================
build, level               seeds         windows drawn            signal wire in      report
                                                                  windows drawn
=========================  ============  =======================  ==================  ===================================
release 1.2, partition     0-10          62 of 77 (80.5%)         95.3%               2026-12-26-release-1.2-drc-uop_queue
release 1.2, top           0-4, 7-12     633 of 920 (68.8%)       92.9%               2026-12-26-release-1.2-drc-uop_merge
release 1.3, partition     0-16          63 of 77 (81.8%)         95.7%               2026-12-26-release-1.3-drc-uop_queue
release 1.3, top           0-10          629 of 920 (68.4%)       93.9%               2026-12-26-release-1.3-drc-uop_merge
=========================  ============  =======================  ==================  ===================================

No run found a marker of a judged rule; each run's markers all lie in the
14 (partition) or 17 (top) rules that stock blocks break too.

In the partition, 14 windows were never drawn (5,480 um of signal wire),
among them the same three logic windows below the bank row as in releases
1.1 and 1.2 (6,3, 5,3 and 9,2, with 3,302 um). Over the 45 draws of the
three builds, whose partition has the same floorplan, the deck never drew
them, although they are among the windows with the most signal wire, so
the sampled runs give those windows no DRC result. In the top, 291 windows
were never drawn, 23 of them with wire of the top (29,174 um, 6.1% of
it), all in the spine or at its edge but one (25,0, 63 um, over partition
6 at the die's edge). The spine windows 6,8 and 41,8 were never drawn in
releases 1.1 and 1.2 either.

The project's stand-in (``checks/drc_windows.py``, ``make -C checks
drc-windows``, commit 286dfc8, after the release) then ran the flow's
KLayout deck on each never-drawn window with signal wire, on a clip cut
as sign-off cuts its windows, and judged the markers inside the window
against the rules in which the passing seeds have markers:

=========  =======  =======  ==============  ======  ====================================================
level      windows  markers  rules           judged  report
=========  =======  =======  ==============  ======  ====================================================
partition  14       2,567    8, all stock    0       2026-12-26-release-1.3-drc-windows-uop_queue
top        23       30,767   15, all stock   0       2026-12-26-release-1.3-drc-windows-uop_merge
=========  =======  =======  ==============  ======  ====================================================

The top's 268 never-drawn windows without wire of the top lie over
partitions, whose own windows are the partition's, or hold only cells,
fill and the power grid; they were not run. The stand-in's fault case
(``make -C checks fault-drc-windows``) made it fail on a 10 nm M3 bar in a
never-drawn window of this build's partition (``FAULT drc_windows: window
4,5 M3.W.1``, with seed 0's coverage). The stand-in is not sign-off: it
uses the flow's copy of the deck, and its stock rules are only those that
the seeds of this build happen to show.
