.. ============================================================================
.. MANIFEST.rst -- contents and origin of the hand-off views
.. ============================================================================

======================================
Micro-op merge unit: hand-off manifest
======================================

1. Run
======

The views were built by ``make views`` on 2026-12-25 15:34 UTC from commit
``eddffb4112ce091565e5c139cd01e0c6eb7608ee``, in a working tree with
uncommitted changes. They come from the final databases below, in
``/var/cache/uop_release5/build``.

=========  =====================================================  ====================
level      database                                               written
=========  =====================================================  ====================
uop_queue  ``uop_queue/results/asap7/uop_queue/eco/6_final.odb``  2026-12-25 07:25 UTC
uop_merge  ``uop_merge/results/asap7/uop_merge/eco/6_final.odb``  2026-12-25 14:58 UTC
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
uop_merge.func.fast.sdc      6399      eb1770b1df03440356828941f019fdfa91a6c6b73e1123c2c243302c6521f420
uop_merge.func.slow.sdc      6408      cf5257802ef98728a4ae88a125834d3d0d93cb582c2ac59a20984f1a1de382d4
uop_merge.func.typical.sdc   6408      3d82a45223eb9f399f344955c86ed5e5ca6dea9a03e1ba0c4107f47409c1bae8
uop_merge.gds                63919964  63b530124eebc2e502efc71c1ded90063d720ac767c3bc5128034b8ce69a5cb7
uop_merge.lef                306977    bcb2a1c05077c3d18e84f4b292a443ac4645bd29a16388b3e25bb713620788bb
uop_merge.shift.fast.sdc     7598      e1fa8b615631a207f3a1696ea7740353f844c81968a2a83a253bca7a384727fe
uop_merge.shift.slow.sdc     7610      252e24a4aefad9b3e63176081d3e6fb12c211ef27ff8a1ca26f15b4606d04f3f
uop_merge.shift.typical.sdc  7607      c81f408029a4f5e9766d0472232095655937bfbeafc7adc131d576afa80fc73a
uop_merge.v                  2567888   f5a8f5fc9608657dd3f376a301727ea274012b0da86ee5b166fc203f5cc8cd4a
uop_merge_fast.lib           2824689   d2ce895ce66dc706ed4f370f1c21a9d548f66a08fff479d5360a21588734dfad
uop_merge_fast.spef          29540093  6f0fdff45e68bcad461c4d30c70f15fe3e7a89511087e2bd5c2317067dbda97a
uop_merge_slow.lib           2831391   d5ee2a3b7727ea62312708a64080a08b24125a449f7bce5fc9f542607608a29b
uop_merge_slow.spef          29540093  6f0fdff45e68bcad461c4d30c70f15fe3e7a89511087e2bd5c2317067dbda97a
uop_merge_typical.lib        2828735   06a47290eb1d9835da309f9a8cb7dc387284784baafc73d0216fdf1f38febc85
uop_merge_typical.spef       29540093  6f0fdff45e68bcad461c4d30c70f15fe3e7a89511087e2bd5c2317067dbda97a
uop_queue.func.fast.sdc      6297      380ea7597ee31fe4248fe02ed475281e3a6922e7d350d65e6f6f6753fe2c612d
uop_queue.func.slow.sdc      6299      209284c7ae2595127c48498f894e2481a860db3d27da4778239318838fe6359a
uop_queue.func.typical.sdc   6305      617fd41d13df56b9e52a0b18ee8186b2d3a61276c578528ca8fe67e5cadab4e2
uop_queue.gds                25438964  e1e119a5e4afaf24408932b8dd6c7b571401297bb362bece8a13796762559fbf
uop_queue.lef                126907    208292732acb0209893bd7251fd4acf6a62762a301809d415468aa976f7cb56d
uop_queue.port_delays.rst    2241      494b3f46d6f00a5938754401fe306b346d1fb0ab88bbd995056344ce25241696
uop_queue.shift.fast.sdc     5149      183b549f087cee8d9dd67c32100854f1ba11acf994a0612f0398f82537d8f027
uop_queue.shift.slow.sdc     5151      80c593922ccd4acef0c9c2cfe71ca74b794fa43e614f454d07822641d0f86a25
uop_queue.shift.typical.sdc  5157      71e220b0de38eeda3bd9667a527e4c9e020410d9d3084784a41322e14559cb7d
uop_queue.v                  1812952   2c3a7e67ce129cd4f1084cf8e6966b87926d74a2f5801071dd076e4660cb1711
uop_queue_fast.lib           1620374   3d4c5d13a787742706edc2ae013aa52e285feec1046a2afeb033462d493470d3
uop_queue_fast.spef          29394344  abc9bc04999c075d580c70eaf4187646058ec48e15fc67f25098fd99d5ae4ce9
uop_queue_slow.lib           1625895   b1e756063736101e1f41ab429534a97a479b92da786a493af3bf04a3e1a7fcfe
uop_queue_slow.spef          29394344  abc9bc04999c075d580c70eaf4187646058ec48e15fc67f25098fd99d5ae4ce9
uop_queue_typical.lib        1624269   1682e2776272f6f19c197cdc84f9d8db9eccd6d0e895d0b499d713b0997002f7
uop_queue_typical.spef       29394344  abc9bc04999c075d580c70eaf4187646058ec48e15fc67f25098fd99d5ae4ce9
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
uop_queue  func   clk       195.6  139.9    108.4
uop_queue  shift  clk       195.6  139.9    108.4
uop_merge  func   clk       382.0  288.3    234.7
uop_merge  func   ring_clk  323.9  226.7    174.8
uop_merge  shift  clk       382.0  288.3    234.7
uop_merge  shift  ring_clk  323.9  226.7    174.8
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
uop_merge.func.fast.sdc      5215       303.7 ps   7.5 ps
uop_merge.func.slow.sdc      5215       21.0 ps    31.2 ps
uop_merge.func.typical.sdc   5215       235.1 ps   17.1 ps
uop_merge.shift.fast.sdc     5215       4482.0 ps  7.5 ps
uop_merge.shift.slow.sdc     5215       4256.1 ps  31.2 ps
uop_merge.shift.typical.sdc  5215       4400.7 ps  17.1 ps
uop_queue.func.fast.sdc      4835       361.9 ps   4.7 ps
uop_queue.func.slow.sdc      4835       51.3 ps    25.7 ps
uop_queue.func.typical.sdc   4835       248.6 ps   12.3 ps
uop_queue.shift.fast.sdc     4835       7472.0 ps  4.7 ps
uop_queue.shift.slow.sdc     4835       7327.2 ps  25.7 ps
uop_queue.shift.typical.sdc  4835       7418.7 ps  12.3 ps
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
uop_merge.gds          uop_merge, 239 cells, 456.00 x 198.24 um, 8 copies of uop_queue
uop_queue.gds          uop_queue, 171 cells, 104.00 x 69.12 um
=====================  ================================================================
