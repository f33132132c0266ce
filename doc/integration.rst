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

Every measured figure below comes from release 1.3, the build of commit
7901ceb from a clean checkout (run 2026-12-26-release-1.3), in which both
levels end in SIGNOFF PASS and its hand-off views were written. Releases
1.2 (run 2026-12-26-release-1.2, commit 82b6801), 1.1 (run
2026-12-25-release-1.1, commit 5b962d8) and 1.0 (run
2026-12-25-release-1.0, commit 3820fb0) came before.

1. Hand-off views
=================

``make views`` writes the hand-off views of both levels into
``build/handoff/``, from the final database of each level after its ECO.
Each view is read back once by the tool that consumes it. The files are
listed below.

=================================  ==========  =========================================
file                               levels      content
=================================  ==========  =========================================
``<level>.gds``                    both        final layout, the top's holding the
                                               partitions' layout, with the banks as
                                               ``fakeregfile_64x64`` abstracts
``<level>.lef``                    both        abstract with pins and obstructions
``<level>_<corner>.lib``           both        timing model at ``slow``, ``typical``
                                               and ``fast``, each corner written in a
                                               session of its own
``<level>.v``                      both        final netlist, with the scan chains
                                               stitched
``<level>_<corner>.spef``          both        extracted parasitics for each corner
``<level>.<mode>.<corner>.sdc``    both        standalone constraints, one file for
                                               each mode (``func``, ``shift``) and
                                               corner, with the clock reference
                                               latency of that corner written as
                                               numbers (section 2)
``budgets.rst``                    partition   *Micro-op merge unit: partition
                                               budgets*
``uop_queue.port_delays.rst``      partition   port delays of each mode, as the
                                               partition's constraints carry them
``uop_merge.clock_tree.tcl``       top         H-tree script, a copy of
                                               ``flow/uop_merge/clock_tree.tcl``
``uop_merge.clock_repair.tcl``     top         clock repair script, a copy of
                                               ``flow/uop_merge/clock_repair.tcl``
``uop_merge.clock_tree.rst``       top         the make targets that rebuild the tree
                                               and the views that rest on it
``MANIFEST.rst``                   both        commit and databases, size and SHA-256
                                               of every file, clock arrivals and
                                               read-back results
=================================  ==========  =========================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are identical. The project's own constraints find the register nearest the
mean clock arrival when they are read, through the sign-off command's SDC
library. The hand-off SDC reads no other file and carries the latencies of
section 2 in its place. Its header names the register nearest the mean, with
that register's early and late arrival.

The banks have a typical-only timing model. Their paths in the Liberty views,
and their share of the power and IR drop, are estimates.

The timing models are written by OpenSTA's ``write_timing_model``, which
leaves the derates out, and then completed by ``flow/views/check_arcs.tcl``
(run record 2026-12-25-partition-views):

- Every setup and hold arc of both levels is measured with the 5% OCV
  derates, against the clock at the level's clock pin, without clock
  uncertainty. It is a table over the input transition at the pin (5 to
  320 ps). The parent adds its own uncertainty and derates its own paths;
  no derate acts on these arcs.
- The partition's models assume 35 ps (SS), 30 ps (TT) and 25 ps (FF) of
  transition at its clock pin, which the top delivers. The unit's own
  models assume an ideal edge at ``clk`` and ``ring_clk``.
- Every clock-to-output arc of both levels is given twice, from the
  measured latest and earliest arrivals, as two timing groups in the modes
  ``latest`` and ``earliest`` of the cell's mode definition
  ``clock_to_output`` (run record 2026-12-25-output-arc-modes). A Liberty
  timing group holds one table, so a single arc would serve either setup or
  hold. An analysis that selects no mode, as OpenSTA's, takes both: the
  later arrival for setup and the earlier for hold. A tool that is set to
  one mode of ``clock_to_output`` times both from that one table: select
  none. The view's own side comes first in each pin (latest in the slow and
  typical models, earliest in the fast).

2. Clock reference latency
==========================

The port budgets of the unit count from the mean clock arrival at its
registers, not from the clock pin (*Micro-op merge unit: specification*,
section 7.3). Each register's arrival is taken midway between its early and
late arrival under the 5% OCV derate, and the mean is taken over the
registers of that clock at the level concerned. At the top these are the
top's own registers, whose local trees are built to clock them together with
the partitions' registers. The table gives this reference latency in each
corner, as ``make views`` measured it on the final database and SPEF of
release 1.3 (run 2026-12-26-release-1.3). The two modes give the same
figures.

=========  ============  ========  ========  ========
level      clock         SS        TT        FF
=========  ============  ========  ========  ========
top        ``clk``       378.5 ps  285.8 ps  232.8 ps
top        ``ring_clk``  304.7 ps  215.0 ps  166.8 ps
partition  ``clk``       196.6 ps  140.4 ps  108.7 ps
=========  ============  ========  ========  ========

The partition's figure counts from its tap and applies to its own hand-off
views only. The unit's ports are timed against the top's figures.

Sign-off requires every port register to lie within 5% of the period of
the mean (53.6 ps on ``clk``, 500 ps on ``ring_clk``). The farthest port
register of the top in the sign-off of the same build is given below.

============  ========  ========  ========  ===============
clock         SS        TT        FF        port registers
============  ========  ========  ========  ===============
``clk``       20.5 ps   14.0 ps   10.5 ps   654
``ring_clk``  14.3 ps   16.3 ps   18.6 ps   6 (7 in shift)
============  ========  ========  ========  ===============

The core's clock tree must balance the unit's ``clk`` pin as a sink with its
own insertion delay equal to the reference latency of the corner, so that
``clk`` reaches the pin that much earlier than the registers of the decode
clusters, rename and the branch unit (*Micro-op merge unit: design review*,
R2-5). ``ring_clk`` is balanced against the ring's neighbours in the same
way. A tree balanced to the pin instead clocks the unit's registers about
379 ps late at SS. Every input then loses about that much hold slack, and
every output as much setup slack.

Any difference left between the two at one corner is skew on every port
path. A neighbour clocked late costs setup on the inputs and hold on the
outputs, and one clocked early does the reverse. All minimum port delays are
0, so the hold side has no margin in the budgets.

The reference latency comes from timing the top through the partition's
views. The tree behind the pin is summarized below, from the project's flat
clock check across both levels in the same build. That check runs at SS and
FF only, so the tree has no TT figure.

====================================  =================  =================
figure                                SS                 FF
====================================  =================  =================
tap arrival, late, 8 taps             226.8 to 232.9 ps  150.4 to 155.6 ps
tap spread                            6.2 ps             5.3 ps
partition tree, tap to registers      208.6 ps           128.8 ps
insertion, latest register            441.6 ps           284.4 ps
skew across both levels               55.8 ps            52.2 ps
====================================  =================  =================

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
assertion of the core reset, and must have left reset by cycle 16, so that
no initial credit is sent to a unit still in reset (*Micro-op merge unit:
design review*, R2-4). A cluster holds no credit until cycle 16, so it sends
nothing before then. The first block after a core reset carries sequence
number 0. Rename's credit pool must not exceed 127 credits, and full rate
needs 48 credits plus 8 for each cycle of rename's turnaround.

Full rate also needs the three oldest blocks in three partitions, because a
partition reads one row a cycle and a take stops at the second block of one
partition. Decode must steer so, for example round-robin over at least
three enabled clusters. Steering that puts two of the three oldest blocks in
one partition gets less: the bench's ``pairs`` run, which sends blocks two
in a row to one cluster, gives 6.125 micro-ops a cycle (run record
2026-12-26-pairs-throughput).

After a core reset, ring commands are taken from the fourth ``ring_clk`` edge
after core cycle 3 at the latest. After a ring reset, shifts and commands are
taken from ring cycle 3.

The testbench's ``reset_traffic`` and ``reset_handshake`` runs check these
rules, at the minimum reset lengths among others, and its ``credits`` run
checks the largest rename pool. All eleven runs passed on the RTL and on the
final netlist in the top's sign-off of release 1.3 (run
2026-12-26-release-1.3).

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
alternate M4 and M6 tracks of the spine's east end, and the scan ports of
partitions 2, 3, 6 and 7 take the same tracks at either end of that range,
nearest their partitions. The clock, resets, ring port and the remaining
scan ports stand at 1 um steps on M4 around the spine's centre line at the
west end, where the H-tree starts. Each port is a pin of its layer's width
and four widths long, inside the die and touching its edge. Coordinates
are those of the pin centres, measured from the die's south-west corner.

The ports are listed below by edge, from the final layout of the release
1.0 build (run 2026-12-25-release-1.0).

============  ============================================  =====  ======  ======================================
edge          ports                                         count  layer   span
============  ============================================  =====  ======  ======================================
north         ``dec0_*``                                    159    M5      x = 15.90 to 97.98 um
north         ``dec1_*``                                    159    M5      x = 129.90 to 211.98 um
north         ``dec2_*``                                    159    M5      x = 243.90 to 325.98 um
north         ``dec3_*``                                    159    M5      x = 357.90 to 439.84 um
south         ``dec4_*`` to ``dec7_*``                      636    M5      as ``dec0_*`` to ``dec3_*``
east          ``scan_in``, ``scan_out`` of 6 and 7          4      M4, M6  y = 75.13 to 75.28 um
east          ``ren_valid``, ``ren_uop``, ``ren_tag``       316    M4, M6  y = 75.32 to 98.26 um
              of slots 0 to 3
east          ``ren_credit``, ``flush_*``                   18     M4, M6  y = 98.27 to 99.42 um
east          ``ren_valid``, ``ren_uop``, ``ren_tag``       316    M4, M6  y = 99.52 to 122.75 um
              of slots 4 to 7
east          ``scan_in``, ``scan_out`` of 2 and 3          4      M4, M6  y = 122.84 to 123.02 um
west          ``clk``, resets, ``ring_*``, ``scan_en``,     20     M4      y = 92.12 to 111.13 um
              ``scan_*`` of 0, 1, 4, 5 and 8
over the die  ``VDD``, ``VSS``                              151    M9      75 VDD and 76 VSS straps the height
                                                                           of the die, 1.8 um wide, each rail at
                                                                           a 6 um pitch
============  ============================================  =====  ======  ======================================

The east edge holds 658 signal ports in all, over y = 75.13 to 123.02 um.
The scan ports there stand in the order below, from south to north.

=================  ======  ==========
port               layer   y
=================  ======  ==========
``scan_in[6]``     M4      75.13 um
``scan_in[7]``     M6      75.15 um
``scan_out[6]``    M4      75.23 um
``scan_out[7]``    M6      75.28 um
``scan_in[2]``     M4      122.84 um
``scan_in[3]``     M6      122.90 um
``scan_out[2]``    M4      122.94 um
``scan_out[3]``    M6      123.02 um
=================  ======  ==========

The west ports stand in the order below, from south to north.

===================================================  ====================
ports                                                y
===================================================  ====================
``scan_in`` of chains 0, 1, 4, 5 and 8, in order     92.12 to 96.11 um
``scan_en``                                          97.12 um
``rst_n``                                            98.12 um
``clk``                                              99.13 um
``ring_clk``                                         100.14 um
``ring_rst_n``                                       101.10 um
``ring_si``                                          102.11 um
``ring_shift``                                       103.12 um
``ring_capture``                                     104.12 um
``ring_update``                                      105.13 um
``ring_so``                                          106.14 um
``scan_out`` of chains 0, 1, 4, 5 and 8, in order    107.10 to 111.13 um
===================================================  ====================

The unit routes signals on M1 to M7 and its power grid on M8 and M9, so it
leaves no layer free for the core's signals over it. The partitions inside
have all 837 signal pins on M5 and their power pins on M6, as the
partition's abstract of release 1.3 (run 2026-12-26-release-1.3) gives
them.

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
core's own share. The drops measured by the sign-off of each level in the
release 1.3 (run 2026-12-26-release-1.3) are given below, the same to
0.01% as in releases 1.1 and 1.2.

==================================  ======  =================  =================
level                               budget  VDD                VSS
==================================  ======  =================  =================
partition, from its M6 pins         1%      0.54% (3.77 mV)    0.66% (4.60 mV)
top, from the bumps to partitions   2%      1.64% (11.50 mV)   1.81% (12.70 mV)
sum of the two                      3%      2.18% (15.27 mV)   2.47% (17.30 mV)
==================================  ======  =================  =================

The drop is static, at TT, with the power of the testbench's workload run.
The power behind it is listed below.

==================================  ==========  ====================================================
item                                power       source
==================================  ==========  ====================================================
whole unit, workload, TT            407.6 mW    top sign-off, release 1.3 (run
                                                2026-12-26-release-1.3)
each partition, workload, TT        49.52 mW    partition sign-off, release 1.3 (run
                                                2026-12-26-release-1.3)
each bank, as budgeted              0.6 mW      specification
==================================  ==========  ====================================================

The whole unit draws about 0.58 A from each rail at 0.7 V. The top counts
each partition with the power of the partition's own run. The banks' power
rests on their typical-only model and is an estimate, and the activity comes
from a run without cell delays, so glitch power is left out.

6. Scan
=======

6.1 Chains
----------

The unit has nine scan chains. Chain c (0 to 7) runs through partition c
alone, and chain 8 through the top's own registers, the core clock's first
and the ring clock's last. The flow stitches each chain in placement order
after global placement. The chains' ports, lengths and parity are listed in
*Micro-op merge unit: interface*, section 2, as read from the scan reports
of both levels of release 1.3. The shift simulation of that build passed
through all nine chains on the final netlist.

ASAP7's scan flip-flop (``SDFHx1``) has only the inverting output QN, and each link runs from QN to
the next flop's SI, so each flop inverts the bit that it passes on. A bit
shifted in reaches ``scan_out`` after as many shift edges as the chain has
flops, inverted when that number is odd. The k-th flop from ``scan_in``
holds the bit inverted k-1 times, which the pattern generator must model.

6.2 Shift mode
--------------

In ``shift`` mode ``scan_en`` is 1 and both resets are held high. The tester
drives ``clk`` and ``ring_clk`` as one 10 ns shift clock, both rising
together, and the shift constraints state them that way. ``scan_in`` is
sampled and ``scan_out`` changes at that rising edge, and every port has a
2 ns budget in this mode.

Chain 8 changes clock once. Its link from the last ``clk`` flop to the first
``ring_clk`` flop passes a lockup latch (``scan_lockup_8``, a ``DLLx1``) on
the last ``clk`` flop's clock net, open while ``clk`` is low. The ring
clock's flop therefore samples a bit launched half a period before its edge,
and the link holds its data for any skew between the two trees up to half
the shift period. The latch does not invert and adds no shift cycle, so it
changes neither the length nor the parity above.

The shift timing of release 1.3 is given below, with setup and hold from
the top's sign-off, timed through the partition's views, and also timed
flat across both levels. Each figure is the worst of any path in ``shift``
mode.

====================  ==============  ==============
figure                SS              FF
====================  ==============  ==============
setup, sign-off       +4,224.3 ps     +4,463.4 ps
hold, sign-off        +34.0 ps        +8.5 ps
setup, flat           +4,224.3 ps     +4,463.4 ps
hold, flat            +27.9 ps        +8.0 ps
====================  ==============  ==============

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
7:0      ``enable``       enables in force / new enables of clusters 0 to 7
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

An enable changes only while its partition holds no row. A written disable
waits until its partition holds no row, and only a later update that sets
the enable cancels it. Steering must stop sending blocks to a cluster before
its disable is written, and may resume only after an update that sets its
enable and a later capture that shows it set. The cluster keeps its credits
throughout, and enabling returns none. The error bits are cleared only by a
core reset. The ring ports have a 5 ns budget against the ``ring_clk``
reference latency of section 2.

8. Spare cells and decap
========================

8.1 Spare clusters
------------------

Both levels hold clusters of spare cells in their base layers for a
metal-only fix. Each cluster holds two flip-flops without scan
(DFFHQNx1), a NAND2, a NOR2, two inverters, two buffers, an AO22 that
serves as a 2:1 mux with one of the inverters on its select, an AOI21, an
OAI21 and a tie-low cell. Cluster n is named ``spare_<n>_<role>``, with
its tie cell ``spare_<n>_tie`` driving ``spare_<n>_low``, and every input
of the cluster, the flip-flops' clock pins included, is on that net. The
rules by which the flow places them are given in *Micro-op merge unit:
specification*, section 6.6. The clusters of the release 1.3 build (run
2026-12-26-release-1.3) are listed below. Each partition copy holds the
partition's clusters.

=========  ========  ========  ================  ==========================
level      clusters  area      share of cells    farthest register
=========  ========  ========  ================  ==========================
partition  14        20.0 um2  1.11%             22.2 um
top        24        34.3 um2  1.64%             22.3 um
=========  ========  ========  ================  ==========================

The top's clusters include one beside the flush ports, two at the ends of
the rename port's run on the east edge and four just outside the
scheduler's centre group. A fix reaches a spare by taking its inputs off
the tie net and joining them, and its unused output, to the fix's nets on
the metal and via layers only. A spare flip-flop that a fix uses has its
clock pin moved from the tie net to a leaf net of the clock tree nearby,
and its timing and the leaf's skew must then be checked again. No spare is
on a scan chain, so a fix that adds state leaves that state out of scan.
The gates, tie cells and tie nets are dont_touch in the databases, so the
timing repair of the flow and of the ECOs leaves them as placed.

A metal-only fix is written as a patch, a Tcl file of connection edits,
and is applied to the routed database of a level's eco variant
(``6_final.odb`` with its SPEF) by the make targets below. Paths are given
from the project root.

::

    make -C flow uop_queue-metal-eco   METAL_PATCH=eco/fix.tcl
    make -C flow uop_queue-metal-check METAL_PATCH=eco/fix.tcl

The top has ``uop_merge-metal-eco`` and ``uop_merge-metal-check``.
``flow/metal_eco.tcl`` runs the patch between the start and the end of an
incremental global route, destroys the wires of every net that the patch
touched, and routes them again in detailed routing with the ECO's recovery
from DRT-1231. The result is written as the variant ``metal``
(``METAL_VARIANT``), which gets its own final report, SPEF and GDS, and
the database after the edits, before routing, is kept as
``6_metal_edit.odb``. No cell is added, removed, resized or moved, and the
fill stays. The targets never rebuild the eco variant, because a patch
names the nets of one database. The worst setup and hold at each corner
before and after the patch are printed in the variant's ``6_metal.log``.

A patch changes connections only through the procs of
``flow/lib/metal_patch.tcl``, which are listed below. A pin is named
``inst/PIN`` and a position is given in um.

=================================  =============================================
proc                               use
=================================  =============================================
``spare_pick role x y``            nearest unused spare of a role (``inv``,
                                   ``buf``, ``nand``, ``nor``, ``mux``, ``aoi``,
                                   ``oai``, ``dff``, or one cell such as
                                   ``inv1``), by the distance of its origin
``connect_pin pin net``            puts a pin on a net, off its old net
``move_loads net pins``            puts each of the pins on the net
``disconnect_pin pin``             leaves a pin unconnected
``new_net name``                   creates a signal net
``spare_clock flop [port]``        puts a spare flip-flop's clock pin on the
                                   nearest register clock net of ``clk`` (or
                                   ``port``) that no clock gate drives, by the
                                   distance of its driver
``net_of``, ``driver_of``,         net of a pin, driving pin and input pins of
``loads_of``, ``pin_location``     a net, origin of a pin's instance
=================================  =============================================

A used spare gate keeps its dont_touch mark. A spare flip-flop clocked by
``spare_clock`` adds a load to its leaf, so its own timing and the leaf's
skew must be checked in sign-off. The spare check of the level
(``make -C flow uop_queue-spare-check``) is meant for the unpatched
database, since it reports every input of a used spare as not tied low.

``flow/check_metal_only.tcl`` reads the eco variant's database, applies the
patch to it again in its own session, and compares the result with the
ECO's database. It fails, with a ``FAULT`` line for each finding, when an
instance was added, removed, resized, turned or moved, when a port changed
its net, when a pin of a cell other than a spare changed its net without
the patch moving it through its procs, when a pin does not end on the net
that the patch gave it, when a touched net has no wire, and when an input
is missing or cannot be read. It lists the spares used, the pins moved and
the nets touched with their routed length, and lists up to 20 of the other
nets whose wires changed and counts them, since the detailed router also
moves wires of nets that the patch did not touch, the clock root's
included. ``make -C flow check-metal-eco`` runs the flow and the
check on a test patch of the partition, and ``make -C flow
check-metal-faults`` shows the check failing on a patch that also resizes
a register and on a missing database (run 2026-12-26-metal-eco).

8.2 Decap
---------

Decap cells are placed ahead of detailed routing, the bank rows and the
scheduler's centre group first, and fill after routing is filler cells
only. The decap of both levels, as fill after routing in the build of
commit eddffb4 and as placed ahead of routing in releases 1.2 and 1.3, is
listed below.

=========  ==========================  ==========================  ==========================
level      build of eddffb4 (as fill)  release 1.2 (before route)  release 1.3 (before route)
=========  ==========================  ==========================  ==========================
partition  2,643.2 um2, 11,807 cells   1,103.7 um2, 5,010 cells    1,103.7 um2, 5,010 cells
top        23,012.5 um2, 82,408 cells  9,090.1 um2, 35,979 cells   9,076.8 um2, 35,961 cells
=========  ==========================  ==========================  ==========================

Decap now takes at most 70% of a gap in the priority regions and 40%
elsewhere, so it holds less than half of its former area, and the rest of
each gap holds filler cells. The kit's Liberty has no decap cell, so
sign-off's power counts no leakage for them, and the static IR figures do
not depend on them.

9. Known misses
===============

The sign-off command gives SIGNOFF PASS at both levels in release 1.3 (run
2026-12-26-release-1.3), and every one of the project's own checks of that
build passes: flat timing in both modes at SS and FF (worst setup +32.3 ps
at SS, hold +8.0 ps at FF) with flat timing and the views within 10 ps on
every class (worst -8.1 ps), the flat clock tree (skew across both levels
59.4 ps at SS), the cell share, the IR sum of both levels, the
read-to-rename latency, the four-state simulation, the boundary hold table,
the table of tap arrivals and inter-partition hold at FF, and the partition
wells. The throughput of eight micro-ops a cycle is not met when two of the
three oldest blocks lie in one partition (6.125 with blocks steered in
pairs, section 3.2). The other open items are kept in the README.
