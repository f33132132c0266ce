.. ============================================================================
.. integration.rst -- notes for core integration
.. ============================================================================

==========================================
Micro-op merge unit: integration notes
==========================================

The micro-op merge unit (``uop_merge``) is one hardened block of
456 x 198.24 um that sits between the eight decode clusters of a core and
rename. It holds eight copies of the hardened queue partition
(``uop_queue``) in two rows of four around an east-west spine, which holds
the scheduler and the merge. It runs on the core clock ``clk`` at 933 MHz and
on the control ring's ``ring_clk`` at 100 MHz. Its ports and transfer rules
are given in *Micro-op merge unit: interface*, which is normative. These
notes give what core integration needs beyond them.

Each measured figure below names its run. The runs are these.

======================  =========================================  ==============
run                     run record                                 built from
======================  =========================================  ==============
fifth top pass          2026-12-24-uop_merge-full-pass, section 3  commit e667258
partition sign-off      2026-12-24-uop_queue-signoff               commit 7cb514f
======================  =========================================  ==============

The fifth top pass is an ECO on the fourth pass's routed top, with the
partition of the partition sign-off run placed eight times. Its sign-off ends
in SIGNOFF OPEN, so the unit is not signed off (section 8).

1. Hand-off views
=================

``make views`` builds every view below into ``build/handoff/`` from the last
routed database of each level, after its ECO. It writes a manifest of the
files, which is committed in ``runs/`` as the run record of that hand-off.
The views are listed below.

==============  ===============  =============================================
view            levels           content
==============  ===============  =============================================
GDS             top, partition   final layout, the top's holding the
                                 partitions' layout, with the banks as
                                 ``fakeregfile_64x64`` abstracts
LEF             top, partition   abstract with pins and obstructions
Liberty         top, partition   timing model at SS, TT and FF, each corner
                                 written in a session of its own
netlist         top, partition   final Verilog, with the scan chains stitched
SPEF            top, partition   extracted parasitics at SS, TT and FF
SDC             top, partition   one file for each mode (``func``,
                                 ``shift``), standalone, with the clock
                                 reference latency of each corner written as
                                 numbers (section 2)
budgets         partition        *Micro-op merge unit: partition budgets*
H-tree script   top              ``flow/uop_merge/clock_tree.tcl`` and
                                 ``flow/uop_merge/clock_repair.tcl``, which
                                 ``make`` runs to rebuild the tree
==============  ===============  =============================================

The project's own constraints find the register nearest the mean clock
arrival when they are read, through the sign-off command's SDC library. The
hand-off SDC reads no other file and carries the latencies of section 2 in
its place.

The banks have a typical-only timing model. Their paths in the Liberty views,
and their share of the power and IR drop, are estimates.

2. Clock reference latency
==========================

The port budgets of the unit count from the mean clock arrival at its
registers, not from the clock pin (*Micro-op merge unit: specification*,
section 7.3). Each register's arrival is taken midway between its early and
late arrival under the 5% OCV derate, and the mean is taken over the top's
own registers of that clock, whose local trees are built to clock them
together with the partitions' registers. The table gives this reference
latency at each corner, with the distance of the farthest port register
from it.

============  ======  =================  ===========================  ==============
clock         corner  reference latency  farthest port register       run
============  ======  =================  ===========================  ==============
``clk``       SS      370.8 ps           16.7 ps (654 registers)      fifth top pass
``clk``       TT      280.9 ps           13.5 ps                      fifth top pass
``clk``       FF      229.5 ps           13.3 ps                      fifth top pass
``ring_clk``  SS      321.2 ps           26.2 ps (6 registers)        fifth top pass
``ring_clk``  TT      225.8 ps           26.1 ps                      fifth top pass
``ring_clk``  FF      175.2 ps           27.4 ps                      fifth top pass
============  ======  =================  ===========================  ==============

Sign-off requires every port register to lie within 5% of the period of
the mean (53.6 ps on ``clk``, 500 ps on ``ring_clk``).

The core's clock tree must balance the unit's ``clk`` pin as a sink with its
own insertion delay equal to the reference latency of the corner, so that
``clk`` reaches the pin that much earlier than the registers of the decode
clusters, rename and the branch unit (*Micro-op merge unit: design review*,
R2-5). ``ring_clk`` is balanced against the ring's neighbours in the same
way. A tree balanced to the pin instead clocks the unit's registers about
371 ps late at SS. Every input then loses about that much hold slack, and
every output as much setup slack.

Any difference left between the two at one corner is skew on every port
path. A neighbour clocked late costs setup on the inputs and hold on the
outputs, and one clocked early does the reverse. All minimum port delays are
0, so the hold side has no margin in the budgets.

The tree behind the pin is summarized below, from the project's flat clock
check across both levels.

====================================  =================  =================  ==============
figure                                SS                 FF                 run
====================================  =================  =================  ==============
tap arrival, late, 8 taps             230.7 to 233.3 ps  152.9 to 156.2 ps  fifth top pass
tap spread                            2.6 ps             3.3 ps             fifth top pass
partition tree, tap to registers      212.9 ps           125.9 ps           fifth top pass
insertion, latest register            464.2 ps           291.7 ps           fifth top pass
skew across both levels               85.5 ps            59.4 ps            fifth top pass
====================================  =================  =================  ==============

The reference latency comes from sign-off's timing of the top through the
partition's views. The flat clock check runs at SS and FF only, so the tree
has no TT figure.

3. Resets and neighbouring units
================================

3.1 Reset lengths
-----------------

Both resets are asserted low, asynchronously to any clock, and each is
synchronized by two registers of its own domain. Both clocks must run while
either reset is asserted. The minimum lengths follow from what each reset
must clear (*Micro-op merge unit: specification*, section 5.2).

================  ====================================  ================================================
reset             minimum length                        clears
================  ====================================  ================================================
``rst_n``         40 ``clk`` cycles and 4 ``ring_clk``  queues, scheduler, credits, error bits and the
                  cycles                                core side of the ring, and sets every enable
``ring_rst_n``    4 ``ring_clk`` cycles                 ring register and ring side of the crossing
================  ====================================  ================================================

A core reset alone keeps the ring register. A ring reset alone keeps the
enables and the traffic.

3.2 Release sequence
--------------------

Cycle 0 is the ``clk`` cycle at whose end the unit first samples ``rst_n``
high. The table gives what the unit does after it and what the neighbours
must do (*Micro-op merge unit: interface*, section 7).

=====  ===============================================  ================================================
cycle  unit                                             decode clusters, rename, branch unit
=====  ===============================================  ================================================
0-2    synchronizer and reset fan-out                   a flush is ignored
3      top out of reset                                 ``flush_valid`` accepted, ``ren_credit`` counted
4      partitions out of reset                          micro-ops accepted at the decode pins, those of
                                                        cycles 0 to 3 having been ignored
16     first ``dec<c>_credit`` pulse                    clusters and rename out of reset, and rename
                                                        may return its initial credits from here
79     last of the 64 initial credits of each cluster   each cluster has received 64 credits
=====  ===============================================  ================================================

The decode clusters and rename must be reset with the unit, by the same
assertion of the core reset, and must have left reset by cycle 16, so that no
initial credit is sent to a unit still in reset (*Micro-op merge unit: design
review*, R2-4). A cluster holds no credit until cycle 16, so it sends
nothing before then. The first block after a core reset carries sequence
number 0. Rename's credit pool must not exceed 127 credits, and full rate
needs 48 credits plus 8 for each cycle of rename's turnaround.

After a core reset, ring commands are taken from the fourth ``ring_clk`` edge
after core cycle 3 at the latest. After a ring reset, shifts and commands are
taken from ring cycle 3.

The testbench's ``reset_traffic`` and ``reset_handshake`` runs check these
rules, at the minimum reset lengths among others, and its ``credits`` run
checks the largest rename pool. All ten runs passed on the RTL and on the
final netlist in the sign-off of the fifth top pass.

3.3 Flush
---------

A flush names a micro-op that has already been presented on the rename port.
The clusters see the flush in the cycle in which it reaches the unit's pins,
and the unit drops their micro-ops of that cycle and the next. The first new
block must carry the flush's sequence number plus one. A second flush in
either of the two cycles after the first is applied only if its point is
older, and the clusters must ignore it otherwise (*Micro-op merge unit:
interface*, section 5).

4. Pins
=======

The top's ports are placed by ``flow/uop_merge/pins.tcl`` from the
floorplan. Each decode port stands on the die edge over the partition pin
that it drives, on that pin's layer. The rename and flush ports spread over
alternate M4 and M6 tracks of the spine's east end, and the clock, resets,
ring and scan ports stand at 1 um steps on M4 around the spine's centre line
at the west end, where the H-tree starts. Each port is a pin of its layer's
width and four widths long, inside the die and touching its edge.
Coordinates are measured from the die's south-west corner.

The ports are listed below by edge, from the final layout of the fifth top
pass.

============  =========================================  =====  ======  ======================================
edge          ports                                      count  layer   span
============  =========================================  =====  ======  ======================================
north         ``dec0_*``                                 159    M5      x = 15.90 to 97.98 um
north         ``dec1_*``                                 159    M5      x = 129.90 to 211.98 um
north         ``dec2_*``                                 159    M5      x = 243.90 to 325.98 um
north         ``dec3_*``                                 159    M5      x = 357.90 to 439.84 um
south         ``dec4_*`` to ``dec7_*``                   636    M5      as ``dec0_*`` to ``dec3_*``
east          ``ren_valid``, ``ren_uop``, ``ren_tag``    632    M4, M6  y = 75.13 to 123.02 um, slots 0 to 3
                                                                        below slots 4 to 7
east          ``ren_credit``, ``flush_*``                18     M4, M6  y = 98.27 to 99.42 um, between slots
                                                                        3 and 4
west          ``clk``, resets, ``ring_*``, ``scan_*``    28     M4      y = 88.14 to 115.12 um
over the die  ``VDD``, ``VSS``                           151    M9      75 VDD and 76 VSS straps the height
                                                                        of the die, 1.8 um wide, each rail at
                                                                        a 6 um pitch
============  =========================================  =====  ======  ======================================

The west ports stand in the order below, from south to north, in the fifth
top pass.

==================================  ====================
ports                               y
==================================  ====================
``scan_in[0]`` to ``scan_in[8]``    88.14 to 96.11 um
``scan_en``                         97.12 um
``rst_n``                           98.12 um
``clk``                             99.13 um
``ring_clk``                        100.14 um
``ring_rst_n``                      101.10 um
``ring_si``                         102.11 um
``ring_shift``                      103.12 um
``ring_capture``                    104.12 um
``ring_update``                     105.13 um
``ring_so``                         106.14 um
``scan_out[0]`` to ``scan_out[8]``  107.10 to 115.12 um
==================================  ====================

The unit routes signals on M1 to M7 and its power grid on M8 and M9, so it
leaves no layer free for the core's signals over it. The partitions inside
have all their signal pins on M5 and their power pins on M6 (partition
sign-off).

5. Power
========

5.1 Bumps
---------

The unit is supplied from the core's package bumps over its own area, which
``flow/uop_merge/bumps.tcl`` models. The bumps stand on a 25 um grid that alternates
VDD and VSS along each row and from row to row, so each rail has one bump
every 50 um. Each bump is a 16 um pad and is fed at three points, 6 um apart,
along every M9 strap of its rail under the pad. The sign-off sources in
``signoff/uop_merge.bumps.toml`` hold these points. The bump field is given
below.

====================  ==============================================
item                  value
====================  ==============================================
rows                  4, at y = 24.12, 74.12, 124.12 and 174.12 um
columns               18, at x = 15.5 to 440.5 um, 25 um apart
bumps                 36 VDD and 36 VSS, VDD where row plus column
                      is even, counted from 0 at the south-west
feed points           9 a bump, 324 a rail
====================  ==============================================

The IR figures below rest on this bump field with ideal supplies at the feed
points. A core bump map with fewer bumps over the unit, or a coarser pitch,
invalidates them.

5.2 IR drop budget
------------------

The unit takes 3% of each rail from the core's IR budget, counted from the
bumps. It is split into 1% inside each partition and 2% in the top, because
the drops of the two levels add (*Micro-op merge unit: specification*, section 9). At the
typical corner's 0.7 V that is 7, 14 and 21 mV. The drop of the package and
of the core's grid above the bumps is not included and belongs to the
core's own share. The measured drops are given below.

==================================  ======  =================  =================  ==================
level                               budget  VDD                VSS                run
==================================  ======  =================  =================  ==================
partition, from its M6 pins         1%      0.54% (3.77 mV)    0.66% (4.60 mV)    partition sign-off
top, from the bumps to partitions   2%      1.64% (11.50 mV)   1.81% (12.70 mV)   fifth top pass
sum of the two                      3%      2.18% (15.27 mV)   2.47% (17.30 mV)   fifth top pass
==================================  ======  =================  =================  ==================

The drop is static, at TT, with the power of the testbench's workload run.
The power behind it is listed below.

==================================  ==========  ===================
item                                power       run
==================================  ==========  ===================
whole unit, workload, TT            407.8 mW    fifth top pass
each partition, workload, TT        49.5 mW     partition sign-off
each bank, as budgeted              0.6 mW      specification
==================================  ==========  ===================

The whole unit draws about 0.58 A from each rail at 0.7 V. The banks'
power rests on their typical-only model and is an estimate, and the
activity comes from a run without cell delays, so glitch power is left out.

6. Scan
=======

6.1 Chains
----------

The unit has nine scan chains. Chain c (0 to 7) runs through partition c
alone, and chain 8 through the top's own registers, the core clock's first
and the ring clock's last. The flow stitches each chain in placement order
after global placement. The lengths below are those of the run named, and the
shift simulation of that run passed through all nine chains.

=====  ====================================  ===========================  =====  ========  ===================
chain  ports                                 registers                    flops  inverted  run
=====  ====================================  ===========================  =====  ========  ===================
0-7    ``scan_in[c]``, ``scan_out[c]``       partition c                  1,699  yes       partition sign-off
8      ``scan_in[8]``, ``scan_out[8]``       1,396 on ``clk``, then 90    1,486  no        fifth top pass
                                             on ``ring_clk``
=====  ====================================  ===========================  =====  ========  ===================

ASAP7's scan flip-flop (``SDFHx1``) has only the inverting output QN, and
each link runs from QN to the next flop's SI, so each flop inverts the bit
that it passes on. A bit shifted in reaches ``scan_out`` after as many shift
edges as the chain has flops, inverted when that number is odd. The k-th
flop from ``scan_in`` holds the bit inverted k-1 times, which the pattern
generator must model.

6.2 Shift mode
--------------

In ``shift`` mode ``scan_en`` is 1 and both resets are held high. The tester
drives ``clk`` and ``ring_clk`` as one 10 ns shift clock, both rising
together, and the shift constraints state them that way. ``scan_in`` is
sampled and ``scan_out`` changes at that rising edge, and every port has a
2 ns budget in this mode.

Chain 8 changes clock once. Its link from the last ``clk`` flop to the first
``ring_clk`` flop passes a lockup latch (``DLLx1``) on the last ``clk`` flop's
clock net, open while ``clk`` is low. The ring clock's flop therefore samples
a bit launched half a period before its edge, and the link holds its data
for any skew between the two trees up to half the shift period. The latch
does not invert and adds no shift cycle, so it changes neither the length
nor the parity above.

The shift timing is given below, with hold timed flat across both levels
and setup from sign-off.

============================  ============  ============  ==============
figure                        SS            FF            run
============================  ============  ============  ==============
hold, flat                    +32.8 ps      +3.3 ps       fifth top pass
setup, sign-off               +4.22 ns      +4.46 ns      fifth top pass
============================  ============  ============  ==============

7. Control ring
===============

The control ring is a 72-bit shift register on ``ring_clk``, daisy-chained
with the core's other units through ``ring_si`` and ``ring_so``. At each
rising edge with ``ring_shift`` high it shifts towards bit 0, bit 0 leaves on
``ring_so`` and ``ring_si`` enters bit 71. Its frame is laid out as below
(*Micro-op merge unit: interface*, section 6.1).

=======  ===============  ==========================================================
bits     field            capture loads / update writes
=======  ===============  ==========================================================
7:0      ``enable``       current enables / new enables of clusters 0 to 7
15:8     ``error``        sticky rule-violation bits / nothing
71:16    ``occupancy``    rows held by partition c in bits 16+7c to 22+7c / nothing
=======  ===============  ==========================================================

The commands cross to the core clock by a request and acknowledge
handshake. Their rules are summarized below (*Micro-op merge unit:
interface*, section 6.2).

==================================================  =========================================================
case                                                outcome
==================================================  =========================================================
``ring_update`` for one cycle at edge k             takes ``enable`` from bits 7:0 as they stand at edge k,
                                                    before any shift
``ring_capture`` for one cycle at edge k            loads the whole frame into the ring at edge k+3
command at edge k                                   completes at edge k+3, and the next command is taken
                                                    from the cycle that ends at edge k+4
command while the ring is busy or in core reset     ignored
``ring_update`` and ``ring_capture`` together       the update alone
shift at the edge of a capture's load               overridden by the load
``shift`` mode                                      the ring is not used
==================================================  =========================================================

An enable changes only once its partition holds no row. Steering must stop
sending blocks to a cluster before its disable is written, and may resume
only after a capture shows it enabled. The cluster keeps its credits
throughout, and enabling returns none. The error bits are cleared only by a
core reset. The ring ports have a 5 ns budget against the ``ring_clk``
reference latency of section 2.

8. Known misses
===============

The unit is not signed off. Its known misses and unchecked items are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - item
     - figure
     - run
     - effect on integration
   * - top sign-off, lvs wells
     - SIGNOFF OPEN, with 1,984 n-wells without a tap, all inside the
       partitions ('tool:')
     - fifth top pass
     - None known. The check counts the partition copies' own rows, and the
       partition's own run passes its wells on the same GDS.
   * - flat timing, ``func`` SS
     - -42.7 ps on ``scan_in[3]`` and -2.7 ps on ``scan_in[7]``, against
       +51.6 and +70.0 ps through the views
     - fifth top pass
     - Timing through the views is optimistic on these two ports. In
       ``func`` mode ``scan_en`` is low and the scan input selects nothing.
   * - bank model
     - typical-only
     - both
     - Bank paths, power and IR drop are estimates.
   * - ``blk_seq[9:5]`` of each partition
     - pins that drive nothing at the top
     - fifth top pass
     - None at the unit's ports.
   * - freed row to ``dec<c>_credit``
     - no latency stated in the interface
     - no run
     - A cluster must not count on a fixed credit return latency.
   * - scan shift simulation
     - runs on the final netlist without delays
     - fifth top pass
     - Shift hold rests on static timing alone.
   * - top DRC
     - 184 of the die's 920 windows checked
     - fifth top pass
     - The rest of the die has not been checked.

The first two stand in ``signoff/pending`` with their figures.
