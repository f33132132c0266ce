.. ============================================================================
.. 2026-12-26-release-1.2.rst -- release 1.2 build of one commit
.. ============================================================================

==============================================================
Run record: release 1.2 build from a clean checkout
==============================================================

This record gives the release 1.2 build: both levels rebuilt from a fresh
clone with an empty ``build/``, the first with the partition's last clock
stages balanced (small clock gates as RVT ``ICGx1``, ``BUFx16f`` leaves
under the bank buffers) and with a slew repair in the partition's ECO.
Both levels end in SIGNOFF PASS at commit 82b6801 and every own check
passes. The skew across both levels at SS is 55.8 ps (77.6 ps in release
1.1), within the 70 ps that release 1.1 aimed to keep; the partition's own
hold at FF came out at +3.0 ps (+7.7 ps in release 1.1, section 3), while
flat hold at FF is +7.6 ps.

.. image:: 2026-12-26-release-1.2.png

The picture shows the routed unit of this build (``flow/unit_image.py``,
the script of ``make -C flow uop_merge-picture``, with that target's
arguments on the clone's databases): banks dark grey, the partitions' cells blue, the
spine's cells orange, and the spare clusters as red squares, 14 in each
partition copy and 21 in the top.

1. Build
========

The clone's ``build/`` was a link to an empty folder. The build was run as
``make signoff SIGNOFF_ARGS=--record``, then ``make views`` and ``make -k
-C checks faults THREADS=4``. One sign-off item stopped it on its way; the
fix was made on main and pulled into the clone, and the build was started
again in the same folder. The flow compares file contents
(``flow/restamp.py``), so the restart redid only the stages whose inputs
had changed. Steps, in UTC:

=====  =======  ==========================================================
time   commit   step
=====  =======  ==========================================================
01:04  8fbf605  ``make signoff SIGNOFF_ARGS=--record`` from the empty
                folder. The partition was built to GDS and its views, and
                its sign-off failed one item (01:49): ``slew/func/SS``
                (and the same in shift), 14 pins over 320 ps, worst
                ``place2633/A`` at 338.5 ps. The top's flow went on
                beside it and was stopped at its scan check (02:53),
                since the partition had to change.
02:54  82b6801  The same command again, with the partition's ECO
                repairing slew by driver size (section 3). The partition's
                ECO, views and checks ran again, its sign-off passed
                (03:07), and the top was built again from synthesis, since
                the partition's views had changed. The top's ECO
                (section 3), tap, scan and spare checks passed (04:10);
                its sign-off passed (04:29), and every own check passed
                (04:35).
04:35  82b6801  ``make views``: passed (04:43).
04:43  82b6801  ``make -k -C checks faults THREADS=4``: all 13 cases as
                they must be (04:57, section 5).
=====  =======  ==========================================================


Between 8fbf605 and 82b6801 only ``flow/uop_queue/eco.tcl``,
``flow/Makefile`` (the ECO's slew margin) and the clock-sinks report of the
own checks (``checks/clock_sinks.tcl`` and its target in
``checks/Makefile``, not part of ``make -C checks all``) changed. The partition's database up to its ECO is
the one built at 8fbf605; the partition's ECO and everything after it,
and the whole top, were made at 82b6801.

2. Skew across both levels
==========================

Release 1.1 met the specification's 100 ps of skew across both levels at
SS but not the 70 ps that it aimed to keep (77.6 ps). The clock-sinks
report (``make -C checks clock-sinks-SS``, commit 71f278a) on the sign-off
netlists and parasitics of release 1.1 splits that skew at each sink into
the tree's arrival at the sink's last stage (its clock gate, level buffer
or bank buffer) and that stage's own delay::

      sinks                               15013
      arrival at the sinks                372.5 to 450.1 ps
      arrival at the last stages' inputs  335.2 to 398.4 ps, 1744 stages
      last stage, input to sink            21.7 to 63.2 ps
      latest last stages (latest sink, cell, input arrival, sinks):
         450.1 ps  BUFx12f_ASAP7_75t_L  in  398.4 ps    1  g_part[0].u_queue/bank_clock_buffer_52872
         448.2 ps  ICGx4_ASAP7_75t_L    in  398.2 ps   16  g_part[0].u_queue/write_stage.lane0_gate.gate_group3
      earliest last stages (earliest sink, cell, input arrival, sinks):
         372.5 ps  ICGx2_ASAP7_75t_L    in  350.7 ps    3  g_part[7].u_queue/tag_store.entries[26].last_gate.gate
      slowest leaf buffers (delay, cell, input and output arrival):
          53.1 ps  BUFx8_ASAP7_75t_L     339.4 ->  392.5 ps  g_part[0].u_queue/clkbuf_leaf_33_clk

Both ends lie inside the partition, and both come from its last stages:

- The earliest sinks are the three length flip-flops of a tag-store entry,
  behind an LVT ``ICGx2``, which took 22 ps into them against 45 to 48 ps
  for an ``ICGx4`` into the ten sequence flip-flops of the same entry.
- The latest are the banks and write-stage gates on the three leaves next
  to the bank row. The banks' clock pins are hung on the nearest leaf after
  the tree is built, through a ``BUFx12f`` each, so the builder sized those
  leaves (``BUFx8``) without that load: leaf 33 took 53.1 ps and leaf 32
  51.1 ps, against 38 to 45 ps for the other leaves of partition 0, and leaf
  33 drives three bank buffers and four write-stage gates.

Commit 8fbf605 keeps the small gates as RVT ``ICGx1`` and makes each leaf
buffer that drives a bank buffer a ``BUFx16f`` (three per partition). On the
partition's placement at the clock tree stage (placement parasitics, SS) the
spread of its sinks fell from 81.0 to 59.1 ps, and on its routed database
with the flow's own extraction from 67.9 ps (release 1.1) to 45.5 ps; the
partition's own clock report reads 44.1 ps of skew at SS (64.1 ps in
release 1.1).

Across both levels, the own clock check of this build reads 55.8 ps of skew
at SS (77.6 ps in release 1.1) and 52.2 ps at FF (57.4 ps), with the tap
spread at 6.2 and 5.3 ps. The clock-sinks report of this build (commit
70bf239, same files) gives::

      arrival at the last stages' inputs  341.1 to 396.6 ps, 1742 stages
      last stage, input to sink            27.0 to 66.0 ps
      latest last stages (latest sink, cell, input arrival, sinks):
         441.6 ps  BUFx12f_ASAP7_75t_L  in  392.8 ps    1  g_part[4].u_queue/bank_clock_buffer_52872
         440.1 ps  ICGx4_ASAP7_75t_L    in  392.6 ps   16  g_part[4].u_queue/write_stage.lane0_gate.gate_group3
      earliest last stages (earliest sink, cell, input arrival, sinks):
         385.7 ps  BUFx8_ASAP7_75t_L    in  357.0 ps    2  clkbuf_1_0__f_clock_local_column_0_out
         386.9 ps  ICGx1_ASAP7_75t_R    in  355.3 ps    3  g_part[3].u_queue/tag_store.entries[26].last_gate.gate
      slowest leaf buffers (delay, cell, input and output arrival):
          47.1 ps  BUFx8_ASAP7_75t_L     332.7 ->  379.8 ps  g_part[4].u_queue/clkbuf_leaf_39_clk

The small gates' flip-flops now come 14 ps later, and the banks and
write-stage gates beside the bank row 8 to 9 ps earlier. The earliest sink
of the unit is now a spine register (``resets.core_sync.sync_out``, 385.7
ps), and the latest is still a bank's read clock pin (partition 4, 441.6
ps). The leaves 32 and 33 no longer lead the slowest leaf buffers.

3. ECOs
=======

The partition's first sign-off at 8fbf605 failed on slew at SS: 14 pins up
to 338.5 ps against 320 ps, the outputs of three write-stage scan flops
(``SDFHx1``, whose QN drives four bank write-data gates and the next scan
input across the bank row) and their loads, and a placement buffer's
input. The flow's own repair had judged them on placement estimates, and
the partition's ECO repaired no slew. On a copy of the same partition
database (the build folder of the project's checkout, whose partition flow
up to the ECO gave the same figures), the ECO was tried with a slew repair
at a margin of 10% (22 pins over 288 ps) in these forms:

===============================================  ==========================================
slew repair                                      outcome (ECO's own figures)
===============================================  ==========================================
resizer's repair_design ahead of the timing      4 buffers on 4 nets, no slew miss; hold
repair, one global-routing session               repaired to +8.0 ps in the session, -2.4 ps
                                                 after extraction (bank 0's write-data pin
                                                 18, from ``lane1_uop[18]``)
the same, with the extracted parasitics read     -2.4 ps after extraction, as before
again after the slew repair
repair_design after the timing repair            RSZ-0074 on five nets in turn (``net2384``
                                                 with 29 pins, then nets of 2 and 3 pins);
                                                 stopped after five tries, each net held
repair_design after the timing repair, in a      the same five RSZ-0074 stops
second global-routing session
each driver of a pin over 288 ps one size up     4 drivers (three ``SDFHx1`` to ``SDFHx2``,
in its cell family, ahead of the timing repair   a ``BUFx2`` to ``BUFx3``), no pin over;
                                                 17 hold buffers; +34.2 ps setup, +8.0 ps
                                                 hold; sign-off's electrical check passed
===============================================  ==========================================

Commit 82b6801 takes the last form. In the release build the partition's
ECO came to its routed database at +34.2 ps setup and +3.0 ps hold with 10
slew misses at 320 ps, upsized the same four drivers, added 17 hold
buffers, routed their nets on the first try and ended at +34.2 ps setup
and +8.0 ps hold with no slew miss. Sign-off then read the partition's
hold at FF as +3.0 ps (a decode input into a write-stage register of the
late leaf 33, against the port budget). The ECO had read its constraints
before the extracted parasitics, so it counted the port budgets from
another reference register than sign-off; the top's ECO has read them in
the other order since commit 3f78344. Commit 70bf239, after this
build, reads the parasitics first: on the partition of this build the ECO
then ended at +45.8 ps setup and +8.0 ps hold (65 hold buffers), and
sign-off's slack check read +46.3 ps and +8.0 ps. That change is not in
release 1.2.

The top's ECO came to the routed top at -6.6 ps setup and +2.7 ps hold
(the ECO's own figures at SS and FF), with no slew miss and no clock pin
over 60 ps, and removed 491,329 filler cells, keeping the decap. Its setup
repair stopped on its first try with RSZ-0074 on net ``_00010_`` (the
output of ``take_loop.entry_out[5]``, 5 pins: "found route to 1 pins,
expected 5"); with that net held the second try passed, and hold repair
passed on its first. The ECO resized or added 5 cells, routed their 10
nets on the first try (no DRT-1231 in this build) and ended at +17.9 ps
setup and +8.1 ps hold. In the stopped first run at 8fbf605, on the
partition's views before its ECO changed, the top had come to its ECO at
+22.6 ps setup and +5.5 ps hold and met no RSZ-0074.

4. Results
==========

``signoff run signoff/uop_queue.toml --record`` (commit 82b6801): SIGNOFF
PASS, 27 passed. ``signoff run signoff/uop_merge.toml --record``: SIGNOFF
PASS, 28 passed. The lock item is not applicable in the clone, which holds
no locked limits; ``signoff run --only lock`` on both levels beside them
passed (at commit 70bf239, whose limits are those of 82b6801).
The figures are compared with release 1.1 below.

===================================  ==================  ==================
figure                               release 1.1         release 1.2
===================================  ==================  ==================
partition setup SS / hold FF         +28.0 / +7.7 ps     +46.2 / +3.0 ps
top setup SS / hold FF               +21.0 / +8.3 ps     +17.1 / +8.1 ps
partition / top cell area            1,816.9 / 2,078.6   1,806.6 / 2,080.4
                                     um2                 um2
partition utilization                54.60%              54.45%
power, partition / unit (TT)         49.55 / 407.8 mW    49.51 / 407.5 mW
IR drop, partition / top             0.66% / 1.82%       0.66% / 1.82%
mutants, partition / top             29 of 30 / 30 of    29 of 30 / 30 of
                                     30                  30
DRC, judged markers (seed 0)         0 / 0               0 / 0
===================================  ==================  ==================

The project's own checks (``make -j4 -k -C checks all`` after the two
sign-off runs, ending at 04:35, commit 82b6801, all PASS):

====================================  ===============================  ========================
check                                 figure                           result
====================================  ===============================  ========================
flat timing, func SS                  setup +17.1, hold +27.9 ps       met
flat timing, func FF                  setup +282.0, hold +7.6 ps       met
flat timing, shift SS / FF            setup +4,219.9 / +4,458.7 ps,    met
                                      hold +27.9 / +7.6 ps
flat against views, 8 classes         every class within 10 ps at SS   pass
                                      and FF (worst -9.5 ps, block
                                      push hold at SS)
slew at the partition pins, flat      worst 247.4 ps (enable and       pass (320 ps)
                                      status)
tap spread, SS / FF                   6.2 / 5.3 ps                     pass (15 ps)
insertion, SS / FF                    441.6 / 284.4 ps                 pass (595 ps)
skew across both levels, SS / FF      55.8 / 52.2 ps                   pass (100 ps)
hold buffers, both levels             5.73% of cell area               pass (10%)
SLVT, both levels                     11.05% of cells                  pass (32%)
summed IR drop, VDD / VSS             2.18% / 2.47%                    pass (3%)
queue read to rename port             4 cycles                         pass (4)
four-state run after reset            no unknown control output        pass
hold at FF across partition pins      every class met                  pass
partition wells stand-in              the top's wells check passes     pass
====================================  ===============================  ========================

Flat hold at FF is +7.6 ps (+7.7 ps in release 1.1), above the +4 ps aimed
at. The partition alone reads +3.0 ps at FF on a path that flat timing does
not have: a decode input, timed against the port budget, into a
write-stage register of leaf 33 (section 3). The worst agreement between
flat timing and the views fell from -6.5 to -9.5 ps (block push, hold at
SS), within the 10 ps allowed but close to it; why it moved was not
traced. The per-copy tap arrivals and inter-partition hold are in
``2026-12-26-release-1.2-tap-hold.rst``.

5. Views and fault cases
========================

``make views`` (04:35 to 04:43 UTC, commit 82b6801) passed and wrote the
manifest ``2026-12-26-release-1.2-manifest.rst``. The manifest says that
the working tree had uncommitted changes: the only one was
``runs/signoff.csv``, which the sign-off runs' ``--record`` had written.

Each of the 13 cases of ``make -k -C checks faults`` (04:43 to 04:57 UTC,
commit 82b6801) made its check fail on its bad input, as it must. The
floorplan check's fault cases (``make -C flow check-floorplan-faults``) are
part of ``make test`` and were not run in the clone.

6. DRC across the die
=====================

The ASAP7 deck of the sign-off command checks a die of more than 36
windows of 10 um on 36 of them or a fifth, whichever is more, and
``--seed N`` draws others, favouring the windows that hold more of the
level's own signal wire (run record 2026-12-25-release-1.1, section 6).
Each seed was run as ``signoff run signoff/LEVEL.toml -j 3 --only drc
--seed N --out FOLDER`` beside the sign-off run (seed 0), two or three side
by side, and ``flow/drc_coverage.py`` (the script of ``make -C flow
drc-coverage``, called with the same arguments) found the window of each
``window<K>.gds`` and wrote the reports below. A partition seed took 5 to
7 minutes, a top seed 38 to 42 minutes.

=========================  ============  =======================  ==================  ===================================
build, level               seeds         windows drawn            signal wire in      report
                                                                  windows drawn
=========================  ============  =======================  ==================  ===================================
release 1.1, partition     0-16          63 of 77 (81.8%)         95.8%               2026-12-25-release-1.1-drc-uop_queue
release 1.1, top           0-14          721 of 920 (78.4%)       96.4%               2026-12-25-release-1.1-drc-uop_merge
release 1.2, partition     0-10          62 of 77 (80.5%)         95.3%               2026-12-26-release-1.2-drc-uop_queue
release 1.2, top           0-4, 7-12     633 of 920 (68.8%)       92.9%               2026-12-26-release-1.2-drc-uop_merge
=========================  ============  =======================  ==================  ===================================

No run found a marker of a judged rule; each run's markers all lie in the
14 (partition) or 17 (top) rules that stock blocks break too.

The top's seeds 5, 6, 13 and 14 were stopped unfinished and do not count
here. With eleven draws against the fifteen of release 1.1, the top's
record is thinner: 287 windows were never drawn, 25 of them with wire of
the top (33,986 um, 7.1% of it), 24 in the spine or at its edge over a
partition's pin row and one (25,0, 60 um) over partition 6 at the die's
edge. The most is in windows 37,10 (2,454 um), 6,8 (2,391 um) and 18,9
(2,143 um); the spine windows 6,8, 41,8 and 13,11 were not drawn in
release 1.1 either. In the partition, 15 windows were never drawn
(6,010 um of wire), among them the same three logic windows below the bank
row as in release 1.1's 17 draws (6,3, 5,3 and 9,2, with 3,302 um), which
suggests that the deck's draw reaches them seldom, if at all. Those windows
have no DRC result in this release.
