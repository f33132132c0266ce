.. ============================================================================
.. spec.rst -- specification of the micro-op merge unit
.. ============================================================================

=====================================
Micro-op merge unit: specification
=====================================

1. Design
=========

The micro-op merge unit (``uop_merge``) sits between the eight two-wide
decode clusters of one core and rename. Each cluster writes micro-ops into its
own queue partition (``uop_queue``), which holds 64 blocks in eight 64x64
register-file banks, one bank for each micro-op slot. A scheduler in the top
keeps the three oldest blocks in sequence order, takes up to eight micro-ops a
cycle from them and grants each partition a run of slots. The granted
partitions rotate their head rows into those slots, and the top merges the
eight rotated rows onto the eight-slot rename port. The unit is built in ASAP7
at 933 MHz (1.0714 ns, the 2.8 GHz clock of DDR5-5600 divided by three).

The ports, registers and cycle rules of both levels are given in
*Micro-op merge unit: interface*, which is normative. This document gives the
structure behind them and derives the sizes and margins.

The main figures are these.

===============================  ==============================================
item                             value
===============================  ==============================================
decode clusters                  8, each up to two micro-ops a cycle
partitions                       8 instances of one hardened ``uop_queue``
queue depth                      64 blocks of up to 8 micro-ops a partition
banks                            64 ``fakeregfile_64x64``, 8 a partition
micro-op                         64 bits, with a 14-bit tag
rename port                      8 slots a cycle, oldest first
cells                            about 20,000 a partition, 10,000 in the top
throughput                       8 micro-ops a cycle (section 10)
queue read to rename port        4 cycles
===============================  ==============================================

2. Units
========

2.1 Partition
-------------

The partition contains the units below.

==============  ===============================================================
unit            function
==============  ===============================================================
write           input register for both lanes, rule checks, row allocation at
                slot 0, steering of each lane to the bank of its slot
tag store       64 entries in flip-flops, each a sequence number, count,
                complete bit and valid bit
banks           8 ``fakeregfile_64x64`` behind the ``bank_ram`` wrapper, bank
                k holding slot k and row r holding block r
push            sends each complete block (sequence number, count) to the order
                table, oldest first, once it lies within 32 blocks of the head
read            head pointer, bank read address, eight-lane rotate, valid mask
                and output row register
credits         owed-credit counter, one ``dec_credit`` pulse a cycle
flush           on ``grt_flush``, frees all rows and drops both input lanes
==============  ===============================================================

The banks hold the micro-ops alone. The tag of each slot is rebuilt from the
tag store (sequence number), the bank index (slot) and the count (end of
block). The banks are read in each cycle at the head row. A grant is used in the
cycle after the take, straight from the top's grant register. When it finishes
the head block, the next row's address is formed from it and captured by the
banks at the end of that cycle, so a grant one cycle later finds its row read.
A row is not read for use in the cycle in which it is written, and the bank
model returns X for such a read.

2.2 Top
-------

The top's logic lies in the spine and contains the units below.

================  =============================================================
unit              function
================  =============================================================
order table       32 entries indexed by sequence number modulo 32, each a
                  partition number, count and valid bit, written by pushes and
                  cleared as the head passes
take-count loop   head sequence number, the window of the three oldest blocks
                  and the rename credit count, which together give the takes
                  and the grants
grant fan-out     one grant register a partition at the spine centre
merge             OR of the eight rotated rows along the spine, rename output
                  register, squash of the valid bits after a flush, count of
                  squashed slots
flush input       flush register at the east edge, read by the merge and the
                  scheduler
rename credits    credit counter, zero after reset, filled by ``ren_credit``
                  and by squashed slots
ring              72-bit register ring on ``ring_clk``
control crossing  request and acknowledge handshakes for enable updates and
                  status captures, behind the ``synchronizer`` wrapper
resets            a synchronizer for each domain and a registered reset
                  fan-out to the partitions
================  =============================================================

2.3 Take-count loop
-------------------

The take-count loop is one cycle by architecture. Its registers hold the head
sequence number, the three oldest blocks' remaining counts r\ :sub:`0`,
r\ :sub:`1` and r\ :sub:`2`, their partitions and valid bits, a flag for
each entry that shares a partition with an older one, and the rename credit
count. The takes are written in prefix form over the running sums
S\ :sub:`0` = 0, S\ :sub:`1` = r\ :sub:`0`,
S\ :sub:`2` = r\ :sub:`0` + r\ :sub:`1` and
S\ :sub:`3` = r\ :sub:`0` + r\ :sub:`1` + r\ :sub:`2`. With
cap = min(8, credits), window entry k gets
t\ :sub:`k` = min(S\ :sub:`k+1`, cap) - min(S\ :sub:`k`, cap). A take stops
at the first entry that is not valid or that shares a partition with an older
entry, because a partition reads one row a cycle and an unpushed block must
not be passed.

The number of blocks finished in the cycle (0 to 3) selects the next window
from the current entries and from the order table's entries at the head plus
0 to 5. These six entries are read by index from the registered head beside
the loop, so the loop holds no sequence comparator and picks up a block pushed
after its place entered the window. The credit count becomes
credits + returned + squashed - min(S\ :sub:`3`, cap). The loop is budgeted
at about 15 cell levels at SS.

3. Pipeline
===========

3.1 Queue read to rename port
-----------------------------

The table gives the stages of one take, counted from the take in cycle 1.

=====  ===================================================  ====================
cycle  stage                                                place
=====  ===================================================  ====================
1      take-count loop, grant registers loaded at the end   spine centre
       of the cycle
2      grant wire, bank read at the head row (address       spine to partition
       captured at the start of the cycle), rotate, mask,
       output row register
3      OR merge along the spine, rename output register     spine to east end
4      micro-ops on ``ren_*``                               east edge
=====  ===================================================  ====================

Queue read to rename port is therefore the four cycles allowed, and no stage
can be added. The grant wire to the farthest partition (about 200 um) is paid
in cycle 2, because the loop leaves no room for it in cycle 1. The bank's
clock-to-output is 218 ps in its typical-only view (240 ps with the 10%
derate), which is why its address is captured one edge before the row
register loads. All other paths between a partition and the spine start and
end at a register, with only wire and the merge gates between.

3.2 Block push to take
----------------------

The table follows a block whose end of block is at the decode pins in cycle d,
with the unit otherwise idle and holding credits.

=====  ======================================================================
cycle  step
=====  ======================================================================
d      end of block at the decode pins
d+1    input register, bank and tag store written at the end of the cycle
d+2    block found complete, push register loaded at the end of the cycle
d+3    push on ``blk_*``, captured by the spine's push register
d+4    order table written at the end of the cycle
d+5    table entry read beside the loop into the window
d+6    first possible take
d+9    first micro-op of the block on ``ren_*``
=====  ======================================================================

Push to take is thus three cycles, and end of block to the first take six.
The spine registers each push where it arrives, so that the decode of the
table index and the write of the 32 entries start from a register and not
from a wire up to 170 um long.
A block is visible to the scheduler from the cycle of its first possible take,
provided that it lies within 32 blocks of the head and that the older blocks
of its partition have been pushed. The throughput figure counts by this
definition.

3.3 Rename credit loop
----------------------

A take in cycle t spends its credits at the end of t, and its micro-ops are
on the port in t+3. Rename registers them at the end of t+3, and its
turnaround is the number of further cycles before their credits are on
``ren_credit``. With no turnaround the credits are at the pins in t+4 and
counted for a take in t+6, so the takes of six cycles are in flight:
6 x 8 = 48 credits. Each cycle of turnaround adds eight. For full rate rename
must therefore hold at least 48 credits plus eight for each cycle of
turnaround, and it may hold at most 127. The workload's rename model holds
64 credits, which covers two cycles of turnaround.

4. Flush
========

4.1 Sequence
------------

A flush names a micro-op that has already been presented on the rename port,
in cycle f at the latest. Micro-ops are presented in order, so all micro-ops
that have been taken but not presented are younger than the flush point, and so
is everything that a partition still holds for delivery. The unit therefore
drops all of it without comparing ages. The table gives the cycles of a flush
at the pins in cycle f.

=====  ======================================================================
cycle  action
=====  ======================================================================
f      ``flush_*`` sampled into the flush register at the east edge. The
       clusters see the flush in the same cycle.
f+1    ``ren_valid`` held low. No take. The scheduler drops all blocks and
       sets the head to ``flush_seq + 1``.
f+2    ``ren_valid`` held low. ``grt_flush`` in all grant words. Each
       partition frees all its rows, drops both input lanes and owes a credit
       for each freed row and each dropped slot 0.
f+3    ``ren_valid`` held low.
=====  ======================================================================

The slots held off the port are those of the takes in cycles f-2, f-1 and f,
up to 24 micro-ops, and each one returns its rename credit in the cycle after
it is squashed. Micro-ops at the decode pins in cycles f and f+1 are dropped.
From cycle f+2 all micro-ops are kept, and the first new block carries
``flush_seq + 1``. A push in cycle f is dropped, because the flush clears the
order table at the edge that would write it. The table ignores pushes in
cycles f+1 and f+2, and the partitions push nothing in f+3 (*Micro-op merge
unit: interface*, section 8.3).

4.2 No age compare in the merge
-------------------------------

Because the pipeline holds only younger micro-ops at a flush, the squash needs
no age compare. It acts on the eight valid bits of the rename port in cycles
f+1 to f+3, driven from the registered flush, and the OR chain of the merge
carries no flush logic. The per-row compare of the flush point where each row
joins the spine, which the first form of the merge had
(*Micro-op merge unit: design review*, DR-9), is not built. The same rule
covers a younger block that is loaded into the rename register at the end of
cycle f, which is held off the port in f+1 while its slots return their
credits.

A flush frees the flushed block's own row when it is still held, with a
credit owed for it, and the scheduler sends no finishing grant for that
block. A partition can owe up to 64 credits after a flush, which it returns
one a cycle.

4.3 Special cases
-----------------

Ages are compared relative to the head, and the flush point may trail the
head by at most 511 blocks. A second flush in cycle f+1 or f+2 is applied only
if its point is older than the first one's, and is then handled as a flush of
its own cycle. Otherwise it is ignored. A flush during a core reset and in
cycles 0 to 2 after it is ignored.

5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

The clocks are listed below.

============  ============  ==================================  ===============================
clock         port          period                              registers
============  ============  ==================================  ===============================
``clk``       ``clk``       1.0714 ns in ``func``, 10 ns in     queues, scheduler, merge,
                            ``shift``                           enables, core side of the ring
``ring_clk``  ``ring_clk``  10 ns                               ring register, ring side
============  ============  ==================================  ===============================

The two clocks are asynchronous. The enables live in the ``clk`` domain. A
ring update sends new enables to them by a request and acknowledge handshake,
and a capture fetches the status (occupancy, error bits) the same way, with
the data held while the request is up.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Chains 0 to 7 run through partitions 0 to 7 and chain 8
through the top's registers. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the
``clock_gate`` wrapper, with ``SE`` on ``scan_en``. In the partition's layout
every gate of more than four flip-flops is resized to an LVT ``ICGx4``, a
smaller gate stays an RVT ``ICGx1`` (section 7.2), and each gate that
drives more than 16 flip-flops is cloned, one clone for each group of
neighbouring flip-flops, so that every register stands one cell below the
clock tree. The equivalence check of sign-off proves the cloned gates against
the RTL.

5.2 Reset lengths
-----------------

Both resets enter through a two-register synchronizer and are synchronous
inside, because the ASAP7 scan flip-flops have no asynchronous reset. Both
clocks must run during a reset. The minimum lengths (40 ``clk`` cycles and 4
``ring_clk`` cycles for ``rst_n``, 4 ``ring_clk`` cycles for ``ring_rst_n``)
follow from what each reset must clear, as the table shows.

===============  ==========================================================  ===============================
reset            must clear                                                  time
===============  ==========================================================  ===============================
``rst_n``        synchronizer (2), top reset and fan-out registers (1),       5 ``clk`` cycles
                 partition reset register (1), clearing edge (1)
``rst_n``        the ring side's view of the core reset (its synchronizer    4 ``ring_clk`` + 2 ``clk``
                 and one register, 3 ring cycles, and 1 for the phase),      = 42.1 ns in ``func``
                 counted after the core's synchronizer                       = 39.3 ``clk`` cycles
``ring_rst_n``   synchronizer (2), ring reset register (1), clearing edge    4 ``ring_clk`` cycles
                 (1)
===============  ==========================================================  ===============================

Rounding up gives 40 ``clk`` cycles, which in ``shift`` (400 ns) also covers
the ring side. The second condition on ``rst_n`` lets the ring side abandon a
handshake that the reset cuts before the core leaves reset.

5.3 Release
-----------

Cycle 0 after a core reset is the cycle at whose end ``rst_n`` is first
sampled high. The table gives the release in core cycles.

=====  ======================================================================
cycle  event
=====  ======================================================================
0, 1   synchronizer stages go high
2      top reset register and partition fan-out register load the release
3      top out of reset, ``flush_valid`` and ``ren_credit`` accepted
4      partitions out of reset, micro-ops accepted at the decode pins
16     first ``dec<c>_credit`` pulse, earliest return of rename's credits
79     last of the 64 initial decode credits
=====  ======================================================================

Clusters and rename must be reset with the unit and must have left reset by
cycle 16, so that no initial credit is sent to a neighbour still in reset.
After a ring reset the ring side leaves reset in ring cycle 3 and accepts
shifts and commands from then on.

5.4 Reset of one domain
-----------------------

A reset of one domain alone has the effects below.

================  ==================================================  =========================================
reset             clears                                              keeps, and effect on a handshake
================  ==================================================  =========================================
``rst_n``         queues, scheduler, order table, rename credits,     ring register. An update that it cuts
                  owed credits, error bits, core side of the ring.    has no effect after the release. A
                  Sets all enables.                                   capture that it cuts loads either the
                                                                      frame that the core sampled before the
                                                                      reset or nothing. A request raised
                                                                      before the release is not taken.
``ring_rst_n``    ring register, ring side of the crossing            enables and traffic. A cut update is
                                                                      applied whole or not at all, a cut
                                                                      capture loads nothing.
================  ==================================================  =========================================

No port accepts a transfer while the logic behind it is in reset, and both
credit ports start from zero for that reason. Ring commands during a core
reset are ignored.

6. Floorplan
============

6.1 Partition outline
---------------------

The partition outline is sized from its cell and bank area at the 56%
utilization that the core's area budget sets, with utilization taken as cell,
tap and bank area over the core. The plan's first estimate of 104 x 75 um
assumed about 20,000 cells. The first synthesis of the full RTL gave 11,560
cells (1,699 flip-flops, 139 clock gates) and 8 banks, and the outline derived
from it is 104 x 69.12 um. The derivation is given in *Micro-op merge unit:
partition budgets*, section 2. The estimate is compared below.

===========================================  ==============  ==============
item                                         first estimate  synthesis
===========================================  ==============  ==============
cells, banks excluded                        about 20,000    11,560
flip-flops                                   about 1,900     1,699
banks, ``fakeregfile_64x64`` (8.36 x 28 um)  8               8
outline                                      104 x 75 um     104 x 69.12 um
===========================================  ==============  ==============

The width comes from the bank row. The eight banks stand along the outer edge
in slot order, even slots placed MY and odd slots R0, so that each of the
four pin channels of 8.8 um is faced by the pin edges of two banks. The 210
pins of a bank lie on M4 along its 28 um edge. The rows between the banks'
keep-out and the spine-facing edge hold the rotate network and the output row
register. The outline is fixed at RTL freeze, when it joins the locked
limits.

6.2 Pins
--------

The pin counts of both levels follow from the interface. The partition's
pins are listed below.

==================  =====================================================  ====
edge                pins                                                   count
==================  =====================================================  ====
outer               ``dec_*``                                              159
spine-facing        ``row_*`` 632, ``blk_*`` 10, ``grt_*`` 12, ``hd_seq``  678
                    10, ``sts_*`` 8, ``cfg_enable``, ``clk`` (tap, at the
                    centre), ``rst_n``, ``scan_*`` 3
total                                                                      837
==================  =====================================================  ====

On the 104 um spine-facing edge the pins are placed at a 0.144 um pitch,
which gives 708 places for the 678 pins. The decode pins sit over
the pin channels, where the write logic lies.

The top's pins are placed by edge as follows. The scan ports of the
partitions in the east half (2, 3, 6 and 7) stand on the east edge, the
south row's below the rename slots and the north row's above them, to keep
their wires to those partitions short.

=======  ==============================================================  =====
edge     pins                                                            count
=======  ==============================================================  =====
north    ``dec0_*`` to ``dec3_*``, each within its partition's span      636
south    ``dec4_*`` to ``dec7_*``, each within its partition's span      636
east     ``ren_*`` 636, ``flush_*`` 14, ``scan_in`` 4, ``scan_out`` 4,   658
         within the spine
west     ``clk``, ``rst_n``, ``ring_*`` 7, ``scan_en``, ``scan_in`` 5,   20
         ``scan_out`` 5
total                                                                    1,950
=======  ==============================================================  =====

6.3 Spine and die
-----------------

The die holds two rows of four partitions around an east-west spine that
holds the top's logic. Partition c of the north row (clusters 0 to 3, west to
east) faces the spine with its south edge. The south row (clusters 4 to 7)
holds the same abstract placed MX, so that it faces the spine with its north
edge. Each partition takes the core clock at one tap at the centre of its
spine-facing edge.

The spine height is set by the east edge and by the merge bus, which both use
the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch), together
36.5 tracks a micrometre.

- East edge. With a pin on alternate tracks of each layer, the edge takes
  1/0.096 + 1/0.128 = 18.2 pins a micrometre, and the 658 pins (with the eight
  scan ports of partitions 2, 3, 6 and 7) need 36.2 um of the 48 um spine.
- Merge bus. The 632 bits of the merged row run the length of the spine. To
  leave about two thirds of M4 and M6 to the spine's own logic, the grant,
  push and head wires, the landings of the row wires and the M6 clock trunk
  and straps, the bus takes at most 35% of the tracks:
  632 / (0.35 x 36.5) = 49.5 um.

The spine is therefore 50 um high. With channels of 10 um between the
partitions of a row and 5 um margins, the die is 4 x 104 + 3 x 10 + 2 x 5 =
456 um wide and 2 x 69.12 + 50 + 2 x 5 = 198.24 um high. The spine's 10,000 cells
(about 1,300 um2) take about 6% of its area, and its size is set by wiring.

6.4 Layers
----------

Partitions route signals on M1 to M6, with a power grid on M5 and M6 and
power pins on the M6 straps. The top routes signals on M1 to M7. M8 and M9
carry power over the whole die and reach the partitions' M6 pins and the
spine's straps through via stacks.

6.5 RTL freeze
--------------

The RTL of both levels is frozen at commit 049d032, the last change to
``rtl/`` and ``models/``. The first full pass of both levels to GDS and
sign-off ran on it. The outlines fixed at freeze are listed below.

=========  =====================  ================================================
level      outline                derivation
=========  =====================  ================================================
partition  104 x 69.12 um         3,811 um2 of cells and banks at 56%, section 6.1
top (die)  456 x 198.24 um        4 x 104 + 3 x 10 + 2 x 5 by 2 x 69.12 + 50 + 2 x 5
=========  =====================  ================================================

From freeze on, a change to the RTL needs a reason from a report, a review
or a failing test, and the run record that gives the reason names it.

The changes made since freeze are listed in the table below.

=====================  ========================================================
change                 reason
=====================  ========================================================
``blk_seq`` narrowed   The top reads only bits 4 to 0 as the order-table index,
to 5 bits              so bits 9 to 5 left the partition on pins that drove
                       nothing in the merged layout (fifth top pass). The
                       push-window compare inside the partition still uses the
                       full 10-bit sequence number.
=====================  ========================================================

6.6 Spare cells and decap
-------------------------

Both levels hold clusters of spare cells for a later metal-only fix. The
clusters are created after global placement, and every register lies within
25 um of a cluster's centre. Sites are taken from a 4 um grid, each covering
the most registers still uncovered within 20 um, which leaves 5 um for
legalization. Further clusters are then added, each farthest from the
others, until the spares hold 1.3% of the level's cell area at global
placement. The top also places one beside the flush ports, two at the ends
of the rename port's run on the east edge, and one 3 um outside the middle
of each edge of the scheduler's centre group (the order-table and take-loop
registers), with none inside that group, whose grant registers' pins are
already hard to reach. A cluster holds the cells listed below.

============  =====  ====================================================
cell          count  use
============  =====  ====================================================
DFFHQNx1      2      flip-flop without scan
NAND2x1       1
NOR2x1        1
INVx2         2
BUFx2         2
AO22x1        1      2:1 mux with an inverter on the select, since the
                     library has no mux cell
AOI21x1       1
OAI21x1       1
TIELOx1       1      ties every input of the cluster low
============  =====  ====================================================

Cluster n consists of ``spare_<n>_<role>`` (``dff0``, ``nand0``, ``mux0``
and so on) and its tie cell ``spare_<n>_tie``, which drives the net
``spare_<n>_low``. Every input is tied low, the flip-flops' clock pins too,
so that neither a clock tree nor a scan chain reaches a spare. The gates,
the tie cell and the tie net are dont_touch. The flip-flops are not, because
a dont_touch flip-flop stops the clock tree builder. The floorplan check
exempts ``spare_*`` from the scan rules and holds the clusters to this mix,
to the tie, to the 25 um reach and to 1 to 2% of the cell area.

Decap cells are placed once global routing and its repairs are done, ahead
of detailed routing, because decap added next to routed wires can break
their spacing. Gaps in the rows within 8 um of the bank row (partition) or
in the box of the scheduler's centre group widened by 5 um (top) take decap
over 70% of their width, and other gaps over 40%. Each gap keeps at least 10
sites (0.54 um) free at its east end for the ECO's buffers. Fill after
routing is filler cells only, and both levels' ECOs remove and replace
filler cells only, so that the decap placed before routing stays.

Each level ends in an ECO on its routed and extracted database, which
repairs slew to 10% under the 320 ps limit and then setup and hold (hold to
8 ps at both levels). The top repairs slew with the resizer's slew repair.
The partition takes each driver of a pin over that limit one size up within
its cell family instead, since the resizer's repair splits nets, which then
lose their extracted parasitics ahead of the hold repair.

7. Clock distribution
=====================

7.1 H-tree
----------

The top's tree from the west pin to the eight taps is a scripted H-tree on
M6 and M7 within the spine, rebuilt by make. Its nets up to the column nodes
are routed at the layers' own width with double spacing, and the short
column nets into the partitions' pin edges take the default rule. Its
segments are listed below, with x measured from the west edge of the die.

==============  ===============================  =============================  =======
segment         from                             to                             length
==============  ===============================  =============================  =======
trunk           west pin (x = 0)                 die centre (x = 228 um)        228 um
first branch    die centre                       quarter points (x = 114, 342)  114 um
second branch   quarter point                    column centres (x = 57, 171,   57 um
                                                 285, 399)
drop            column centre                    north and south taps           25 um
==============  ===============================  =============================  =======

Each tap is therefore 424 um from the pin. Buffers stand at the pin, at
x = 114 um on the trunk and at the centre, quarter and column nodes, and no
span exceeds 114 um. At SS with a 40 ps input slew a ``BUFx12f`` takes 41 to
52 ps for the 19 to 37 fF of one or two spans. A span of 114 um at the layers'
own width adds about 16 ps on M7 (12.5 ohm/um, 0.147 fF/um) and 18 ps on M6
(11.9 ohm/um, 0.176 fF/um), from the platform's layer values with a 3 fF
load. The five stages take about 275 ps, within the tree's 300 ps budget.
Flat timing of release 1.3 gives 217.6 to 220.5 ps at SS from the clock pin
to the column buffers' outputs (run record 2026-12-26-release-1.3). With
buffers every 60 um the same path is estimated at about 385 ps (*Micro-op
merge unit: design review*, DR-10).

7.2 Partition and spine trees
-----------------------------

Each partition's own tree runs from its tap to about 1,900 registers and the
16 clock pins of its banks, at most 52 + 75 = 127 um away, in four levels of
about 195 ps against a 220 ps budget. The spine's registers hang from the
H-tree nodes by local trees that add the partitions' internal insertion, so
that spine and partition registers are clocked together. The loop and its
grant registers hang from the centre node. Spine registers that serve one
partition, such as its merge entry, are placed in that partition's column and
hang from the column node.

Below the partition's tree, every register hangs from one last stage: its
clock gate, or a level buffer where it has none, and each bank's two clock
pins from a ``BUFx12f`` of their own, hung after the tree on the nearest
leaf. Skew across both levels is the spread of the tree's arrivals at the
last stages plus the spread of the last stages' own delays. Two rules keep
the second part small:

- A gate of four flip-flops or fewer (a tag-store entry's three length
  flip-flops) is an RVT ``ICGx1``. As an LVT ``ICGx2`` it took 22 ps into
  its three flip-flops at SS, against 45 to 48 ps for an ``ICGx4`` into 10
  to 16, and those flip-flops were the earliest sinks of the unit.
- A leaf buffer that drives a bank buffer is a ``BUFx16f``. The tree builder
  sizes each leaf for the load that it sees, without the bank buffers,
  which are hung on the leaves after it. As ``BUFx8`` the leaves beside the
  bank row took 51 to 53 ps against 38 to 45 ps elsewhere, and their banks
  and write-stage gates were the latest sinks of the unit.

The clock budgets are these.

====================================  ===========  ===================
item                                  limit        estimate
====================================  ===========  ===================
H-tree, pin to taps                   300 ps       about 250 ps
partition tree, tap to registers      220 ps       about 195 ps
insertion delay, pin to registers     595 ps       520 ps budgeted
tap arrival spread, SS and FF         15 ps        after routing
skew across both levels               100 ps       after routing
====================================  ===========  ===================

The 520 ps budgeted leave 75 ps of the insertion limit, of which the 5% late
derate takes 26 ps (546 ps).

7.3 Clock reference and integration
-----------------------------------

The port budgets count from the mean clock arrival at the port registers,
which is the sign-off convention. Counted from the ``clk`` pin instead, a
decode credit would have 1,071 - 480 - 30 = 561 ps, while its register is
clocked about 520 ps after the pin (546 ps with the derate), which leaves no
time for the register and its wire. The mean arrival at each corner is
measured on the routed design and handed to integration with the timing
model. The core's clock tree must deliver ``clk`` to the unit's pin that much
earlier than to the registers of the neighbouring units, so that both ends of
each port path are clocked together.

8. Budgets
==========

8.1 Targets
-----------

The targets of the unit are listed below. They are locked in the sign-off
limits of both levels, except the outline, which joins them at RTL freeze.

==================================  ==================================================
item                                target
==================================  ==================================================
corner                              SS, 0.63 V, 100 C for setup, SS and FF for hold
OCV                                 5% early and late, 10% on the banks (typical view)
setup uncertainty                   30 ps on ``clk``, 250 ps on ``ring_clk``
hold uncertainty                    10 ps
partition utilization               56%
channels between partitions         10 um at most
SLVT cells                          32% of cells at most
hold buffers                        under 10% of cell area
static IR drop                      3% a rail (section 9)
queue read to rename port           4 cycles
==================================  ==================================================

8.2 Port budgets
----------------

The port budgets of the top are given below, with the time left inside the
unit in ``func`` (period less delay less 30 ps uncertainty), counted from the
mean clock arrival at the port register. Each port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, and all minimum delays are 0.

================================  =========  =============  =========================
ports                             direction  delay outside  time inside
================================  =========  =============  =========================
``dec<c>_valid, _uop, _tag``      in         480 ps         561 ps to the partition
``dec<c>_credit``                 out        480 ps         561 ps
``flush_*``                       in         590 ps         451 ps to the east edge
``ren_credit``                    in         480 ps         561 ps
``ren_valid, _uop, _tag``         out        430 ps         611 ps
``ring_*``                        both       5 ns           4.75 ns on ``ring_clk``
other ports in ``func``           both       480 ps         561 ps
all ports in ``shift``            both       2 ns           7.97 ns
================================  =========  =============  =========================

8.3 Partition budgets
---------------------

One abstract of the partition serves all eight placements, so each partition
pin is budgeted from the worst of the eight. Each budget counts the longest
and the shortest spine wire to the pin's register in the top, the non-common
part of the clock path under OCV and the tap spread. The budget of each pin
is tabulated in *Micro-op merge unit: partition budgets*. The worst paths are
the rows of the partitions in column 0 (instances 0 and 4), which cross the
whole merge chain to the east end.

9. Power grid and IR drop
=========================

Because the drops of the two levels add, the 3% a rail is split into 1% inside
the partition and 2% in the top. At the typical corner (0.7 V) the partition
is allowed 7 mV, the top 14 mV and the sum 21 mV. Each bank is taken at 0.6 mW, and a partition's bank
row draws 8 x 0.6 = 4.8 mW over 104 x 28 um, about 1.65 W/mm2.

The package bumps are modelled on M9 with one VDD and one VSS bump in each
50 um square, about 38 of each over the die. Each bump is given as several
feed points along the straps under its 16 um pad. A single point a bump gives
2.7% at 1.6 W/mm2 on this kit, above the top's share, because it draws a
pad's current through one via stack (*Micro-op merge unit: design review*,
DR-11).

The top's grid is listed below. Beside straps of 1 um and more, the deck
asks for 1 um of spacing on M8 and M9, and no strap may be wider than 2 um,
so those layers carry at most about a third of their area for each rail.

=====  ===========================  =============================================
layer  straps (width / pitch)       reaches
=====  ===========================  =============================================
M7     0.544 / 5.4 um               spine, channels and margins
M7     0.544 / 1.8 um               over each partition, onto its M6 pins
M8     1.0 / 4.0 um                 whole die
M9     1.8 / 6.0 um                 whole die, fed at the bumps
=====  ===========================  =============================================

Sign-off takes a partition's 50 mW at the middle of its M6 pins, so the M7
straps nearest a partition's centre carry most of it. With M7 at 10.8 um
and M8 and M9 straps of 1.6 um at 8 um, the first routed top dropped 4.7%
on VDD and 4.9% on VSS there.

The partition's check takes its own drop from its M6 pins, and the top's
check takes the drop from the bumps to the partitions' pins. The project's
summed-drop check adds the two for each partition and holds the sum to 3%.

10. Throughput figure
=====================

The workload run of the testbench prints ``FIGURE uops_per_cycle``, which
sign-off reads as ``bench_uops_per_cycle`` and holds to at least 8.0. It is
the number of micro-ops presented on the rename port per cycle, counted over
the cycles whose take had at least eight micro-ops in the three oldest
blocks visible to the scheduler (section 3.2) and at least eight rename
credits. The workload steers blocks round-robin over eight clusters, has no
flush in the counted window and gives rename 64 credits. Full rate needs the
three oldest blocks in three partitions, because a partition reads one row a
cycle. The target is therefore met for round-robin steering over at least
three enabled clusters. Other steering, which puts two of the three oldest
blocks in one partition, misses the target of eight, because the take stops
at the second of them. The ``pairs`` run steers blocks 2n and 2n+1, of 4 to
8 micro-ops each, to cluster n mod 8 and prints its rate without judging
it: 6.125 micro-ops a cycle over 2,000 counted cycles (run record
2026-12-26-pairs-throughput).

11. Protocol models
===================

Two Murphi models of the ordering, credit and flush rules run by
``make model``, outside CI, each with a limit of five minutes. The message
model (``model/protocol.m``) holds the clusters, partitions, order table and
rename as processes that exchange credits, pushes, grants and flushes, and a
message that a state does not expect is an error. The pipeline model
(``model/pipeline.m``) steps the scheduler, the partitions' heads and the
merge cycle by cycle with their tables.

The message model runs at the smallest size at which requests collide: two
partitions of two rows, two rename slots and two rename credits, blocks of
one or two micro-ops, a window and a table of two entries, sequence numbers
modulo 8 and four flush epochs. It leaves out the ring, both resets, the data
widths and the eight-slot port. Its run at the commit named in the README is
given below.

::

    cover "take stops at a second block of one partition" hit 25714 times
    cover "take made before a flush is squashed" hit 2620320 times
    cover "push from before a flush is dropped" hit 5658072 times
    No error found.
    5026724 states, 28108071 rules fired in 36s.

The pipeline model, at three clusters, two rows, three rename slots, an
8-entry table, four credits and blocks of one or three micro-ops, finds no
error in 1,665,305 states in about 130 s. Both models reach every cover
point, and each of nine rules broken on purpose gave a counterexample. The
sizes, findings, decisions and omissions are given in ``model/README.rst``.

12. Verification
================

12.1 Testbench runs
-------------------

The self-checking top-level testbench is written from this specification and
*Micro-op merge unit: interface*, against a transaction-level reference model
that checks every presented micro-op (order, tag and data), each cycle's take
where the rules fix it, every credit pulse and the status frame. It tests each
partition where it stands. Its runs are listed below.

=====================  ==========================================================
run                    content
=====================  ==========================================================
``workload``           sustained round-robin traffic over eight clusters with
                       64 rename credits, the throughput figure, the activity
                       for power
``patterns``           block sizes 1,1,6 and 3,3,2 and 2,7,5,1 repeated, each
                       with its throughput figure
``pairs``              blocks steered two in a row to one cluster, the
                       throughput figure printed and not judged
``steering``           a stalled cluster, one and two enabled clusters, flushes
                       whose next block lands in the flushed block's partition
``latency``            the idle latencies of the interface on every partition,
                       credit to presentation
``flush_storm``        many flushes, throughput recovering and both credit
                       counts back to full when idle
``flush_timing``       a flush in each cycle relative to a take and a younger
                       push, two flushes in consecutive cycles (older and
                       younger), wrong-path micro-ops in f and f+1, a flush
                       point 511 blocks behind the head
``reset_traffic``      each reset alone and both together in mid-traffic, an
                       access in the first cycle allowed after each release,
                       ring commands during a core reset
``reset_handshake``    the core reset in each clk cycle around an update and a
                       capture, the ring reset in each ring cycle, both
                       together, at the minimum lengths
``ring``               the frame's fields, V1 to V6 on every partition, a
                       disable while a block is open, command timing
``credits``            both credit pools exhausted, the largest rename pool of
                       127 credits
=====================  ==========================================================

The unknown-value checks of the bench have no effect under Verilator, which
has no X. The four-state check is the Icarus run of section 12.2.

Each level makes its own draw of mutants in its own RTL. At commit
81e5975 the top's default draw catches 30 of 30 mutants and 20 of 20 in
control logic, and the partition's catches 29 of 30 and 20 of 20. The
partition's survivor is the line that the top's draws of seeds 2 and 3 also
leave: the close enable of one tag-store entry (entry 52 in the partition's
draw) stuck at 1. The entry at the open row then takes the open block's
last slot in every cycle. The value is either rewritten at the block's real
close or equal to what the entry already holds, and only two reads see the
entry: the push, which takes complete blocks only, and the head read of a
granted row, which the order table grants only after that row's push. No
stimulus that the interface allows can therefore show it at a pin. The
partition's proof reports the mutant as not equivalent, because at the
partition's own pins the grant word is free and may name an open row,
which the top never does. The survivor stands, with this reasoning, as a
known weakness of the bench rather than a proved equivalence.

12.2 Other checks
-----------------

Besides ``signoff`` on both levels, short scripts of the project check the
scan shift through every chain, a four-state Icarus run in which no control
output is unknown after reset, flat timing across both levels with extracted
parasitics, tap spread, skew and insertion, the hold-buffer and SLVT shares,
utilization and channels, the summed IR drop and the queue read to rename
latency. They also write the table of tap arrivals and of the hold slack of
all paths between partitions at FF. The SDC sets no limit on clock slew, so
no own check of it is run. Sign-off's lvs run at the top counts the partition
copies' own rows as untapped wells, and a check of the project stands in for
that item (its conditions are in ``checks/partition_wells.py``).

Sign-off's drc item runs the deck on a sample of 10 um windows, and other
seeds draw others. Three logic windows of the partition (6,3, 5,3 and 9,2)
were drawn by none of 45 seeds over three builds. For every window that the
seeds of a build never drew and that holds signal wire of the level,
``checks/drc_windows.py`` (``make -C checks drc-windows``) runs the flow's
KLayout deck on a clip cut as sign-off cuts its windows, and fails on any
marker inside the window in a rule in which no passing seed has a marker.
``signoff/pending`` lists the item with its reason.
