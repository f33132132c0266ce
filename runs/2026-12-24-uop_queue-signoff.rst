.. ============================================================================
.. 2026-12-24-uop_queue-signoff.rst -- sign-off runs of the queue partition
.. ============================================================================

==============================================
Run record: queue partition, whole sign-off
==============================================

1. Run
======

The routed partition was judged twice with every check of its sign-off
configuration, on the eco variant's database and GDS. The first run failed
the static IR drop by 0.05 points. The power grid was changed, the
partition routed again, and the second run gave SIGNOFF PASS.

::

    signoff run signoff/uop_queue.toml -j 8 --out build/uop_queue/signoff_full
    signoff run signoff/uop_queue.toml -j 8 --record --out build/uop_queue/signoff_full

2. First run
============

Every check passed but two.

::

    FAIL  ir           1 of 2 items passed, 412 s
            fail drop/VDD: 1.0489 % (at most 1), 7.34 mV at bank_clock_buffer_42900 (61.992, 65.61)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for uop_queue: run once with --record, and commit it
    SIGNOFF FAIL uop_queue (not signed off): 26 passed; failed: ir, record

The worst nodes were M1 rail ends in the rows of the bank channels, next to
the banks' keep-out (x = 62.0, 42.6 and 16.1 um, in the top rows). With the
core's M5 straps at 5.4 um, each 6.8 um channel row was crossed by a single
strap, at x = 66.3 um in the channel of banks 4 and 5, so its rail ran
4.3 um on M1 and M2 to the row's end. The core's M5 pitch was halved to
2.7 um (``flow/uop_queue/pdn.tcl``), which feeds each channel row from both
ends, and the partition was routed again from the floorplan. The record
check needs a first row in ``runs/signoff.csv``, which the second run wrote.

3. Second run
=============

::

    PASS  ir           2 of 2 items passed, 702 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uop_queue: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst drop is now 0.66% on VSS (4.60 mV at bank 2) and 0.54% on VDD,
inside the partition's 1% share of the rail budget.

The table gives the main figures of both runs. Slack is that of the
functional mode; scan shift has 7.4 ns of setup slack at SS and the same
hold slack as the functional mode at FF.

==================================  ==============  ==============  ==========
figure                              first run       second run      limit
==================================  ==============  ==============  ==========
worst setup slack, SS / TT / FF     +12.1 / +230.8  +23.6 / +245.0  0
                                    / +329.8 ps     / +353.5 ps
worst hold slack, SS / TT / FF      +13.3 / +16.2   +11.6 / +14.5   0
                                    / +4.3 ps       / +6.7 ps
total negative slack                0               0
clock latency, mean, SS             193.9 ps        196.1 ps
clock skew, SS                      54.0 ps         55.1 ps
port registers from the mean        30.9 ps         32.6 ps         53.6 ps
clock slew at flops, TT             47.2 ps         40.0 ps         60 ps
static IR drop                      1.05%           0.66%           1%
power, workload                     49.5 mW         49.5 mW
cell area                           1,772 um2       1,781 um2
utilization                         53.9%           54.1%
router violations                   0               0               0
DRC violations                      0               0               0
wire length                         126,693 um      127,250 um
==================================  ==============  ==============  ==========

The clock latency here counts from the clock port with its BUFx2 driver;
the partition's own insertion from the tap, 203.6 ps at its latest sink,
is in the clock tree record.

4. Notes and what was not checked
=================================

* The banks are black boxes with a typical-only timing view, timed with
  10% derates. Their paths, their power and the IR drop that they cause
  are estimates.
* DRC ran on 36 of the die's 77 windows, and 22,812 markers lie in the 14
  rules that stock blocks break too; none in any other rule.
* The bench, coverage, gatesim and power checks run the partition where it
  stands in the top's testbench.
* Mutants passed; the surviving mutants are listed in the check's notes.
* ``frozen``, ``levels``, ``goals`` and ``faults`` have nothing to judge in
  this configuration, and the kit has no antenna rules.
* ``runs/signoff.csv`` holds the second run's figures for the record check
  of later runs.

No miss is open, so ``signoff/pending`` holds no row of the partition.

5. Third run
============

The partition's bench entry was then given all ten runs of the top's bench,
where before it held only the workload, and the bench gained the checks that
catch the partition draw's mutants. The whole run was repeated on the same
routed database and passed again, with its record check within 2% of the
second run's figures.

::

    PASS  mutants      2 of 2 items passed, 515 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS uop_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

6. Fourth run
=============

The configuration then gained the outline goals of the RTL freeze
(*Micro-op merge unit: specification*, section 6.5), and the whole run was
repeated on the same routed database.

::

    SIGNOFF PASS uop_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the third run: setup +23.6 ps at SS, hold +6.7 ps
at FF, 1,781 um2 of cells, 49.5 mW. The top's passes use this run's outputs.

.. image:: 2026-12-24-uop_queue-route.png
