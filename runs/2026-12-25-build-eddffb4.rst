.. ============================================================================
.. 2026-12-25-build-eddffb4.rst -- build of commit eddffb4
.. ============================================================================

==============================================================
Run record: build of commit eddffb4
==============================================================

This record gives the build of commit eddffb4, the first with the
H-tree's non-default rule at the layers' own width (commit d4a7a54), the
non-leaf clock nets' global routing range at M6 and M7 (commit 8ad3ab4,
run 2026-12-25-clock-layers) and the top ECO's recovery from DRT-1231
(commits 8ad3ab4 and eddffb4). Both levels end in SIGNOFF PASS, flat
timing is met in both modes at SS and FF, and every own check passes.

.. image:: 2026-12-25-build-eddffb4.png

The picture shows the routed unit of this build (``make -C flow
uop_merge-picture``): banks dark grey, the partitions' cells blue, the
spine's cells orange.

1. Build
========

The build ran in a clone of commit 8ad3ab4 whose ``build/`` was a copy of
the build folder of commit 3e0b407 (run 2026-12-25-build-3e0b407). The
flow compares file contents (``flow/restamp.py``), so the partition, whose
flow inputs are the same in both commits, kept its database of that build
(written 07:25 UTC from commit 206f230, built from committed files in an
empty folder); the top restarted at the clock tree, since
``flow/uop_merge/clock_tree.tcl`` had changed. Steps, in UTC:

- 13:23, commit 8ad3ab4: ``make signoff SIGNOFF_ARGS=--record``. The top
  was built again from the clock tree to GDS. Its ECO stopped ahead of
  detailed routing: ``tee`` read the router's ``-output_drc`` as an option
  of its own (STA-0562). Commit eddffb4 calls the router through a proc.
- 14:17, commit eddffb4: the same command. The top's ECO ran (section 2).
  ``signoff run signoff/uop_queue.toml --record``: SIGNOFF PASS.
  ``signoff run signoff/uop_merge.toml --record``: SIGNOFF FAIL, 27 passed,
  failed drc, on one item only::

      fail pending/*: nothing fails under the pending row uop_merge:drc:
      remove the row

  The deck's own rules passed (3 of the 4 items). ``make views`` then
  passed (15:34).
- 15:37, commit 6d433c6 (the pending list without its two rows, and no
  other change): a top sign-off was started and stopped after about two
  seconds, since a run empties its folder (``build/signoff/uop_merge``),
  which the own checks and the fault cases then running read. Those runs of
  the checks and the fault cases were stopped too and are not counted here.
- 15:38, commit 6d433c6: ``signoff run signoff/uop_merge.toml -j 8
  --record``, then ``make -j4 -k -C checks all THREADS=2``, then ``make -k
  -C checks faults THREADS=4``; beside the fault cases, ``signoff run
  signoff/uop_queue.toml -j 8`` with a folder of its own, so that the
  partition too has a sign-off run at this commit.

2. Top ECO
==========

The routed top came to the ECO at +15.6 ps setup and +3.9 ps hold (the
ECO's own figures at SS and FF), with no slew miss and no clock pin over
60 ps. The ECO resized one cell for setup and added two hold buffers
(``table_store`` scan inputs), then routed their six nets again. Detailed
routing stopped on its first try with::

    [ERROR DRT-1231] Pin g_grant\[1\].grant.hd_seq\[5\]$_DFF_P_/D does not
    have access point

the same pin as in the build of commit 8ad7de7, on a net (net7588) that
the ECO had not touched; none of the three changed cells stands within
2 um of that register. The recovery destroyed the wires of net7588 and
routed again; the second try completed. The ECO ended at +21.0 ps setup
and +7.5 ps hold, with no slew miss and no clock pin over 60 ps.

3. Results
==========

``signoff run signoff/uop_queue.toml`` (14:17 run, commit eddffb4):
SIGNOFF PASS, 27 passed (setup +35.2 ps SS, hold +4.7 ps FF, as in release
1.0, from the same partition database).

``signoff run signoff/uop_merge.toml`` (15:38 run, commit 6d433c6):
SIGNOFF PASS, 28 passed. Setup +21.0 ps at SS (func), hold +7.5 ps at FF,
clock skew of the top's own registers 42.5 ps (56.8 ps in the build of
3e0b407), cell area 2,044.6 um2, power 407.8 mW, IR drop 1.82%. The DRC
deck ran on 184 of the die's 920 windows, as in the build of 3e0b407, and
found no marker of a judged rule; whether the window of that build's two
M6.W.3 markers (57.00, 98.64) was among the 184 is not known.

The project's own checks (``make -j4 -k -C checks all``, 15:57 to 16:04,
19 results, all PASS):

====================================  ===============================  ========================
check                                 figure                           result
====================================  ===============================  ========================
flat timing, func SS                  setup +20.2, hold +14.4 ps       met
flat timing, func FF                  setup +292.4, hold +4.7 ps       met
flat timing, shift SS / FF            setup +4,236.9 / +4,471.3 ps,    met
                                      hold +14.4 / +4.7 ps
flat against views, 8 classes         every class within 10 ps at SS   pass
                                      and FF (worst -8.0 ps, rows
                                      hold at SS)
slew at the partition pins, flat      worst 227.4 ps (grant)           pass (320 ps)
tap spread, SS / FF                   2.6 / 2.1 ps                     pass (15 ps)
insertion, SS / FF                    444.8 / 281.7 ps                 pass (595 ps)
skew across both levels, SS / FF      63.4 / 48.7 ps                   pass (100 ps)
hold buffers, both levels             6.21% of cell area               pass (10%)
SLVT, both levels                     11.12% of cells                  pass (32%)
summed IR drop, VDD / VSS             2.18% / 2.47%                    pass (3%)
queue read to rename port             4 cycles                         pass (4)
four-state run after reset            no unknown control output        pass
hold at FF across partition pins      every class met                  pass
partition wells stand-in              the top's wells check passes     pass
====================================  ===============================  ========================

Flat hold at FF stays at +4.7 ps, inside the partition, a thin margin.
Flat hold at SS fell from +25.7 to +14.4 ps, still met; its worst path now
runs inside partition 0, between two registers of its read stage
(``read_stage.slots[0].stored_uop[9]`` to ``slots[1].stored_uop[51]``).
Why it moved was not traced. Setup at SS rose from +19.1 to +20.2 ps. The
taps came 5 to 8 ps earlier west of the centre and 19 to 23 ps earlier east
of it than in the build of 3e0b407.

3.1 Tap spread
--------------

At SS the taps came at 228.9 to 231.5 ps (partitions 3 and 7 earliest),
at FF 2.1 ps apart. In the build of 3e0b407 the taps of partitions 2, 3, 6
and 7 had come at 250.6 to 252.2 ps and the others at 236.1 to 236.7 ps.
The centre net's global route guides lie on M6 (237 um) with pin stacks
below, as in the trial of run 2026-12-25-clock-layers. The per-copy
arrivals are in ``2026-12-25-build-eddffb4-tap-hold.rst`` (written by
``make -C checks tap-hold-table``).

4. Views and fault cases
========================

``make views`` passed (15:34 UTC) and wrote the manifest
``2026-12-25-build-eddffb4-manifest.rst``. The manifest says that the
working tree had uncommitted changes: the only one was ``runs/signoff.csv``,
which the sign-off runs' ``--record`` had written.

5. Fault cases and the partition at commit 6d433c6
===================================================

Each of the 13 cases of ``make -k -C checks faults`` (16:04 to 16:17 UTC,
commit 6d433c6) made its check fail on its bad input, as it must.

``signoff run signoff/uop_queue.toml -j 8`` with its own folder (15:57 to
16:11 UTC, commit 6d433c6, same partition database): SIGNOFF PASS, 28
passed. The figures in ``runs/signoff.csv`` are those of the 14:17 run of
the partition and the 15:38 run of the top, both with ``--record``.

The build's clone has no locked limits beside it, so its sign-off runs
report the lock item as not applicable. ``signoff run <level>.toml --only
lock`` in the project's own checkout, beside the locked limits, passed at
both levels at commit 9e17672 (2 of 2 items each; a partial run, which
signs nothing off).
