.. ============================================================================
.. 2026-12-24-release-1.0.rst -- closure and release build of both levels
.. ============================================================================

==============================================================
Run record: closure and release 1.0 build of both levels
==============================================================

This record follows the fifth top pass (run 2026-12-24-uop_merge-full-pass).
It covers the changes made against that pass's misses, class by class, and
the build of both levels from a fresh clone with an empty ``build/``, its
sign-off, the project's own checks and the hand-off views.

.. image:: 2026-12-24-release-1.0.png

The picture shows the routed unit of this build
(``make -C flow uop_merge-picture``): banks dark grey, the partitions' cells
blue, the spine's cells orange, and the 10 um channels white between the
partition outlines.

1. Build
========

The build ran in a fresh clone of the repository, with ``build/`` a link to
an empty folder. It was started at commit 5d8b299 with ``make signoff``
(20:38). The partition was rebuilt to its views. The top's clock tree stage
then read -43.6 ps of setup at ``scan_out[7]`` (section 2.1), so the top was
stopped at global routing (21:31), the fix was committed (3e67d17) and the
clone brought to it. The run went on at 21:32 with the commands that
``make signoff`` runs after the partition's views::

    make -j2 top-signoff -o queue-level CORES=8
    make -j1 -k -C checks all

The partition's flow inputs are the same at both commits, so no partition
stage was rebuilt, and its sign-off ran again beside the top's flow. The
top was rebuilt from synthesis at 3e67d17. The build is therefore not a
single ``make signoff`` of one commit: the partition's databases come from
the part run at 5d8b299, which is identical at 3e67d17 in every file that
the partition's flow reads.

2. Changes by class
===================

Each class below gives the fifth pass's miss, its cause and the change made.
The figures after the change are those of this build (section 3).

2.1 Flat setup and the partition pins
-------------------------------------

The fifth pass missed flat setup at func SS on ``scan_in[3]`` and
``scan_in[7]`` (-42.7 and -2.7 ps), and its views read the grant paths
37 ps better than flat timing. The partition's first cell stood 5 to 48 um
from 262 of its pins, so its Liberty view described neither the wire behind
the pin nor its slew.

- Every data pin of the partition now has one buffer at the pin
  (``flow/uop_queue/port_buffers.tcl``, BUFx2 on inputs and BUFx4 on
  outputs), its port net held with dont_touch, and the buffers are held FIRM
  after detailed placement. Without that hold the clock tree stage moved 46
  decode input buffers 5 to 13 um away. The partition's views stage fails
  when a pin's first cell is over 5 um away
  (``flow/uop_queue/check_ports.tcl``); this build's worst is 3.8 um over
  836 pins.
- The partition's scan output arc grew by 80 ps with its buffer at the pin
  (421 against 341 ps at SS), since the chain's last flop (SDFHx1) now
  drives the wire to the pin. With the scan ports of the whole unit on the
  west edge, the top's clock tree stage then read -43.6 ps at
  ``scan_out[7]``, 400 um from partition 7. The scan ports of partitions 2,
  3, 6 and 7 were moved to the east edge, 57 um from partitions 3 and 7,
  and the tree stage then read +27.4 ps.
- The partition's view gives its input pins no slew limit, so the top's
  repair left four grant nets into partitions 0 and 4 at 329 to 434 ps at
  SS, seen only flat. The top's ECO now sets the cells' 320 ps limit on the
  whole design before its slew repair.

2.2 Clock
---------

Chain 8 now passes from ``clk`` to ``ring_clk`` through a lockup latch
(``scan_lockup_8``, DLLx1, open while ``clk`` is low), and the shift
constraints give both clocks as one 10 ns shift clock rising together. The
scan link is timed for setup and hold at SS and FF with no exception; hold
is cut only on the five functional crossings, by name.

The first ECO of this build left two status-frame clock pins at 63.3 and
62.4 ps of slew at TT (limit 60), 42 um from their BUFx8 leaf buffer. The
top's ECO now takes a clock driver with a pin over 60 ps at SS one size up;
BUFx12f gave 58.2 and 57.3 ps at TT on the same wires.

2.3 Layout: partition wells
---------------------------

The top's lvs wells item counted every row of the eight partition copies as
an n-well without a tap (1,960 or 1,984 in earlier runs). The partition's
GDS placed ``TAPCELL_ASAP7_75t_L`` taps (its first threshold voltage is LVT)
and the top's own rows ``TAPCELL_ASAP7_75t_R``. The merged GDS therefore
held both tap cells, and only the top's own was counted as a tap. The
partition now uses ``TAPCELL_ASAP7_75t_R`` as well
(``TAP_CELL_NAME`` in ``flow/uop_queue/config.mk``), the partition's GDS
holds that cell alone, and the top's lvs check passes with 0 n-wells
without a tap. The 'tool:' row is removed.

2.4 Smaller changes
-------------------

- ``blk_seq`` of the partition narrowed from 10 to 5 bits, the order-table
  index that the top reads. Its bits 9 to 5 drove nothing in the merged
  layout. The change is listed in the specification's freeze section.
- The partition's flow reads its own RTL files only.
- The interface gives the latency from a freed row to its ``dec<c>_credit``
  pulse (two cycles), and the testbench checks it on every pulse.

2.5 ECO after the first sign-off
--------------------------------

The first top sign-off of this build (first ECO, before the two ECO changes
of sections 2.1 and 2.2 were made) ended in SIGNOFF FAIL with 27 checks
passing: ``clocks`` (the two TT clock slews above) and ``record`` (16
exceptions against 10 recorded, since the shift constraints changed). The
top's ECO was run again with both changes (5 slew misses at its start, 1 at
SS after its slew repair, which sign-off's limits do not count; the leaf
buffer became BUFx12f) and ended at +46.1 ps setup and +7.0 ps hold. Sign-off
was then run with ``--record``, which writes the figures to
``runs/signoff.csv`` and leaves the record check out::

    make -j1 -C flow uop_merge-eco uop_merge-tap-check uop_merge-scan-check
    signoff run signoff/uop_merge.toml -j 8 --record
    make -j5 -k -C checks all THREADS=2
    make views THREADS=4

3. Results
==========

Both levels end in SIGNOFF PASS::

    SIGNOFF PASS uop_queue: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_merge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The main figures of the two sign-off runs are given below. Timing is at SS
with 5% OCV unless stated, and the top's is through the partition's views.

======================================  ================  ================
figure                                  uop_queue         uop_merge
======================================  ================  ================
worst setup slack, func SS              +35.2 ps          +46.1 ps
worst hold slack, FF                    +4.7 ps           +6.9 ps
worst setup slack, shift SS             +7,343 ps         +4,222 ps
clock skew, own registers               53.9 ps           76.0 ps
clock slew at TT, worst clock pin       48.0 ps           56.9 ps
cell area                               1,796.5 um2       2,035.5 um2
placed cells                            14,003            17,204
utilization                             54.30%            67.18%
wire length                             127,406 um        477,930 um
power, workload                         49.6 mW           407.8 mW
static IR drop, VDD / VSS               0.54% / 0.66%     1.65% / 1.82%
router violations, DRC, LVS             0, pass, pass     0, pass, pass
======================================  ================  ================

A shift through all nine chains passed on the final netlists (chains 0 to
7: 1,694 flops each, not inverted; chain 8: 1,486 flops through its lockup
latch, not inverted).

The project's own checks (``make -k -C checks all``) are given below.
Every check passes but flat timing, which meets its slack in every mode
and corner and fails only on the agreement of flat and view timing.

====================================  ===============================  ========================
check                                 figure                           result
====================================  ===============================  ========================
flat timing, func SS                  setup +16.7, hold +25.7 ps       slack met
flat timing, func FF                  setup +281.3, hold +4.7 ps       slack met
flat timing, shift SS / FF            hold +25.7 / +4.7 ps             slack met
flat against views, 8 classes         6 classes differ by over 10 ps   fail
slew at the partition pins, flat      worst 262.5 ps (grant), 0 over   pass (320 ps)
tap spread, SS / FF                   3.6 / 3.3 ps                     pass (15 ps)
insertion, SS / FF                    454.6 / 287.9 ps                 pass (595 ps)
skew across both levels, SS / FF      80.4 / 62.9 ps                   pass (100 ps)
hold buffers, both levels             6.23% of cell area               pass (10%)
SLVT, both levels                     11.12% of cells                  pass (32%)
partition utilization                 54.30%                           reported (56%)
channels between partitions           10.00 um                         pass (10 um)
summed IR drop, VDD / VSS             2.18% / 2.47%                    pass (3%)
queue read to rename port             4 cycles                         pass (4)
four-state run after reset            no unknown control output        pass
hold at FF across partition pins      every class met, no path         pass
                                      between partitions
partition wells stand-in              the top's wells check passes     pass
====================================  ===============================  ========================

Each of the 11 cases of ``make -k -C checks faults`` (run on this build at
commit 618d9e3) made its check fail on its bad input, as it must.

The tap arrivals and the worst hold slack at FF of every class and copy are
in ``2026-12-24-release-1.0-tap-hold.rst``, written by
``make -C checks tap-hold-table``. The hand-off views' manifest is
``2026-12-24-release-1.0-manifest.rst``, written by ``make views``.

3.1 Flat against the views
--------------------------

The worst slack of each class of inter-level path, flat and through the
partition views, is given below (func SS, ps; the difference is flat minus
views).

=====================  ======  ======  =====  ======  ======  =====
class                  setup   views   diff   hold    views   diff
=====================  ======  ======  =====  ======  ======  =====
decode in, credit out  227.3   256.0   -28.7  62.0    71.6    -9.6
grant                  16.7    53.6    -36.9  153.3   172.6   -19.3
head sequence          356.6   378.0   -21.4  186.2   204.6   -18.4
rows                   44.0    56.1    -12.1  122.3   130.6   -8.3
block push             540.3   552.9   -12.6  77.5    84.3    -6.8
reset                  832.7   846.0   -13.3  67.2    84.7    -17.5
enable and status      521.9   532.9   -11.0  108.6   121.1   -12.5
scan in and out        105.6   101.0   +4.6   122.5   133.0   -10.5
=====================  ======  ======  =====  ======  ======  =====

The boundary buffers removed the fifth pass's worst gap (scan inputs, 94 ps)
and the pin slew misses, and flat timing now meets. The views still read
better than flat by 11 to 37 ps at SS on most classes, more on the inputs
than on the outputs. The likely cause, not yet shown, is that the
partition's Liberty view gives its input checks and clock-to-output arcs
without the 5% OCV that flat timing applies to the partition's own clock
tree and logic, since the top's derates act on cell delays but not on a
timing model's check arcs. The ECO margin of 50 ps at the top was kept for
this build, since the gap could not be measured before it; it covers the
largest difference seen (36.9 ps).

4. Not run or not judged
========================

- The build is not one ``make signoff`` of one commit (section 1).
- The views were written after the second ECO and before the last sign-off
  run ended; both read the same final database.
- The banks' paths, power and IR drop rest on their typical-only model.
- The DRC deck ran on 184 of the top's 920 windows, as the sign-off tool
  chooses.
- The top's ECO measures clock slew at SS only; sign-off's TT figure is the
  one judged.
