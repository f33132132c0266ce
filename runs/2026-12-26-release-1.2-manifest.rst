.. ============================================================================
.. MANIFEST.rst -- contents and origin of the hand-off views
.. ============================================================================

======================================
Micro-op merge unit: hand-off manifest
======================================

1. Run
======

The views were built by ``make views`` on 2026-12-26 04:43 UTC from commit
``82b6801c8935f4271be66b961272d3d3bf9d0943``, in a working tree with
uncommitted changes. They come from the final databases below, in
``/var/cache/uop_r12/build``.

=========  =====================================================  ====================
level      database                                               written
=========  =====================================================  ====================
uop_queue  ``uop_queue/results/asap7/uop_queue/eco/6_final.odb``  2026-12-26 03:00 UTC
uop_merge  ``uop_merge/results/asap7/uop_merge/eco/6_final.odb``  2026-12-26 04:01 UTC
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
uop_merge.func.fast.sdc      6389      a528b9da036781d219e3a4cfd7be906135a4817233999c2cf415c3154ca6619f
uop_merge.func.slow.sdc      6388      73baf420c464e31743f624e080b7bc71eca11be4d2e7b3124182eb2bb11a013a
uop_merge.func.typical.sdc   6396      5ae8bc74e484364bc82f34cc36a53afc35f57c727ad7b84759b393eccf83e01c
uop_merge.gds                97321126  5ca11cc6614cf4113a10e2018c6b3fce498e5a70e14ee653fd98671e7dad29a0
uop_merge.lef                306977    bcb2a1c05077c3d18e84f4b292a443ac4645bd29a16388b3e25bb713620788bb
uop_merge.shift.fast.sdc     7588      1a9fa5411b68bde68c5ccfa793be0f3cba793f441d8663a6b88de2728ccdb0ec
uop_merge.shift.slow.sdc     7590      d03ec42b8e9c0ec3b73613a1086d974fa4d92306f13a6b897353f659c1876e6a
uop_merge.shift.typical.sdc  7595      e3d8980dd981c6055409ae352c52240097eb0d3e32244343c1c05343b4bea0ed
uop_merge.v                  2593339   b42e2340e81c55ea4d20eabb0df78384e6ee1b0bf73288ecb403b062df41a3a2
uop_merge_fast.lib           2828083   d591dcd6980724fbe8de111ab83bf86c10f20225935d88357c66aae68e5ffc5e
uop_merge_fast.spef          39880607  0b24fdbb05a0c5adfa8e0e8f89b8ff79d411ca50be23e198241e603d028def72
uop_merge_slow.lib           2834589   95b03a10a884af2c9715fc45a41018f75713a9424fe47b34badbaba267e50e81
uop_merge_slow.spef          39880607  0b24fdbb05a0c5adfa8e0e8f89b8ff79d411ca50be23e198241e603d028def72
uop_merge_typical.lib        2831591   c1da12f3b190165043f508f3d95d2be1efc64271d9438ef0b6c779a71ac44d8f
uop_merge_typical.spef       39880607  0b24fdbb05a0c5adfa8e0e8f89b8ff79d411ca50be23e198241e603d028def72
uop_queue.func.fast.sdc      6297      801cf3f9b07bc59a612434ce89c0da959fab3096b3e8dc76c124b23cb7efd946
uop_queue.func.slow.sdc      6299      1af7743a223f082d7a9fa8410623e93f2cbf92679dd2670bf150182d367da69b
uop_queue.func.typical.sdc   6304      e3de54ee4ea0ec969fd78a138631458c59d787f1c48a60385e292822fcead66c
uop_queue.gds                28507634  3252d21aab048b1d538b7dbb5d7ae9c61f723e650ff774c4aecbb2a40b627b5a
uop_queue.lef                126907    208292732acb0209893bd7251fd4acf6a62762a301809d415468aa976f7cb56d
uop_queue.port_delays.rst    2241      2039d34c8f0428f1132684486f3c963ce96f402e5e19275736d98f5505730c66
uop_queue.shift.fast.sdc     5149      ee672fe13204874a5c75d3d522fcc4317cd649dbd1619e379c8296615e16712c
uop_queue.shift.slow.sdc     5151      65814bceb365650766cc48544260821c821ef1b7895c8c5c55d0dbbcac90fb6f
uop_queue.shift.typical.sdc  5156      78b605c0e4738285ae11c8ee387d1b713c7c36aae69cfc7bada40220d6b3e105
uop_queue.v                  1816208   88070f3c6f9788b9e454299411401787a0ba94fbfe227abf1795948504ff6b36
uop_queue_fast.lib           1620535   b173626dbc589f2128775efda0437e0f8f6c07ded9d28cea5bd42853c2a9ab45
uop_queue_fast.spef          30289718  a39e90bdcc0655a7d1e7772476711608d5d5ec1649c766546a7e26ab59ee1bdd
uop_queue_slow.lib           1625767   367de8866bdfccdfa801f79642fdaf22a918ce88267214ae7026f2b641b0e9a2
uop_queue_slow.spef          30289718  a39e90bdcc0655a7d1e7772476711608d5d5ec1649c766546a7e26ab59ee1bdd
uop_queue_typical.lib        1624081   bebc5c8eef394714074cd2d7d76c19423799dd306c100436e0b216a2aced8e81
uop_queue_typical.spef       30289718  a39e90bdcc0655a7d1e7772476711608d5d5ec1649c766546a7e26ab59ee1bdd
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
uop_queue  func   clk       196.5  140.4    108.7
uop_queue  shift  clk       196.5  140.4    108.7
uop_merge  func   clk       381.7  288.5    235.1
uop_merge  func   ring_clk  316.3  221.8    171.7
uop_merge  shift  clk       381.7  288.5    235.1
uop_merge  shift  ring_clk  316.3  221.8    171.7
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
uop_merge.func.fast.sdc      5215       301.0 ps   8.1 ps
uop_merge.func.slow.sdc      5215       17.1 ps    33.7 ps
uop_merge.func.typical.sdc   5215       239.3 ps   21.3 ps
uop_merge.shift.fast.sdc     5215       4469.2 ps  8.1 ps
uop_merge.shift.slow.sdc     5215       4239.0 ps  33.7 ps
uop_merge.shift.typical.sdc  5215       4386.1 ps  21.3 ps
uop_queue.func.fast.sdc      4835       368.3 ps   8.0 ps
uop_queue.func.slow.sdc      4835       62.3 ps    24.9 ps
uop_queue.func.typical.sdc   4835       263.7 ps   15.3 ps
uop_queue.shift.fast.sdc     4835       7472.5 ps  8.0 ps
uop_queue.shift.slow.sdc     4835       7337.8 ps  24.9 ps
uop_queue.shift.typical.sdc  4835       7423.7 ps  15.3 ps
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
uop_queue.gds          uop_queue, 164 cells, 104.00 x 69.12 um
=====================  ================================================================
