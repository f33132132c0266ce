.. ============================================================================
.. 2026-12-24-uop_merge-full-pass.rst -- top passes three to five, sign-off
.. ============================================================================

===================================================================
Run record: top level, third to fifth pass, sign-off and own checks
===================================================================

This record follows the second pass (run 2026-12-24-uop_merge-second-pass).
It covers three more passes of the top on the same partition views, each
through sign-off and, for the last two, the project's own checks. The
partition is the one of run 2026-12-24-uop_queue-signoff (SIGNOFF PASS), and
the RTL of both levels is that of the RTL freeze (*Micro-op merge unit:
specification*, section 6.5).

.. image:: 2026-12-24-uop_merge-full-pass.png

The picture shows the routed clock nets of the fifth pass on M5 to M7
(``flow/uop_merge/image.tcl`` with ``IMAGE_CLOCK=1``): the H-tree from the
west pin along the spine to the eight taps, and the spine's local trees. The
third pass's clock nets are in ``2026-12-24-uop_merge-eco.png``.

1. Third pass
=============

Changes against the second pass: the partitions' macro grid halo cut from
2 to 1 um, so that the spine's M5 straps reach the first row's VSS rail,
and the gated core-clock nets whose registers spread over more than 20 um
handed to the tree builder.

The tree came out at +4.8 ps setup and +10.1 ps hold (placement estimate)
with 2.6 ps of tap spread. The final report read -11.1 ps; the ECO at a
margin of 25 ps ended at +30.8 ps setup and +5.9 ps hold.

::

    signoff run signoff/uop_merge.toml -j 8

SIGNOFF FAIL, 25 checks passing. The IR miss of the second pass was gone
(its pending row now failed as empty), and so were the 17 status-frame
clock pins. New or left:

==========  ==============================================================
check       figure
==========  ==============================================================
electrical  slew 337.7 ps at SS (limit 320) at ``wire4174/A``, one net of
            210 um between two repair buffers
clocks      106.8 and 81.2 ps at TT (limit 60) at
            ``g_grant[7].grant.grt_out[0]`` and ``g_grant[1].grant.grt_flush``
lvs         1,984 n-wells without a tap, all listed inside partitions
            ('tool:' row)
==========  ==============================================================

The two clock pins belong to registers that the tree builder's sink
clustering left 84 and 90 um from their leaf buffer (``BUFx8``). The long
net's slew had been put under the limit by the placement estimate behind
the flow's own repair, and only the extracted wires showed it.

2. Fourth pass
==============

Changes:

* After the tree (``flow/uop_merge/clock_repair.tcl``), each register over
  45 um from its leaf buffer gets a ``BUFx4`` halfway. It placed 18: the two
  above, 10 status-frame registers at 47 to 60 um, and six others.
* The top's ECO (``flow/uop_merge/eco.tcl``) repairs slew on the extracted
  wires, 10% under the limit, ahead of the timing repair. Tried first on the
  third pass's database: one buffer, no slew miss after extraction.

The top was rerun from the tree. It came out of the tree at +5.1 ps setup
and +10.1 ps hold, with taps at 253.4 to 256.0 ps (placement estimate);
global route read -6.2 ps setup and +10.2 ps hold; detailed routing ended
with no violation after five passes (5,677, 1,114, 937, 18, 0). The final
report read +5.5 ps setup, +7.0 ps hold and one slew miss (the same net,
327.1 ps). The ECO inserted one buffer for slew and changed 4 cells and 10
nets in all, ending at +23.6 ps setup, +7.0 ps hold and no slew miss.

::

    signoff run signoff/uop_merge.toml -j 8 --record
    signoff run signoff/uop_merge.toml -j 8

The first run wrote the figures to ``runs/signoff.csv``, and failed only on
the pending rows of the clock slew, the IR drop and the record, which had
nothing left to hold; they were removed. The second ends in
``SIGNOFF OPEN uop_merge (not signed off): 29 passed; open: lvs``. Electrical,
clocks, IR, DRC, routing, slack, crossings, bench, gatesim, coverage,
mutants, equiv, levels, goals and record all pass. The lvs wells item
counted 1,960 n-wells without a tap, each listed place inside a partition;
it stays open with its 'tool:' reason, and ``checks/partition_wells.py``
passes in its place.

The lvs item was also run alone on the third pass's GDS with signoff 1.6d
(``signoff run --only lvs``, its own folder), with the same result (1,984).

2.1 Own checks on the fourth pass
---------------------------------

::

    make -k -C checks all THREADS=4
    make -k -C checks faults THREADS=4

Each check of ``make -C checks faults`` failed on its bad input, as it
must (9 of 9). On the fourth pass's outputs:

====================================  ===============================  ========================
check                                 figure                           result
====================================  ===============================  ========================
flat timing, func SS                  setup -42.3 ps, 22 endpoints     fail
flat timing, func FF                  setup +161.8, hold +3.3 ps       pass
flat timing, shift SS / FF            hold +32.7 / +3.3 ps             pass
tap spread, SS / FF                   2.6 / 3.3 ps                     pass (15 ps)
insertion, SS / FF                    464.2 / 291.6 ps                 pass (595 ps)
skew across both levels, SS / FF      85.5 / 59.4 ps                   pass (100 ps)
hold buffers, both levels             6.51% of cell area               pass (10%)
SLVT, both levels                     10.95% of cells                  pass (32%)
partition utilization                 54.07%                           reported (56%)
channels between partitions           10.00 um                         pass (10 um)
summed IR drop, VDD / VSS             2.18% / 2.47%                    pass (3%)
queue read to rename port             4 cycles                         pass (4)
four-state run after reset            no unknown control output        pass
hold at FF across partition pins      worst +3.3 ps (partition 6       pass
                                      ``rst_n``)
partition wells stand-in              1,960 misses, 248 rows x 8       pass
====================================  ===============================  ========================

The summed drop is the partition's own (0.54% VDD, 0.66% VSS) plus the
top's (1.64%, 1.81%).

Flat timing at func SS fails on two kinds of path.

* ``scan_in[3]`` and ``scan_in[7]`` to the first scan flop of partitions 3
  and 7: -42.3 and -23.8 ps flat, +51.6 and +49.9 ps in the top's own run
  through the partition's view. Flat, the net from the top's last buffer
  (``BUFx6f``, 43.6 fF) to the partition's first hold buffer has 128 ps of
  wire delay and 395 ps of slew at that buffer, over the 320 ps limit; the
  view does not show that wire. In func mode ``scan_en`` is low and the scan
  input selects nothing, but the constraints do not exclude these paths,
  and they stand as misses. In shift mode they meet.
* 20 endpoints in partition 4 behind ``g_grant[4].grant.grt_out[1]``, worst
  -13.2 ps flat against +23.6 ps through the view: the two disagree by
  37 ps on this path.

Flat and hierarchical figures side by side (fourth pass, func SS, setup):

======================================  ==============  ==============
path                                    top's own run   flat
======================================  ==============  ==============
worst of the whole design               +23.6 ps        -42.3 ps
``scan_in[3]`` into partition 3          +51.6 ps        -42.3 ps
grant into partition 4                  +23.6 ps        -13.2 ps
take-count loop (DR-8)                  +41.1 ps        +41.1 ps
rows out of partition 0, 4 (DR-9)       +120.4, +140.1  +108.6, +117.7
======================================  ==============  ==============

3. Fifth pass: ECO margin 50 ps
===============================

The flat gap of 37 ps on the grant paths is larger than the ECO's margin of
25 ps, which had been set from the 12.5 ps flat miss of the second pass.
The margin was raised to 50 ps (``TOP_ECO_MARGIN``) and the ECO rerun on the
fourth pass's routed database.

The ECO inserted one buffer for the same slew miss and changed 20 cells
and 41 nets in all; detailed routing ended with no violation. It ended at
+40.4 ps setup, +7.0 ps hold and no slew miss; repair stopped short of the
50 ps margin.

::

    make -C flow uop_merge-eco
    signoff run signoff/uop_merge.toml -j 8 --record
    make -C flow uop_merge-scan-check
    make -k -C checks all THREADS=4
    make -k -C checks faults THREADS=4

Sign-off ends in ``SIGNOFF OPEN uop_merge (not signed off): 28 passed; open:
lvs``, with the record check not applicable since the run wrote its 20
figures to ``runs/signoff.csv``. Every other check passes. The lvs wells item
counted 1,984 this time on the same partition GDS, again all inside the
partitions, and ``checks/partition_wells.py`` passes.

======================================  ======================
figure (sign-off, func)                 value
======================================  ======================
worst setup slack, SS                   +39.7 ps (``scan_out[7]``)
worst hold slack, FF                    +7.0 ps
timed endpoints                         10,258
cell area, top's own cells              2,063 um2
wire length                             480,220 um
power, workload                         407.8 mW
======================================  ======================

A shift through all nine chains passed on the final netlist (chains 0 to 7:
1,699 flops each, inverted; chain 8: 1,486 flops, not inverted).

Own checks on the fifth pass. Each check of ``make -C checks faults`` failed
on its bad input, as it must.

====================================  ===============================  ========================
check                                 figure                           result
====================================  ===============================  ========================
flat timing, func SS                  setup -42.7 ps, 2 endpoints      fail
flat timing, func FF                  setup +161.9, hold +3.3 ps       pass
flat timing, shift SS / FF            hold +32.8 / +3.3 ps             pass
tap spread, SS / FF                   2.6 / 3.3 ps                     pass (15 ps)
insertion, SS / FF                    464.2 / 291.7 ps                 pass (595 ps)
skew across both levels, SS / FF      85.5 / 59.4 ps                   pass (100 ps)
hold buffers, both levels             6.51% of cell area               pass (10%)
SLVT, both levels                     10.95% of cells                  pass (32%)
partition utilization                 54.07%                           reported (56%)
channels between partitions           10.00 um                         pass (10 um)
summed IR drop, VDD / VSS             2.18% / 2.47%                    pass (3%)
queue read to rename port             4 cycles                         pass (4)
four-state run after reset            no unknown control output        pass
hold at FF across partition pins      worst +3.3 ps (partition 6       pass
                                      ``rst_n``), no path between
                                      partitions
partition wells stand-in              1,984 misses, 248 rows x 8       pass
====================================  ===============================  ========================

The grant paths into partition 4 now meet flat (+13.8 ps). The two misses
left are the scan inputs of partitions 3 and 7 in func mode, -42.7 and
-2.7 ps, which the top's own run puts at +51.6 and +70.0 ps. The top's last
buffer on ``scan_in[3]`` stands at x = 209 um and drives about 200 um of
wire to partition 3's pin, and the partition's internal wire on to its
first hold buffer; the view carries neither that wire's load nor its slew.
A buffer near the pin, or a func-mode exception on the scan inputs with a
proof, is the next change; neither is made here.

Flat and hierarchical figures side by side (func SS, setup):

======================================  ==============  ==============
path                                    top's own run   flat
======================================  ==============  ==============
worst of the whole design               +39.7 ps        -42.7 ps
``scan_in[3]`` into partition 3          +51.6 ps        -42.7 ps
``scan_in[7]`` into partition 7          +70.0 ps        -2.7 ps
grant into partition 4                  +50.7 ps        +13.8 ps
grant into partition 0                  --              +20.9 ps
take-count loop                         +54.8 ps        +54.8 ps
rows out of partition 0, 4              +120.3, +140.0  +108.5, +117.6
======================================  ==============  ==============

At func FF flat timing has +161.9 ps of setup and +3.3 ps of hold; in shift
mode the hold slack is +32.8 ps at SS and +3.3 ps at FF.

4. Design review items
======================

Figures of the fifth pass unless stated.

==========  ====================================================================
item        figure
==========  ====================================================================
DR-3        queue read to rename port in 4 cycles counted from the take
            (``checks/latency_tb.sv``); grant into the partitions +13.8 ps at
            worst flat (partition 4), rows out +108.5 ps at worst flat
DR-8        take-count loop +54.8 ps at SS, flat and in the top's own run
DR-9        rows out of partitions 0 and 4: +108.5 and +117.6 ps flat,
            +120.3 and +140.0 ps in the top's own run
DR-10       taps at 230.7 to 233.3 ps at SS (H-tree within 300 ps), spread
            2.6 ps at SS and 3.3 ps at FF; partition tree 212.9 ps from its
            tap at SS (220 ps); insertion 464.2 ps at SS (595 ps)
DR-11       top's drop 1.64% on VDD and 1.81% on VSS with each bump as
            several points along its straps; summed with the partition's own,
            2.18% and 2.47% (3%)
==========  ====================================================================

5. Not checked here
===================

The banks' paths, power and IR drop rest on their typical-only model and are
estimates. The scan shift simulation (``make -C flow uop_merge-scan-check``)
runs on the final netlist without delays. The partition was not rebuilt in
these passes.
