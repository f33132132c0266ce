.. ============================================================================
.. 2026-12-26-pairs-throughput.rst -- throughput with blocks steered in pairs
.. ============================================================================

==============================================================
Run record: throughput with blocks steered in pairs
==============================================================

The throughput target of eight micro-ops a cycle is measured by the
``workload`` run, which steers blocks round-robin over eight clusters. This
record gives the rate when two of the three oldest blocks lie in one
partition, from the bench's ``pairs`` run. The run steers blocks 2n and
2n+1 to cluster n mod 8, each of 4 to 8 micro-ops, with every cluster
enabled, 64 rename credits, the rename model's default turnaround and no
flush. Cycles are counted as the specification's section 10 counts them:
those whose take had at least eight micro-ops in the three oldest visible
blocks and at least eight rename credits. The run prints its rate and
judges nothing about it; the reference model checks every take and
micro-op as in every other run.

1. Figures
==========

The bench was built with Verilator 5.046 from the working tree that became
the commit adding the run, and run with the period of ``clk``. Seed 10 is
the run listed in ``design.json``; seeds 11 to 13 were run by hand to see
the spread. Each run counted 2,000 cycles and ended in BENCH PASS.

=====  =================  ==============
seed   micro-ops a cycle  counted cycles
=====  =================  ==============
10     6.125              2,000
11     6.109              2,000
12     6.122              2,000
13     6.090              2,000
=====  =================  ==============

``signoff run signoff/uop_merge.toml --only lock,design,bench,coverage,mutants``
on the same tree passed, with these figures among others::

    bench_uops_per_cycle=8 ... bench_pairs_uops_per_cycle=6.125
    PASS  mutants      2 of 2 items passed, 195 s

The workload's figure is 8.000 in the same run. The same command on the
partition's configuration (``signoff/uop_queue.toml``), whose bench lists
the same runs, also passed; its mutant draw leaves the survivor that it
left before (``queue_tags.sv:40``, entry 52's close enable stuck at 1).

2. Cause
========

A partition reads one row a cycle, so a take stops at the first block that
lies in the same partition as an older block of the same take
(*Micro-op merge unit: interface*, section 4.1). With pair steering nearly
every take stops at the second block of a pair, and a take then holds one
block of 4 to 8 micro-ops and the start of the next. Eight a cycle needs
the three oldest blocks in three partitions, as round-robin steering over
at least three enabled clusters gives. No RTL or flow change was made: the
one-row read is fixed by the one-bank-per-slot partition, and the target
cannot be restored for such steering without another partition
architecture. The miss is listed in the README, the specification's
section 10 and the integration notes' section 3.2.
