.. ============================================================================
.. interface.rst -- ports, registers and transfer rules of both levels
.. ============================================================================

=====================================
Micro-op merge unit: interface
=====================================

The micro-op merge unit (``uop_merge``) takes micro-ops from eight decode
clusters over credit-based ports, holds them in eight queue partitions
(``uop_queue``) and presents up to eight micro-ops a cycle, oldest first, on
the rename port. This document gives every port and register that can be
seen at either level and the outcome wherever two requests meet on one
resource. Cycle numbers count rising edges of ``clk``. A signal "in cycle n"
is stable before the edge that ends cycle n and is sampled at that edge.

1. Conventions
==============

All ports are synchronous to the rising edge of their clock. Every port is
active high except the two resets. Multi-slot buses are packed with slot 0 in
the least significant bits: slot j of ``ren_uop`` is ``ren_uop[64*j+63:64*j]``
and slot j of ``ren_tag`` is ``ren_tag[14*j+13:14*j]``. Lane k of a decode
port is packed the same way.

The 14-bit tag is laid out as follows.

=======  ===============  =================================================
bits     field            meaning
=======  ===============  =================================================
13:4     ``seq``          block sequence number, counted modulo 1024
3:1      ``slot``         position of the micro-op in its block, 0 to 7
0        ``eob``          end of block: the last micro-op of the block
=======  ===============  =================================================

Sequence number a is older than b when ``(b - a) mod 1024`` lies between 1
and 511. The unit holds at most 512 blocks, so this order is never
ambiguous for blocks that are held or in flight.

2. Top-level ports
==================

The top-level ports of ``uop_merge`` are listed below. ``c`` runs from 0 to 7.
The parameter ``NUM_CLUSTERS`` is 6 to 8, 8 as delivered. The decode ports
of clusters ``NUM_CLUSTERS`` to 7 are ignored, their ``dec<c>_credit`` is
low, and their enable, error and occupancy fields read 0. Only the build
with eight clusters is simulated, laid out and signed off.

=====================  =====  =====  ============  ============================================
port                   dir    width  clock         function
=====================  =====  =====  ============  ============================================
``clk``                in     1      --            core clock, 933 MHz
``rst_n``              in     1      async         core reset, low active
``dec<c>_valid``       in     2      ``clk``       lane valid, lane 0 in bit 0
``dec<c>_uop``         in     128    ``clk``       micro-op of each lane
``dec<c>_tag``         in     28     ``clk``       tag of each lane
``dec<c>_credit``      out    1      ``clk``       one block credit returned to cluster c
``ren_valid``          out    8      ``clk``       slot valid
``ren_uop``            out    512    ``clk``       micro-op of each slot
``ren_tag``            out    112    ``clk``       tag of each slot
``ren_credit``         in     4      ``clk``       slot credits returned by rename, 0 to 8
``flush_valid``        in     1      ``clk``       flush request from the branch unit
``flush_seq``          in     10     ``clk``       sequence number of the flush point
``flush_slot``         in     3      ``clk``       slot of the flush point
``ring_clk``           in     1      --            control ring clock, 100 MHz
``ring_rst_n``         in     1      async         ring reset, low active
``ring_si``            in     1      ``ring_clk``  ring serial input
``ring_so``            out    1      ``ring_clk``  ring serial output
``ring_shift``         in     1      ``ring_clk``  shift the ring register one bit
``ring_capture``       in     1      ``ring_clk``  load the ring register with the status frame
``ring_update``        in     1      ``ring_clk``  write the enable field to the core
``scan_en``            in     1      --            scan shift enable
``scan_in``            in     9      --            scan chain inputs
``scan_out``           out    9      --            scan chain outputs
=====================  =====  =====  ============  ============================================

Scan chains 0 to 7 run through partitions 0 to 7, and chain 8 through the
top's own registers. The chains are stitched by the flow after placement. In
the RTL they are not stitched, and every ``scan_out`` is driven low.

In shift mode ``scan_en`` is 1, ``scan_in`` is sampled and ``scan_out``
changes at the rising edge of ``clk``. The tester drives ``clk`` and
``ring_clk`` from one shift clock of 10 ns, rising together, because chain 8
ends in the ring clock's registers. Chain 8 passes from ``clk`` to
``ring_clk`` through a lockup latch (``scan_lockup_8``), which is open while
``clk`` is low, so the link tolerates up to half a period of skew between
the two clocks. Both resets are held high. Each scan flop inverts, so a
chain inverts its data when it holds an odd number of flops. The chains of
the final netlist of release 1.3 are listed below.

=====  ======================================  =====  ========
chain  registers                               flops  inverted
=====  ======================================  =====  ========
0-7    partition c, its own chain              1,694  no
8      top, 1,396 on ``clk`` then 90 on        1,486  no
       ``ring_clk``
=====  ======================================  =====  ========

3. Decode port
==============

3.1 Transfers
-------------

A cluster sends up to two micro-ops a cycle. Lane 0 is older than lane 1, and
lane 1 is used only with lane 0. The micro-ops of a block carry slots 0 to
n-1 in order, n from 1 to 8, and the last one carries ``eob``. A block's
micro-ops carry the same sequence number, and a cluster's blocks arrive in
increasing sequence order. The two lanes of one cycle never carry the same
slot. A block that ends in lane 0 may be followed by the next block's slot 0
in lane 1 of the same cycle, except that a one-micro-op block's successor
starts in the next cycle.

A micro-op at the pins in cycle d is written to its bank and tag-store entry
at the end of cycle d+1.

3.2 Credits
-----------

One credit is one block row. The cluster spends one credit when it sends a
block's slot 0. ``dec<c>_credit`` is high for one cycle for each credit
returned, at most one a cycle. The partition owes a credit for each row that
it frees (its block has been taken to the end, or dropped by a flush) and
for each slot 0 that it drops. Owed credits are counted and returned one a
cycle, in the order owed, with the latency given in section 8.1.

After a core reset the cluster holds no credits, and the head of the unit is
sequence number 0, so the first block after a core reset carries sequence
number 0. The partition returns its
64 initial credits in cycles 16 to 79 after release (section 7).

3.3 Rule violations
-------------------

A micro-op that breaks a rule of 3.1 is handled as the table gives. Every
case sets the cluster's sticky error bit in the status frame. Each slot 0
that is dropped returns its credit. Lane 0 is checked before lane 1, with
lane 0's effect already applied.

====  ===========================================================  ============================================
case  micro-op                                                     outcome
====  ===========================================================  ============================================
V1    lane 1 valid with lane 0 not valid, or both on one slot      lane 1 dropped
V2    slot 0 with all 64 rows held                                 dropped
V3    any micro-op while the cluster is disabled                   dropped
V4    slot k > 0 with no open block, another sequence number, or   dropped; an open block is closed
      a slot other than the next one
V5    slot 0 while a block is open                                 open block closed; slot 0 starts a new block
V6    slot 7 without ``eob``                                       accepted; the block is closed
====  ===========================================================  ============================================

V1 is judged on the valid bits and slots at the pins.

A block that is closed by a violation ends at its last accepted micro-op,
whose tag then carries ``eob`` on the rename port. It counts as complete in
the cycle of the micro-op that closes it, as if its ``eob`` had been at the
pins then. A sequence number whose slot 0 was dropped is never delivered:
the unit stops when that number reaches the head, until a core reset or a
flush older than it.

Rows held are counted as at the start of the cycle, before any row that
the cycle frees. A slot 0 that meets V2 while a block is open also closes
that block, as in V5. Micro-ops at the pins in cycle f+1 of a flush (section 5)
are dropped without a check and set no error bit. Those at the pins in
cycle f are checked before the partition sees the flush, so one of them that
breaks a rule sets the error bit, although the flush then drops it with the
rest. Micro-ops at the pins in cycles 0 to 3 after a core reset ends are
ignored, with no error and no credit.

4. Rename port
==============

4.1 Presentation
----------------

``ren_valid`` is always a prefix: slots 0 to n-1 are valid, n from 0 to 8.
Micro-ops are presented in the unit's order (sequence number, then slot)
across slots and across cycles. The micro-op and tag of a slot that is not
valid are undefined. Rename accepts every valid slot: the port has no stall,
only credits.

A block is taken in up to three consecutive blocks a cycle and may continue
on the next cycle. A take of at most eight micro-ops is made each cycle from
the three oldest blocks, stopping at the first block that has not yet
reached the scheduler or that lies in the same partition as an older block
in the same take.

4.2 Credits
-----------

The unit holds a count of rename credits, zero after a core reset. It rises
by ``ren_credit`` and by every slot squashed after a flush, and falls by
each micro-op taken. A take never exceeds the count, so the unit never
presents more micro-ops than rename has credited. Rename's own pool must not
exceed 127 credits. Credits on ``ren_credit`` are counted from cycle 3 after
a core reset ends, and rename must not return its initial credits before
cycle 16.

4.3 Latency
-----------

The table gives the latency of each step at the pins. The figures are exact
when the unit is otherwise idle and holds credits.

===============================================  =========
step                                             cycles
===============================================  =========
``eob`` at the decode pins to the first take     6
take to presentation on ``ren_*``                3
``eob`` at the decode pins to presentation       9
``ren_credit`` at the pins to use in a take      2
===============================================  =========

A block is visible to the scheduler from the cycle of its first possible
take, provided it lies within 32 blocks of the head and the blocks ahead of
it in its partition have been sent to the scheduler. The throughput figure
uses this definition.

5. Flush port
=============

A flush names a micro-op that has already been presented on the rename port
(in cycle f at the latest, where f is the cycle of ``flush_valid`` at the
pins). Its block therefore has no micro-op left to present at or before the
flush point, and every micro-op that was taken but not presented is younger.
The flush point may trail the head by at most 511 blocks.

The outcomes of a flush in cycle f are these.

- No micro-op is presented in cycles f+1, f+2 and f+3. Every slot that was
  taken but is not presented returns its rename credit in the cycle after
  it is squashed.
- No take is made in cycle f+1. Every block is dropped from the scheduler,
  and the head becomes ``flush_seq + 1``.
- Every partition frees every row that it holds in cycle f+2 and owes a
  credit for each, including the flushed block's own row if it was still
  held.
- Micro-ops at the decode pins in cycles f and f+1 are dropped, and each
  slot 0 among them returns its credit. From cycle f+2 every micro-op is
  kept, and the first new block must carry ``flush_seq + 1``.

A second flush at the pins in cycle f+1 or f+2 is applied only if its flush
point is older than the first one's, and is then handled as a flush of its
own cycle. Otherwise it is ignored by the unit, and the clusters must ignore
it too. A flush in either of the two cycles after an applied flush is
compared with the latest applied flush point. A flush while the core is in
reset, and in cycles 0 to 2 after the reset ends, is ignored.

6. Control ring
===============

6.1 Ring register
-----------------

The ring register is 72 bits wide and lies in the ``ring_clk`` domain. At
each rising edge of ``ring_clk`` with ``ring_shift`` high it shifts towards
bit 0: bit 0 leaves on ``ring_so`` and ``ring_si`` enters bit 71. ``ring_so``
is bit 0 of the register.

The frame is laid out as follows.

=======  ===============  ==================================================
bits     field            capture loads / update writes
=======  ===============  ==================================================
7:0      ``enable``       enables in force / new enables
15:8     ``error``        sticky rule-violation bits of clusters 0 to 7 / --
71:16    ``occupancy``    rows held by partition c in bits 16+7c to 22+7c / --
=======  ===============  ==================================================

6.2 Commands
------------

``ring_update`` for one ``ring_clk`` cycle takes ``enable`` from bits 7:0 of
the ring register as it stands at that edge (before any shift in the same
cycle) and starts an update. ``ring_capture`` for one cycle starts a
capture, which loads the whole frame into the ring register when it
completes. In ``func`` mode a command sampled at ring edge k completes at
edge k+3: a capture loads the ring register at that edge, and the ring is
busy until then, so the next command is taken from the cycle that ends at
edge k+4. This holds also for a command that follows another in the first
cycle it is taken. A capture samples the enables, error bits and occupancy
after edge k and before edge k+3. The ring is not used in ``shift`` mode. A
command while the ring is busy, or while the core is in reset, is ignored.
After the core leaves reset, ring commands are taken once the ring side has
seen it ready, from the fourth ring edge after the core's cycle 3 at the
latest. ``ring_update`` and ``ring_capture`` in one cycle start the update
alone. A shift in the cycle in which a capture loads the register is
overridden by the load.

The core takes the new enables when the update reaches it, and each
cluster's enable changes only while its partition holds no row. A written
disable therefore waits until its partition holds no row, and only a later
update that sets the enable cancels it. A disabled cluster's micro-ops are
dropped (case V3). The core reset sets every enable. Steering must stop
sending blocks to a cluster before its disable is written, and may resume
only after an update that sets its enable and a later capture that shows it
set. The cluster keeps its credits throughout, and enabling returns no
credit.

The error bits are cleared only by a core reset.

7. Resets
=========

Both resets are asserted low, asynchronously to any clock, and are
synchronized by two registers of their own domain.

=================  =============================  =========================================
reset              minimum length                 clears
=================  =============================  =========================================
``rst_n``          40 cycles of ``clk`` and 4     queues, scheduler, rename credits, enables
                   cycles of ``ring_clk``         (to all set), error bits, core side of the ring
``ring_rst_n``     4 cycles of ``ring_clk``       ring register and ring side of the ring
=================  =============================  =========================================

Both clocks must run while a reset is asserted. Either clock may be stopped
outside a reset while no ring command is in flight. Cycle 0 after a core
reset ends is the cycle at whose end ``rst_n`` is first sampled high. The
table gives the cycles from which each port is served.

=========================================  ============
event                                      first cycle
=========================================  ============
``flush_valid`` accepted                   3
``ren_credit`` counted                     3
micro-ops accepted at the decode pins      4
first ``dec<c>_credit`` pulse              16
=========================================  ============

Clusters and rename must be reset with the unit and must have left reset
by cycle 16.

For up to five ``clk`` cycles after ``rst_n`` falls, ``ren_*`` and
``dec<c>_credit`` may still carry transfers. From then until the release
they are low.

Ring cycle 0 after a ring reset ends is defined the same way on
``ring_clk``. Ring commands and shifts are accepted from ring cycle 3.

A core reset alone keeps the ring register. An update that it cuts has no
effect after the release. A capture that it cuts loads either the frame that
the core sampled before the reset or nothing. The ring side abandons the
command once it sees the core in reset, and the core takes no request that
was already raised when it left reset. A ring reset alone keeps the enables
and the traffic. An update that it cuts is either applied whole or not at
all, and a capture that it cuts loads nothing.

8. Partition ports
==================

The ports of ``uop_queue`` are listed below. Each is driven from a register
on one side of the boundary and, but for the decode port, ends at a
register on the other. Between them lie wire and buffers, and in two places
logic: the rotate select inside the partition behind ``grt_*``, and the OR
merge and squash in the spine behind ``row_*``.

==================  =====  =====  ================================================
port                dir    width  function
==================  =====  =====  ================================================
``clk``             in     1      core clock, at the tap
``rst_n``           in     1      synchronous reset from the top's fan-out register
``scan_en``         in     1      scan shift enable
``scan_in``         in     1      scan chain input
``scan_out``        out    1      scan chain output
``dec_valid``       in     2      decode port, as ``dec<c>_valid``
``dec_uop``         in     128    decode port, as ``dec<c>_uop``
``dec_tag``         in     28     decode port, as ``dec<c>_tag``
``dec_credit``      out    1      decode credit, as ``dec<c>_credit``
``grt_take``        in     4      micro-ops granted from the head block, 0 to 8
``grt_first``       in     3      first block slot granted
``grt_out``         in     3      first rename slot of the run
``grt_fin``         in     1      the grant takes the head block to its end
``grt_flush``       in     1      free every row and drop the input lanes
``hd_seq``          in     10     head sequence number for the push-window compare
``cfg_enable``      in     1      cluster enable
``blk_valid``       out    1      push of a complete block
``blk_seq``         out    5      its sequence number modulo 32, the table index
``blk_count``       out    4      its micro-op count, 1 to 8
``row_valid``       out    8      rotated row, valid slots
``row_uop``         out    512    rotated row, micro-ops
``row_tag``         out    112    rotated row, tags
``sts_occupancy``   out    7      rows held, 0 to 64
``sts_error``       out    1      sticky rule-violation bit
==================  =====  =====  ================================================

8.1 Grant word
--------------

The top's grant register for partition c is loaded at the end of the take
cycle t and is seen by the partition in cycle t+1. A grant with
``grt_take`` of zero is no grant, and then ``grt_fin`` is low. In cycle t+1
the partition takes the slots ``grt_first`` to ``grt_first+grt_take-1`` of
its head row, rotates them to rename slots ``grt_out`` onwards and loads its
row register, which the top sees in cycle t+2. With ``grt_fin`` high the
head moves to the next row at the end of cycle t+1, and the banks capture
that row's address at the same edge, so a grant in cycle t+2 reads it. The
freed row owes a credit.

``grt_flush`` is high in cycle f+2 for a flush applied by the scheduler in
cycle f+1, and no grant is made in that word. The partition then frees every
row, drops both input lanes (returning the credit of a slot 0 among them)
and owes a credit for each freed row. It leaves no block open and sets no
error bit, so the first new slot 0 after the flush starts a block normally.

A credit is owed in the cycle in which the partition frees a row or drops a
slot 0. The owed-credit counter takes it at the end of that cycle and
the credit register at the end of the next, so the pulse is on
``dec_credit``, and on ``dec<c>_credit`` at the unit's pin, two cycles after
the owing cycle. The table gives these cycles for a take in cycle t and a
flush at the pins in cycle f.

=====  =====  ==============================================================
owed   pulse  event
=====  =====  ==============================================================
t+1    t+3    grant with ``grt_fin`` in cycle t+1
f+2    f+4    ``grt_flush`` in cycle f+2, for each row that it frees and each
              slot 0 at the decode pins in cycle f+1
d+1    d+3    slot 0 at the decode pins in cycle d that gets no row (section
              3.3)
=====  =====  ==============================================================

A block taken to its end in cycle t thus returns its credit in the cycle in
which its last micro-op is on ``ren_*``. A slot 0 at the pins in cycle f is
handled in cycle f+1 as in any other cycle. If it gets a row, ``grt_flush``
frees that row in f+2, and otherwise it is owed in f+1.

The pulse cycles hold when no older credit is waiting. Waiting credits leave
one a cycle with no idle cycle between them, so a credit owed in cycle n is
returned in cycle n+2 or in the cycle after the previous credit, whichever
is later. A flush that frees k rows of a partition that owes nothing else
returns their credits in cycles f+4 to f+3+k. No credit is returned before
cycle 16 after a core reset (section 7), and one owed earlier waits for it.

8.2 Rotated row
---------------

``row_valid`` has a bit for each rename slot. A slot that is not valid
carries zeros in ``row_uop`` and ``row_tag``, so the top merges the eight
rows by OR. The tag of slot s of a block of n micro-ops carries ``eob`` when
s is n-1.

8.3 Block push
--------------

A block is pushed once it is complete, after every older block of the
partition, and only inside the push window. One block is pushed a cycle at
most, from a register. A push "in cycle p" means ``blk_valid`` high in cycle
p. A block whose ``eob`` is at the decode pins in cycle d is pushed in cycle
d+3 at the earliest. The spine registers the push at the end of that cycle,
writes it into the order table at the end of cycle d+4, and takes the block
in cycle d+6 at the earliest.

``hd_seq`` in cycle n equals the scheduler's head in cycle n, so it is 0
after a core reset and ``flush_seq + 1`` from cycle f+2 of an applied flush.
The partition uses it for the push-window compare alone, which is made
inside the partition on the block's full 10-bit sequence number s from the
tag store. A block is pushed in cycle p only if ``(s - hd_seq) mod 1024`` is
below 32 with ``hd_seq`` as it stands in cycle p-1, when the push register
is loaded. A block outside the window waits, and the younger blocks of its
partition wait behind it. Only s modulo 32 leaves the partition, on
``blk_seq``, and the top uses it as the order-table index. The window keeps
every pushed block within 32 of the head, so the index is never ambiguous.

The pushes around a flush at the pins in cycle f that the unit applies
(section 5) are handled as the table gives. A second flush that is applied
is handled in the same way, counted from its own cycle.

=========  =================================================================
push       outcome
=========  =================================================================
f          dropped, because the order table would write it at the end of
           cycle f+1, the edge at which the flush clears every entry, and
           the clear wins
f+1, f+2   ignored by the order table
f+3        none is made, because ``grt_flush`` in cycle f+2 holds the push
           register
=========  =================================================================

A block pushed in cycles f to f+2 is younger than the flush point, because
none of its micro-ops can have been taken. The partition is not told that
its push was dropped. The block's row stays held until cycle f+2, when
``grt_flush`` frees it with every other row of the partition and one credit
is owed for it. That credit is returned on ``dec_credit`` as section 8.1
gives, and no other credit is returned for the block. No micro-op of a
dropped block is presented, and its sequence number is next delivered from
the block that the clusters send after the flush.

The push in cycle f is finding M-1, "Push in the cycle of the flush", of
*Micro-op merge unit: protocol and pipeline models*, section 7. When the
write wins over the clear instead, the pipeline model finds a stale table
entry, so the outcome in the table is required. The testbench's
``flush_timing`` run pushes blocks of two partitions in cycle f and then
sends their sequence numbers again from another cluster. It also sends a
younger block with its end of block at the pins in each cycle from f-9 to
f+1, so that its push falls in each cycle from f-6 to f+2, or in the last
two cases the block is dropped at the pins.

8.4 Reset
---------

``rst_n`` of the partition is driven by a fan-out register of the top that
is loaded in parallel with the top's own reset register, and it is
registered again inside the partition. The partition therefore leaves reset
one cycle after the top's logic: the top in cycle 3, the partitions in cycle
4. The ring side's reset is its synchronizer followed by one register, so
the ring leaves reset in ring cycle 3.
