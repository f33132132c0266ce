.. ============================================================================
.. MANIFEST.rst -- contents and origin of the hand-off views
.. ============================================================================

======================================
Micro-op merge unit: hand-off manifest
======================================

1. Run
======

The views were built by ``make views`` on 2026-12-25 22:25 UTC from commit
``1473b0c81c3ed9f03fcb2779fd76d670a8aa07ab``, in a working tree with
uncommitted changes. They come from the final databases below, in
``/var/cache/uop_r11/build``.

=========  =====================================================  ====================
level      database                                               written
=========  =====================================================  ====================
uop_queue  ``uop_queue/results/asap7/uop_queue/eco/6_final.odb``  2026-12-25 19:43 UTC
uop_merge  ``uop_merge/results/asap7/uop_merge/eco/6_final.odb``  2026-12-25 21:22 UTC
=========  =====================================================  ====================

The partition's abstract and timing models were taken from the partition
flow, which wrote each from this database in a session of its own. Every
corner of a level has the same SPEF, because ASAP7 has one set of extraction
rules.

2. Files
========

The folder holds the files below (size in bytes).

===========================  ========  ================================================================
file                         bytes     SHA-256
===========================  ========  ================================================================
budgets.rst                  9829      27114299c39f9737c7c4eb35804304cd9fc0c3522befe1e82a709f978ecc1513
uop_merge.clock_repair.tcl   10345     0bb8719cfe9729de0f6a3abe290d1d118ecfe84f07bcfc6cb9bb95991a7830d1
uop_merge.clock_tree.rst     2349      d6ba651f2e89e03fe94901ca7b484d25cf23c21cee34a340e61f8f9de361adec
uop_merge.clock_tree.tcl     13480     8c1f6f128695ebfa755223a5f579e4ab1996dde1514a3de6a9fd5610e38192b8
uop_merge.func.fast.sdc      6399      c7b2a8e4cba7c71ef2de4f94271e2ce53a40ea5ba27b12b26d0adda4216d7c3f
uop_merge.func.slow.sdc      6411      89c3154898d9120abd1713417e9b5a199dbfb4b365c3e0450650b2c26536db5c
uop_merge.func.typical.sdc   6396      d71b242f2985b3b7e24149834228e0a9cd7382039750381ed65b0d7de6286922
uop_merge.gds                97261342  c08a317eb079cc05cb97ea680939fe1a1af464e9361f27f08c4b6b65867a5364
uop_merge.lef                306977    bcb2a1c05077c3d18e84f4b292a443ac4645bd29a16388b3e25bb713620788bb
uop_merge.shift.fast.sdc     7598      d4e74fd42e6fa7e09480807286250830436e8e3dae4145f873d1330717b12cc5
uop_merge.shift.slow.sdc     7611      477b1527c0ec093e6f98ce78176a2c646007684639d21b7c94ca07ffa784004c
uop_merge.shift.typical.sdc  7595      c1d11ecf5647be2365ffc3c91e47a590d0e4fc5469da05245f8f7eb667c7c80b
uop_merge.v                  2588529   2c5719b1e8b3be20a73cb73479002994a214f31eef5b9f109b0499947a2265f7
uop_merge_fast.lib           2824954   1d49a64704e56df216e69a6205080432d554b1b3de9366c227a7bdd20641270c
uop_merge_fast.spef          39879230  58a0cc5e1b126eeb26f62fc782a2221d2715a7f25d14dc62849b7751815380b3
uop_merge_slow.lib           2831542   f0472ba5d7f07e798af09e86d96f901871dc360dd166da11542ef4625a33a13e
uop_merge_slow.spef          39879230  58a0cc5e1b126eeb26f62fc782a2221d2715a7f25d14dc62849b7751815380b3
uop_merge_typical.lib        2828890   6593fd259260c91d9f12930492bffe13f1749b1656efb9c998ba3bc0f6bd33ea
uop_merge_typical.spef       39879230  58a0cc5e1b126eeb26f62fc782a2221d2715a7f25d14dc62849b7751815380b3
uop_queue.func.fast.sdc      6295      6005d070e19f16e4d81239fcf1e3dbd20e8172a991e09d6e2ba71c5471c345d0
uop_queue.func.slow.sdc      6299      8124320788aa3e96c69cae78742153b4781503f63c597f658108628e6696f0dd
uop_queue.func.typical.sdc   6306      ec1e2885ab1477dc20c1fc38dee97f369ac2796808c62262cc5f8a65bab055cb
uop_queue.gds                28609034  ce8c41d3dd718a5aec2631fd360ba07e54b0a9b73392779fc19745ba796ae686
uop_queue.lef                126907    208292732acb0209893bd7251fd4acf6a62762a301809d415468aa976f7cb56d
uop_queue.port_delays.rst    2241      d68d08f515aebca66bdaeefe10b249db9412092a0c606e6a1688d6c9651c01e4
uop_queue.shift.fast.sdc     5147      7ef0df4d2d4d0768b712a3d8aae09c796df3dd8e8b18145fb2deaa5ba9366ae5
uop_queue.shift.slow.sdc     5151      cdda63342f26fca8dd2a5edf666640bd5f35f27209947907c33265581a2d7c0c
uop_queue.shift.typical.sdc  5158      92e053f4a76af69f0d3ac9c409298d7dea50e7ea52f05fdcb26e2f974778124b
uop_queue.v                  1826355   3d40ea3094ea9fa4ffab0550fe1e0f819a0e3bcad8a668003d9b2b9be72e5d44
uop_queue_fast.lib           1620281   305502b11c8cad5ee948e0314a99fdff36d8c14598334f3bb5996a5172ca830e
uop_queue_fast.spef          30467891  c4a08a9cfe1e1d0e90a9915263d3b18387119382017989ce68a12e513b50a1e3
uop_queue_slow.lib           1625847   dda90b6506f4a1f42a0b905573717e88aadd84ff82094a72094bf09071930380
uop_queue_slow.spef          30467891  c4a08a9cfe1e1d0e90a9915263d3b18387119382017989ce68a12e513b50a1e3
uop_queue_typical.lib        1624194   902d8fbffd39125344a2165df75a9368ab30a21d125865478a4639ab803356ea
uop_queue_typical.spef       30467891  c4a08a9cfe1e1d0e90a9915263d3b18387119382017989ce68a12e513b50a1e3
===========================  ========  ================================================================

3. Clock arrival
================

Each hand-off SDC counts its port delays from the clock edge at the clock
port, with the mean clock arrival at the registers of its level folded in.
The arrivals below (ps) were measured on the final database and SPEF with
the committed constraints, one session for each mode and corner. The header
of each SDC gives the register nearest the mean, from which sign-off reads
the budgets, with its early and late arrival.

=========  =====  ========  =====  =======  =====
level      mode   clock     slow   typical  fast
=========  =====  ========  =====  =======  =====
uop_queue  func   clk       196.8  140.5    108.7
uop_queue  shift  clk       196.8  140.5    108.7
uop_merge  func   clk       375.8  283.3    230.5
uop_merge  func   ring_clk  327.5  230.0    178.3
uop_merge  shift  clk       375.8  283.3    230.5
uop_merge  shift  ring_clk  327.5  230.0    178.3
=========  =====  ========  =====  =======  =====

4. Read-back
============

Every view was read back once by the tool that consumes it. Each SDC was
read in OpenSTA with the netlist and the SPEF of its level and corner, the
top with the partition's timing model of that corner, and check_setup found
nothing. Clock gates had SE held at 0 there, since OpenSTA passes no rising
edge through a gate whose SE is held at 1. The worst slacks are below.

===========================  =========  =========  =======
file                         endpoints  setup      hold
===========================  =========  =========  =======
uop_merge.func.fast.sdc      5215       297.1 ps   8.3 ps
uop_merge.func.slow.sdc      5215       21.0 ps    35.4 ps
uop_merge.func.typical.sdc   5215       228.6 ps   20.6 ps
uop_merge.shift.fast.sdc     5215       4463.4 ps  8.3 ps
uop_merge.shift.slow.sdc     5215       4230.8 ps  35.4 ps
uop_merge.shift.typical.sdc  5215       4379.3 ps  20.6 ps
uop_queue.func.fast.sdc      4835       358.0 ps   7.7 ps
uop_queue.func.slow.sdc      4835       44.1 ps    27.1 ps
uop_queue.func.typical.sdc   4835       244.3 ps   16.7 ps
uop_queue.shift.fast.sdc     4835       7472.2 ps  7.7 ps
uop_queue.shift.slow.sdc     4835       7334.5 ps  27.1 ps
uop_queue.shift.typical.sdc  4835       7422.2 ps  16.7 ps
===========================  =========  =========  =======

Each timing model was read in OpenROAD together with the abstract of its
level, and each GDS in KLayout, with the results below.

=====================  ================================================================
file                   read back
=====================  ================================================================
uop_merge_fast.lib     uop_merge fast, 1952 pins, 456.00 x 198.24 um, 0.77 V, 0.0 C
uop_merge_slow.lib     uop_merge slow, 1952 pins, 456.00 x 198.24 um, 0.63 V, 100.0 C
uop_merge_typical.lib  uop_merge typical, 1952 pins, 456.00 x 198.24 um, 0.70 V, 25.0 C
uop_queue_fast.lib     uop_queue fast, 839 pins, 104.00 x 69.12 um, 0.77 V, 0.0 C
uop_queue_slow.lib     uop_queue slow, 839 pins, 104.00 x 69.12 um, 0.63 V, 100.0 C
uop_queue_typical.lib  uop_queue typical, 839 pins, 104.00 x 69.12 um, 0.70 V, 25.0 C
uop_merge.gds          uop_merge, 231 cells, 456.00 x 198.24 um, 8 copies of uop_queue
uop_queue.gds          uop_queue, 162 cells, 104.00 x 69.12 um
=====================  ================================================================
