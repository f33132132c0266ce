.. ============================================================================
.. 2026-12-24-release-1.0-manifest.rst -- hand-off views of the release build, written by make views
.. ============================================================================

======================================
Micro-op merge unit: hand-off manifest
======================================

1. Run
======

The views were built by ``make views`` on 2026-12-24 23:59 UTC from commit
``320857dae05ac969d5d7aa0907b1ec1c0b1cb005``, in a clean working tree. They
come from the final databases below, in ``/var/cache/uop_release/build``.

=========  =====================================================  ====================
level      database                                               written
=========  =====================================================  ====================
uop_queue  ``uop_queue/results/asap7/uop_queue/eco/6_final.odb``  2026-12-24 21:14 UTC
uop_merge  ``uop_merge/results/asap7/uop_merge/eco/6_final.odb``  2026-12-24 23:47 UTC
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
uop_merge.func.fast.sdc      6391      f868b0467a8498fe85ed97cd6a42d2b557c6599b173d97da08a131c63eb06695
uop_merge.func.slow.sdc      6401      80f4724cc05c33de548a0370e7b007d1d248fb6d44edb89b9743cb47f9f5770b
uop_merge.func.typical.sdc   6406      e28b88cf70f582ed59260148254da9cfb2b25f33ad2827220114ed420b79c8e8
uop_merge.gds                63840434  7591ca61d5a335b090a24938ed67872cb416f9f271323b386590392a5c0d38b3
uop_merge.lef                306977    bcb2a1c05077c3d18e84f4b292a443ac4645bd29a16388b3e25bb713620788bb
uop_merge.shift.fast.sdc     7590      cb38bcec741cde629d8fb1eea454fd4a36c2e7fc5545d46da07c888261fbfe9c
uop_merge.shift.slow.sdc     7601      61e70584adde1ad5b047f5d02b4f10fb9babe9f26f68cf124b5c1387bc234f91
uop_merge.shift.typical.sdc  7605      5df09db61ab0eb717121d1af2b1106bbd8d0a47d85215be5377e94191221e2dd
uop_merge.v                  2562038   cf62ce824a36b1121b1737667f53b32b82fd545d7337b5261daae0ac90da4665
uop_merge_fast.lib           1448521   78bc6bc74da6356acd18f81e645fb7d941a7b5a087b2882fe2f773b7aa7d4b3c
uop_merge_fast.spef          29252917  e9dd94b451b64e76890605d9c486f1f13b27ec8af783e83015c88ae4fc97556e
uop_merge_slow.lib           1451271   94bcb402227e665cabff56a80c5adaf2d5a9e795338fe0c8988e58c331ed2b68
uop_merge_slow.spef          29252917  e9dd94b451b64e76890605d9c486f1f13b27ec8af783e83015c88ae4fc97556e
uop_merge_typical.lib        1449981   c2e49bf47fdfc4a4f36cc904edd785b01cab2f8b5a37310e3bf2a040fbe31e20
uop_merge_typical.spef       29252917  e9dd94b451b64e76890605d9c486f1f13b27ec8af783e83015c88ae4fc97556e
uop_queue.func.fast.sdc      6297      560223fdc89efdf6be362d0077b46d897923c00c4e82204d213565a8c56f36d8
uop_queue.func.slow.sdc      6299      724da5c2819cedd88a323c517efd6e72adad9d52983503ed8b871c182763f60c
uop_queue.func.typical.sdc   6305      b4b0f06c3e549a313ee62b64802cad6e30d0cdbc4b8ce529bfb338c6600865d6
uop_queue.gds                25438964  79f1845833d6b3d75ea362a1c6ece1ecb3a8d9ee60974c46b5fe1b0b378b5dd5
uop_queue.lef                126907    208292732acb0209893bd7251fd4acf6a62762a301809d415468aa976f7cb56d
uop_queue.port_delays.rst    2241      494b3f46d6f00a5938754401fe306b346d1fb0ab88bbd995056344ce25241696
uop_queue.shift.fast.sdc     5149      a66acd92fcbf422b7f8b90bf17cd2a527ea6f60c7614f79a898f6b18d56f839d
uop_queue.shift.slow.sdc     5151      fb9425c711de22f120c223af1a29fc41d2faaf210d93a16cb8f96ce38a9af3c1
uop_queue.shift.typical.sdc  5157      d25fb8d1fe7e52e46dd6d74c7a064643724936f005233a554f61533d33a279fb
uop_queue.v                  1812952   2c3a7e67ce129cd4f1084cf8e6966b87926d74a2f5801071dd076e4660cb1711
uop_queue_fast.lib           819021    5d3eda2e9a3a153e59047e4476dca0f2e59241cf5dcff13d1033a408eb9a95ca
uop_queue_fast.spef          29394346  c98561741fb64ff6f32364df0d291560272b2cb85ba0f485cf424fa4e8cde4d3
uop_queue_slow.lib           821434    9a51becaec9a803ce601de36f00d58cd294f6735937ea9fd95021ee781b980cb
uop_queue_slow.spef          29394346  c98561741fb64ff6f32364df0d291560272b2cb85ba0f485cf424fa4e8cde4d3
uop_queue_typical.lib        820660    e4a4e71b1ec8ed0149fbf95bf5270444d44e9b54856c104607af6224b7cda9cc
uop_queue_typical.spef       29394346  c98561741fb64ff6f32364df0d291560272b2cb85ba0f485cf424fa4e8cde4d3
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
uop_merge  func   clk       366.6  277.2    226.0
uop_merge  func   ring_clk  323.8  227.8    176.8
uop_merge  shift  clk       366.6  277.2    226.0
uop_merge  shift  ring_clk  323.8  227.8    176.8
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
uop_merge.func.fast.sdc      5215       266.1 ps   6.9 ps
uop_merge.func.slow.sdc      5215       46.1 ps    33.3 ps
uop_merge.func.typical.sdc   5215       197.4 ps   21.6 ps
uop_merge.shift.fast.sdc     5215       4470.7 ps  6.9 ps
uop_merge.shift.slow.sdc     5215       4243.2 ps  33.3 ps
uop_merge.shift.typical.sdc  5215       4388.7 ps  21.6 ps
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
