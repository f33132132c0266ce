.. ============================================================================
.. design_review.rst -- findings of the architecture reviews
.. ============================================================================

=====================================
Micro-op merge unit: design review
=====================================

The architecture of the micro-op merge unit was reviewed against its
requirements before design work started, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below gives its failing case, its severity, the fix now
in *Micro-op merge unit: specification* and *Micro-op merge unit: interface*,
and the testbench run or placed-timing record that covers it. The run names
are those of the specification's section 12.1.

1. First review
===============

The findings of the first review are listed below. A serious finding breaks
function or a locked target, and a minor one erodes a margin or leaves a
case unstated.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 32 20

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Blocks of 1, 1 and 6 micro-ops finish three a cycle. A lookahead
       loaded from the order table at the old head holds blocks just taken,
       so the takes run 8, 8, 0 or repeat a block. Blocks of 3, 3, 3 settle
       at 6 a cycle.
     - serious
     - The loop reads the table at the registered head plus 0 to 5 in each
       cycle, and the number of finished blocks selects the next window.
     - ``workload``, ``patterns`` (1,1,6 and 3,3,2 and 2,7,5,1), throughput
       figure
   * - DR-2
     - With cluster 1 stalled, block 2 is taken ahead of unpushed block 1.
       With one or two clusters enabled, or a new block in the flushed
       block's partition, two window entries share a partition and a grant
       is lost.
     - serious
     - A take stops at the first entry that is not valid or shares a
       partition with an older entry. The equality flags are registered as
       entries enter the window.
     - ``stall``, ``patterns`` (one and two clusters), ``flush``
   * - DR-3
     - The bank address was captured at the edge that loaded the rotated
       row, which the bank's 218 ps clock-to-output rules out, and the
       stage count left room for a spare stage.
     - serious
     - Take, bank read and rotate, merge and rename register, port, in
       cycles 1 to 4 counted from the take, with no spare stage.
     - ``latency``, placed timing of the grant and merge paths
   * - DR-4
     - Credits are spent at the take, and squashed micro-ops never reach
       rename. One flush at full rate strands 24 to 32 of 64 credits, and a
       few flushes deadlock the unit.
     - serious
     - The merge counts the squashed slots and returns them to the credit
       counter in the next cycle.
     - ``flush`` (flush storm, credit count when idle)
   * - DR-5
     - A grant computed before a flush reaches its partition after the
       rollback, frees a row twice and returns an extra decode credit. A
       push registered before the flush writes the table after younger
       entries were dropped.
     - serious
     - The flush reaches the partitions in the grant word (``grt_flush`` in
       f+2), behind all earlier grants, and frees all rows instead of
       rolling back. The table ignores pushes in f+1 and f+2. The rename
       port is empty in f+1 to f+3.
     - ``flush`` (a flush in each cycle relative to a grant and a push, two
       flushes in consecutive cycles)
   * - DR-6
     - Slot 0 of wrong-path block 203, sent the cycle after a flush at
       (200, 3), is allocated during the rollback, and the correct-path
       block 203 later carries the same tag.
     - serious
     - The clusters see the flush in cycle f. All micro-ops at the decode
       pins in f and f+1 are dropped, each dropped slot 0 returns its
       credit, and the first new block carries ``flush_seq + 1``.
     - ``flush`` (wrong-path micro-ops in f and f+1)
   * - DR-7
     - The ring reset both cleared the ring domain and kept the enables,
       which lived there. A cluster holding 64 credits could send in the
       first cycle after ``rst_n`` rose, while its partition was still in
       reset, and lose the block and its sequence number.
     - serious
     - The enables live in the core domain, set by the core reset and
       loaded by a handshake. Both ports' credits start at zero, micro-ops
       are accepted from cycle 4 and decode credits sent from cycle 16. The
       reset lengths and release latencies are stated.
     - ``reset``, ``ring``
   * - DR-8
     - Computing the grants and driving them 171 um to column 0 or 3 in the
       take cycle leaves about 670 ps at SS for a serial take of 22 to 30
       levels.
     - serious
     - The grant registers sit at the spine centre and the wire moves to
       cycle 2. The takes are in prefix form over running sums and the
       credit update uses min(S3, cap), about 15 levels.
     - placed timing at SS of the loop and grant paths, in the run records
   * - DR-9
     - A row from column 0 crosses four OR stages and about 400 um of
       spine, and a flush compare at the east end brings the path to about
       1,175 ps in RVT.
     - minor
     - No flush compare is built. At a flush all micro-ops in flight are
       younger than its point, so the squash clears the valid bits alone.
       Partition budgets take each pin's worst placement, with the
       non-common clock path under OCV and the tap spread.
     - placed and flat timing of the row paths from instances 0 and 4
   * - DR-10
     - A 424 um tap path with buffers every 60 um takes about 385 ps, and a
       four-level partition tree about 195 ps, 580 of the 595 ps allowed.
     - minor
     - H-tree buffers about 120 um apart within 300 ps to the taps, and
       220 ps for each partition's tree.
     - insertion and tap-spread checks on the routed design at SS and FF
   * - DR-11
     - The bank rows draw about 1.65 W/mm2. One feed point a bump at a
       50 um pitch read 2.7% at 1.6 W/mm2, above the top's 2% share.
     - minor
     - Each bump is modelled as several points along the straps under its
       16 um pad, at a 50 um pitch for each rail.
     - the top's ir check, the summed-drop check
   * - DR-12
     - Ages modulo 1024 misjudge a flush point nearly 512 blocks behind the
       head. A second flush in the next cycle may name a younger point. A
       truncation below the slots already taken wraps. Several rows dropped
       in one cycle owe several credits on a one-a-cycle port.
     - minor
     - Ages are taken relative to the head, at most 511 blocks back. A
       second flush in f+1 or f+2 applies only if older. No truncation is
       left, because the flushed block's row is freed whole. An owed-credit
       counter returns one credit a cycle.
     - ``flush``, ``credits`` (credit counts when idle)
   * - DR-13
     - Dropping a slot 0 that spent a credit leaks it. Dropping a block's
       slot 0 or end of block strands a sequence number that the order table
       waits on, and so does a disable in mid-block.
     - minor
     - A dropped slot 0 returns its credit. The outcome of each violation
       is stated, including the stop at a sequence number that cannot be
       delivered, which only a core reset or an older flush ends. An enable
       changes only when its partition holds no row.
     - ``credits`` (V1 to V6), ``ring`` (disable under traffic)
   * - DR-14
     - Counting only cycles with eight credits, or with complete blocks,
       could hide a loss in the credit loop or the push path.
     - minor
     - The figure counts cycles by what the scheduler could see. The
       push-to-take latency and the credits for full rate (48 plus 8 for
       each cycle of rename turnaround) are stated.
     - ``workload`` (``bench_uops_per_cycle``, at least 8.0)

2. Second review
================

A second review of the architecture raised the cases below, which the
specification and interface now answer.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R2-1
     - Wrong-path micro-ops reach rename in cycle f+1, because the rename
       register is loaded with a younger block at the end of f.
     - serious
     - ``ren_valid`` is held low in f+1 by the registered flush. All slots
       then in flight are younger, so all are squashed and return their
       credits.
     - ``flush`` (rename port empty in f+1 to f+3)
   * - R2-2
     - No unit frees the row of a partly delivered block that a flush
       truncates, so the partition leaks a row and a credit.
     - serious
     - The flush frees all rows, the flushed block's row included, and owes
       a credit for each. The scheduler sends no finishing grant.
     - ``flush`` (partly delivered block), ``credits``
   * - R2-3
     - Disabling a cluster under traffic can lose a block and hang the unit,
       and re-enabling it could return its credits twice.
     - serious
     - Steering stops using a cluster before its disable is written, and
       resumes only after an update that sets its enable and a later
       capture that shows it set. A written disable waits until its
       partition holds no row, and only a later update that sets the
       enable cancels it. The cluster keeps its credits, enabling returns
       none, and an enable changes only when its partition holds no row.
     - ``ring`` (disable and enable under traffic)
   * - R2-4
     - Initial credits are lost when neighbouring units leave reset at
       different times.
     - serious
     - Clusters and rename are reset with the unit and must have left reset
       by cycle 16. The unit sends its first decode credit in cycle 16, and
       rename returns none before it.
     - ``reset`` (neighbours leaving reset up to cycle 16), ``credits``
   * - R2-5
     - Port delays had no clock reference. Counted from the ``clk`` pin, a
       decode credit has 1,071 - 480 - 30 = 561 ps, but its register is
       clocked about 520 ps after the pin (546 ps with OCV).
     - minor
     - Port budgets count from the mean clock arrival at the port registers.
       That arrival at each corner goes to integration with the timing model
       as a balancing requirement for the core's clock tree.
     - port-budget check of sign-off, placed-timing records of the port
       paths at SS and FF
