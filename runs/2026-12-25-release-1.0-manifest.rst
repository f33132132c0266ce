.. ============================================================================
.. 2026-12-25-release-1.0-manifest.rst -- hand-off views of the release build, written by make views
.. ============================================================================

======================================
Micro-op merge unit: hand-off manifest
======================================

1. Run
======

The views were built by ``make views`` on 2026-12-25 05:42 UTC from commit
``3820fb0638f1a5b12f5d4d1f2baeb15ea6096ebf``, in a working tree with
uncommitted changes. They come from the final databases below, in
``/var/cache/uop_release3/build``.

=========  =====================================================  ====================
level      database                                               written
=========  =====================================================  ====================
uop_queue  ``uop_queue/results/asap7/uop_queue/eco/6_final.odb``  2026-12-25 03:54 UTC
uop_merge  ``uop_merge/results/asap7/uop_merge/eco/6_final.odb``  2026-12-25 05:02 UTC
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
uop_merge.clock_repair.tcl   9538      c9f75b8c228fb8e685298bbc183b4591e89bdf1bdf573f63ec320c0f980bf34f
uop_merge.clock_tree.rst     2349      d6ba651f2e89e03fe94901ca7b484d25cf23c21cee34a340e61f8f9de361adec
uop_merge.clock_tree.tcl     12452     ffa033b143469f5cacb42433a52b3ee114788ce7a61237484c8069e7b3e87505
uop_merge.func.fast.sdc      6400      20349c86073793828349f13139eb94ea072c2558b78d683b3d75cd1fb9eaabc4
uop_merge.func.slow.sdc      6388      e6be0b40fc28c742002ff79b1c163542cdea2aba509b6575f64473ebd0fa45e5
uop_merge.func.typical.sdc   6418      11318c32a8596d880f9b8392c7da6a4343ebf2dffc644099c3cd22ebad55ea0f
uop_merge.gds                63955728  aef68e84ad620938b8643d508f71393fab6b0b3fb7191fc2ef9ce84c5d5cae43
uop_merge.lef                306977    bcb2a1c05077c3d18e84f4b292a443ac4645bd29a16388b3e25bb713620788bb
uop_merge.shift.fast.sdc     7599      a104ed7681eb328d6836a0f18d5f54b8dd67e8fdb1b0f32e730b1c781f399036
uop_merge.shift.slow.sdc     7590      4c33df37eb8c7b1ec50fd8457fa2ab35dd4fe450034cb0c7e2cde53c5181cebe
uop_merge.shift.typical.sdc  7617      33ba4e60c1392e2597b2f388787dc7bc49e6d451c8b88a943ce21927ce0f304b
uop_merge.v                  2577683   f35f33b05fa31b8457d8fe60e426028b7ee481ae2e33e7d261982d2191ce9d84
uop_merge_fast.lib           2121575   4cdc52f4092e6d0d5377ebcb14e1eeeef32a3751106758c5a87fd02934bfb904
uop_merge_fast.spef          29586431  a6ff109987d40eb7fc59ff3fefa5b62a1474bce3d5db16cd8d6814f8a624c497
uop_merge_slow.lib           2125745   681c92c02efa3a0b6ac7db96a5ad4aca20a22bf45b40e0c3ac4dc84fb54b07ef
uop_merge_slow.spef          29586431  a6ff109987d40eb7fc59ff3fefa5b62a1474bce3d5db16cd8d6814f8a624c497
uop_merge_typical.lib        2124315   daa4a6ff4266d4814a27b9c5615f45f2660f883db7a098aa66ef7450c044424b
uop_merge_typical.spef       29586431  a6ff109987d40eb7fc59ff3fefa5b62a1474bce3d5db16cd8d6814f8a624c497
uop_queue.func.fast.sdc      6297      7f2ee1c6b138fe4a1e048fbbbdea190b6c5041dd0d356ddd1711385755f27afe
uop_queue.func.slow.sdc      6299      4c47ebe024b11cee140cf8261540b439be017ffc4834b1f0937958427a2e28fc
uop_queue.func.typical.sdc   6305      5e0809b23b3d75b3e33eba6f47be4a5c807b9a2ecaca8d36bb5b9383cbe66158
uop_queue.gds                25438964  444f00fd9af44a068e9a7f72935c18fbb7408a2e5367c8fffbdb6f856cfabcf5
uop_queue.lef                126907    208292732acb0209893bd7251fd4acf6a62762a301809d415468aa976f7cb56d
uop_queue.port_delays.rst    2241      494b3f46d6f00a5938754401fe306b346d1fb0ab88bbd995056344ce25241696
uop_queue.shift.fast.sdc     5149      8f0bf63da3a43ccfa05c36e799a407477eb40f6cf20200009f9f0d7d40430a77
uop_queue.shift.slow.sdc     5151      79a5000955c58643ccaf36c6b4b69069356cdf0fc825a9906c3adbe26d9c27f3
uop_queue.shift.typical.sdc  5157      a7052d31de057535123cc048020446d39a8df8821d3539144063622674e6dede
uop_queue.v                  1812952   2c3a7e67ce129cd4f1084cf8e6966b87926d74a2f5801071dd076e4660cb1711
uop_queue_fast.lib           910030    1ba04e9a03c49c5f2920816207b724f2ebd3fb39f348707c29b12d6725ebe86b
uop_queue_fast.spef          29394344  23d3fd4eae20452c85992eac4ab1eabd3b2a8286823a89b32664b4a8c0ccef85
uop_queue_slow.lib           913142    74b12beefb1de71e0016ececf31e04a7cf577888759670c79ff55acaac90289b
uop_queue_slow.spef          29394344  23d3fd4eae20452c85992eac4ab1eabd3b2a8286823a89b32664b4a8c0ccef85
uop_queue_typical.lib        912168    329110b31280634d41cc575658f703e47e8f47c6bf69fcc3acadceb5bce5eefc
uop_queue_typical.spef       29394344  23d3fd4eae20452c85992eac4ab1eabd3b2a8286823a89b32664b4a8c0ccef85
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
uop_merge  func   clk       381.2  288.0    234.7
uop_merge  func   ring_clk  334.5  234.9    181.9
uop_merge  shift  clk       381.2  288.0    234.7
uop_merge  shift  ring_clk  334.5  234.9    181.9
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
uop_merge.func.fast.sdc      5215       309.3 ps   5.7 ps
uop_merge.func.slow.sdc      5215       20.9 ps    34.2 ps
uop_merge.func.typical.sdc   5215       240.3 ps   18.2 ps
uop_merge.shift.fast.sdc     5215       4481.7 ps  5.7 ps
uop_merge.shift.slow.sdc     5215       4255.9 ps  34.2 ps
uop_merge.shift.typical.sdc  5215       4400.7 ps  18.2 ps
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
