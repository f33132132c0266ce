.. ============================================================================
.. runs.rst -- table of runs
.. ============================================================================

=====================
Table of runs
=====================

Each row is one run that decided something, with its record. Slacks are at
SS with the derates and uncertainty of the specification, in ps. A dash is a
figure that the stage does not give.

====================  ==========  ===========  =========  =====  =========  ========  =====  ===========  ===========================
run                   level       stage        WNS        TNS    hold       overflow  DRC    area um2     record
====================  ==========  ===========  =========  =====  =========  ========  =====  ===========  ===========================
cell count            both        synthesis    --         --     --         --        --     --           2026-12-24-cell-count
floorplan             uop_queue   floorplan    --         --     --         --        --     --           2026-12-24-uop_queue-floorplan
placement             uop_queue   placement    +94.6      0      -22.0 (i)  0         --     3,526 (u)    2026-12-24-uop_queue-place
clock tree, 2 trials  uop_queue   cts          -0.5       --     -2.3       --        --     --           2026-12-24-uop_queue-cts
clock tree, balanced  uop_queue   cts          +25.9      0      +9.7       --        --     --           2026-12-24-uop_queue-clock-tree
route, first signoff  uop_queue   signoff      +12.1      0      +7.4       0         0      1,772 (c)    2026-12-24-uop_queue-route
signoff, passes       uop_queue   signoff      +23.6      0      +6.7       0         0      1,781 (c)    2026-12-24-uop_queue-signoff
floorplan             uop_merge   floorplan    --         --     --         --        --     --           2026-12-24-uop_merge-floorplan
placement, OR trees   uop_merge   placement    +17.8      0      --         158,821   --     59,473 (u)   2026-12-24-uop_merge-place
placement, columns    uop_merge   placement    +27.8      0      --         0         --     --           2026-12-24-uop_merge-place
H-tree and tree       uop_merge   cts          +3.4       --     +10.0      --        --     --           2026-12-24-uop_merge-clock-tree
route                 uop_merge   route        -9.3       --     0 viol.    0         0      59,352 (u)   2026-12-24-uop_merge-route
signoff, first        uop_merge   signoff      -9.3       -9.3   0 viol.    0         0      1,626 (c)    2026-12-24-uop_merge-signoff
second pass, ECO      uop_merge   eco          +8.3       0      +6.6       0         0      --           2026-12-24-uop_merge-second-pass
third pass, ECO 25    uop_merge   signoff      +30.8      0      +5.9       0         0      2,059 (c)    2026-12-24-uop_merge-full-pass
fourth pass, ECO 25   uop_merge   signoff      +23.6      0      +7.0       0         0      2,063 (c)    2026-12-24-uop_merge-full-pass
fifth pass, ECO 50    uop_merge   signoff      +39.7      0      +7.0       0         0      2,063 (c)    2026-12-24-uop_merge-full-pass
release 1.0           uop_queue   signoff      +35.2      0      +4.7       0         0      1,797 (c)    2026-12-24-release-1.0
release, tree         uop_merge   cts          -43.6      --     +10.1      --        --     --           2026-12-24-release-1.0
release, tree, pins    uop_merge   cts          +27.4      --     +10.1      --        --     --           2026-12-24-release-1.0
release, first ECO    uop_merge   signoff      +46.1      0      +6.9       0         0      2,035 (c)    2026-12-24-release-1.0
release 1.0           uop_merge   signoff      +46.1      0      +6.9       0         0      2,036 (c)    2026-12-24-release-1.0
views with derates    uop_merge   signoff      +17.3      0      +6.9       --        --     --           2026-12-25-partition-views
clean build, ECO      uop_merge   eco          -9.5       --     +6.4       --        --     --           2026-12-25-release-1.0
release 1.0, clean    uop_queue   signoff      +35.2      0      +4.7       0         0      1,797 (c)    2026-12-25-release-1.0
release 1.0, clean    uop_merge   signoff      +20.9      0      +5.7       0         0      2,054 (c)    2026-12-25-release-1.0
output arc modes      both        flat         --         --     --         --        --     --           2026-12-25-output-arc-modes
build 3e0b407         uop_queue   signoff      +35.2      0      +4.7       0         0      1,797 (c)    2026-12-25-build-3e0b407
build 3e0b407         uop_merge   signoff      +20.4      0      +5.4       0         2      2,051 (c)    2026-12-25-build-3e0b407
build 8ad7de7         uop_merge   eco          +5.2       --     -0.7       --        --     --           2026-12-25-build-3e0b407
clock layers M6-M7    uop_merge   grt          --         --     --         0         --     --           2026-12-25-clock-layers
build eddffb4         uop_queue   signoff      +35.2      0      +4.7       0         0      1,797 (c)    2026-12-25-build-eddffb4
build eddffb4, ECO    uop_merge   eco          +21.0      --     +7.5       --        --     --           2026-12-25-build-eddffb4
build eddffb4         uop_merge   signoff      +21.0      0      +7.5       0         0      2,045 (c)    2026-12-25-build-eddffb4
release 1.1           uop_queue   signoff      +28.0      0      +7.7       0         0      1,817 (c)    2026-12-25-release-1.1
release 1.1, ECO      uop_merge   eco          +21.0      --     +8.3       --        --     --           2026-12-25-release-1.1
release 1.1           uop_merge   signoff      +21.0      0      +8.3       0         0      2,079 (c)    2026-12-25-release-1.1
release 1.2, ECO      uop_queue   eco          +34.2      --     +8.0       --        --     --           2026-12-26-release-1.2
release 1.2           uop_queue   signoff      +46.2      0      +3.0       0         0      1,807 (c)    2026-12-26-release-1.2
release 1.2, ECO      uop_merge   eco          +17.9      --     +8.1       --        --     --           2026-12-26-release-1.2
release 1.2           uop_merge   signoff      +17.1      0      +8.1       0         0      2,080 (c)    2026-12-26-release-1.2
ECO order, 70bf239    uop_queue   slack        +46.3      --     +8.0       --        --     --           2026-12-26-release-1.2
pairs steering        uop_merge   bench        --         --     --         --        --     --           2026-12-26-pairs-throughput
release 1.3, ECO      uop_queue   eco          +45.8      --     +8.0       --        --     --           2026-12-26-release-1.3
release 1.3           uop_queue   signoff      +46.3      0      +8.0       0         0      1,810 (c)    2026-12-26-release-1.3
release 1.3, ECO      uop_merge   eco          +33.7      --     +8.5       --        --     --           2026-12-26-release-1.3
release 1.3           uop_merge   signoff      +33.7      0      +8.5       0         0      2,094 (c)    2026-12-26-release-1.3
metal ECO, test       uop_queue   eco          +45.8      --     +8.0       --        0      --           2026-12-26-metal-eco
metal ECO, test       uop_merge   eco          +33.7      --     +9.0       --        0      --           2026-12-26-metal-eco
====================  ==========  ===========  =========  =====  =========  ========  =====  ===========  ===========================

(i) ideal clock. (c) cell area, banks excluded. (u) design area as the placer reports it, banks and
partitions included: 52% and 67% of the core.
The top's placement rows and the first clock-tree trials rest on provisional
partition views written from the placed partition; the clock-tree result,
the route and every later row use the hand-off views of the signed-off
partition. The top's sign-off rows give its own run, through the
partition's views; flat timing across both levels is in the records.
