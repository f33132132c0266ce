.. ============================================================================
.. MANIFEST.rst -- contents and origin of the hand-off views
.. ============================================================================

======================================
Micro-op merge unit: hand-off manifest
======================================

1. Run
======

The views were built by ``make views`` on 2026-12-26 15:03 UTC from commit
``7901ceb0c51052efb804b3de1c8e260c7dd97a8e``, in a working tree with
uncommitted changes. They come from the final databases below, in
``/var/cache/uop_r13/build``.

=========  =====================================================  ====================
level      database                                               written
=========  =====================================================  ====================
uop_queue  ``uop_queue/results/asap7/uop_queue/eco/6_final.odb``  2026-12-26 12:38 UTC
uop_merge  ``uop_merge/results/asap7/uop_merge/eco/6_final.odb``  2026-12-26 13:53 UTC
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
uop_merge.func.fast.sdc      6391      2c4bdbfd576244aa6a0055d2b6a2d4666352f4a6aa75c3d4a0932d56a53ad80a
uop_merge.func.slow.sdc      6412      b9e5539523b1886cb4a5f0e56fdc11743031f42ed2b45216f55f7b80ddc2ecf7
uop_merge.func.typical.sdc   6397      886c52074370ce85e28cfea11f8e6401c40402c8f30c97ef494674ae0c34290a
uop_merge.gds                97348198  47214065013fe8d96684c390a8bd65b9754d8b7d35d962ef82e99a7f73f44bcc
uop_merge.lef                306977    bcb2a1c05077c3d18e84f4b292a443ac4645bd29a16388b3e25bb713620788bb
uop_merge.shift.fast.sdc     7590      ad80cd97c030a413cb85991cac0fca58a67e1941f79d8f4b86c42a4b3d370fe0
uop_merge.shift.slow.sdc     7612      f64d2f52450f13ada78333cf1f0d8fedddddb46e3fc8e62bfa42d8f4558ed55f
uop_merge.shift.typical.sdc  7596      ea69e5dcf5d5407b9043114d65403471003e24889fc2f7cdcec2ef48b74d4cc7
uop_merge.v                  2609077   cad2b147d583b4a421da0ec27ca82340fe339d55d0b15626249e13f709de9a4e
uop_merge_fast.lib           2826378   9303e4756ffcaf4e3f63d1ef71a7a7d05b0c680d9009ebf0bde8a6914574dcd1
uop_merge_fast.spef          40009620  37e424c9e8b99f4849025cb5237793d83bdb1ee68a5ebb7059fd728565aa1d26
uop_merge_slow.lib           2832701   914eb5a8ce82fa56bebf2639ecd90d81478401dedc9b68580c75c34f480d3f7b
uop_merge_slow.spef          40009620  37e424c9e8b99f4849025cb5237793d83bdb1ee68a5ebb7059fd728565aa1d26
uop_merge_typical.lib        2829976   d6f6fbcb8fd45e7faa3a01bff8d50e3e242377ce5189e797c34d434d52da65c6
uop_merge_typical.spef       40009620  37e424c9e8b99f4849025cb5237793d83bdb1ee68a5ebb7059fd728565aa1d26
uop_queue.func.fast.sdc      6297      5632eaed6a72cb00d95b159c89816358d15d59d05e036eee945851465c4f93fb
uop_queue.func.slow.sdc      6300      a21a1d37ed9f87a138cfa5e6f43ac7052eca3ec2d4881bf9c455a9ee427715aa
uop_queue.func.typical.sdc   6304      c89fb88e43b4d275cf6ae04f4e194c2e5b1326827b90c82445e5aa15402a4a48
uop_queue.gds                28526770  2b49a4a95640648e3e59e90b3e625308f1a8dd735fbea6ab3d24e201ad45af9e
uop_queue.lef                126907    208292732acb0209893bd7251fd4acf6a62762a301809d415468aa976f7cb56d
uop_queue.port_delays.rst    2241      fec357f2820af9325d6757af70105c2f0544f8addb678eb16f80c45bc53d9fe4
uop_queue.shift.fast.sdc     5149      a296048ee44c6eabae40fd4a2f2cc654c55305ff892391218ecbf1de51602a59
uop_queue.shift.slow.sdc     5152      024333350b22ffbb81156856d4b08f0458dc86959d4c89eb4e30890ad8b4dda5
uop_queue.shift.typical.sdc  5156      fbac1274fe6e44814e9fe1004d8a3f90068b09b59cf2b5a0a29f8ccf040d0f31
uop_queue.v                  1819808   83074b833269f585d3cae7e7e1b8cf07a0f31b672f7510278da2dc1923d90f33
uop_queue_fast.lib           1620172   3660acc98e017b320227fb8f6d6b53de6932a6f4d39dc91453d2a9a3603290e2
uop_queue_fast.spef          30323395  d90a6f74e897207aeeda455b5a78381baeede4017cb293b4e2bcca698fea774e
uop_queue_slow.lib           1625821   c09b528750b97b4a1cae1a5f3e20566d754424507f44e75e8bae906cbba09e07
uop_queue_slow.spef          30323395  d90a6f74e897207aeeda455b5a78381baeede4017cb293b4e2bcca698fea774e
uop_queue_typical.lib        1624116   0ef7396abc39a44780b0e2e368fbfa707ce45d5ddb59060ac98c620844901e6d
uop_queue_typical.spef       30323395  d90a6f74e897207aeeda455b5a78381baeede4017cb293b4e2bcca698fea774e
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
uop_queue  func   clk       196.6  140.4    108.7
uop_queue  shift  clk       196.6  140.4    108.7
uop_merge  func   clk       378.5  285.8    232.8
uop_merge  func   ring_clk  304.7  215.0    166.8
uop_merge  shift  clk       378.5  285.8    232.8
uop_merge  shift  ring_clk  304.7  215.0    166.8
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
uop_merge.func.fast.sdc      5215       307.3 ps   8.5 ps
uop_merge.func.slow.sdc      5215       33.7 ps    34.0 ps
uop_merge.func.typical.sdc   5215       246.0 ps   17.5 ps
uop_merge.shift.fast.sdc     5215       4473.4 ps  8.5 ps
uop_merge.shift.slow.sdc     5215       4243.3 ps  34.0 ps
uop_merge.shift.typical.sdc  5215       4390.2 ps  17.5 ps
uop_queue.func.fast.sdc      4835       368.2 ps   8.0 ps
uop_queue.func.slow.sdc      4835       62.3 ps    24.9 ps
uop_queue.func.typical.sdc   4835       263.7 ps   15.3 ps
uop_queue.shift.fast.sdc     4835       7473.4 ps  8.0 ps
uop_queue.shift.slow.sdc     4835       7340.0 ps  24.9 ps
uop_queue.shift.typical.sdc  4835       7425.0 ps  15.3 ps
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
uop_merge.gds          uop_merge, 230 cells, 456.00 x 198.24 um, 8 copies of uop_queue
uop_queue.gds          uop_queue, 164 cells, 104.00 x 69.12 um
=====================  ================================================================
