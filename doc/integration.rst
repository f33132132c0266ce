.. ============================================================================
.. integration.rst -- notes for core integration
.. ============================================================================

=====================================
Micro-op merge unit: integration
=====================================

1. Hand-off
===========

The unit is handed to core integration as one hardened top level
(``uop_merge``) that contains eight copies of one hardened partition
(``uop_queue``). The views below are built by ``make`` from this repository.
Section 5 says which of them exist at the commit named in the README.

=================================  =============================================
view                               content
=================================  =============================================
GDS                                top and partition layouts, banks as fakeram
LEF                                abstract of the top and of the partition
Liberty                            timing models at the slow, typical and fast
                                   corners, each written in a session of its own
netlist                            final Verilog of both levels
SPEF                               extracted parasitics of both levels
SDC                                constraints by mode (``func``, ``shift``)
H-tree script                      the top's clock tree, rebuilt by ``make``
budgets                            *Micro-op merge unit: partition budgets*
=================================  =============================================

2. Clock
========

The port budgets of the unit count from the mean clock arrival at its port
registers, not from the ``clk`` pin (*Micro-op merge unit: specification*,
section 7.3). The core's clock tree must therefore deliver ``clk`` to the
unit's pin earlier than to the neighbouring units' registers by the unit's
mean register latency at each corner. That latency is a figure of the routed
top and is given with the timing model. Integration that balances the core
tree to the ``clk`` pin instead fails hold on the decode inputs by about the
insertion delay.

``ring_clk`` is asynchronous to ``clk``. Both clocks must run while either
reset is asserted.

3. Neighbours
=============

The rules below bind the units around the merge unit. They are given in
full in *Micro-op merge unit: interface*.

- Decode clusters and rename are reset with the unit and leave reset by
  cycle 16 after ``rst_n`` is sampled high. The unit sends its first decode
  credit in cycle 16, and rename must not return its initial credits before
  cycle 16.
- The first block after a core reset carries sequence number 0. Blocks are
  steered round-robin over the enabled clusters.
- Steering stops using a cluster before its disable is written on the ring,
  and resumes only after a capture shows the cluster enabled. The cluster
  keeps its credits throughout.
- A flush names a micro-op that has already been presented on the rename
  port. The clusters drop their micro-ops younger than the flush point in the
  flush cycle and the next, and the first new block carries the flush
  sequence number plus one.
- Rename's credit pool must not exceed 127 slots. Full throughput needs 48
  credits plus 8 for each cycle of rename's turnaround.

4. Scan
=======

The unit has nine scan chains: chain c (0 to 7) through partition c, and
chain 8 through the top's own registers. ``scan_en`` is 1 in ``shift`` mode,
where both clocks run at 100 MHz. ASAP7's scan flip-flop has only an
inverting output, so each chain's parity is given with the chain in
*Micro-op merge unit: interface*, section 2.

Chain 8 holds the core clock's registers first and the ring clock's last.
The tester must pulse ``ring_clk`` with ``clk`` at the same edge. The link
between the two domains then launches on the core clock, whose tree is the
later one, so it keeps its hold. A ``ring_clk`` edge that lags the ``clk``
edge by more than the difference of the two trees' insertion delays breaks
that hold.

5. Status of the views
======================

The README lists which views have been built and signed off, with the run of
each. A view that rests on an unrouted partition or on the banks' typical-only
model is an estimate.
