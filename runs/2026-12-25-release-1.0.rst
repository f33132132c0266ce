.. ============================================================================
.. 2026-12-25-release-1.0.rst -- release 1.0 build of one commit
.. ============================================================================

==============================================================
Run record: release 1.0 build from a clean checkout
==============================================================

This record gives the release 1.0 build: both levels rebuilt from a fresh
clone of commit 3820fb0 with an empty ``build/``, by one ``make signoff``
and then ``make views``, with the partition views of run
2026-12-25-partition-views. It replaces the build of run
2026-12-24-release-1.0, which spanned three commits.

.. image:: 2026-12-25-release-1.0.png

The picture shows the routed unit of this build
(``make -C flow uop_merge-picture``): banks dark grey, the partitions' cells
blue, the spine's cells orange, and the 10 um channels white between the
partition outlines.

1. Build
========

The clone's ``build/`` was a link to an empty folder. The commands, run in
order::

    make signoff SIGNOFF_ARGS=--record
    make views
    make -k -C checks faults THREADS=4

``--record`` writes the main figures of both sign-off runs to
``runs/signoff.csv``, which this record's commit carries, and leaves the
record check out (its figures moved with the new views and ECO margin).
Times (UTC, 2026-12-25): started 03:19:44; ``make signoff`` ended 05:35:32
(partition, top and both sign-off runs, then the own checks); ``make
views`` ended 05:42:27; the fault cases ended 05:52:50. The machine's other
work in that time was one CI run and a second copy of the top's ECO and
sign-off, on the
routed top of the stopped build below, whose netlist and DEF came out
identical to this build's.

An earlier clean build of commit ac3746b stopped in the top's ECO: OpenROAD
crashed (signal 11 in ``Resizer::stitchTrees``, from the buffer removal
move of ``repair_timing``) on its first endpoint, with the routed top at
-9.5 ps against the ECO's 20 ps margin. Commit 3820fb0 leaves buffer
removal out of the top's ECO and changes nothing else. The same ECO, run on
that build's routed top, added or resized 4 cells and ended at +19.9 ps of
setup and +5.7 ps of hold.

2. Results
==========

Both levels end in SIGNOFF PASS::

    SIGNOFF PASS uop_queue: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS uop_merge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Timing is at SS with 5% OCV unless stated, and the top's is through the
partition's views.

======================================  ================  ================
figure                                  uop_queue         uop_merge
======================================  ================  ================
worst setup slack, func SS              +35.2 ps          +20.9 ps
worst hold slack, FF                    +4.7 ps           +5.7 ps
worst setup slack, shift SS             +7,343 ps         +4,235 ps
clock skew, own registers               53.9 ps           110.4 ps
clock slew at TT, worst clock pin       48.0 ps           36.3 ps
cell area                               1,796.5 um2       2,053.8 um2
placed cells                            14,003            17,334
utilization                             54.30%            67.20%
wire length                             127,406 um        478,780 um
power, workload                         49.6 mW           407.8 mW
static IR drop, VDD / VSS               0.54% / 0.66%     1.64% / 1.81%
======================================  ================  ================

The partition's final database is identical to that of run
2026-12-24-release-1.0, its layout having no input changed since.

The project's own checks (``make -k -C checks all``, run by ``make
signoff``):

====================================  ===============================  ========================
check                                 figure                           result
====================================  ===============================  ========================
flat timing, func SS                  setup +21.5, hold +17.9 ps       slack met
flat timing, func FF                  setup +287.5, hold +4.7 ps       slack met
flat timing, shift SS / FF            setup +4,234.9 / +4,472.1 ps,    slack met
                                      hold +17.9 / +4.7 ps
flat against views, 8 classes         within 10 ps but SS hold of      fail
                                      rows (-24.5) and push (-19.7)
slew at the partition pins, flat      worst 234.2 ps (grant), 0 over   pass (320 ps)
tap spread, SS / FF                   2.1 / 1.0 ps                     pass (15 ps)
insertion, SS / FF                    466.8 / 289.6 ps                 pass (595 ps)
skew across both levels, SS / FF      94.7 / 65.2 ps                   pass (100 ps)
hold buffers, both levels             6.22% of cell area               pass (10%)
SLVT, both levels                     11.11% of cells                  pass (32%)
partition utilization                 54.30%                           reported (56%)
channels between partitions           10.00 um                         pass (10 um)
summed IR drop, VDD / VSS             2.18% / 2.47%                    pass (3%)
queue read to rename port             4 cycles                         pass (4)
four-state run after reset            no unknown control output        pass
hold at FF across partition pins      every class met, no path         pass
                                      between partitions
partition wells stand-in              the top's wells check passes     pass
====================================  ===============================  ========================

``make signoff`` ended with status 2, since two own checks failed. Flat
timing fails on the SS hold agreement of section 2.1, as expected. The
boundary table failed on a missing input: ``make -j4`` ran it before the
clock tree check had written the tap arrivals that it reads (``no tap
arrivals at SS``). Commit 3e23747 makes it wait for them; in this build it
was run again alone (``make -C checks boundary-table``) after the others
and passed, hold met on every boundary path at FF. Every other check
passes.

Each of the 12 cases of ``make -k -C checks faults`` made its check fail
on its bad input, as it must; the flat timing cases fail on the item that
they plant (the setup violations of a 600 ps period, and the grant
agreement with a slow view whose setup arcs are 40 ps short).

The tap arrivals and the worst hold slack at FF of every class and copy are
in ``2026-12-25-release-1.0-tap-hold.rst``, written by
``make -C checks tap-hold-table``. The hand-off views' manifest is
``2026-12-25-release-1.0-manifest.rst``, written by ``make views``.

2.1 Flat against the views
--------------------------

Diff is flat minus views (ps); port paths are compared from the views'
reference register (section 2 of run 2026-12-25-partition-views).

======================  ==========  ==========  ==========  ==========
class                   setup SS    hold SS     setup FF    hold FF
======================  ==========  ==========  ==========  ==========
decode in, credit out   -1.8        +0.9        -0.7        -1.1
grant                   -0.9        +0.5        -0.4        -0.5
head sequence           -1.5        -0.6        -1.0        +0.2
rows                    -1.5        -24.5       -8.8        -3.8
block push              -1.3        -19.7       -7.2        -1.0
reset                   -2.0        -1.5        -0.9        -1.0
enable and status       +0.1        -1.1        -7.4        -0.4
scan in and out         +0.3        +1.4        -6.5        +0.2
======================  ==========  ==========  ==========  ==========

The shift mode gives the same differences. The two misses are the SS hold of
the partition's outputs through the slow view, whose clock-to-output tables
hold the latest arrivals; the fast view, which binds hold, agrees within
3.8 ps. Flat, those classes hold +91.2 ps (rows) and +68.4 ps (push) at SS.

2.2 ECO margin
--------------

The top's ECO repaired to 20 ps through the views and ended at +19.9 ps;
sign-off read +20.9 ps and flat timing +21.5 ps at func SS, so the margin
of 20 ps, set from the measured agreement of the views, left the flat
design with the slack that it aimed at. Release 1.0 of run
2026-12-24-release-1.0 needed 50 ps for +16.7 ps flat.

3. Weaknesses seen in this build
================================

- Skew across both levels at SS is 94.7 ps against 100 ps (80.4 ps in run
  2026-12-24-release-1.0), and the top's own registers spread over
  110.4 ps (76.0 ps before). The partition views' clock tree arcs now
  include the clock pin's transition (+10 ps at SS), and the top's local
  trees are delayed by that much more to meet the partitions' registers.
  Whether that is the cause is not established.
- Hold at FF is +4.7 ps flat, inside the partition, as before.
- The SS hold of the partition's outputs through the slow view, above.
