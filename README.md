# Micro-op merge unit

The micro-op merge unit (`uop_merge`) sits between the eight two-wide decode
clusters of one core of a server processor and rename. Each cluster writes
micro-ops into its own queue partition (`uop_queue`, 64 blocks in eight
64x64 banks). A scheduler in the spine takes up to eight micro-ops a cycle
from the three oldest blocks, and the partitions' rotated rows are merged
onto an eight-slot rename port. It is built in ASAP7 at 933 MHz, with eight
hardened copies of the partition (64 banks) around an east-west spine.

![The routed unit, release 1.1](runs/2026-12-25-release-1.1.png)

The picture shows the routed unit of release 1.1 (run record
`2026-12-25-release-1.1`, `make -C flow uop_merge-picture`): the banks in
dark grey (drawn from the partition's placement, since they have no
layout), the partitions' cells in blue, the spine's cells in orange, the
10 um channels in white between the partition outlines, and the spare
clusters as red squares.

## Status

Release 1.1 is the build of commit 5b962d8 from a clean checkout (run
record `2026-12-25-release-1.1`; releases are listed in
`runs/releases.rst`). In it the partition (`uop_queue`) and the top
(`uop_merge`) each end in SIGNOFF PASS, flat timing across both levels
meets in func and shift mode at SS and FF, the partition's timing views
agree with flat timing within 10 ps on every class, and every own check
passes. `signoff/pending` holds no row. New in this release: clusters of
spare cells at both levels (14 in each partition copy, 23 in the top),
decap placed ahead of detailed routing with filler-only fill in the flow
and both ECOs, a hold margin of 8 ps in the partition's ECO (flat FF hold
+7.7 ps, +4.7 ps before), the top ECO's recovery from RSZ-0074, and a
record of the DRC deck's windows over several draws. The skew across both
levels at SS, 77.6 ps, meets the specification's 100 ps but is above the
70 ps that this release aimed to keep (see Open). Between 5b962d8 and
the head of main, the hand-off SDC read-back (`make views`), the layout
picture, documents and run records changed; no flow stage or sign-off
input.

Release 1.0 (commit 3820fb0, run record `2026-12-25-release-1.0`) and the
build of commit eddffb4 (run record `2026-12-25-build-eddffb4`) came
before.

RTL freeze is declared at commit 049d032, with the partition outline of
104 x 69.12 um and the top's die of 456 x 198.24 um (*Micro-op merge unit:
specification*, sections 6.1, 6.3 and 6.5). One RTL change has been made
since, with its reason in the specification's section 6.5: the partition's
`blk_seq` port narrowed to the 5 bits that the top reads.

## Targets and results

Timing is at SS with 5% OCV and the specification's uncertainty unless
stated. The banks have a typical-only model, so their paths, power and IR
drop are estimates. All figures are from release 1.1, the build of commit
5b962d8 (`2026-12-25-release-1.1`).

| target | specification | measured |
|---|---|---|
| throughput, workload | 8.0 micro-ops a cycle | 8.000 (bench, `test=workload`) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +28.0 ps SS, hold +7.7 ps FF |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +21.0 ps SS, hold +8.3 ps FF |
| flat timing, func SS / FF | met | setup +18.3 / +286.1 ps, hold +27.1 / +7.7 ps |
| flat timing, shift SS / FF | met | setup +4,210.6 / +4,451.9 ps, hold +27.1 / +7.7 ps |
| flat against views, 8 path classes | within 10 ps | all within 10 ps at SS and FF (worst -6.5 ps, rows hold at SS) |
| slew at the partition pins, flat | 320 ps | 219.6 ps worst |
| tap arrival spread, SS / FF | 15 ps | 6.7 / 5.8 ps |
| skew across both levels, SS / FF | 100 ps | 77.6 / 57.4 ps |
| insertion delay, SS | 595 ps | 450.1 ps |
| hold buffers, both levels | under 10% of cell area | 6.19% |
| SLVT, both levels | at most 32% of cells | 10.96% |
| partition utilization | 56% | 54.60% |
| channels between partitions | at most 10 um | 10.00 um |
| static IR drop, partition | 1% | 0.54% VDD, 0.66% VSS |
| static IR drop, top | 2% | 1.64% VDD, 1.81% VSS |
| summed IR drop, both levels | 3% | 2.18% VDD, 2.47% VSS |
| queue read to rename port | 4 cycles | 4 cycles |
| hold at FF across partition pins | met | met in every class and copy, no path between partitions |
| spare cells, each level | 1% to 2% of cell area, every register within 25 um | partition 1.10% (14 clusters, 22.2 um), top 1.58% (23 clusters, 21.0 um) |
| cells, partition with 8 banks | about 20,000 | 14,181 placed |
| cells, top's own | about 10,000 | 17,537 placed |
| cells, whole unit | about 170,000 | 130,985 placed |
| mutants caught, partition draw | 85% / 70% | 96.7% / 100% (29 of 30, 20 of 20) |
| mutants caught, top draw | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) |
| coverage, lines / branches | 90% / 90% | 100% / 100% |

The tap arrivals and the hold slack at FF of every class of inter-partition
path, per copy, are in `runs/2026-12-25-release-1.1-tap-hold.rst`, written
by `make -C checks tap-hold-table`. The hand-off views' manifest of that
build is `runs/2026-12-25-release-1.1-manifest.rst`, written by `make
views`. The DRC deck's windows over several draws are recorded in
`runs/2026-12-25-release-1.1-drc-uop_merge.rst` and
`runs/2026-12-25-release-1.1-drc-uop_queue.rst`, written by
`make -C flow drc-coverage`.

## Closed and open

Closed: the specification, interface, budgets, integration notes and review
table; the full-size RTL of both levels, frozen; the self-checking testbench
(ten runs, all passing) with its reference model, mutants and coverage in
CI; constraints by mode; both levels through scan, clock tree, routing, ECO
and GDS with SIGNOFF PASS in release 1.0, in the build of commit eddffb4
and in release 1.1, including the top's lvs wells item, which passes since both
levels use one tap cell; a buffer at every data pin of the
partition, so that its views describe its pins as laid out; partition
views whose setup and hold arcs carry the derates, over the input
transition, with the top's clock transition at the partition's clock pin
(run record `2026-12-25-partition-views`), and whose clock-to-output arcs
give the latest and the earliest arrival, each in a mode of its own, so
that flat timing and the views agree within 10 ps on every class at SS and
FF (run records `2026-12-25-output-arc-modes`,
`2026-12-25-build-3e0b407` and `2026-12-25-build-eddffb4`); the top's ECO margin down from 50 to 20 ps on
that agreement; the top's far registers clocked beside their leaf buffer,
which took skew across both levels from 94.7 to 80.3 ps at SS and the top's
own registers from 110.4 to 56.8 ps; the H-tree's rule at the layers' own
width, after which the deck's sample shows no M6.W.3 marker; the
non-leaf clock nets' global routing range at M6 and M7, which keeps the
H-tree on M6 and took the tap spread from 16.1 to 2.6 ps and skew across
both levels to 63.4 ps at SS; the top ECO's recovery from DRT-1231 in
detailed routing; a lockup latch on chain 8 and a shift clock
relation stated in the SDC; flat timing met in both modes at both corners;
a shift through all nine scan chains on the final netlists; the hand-off
views with their manifest (`make views`); the tap-arrival and boundary hold
table; a release build that is one `make signoff` of one commit from a
clean checkout; in release 1.1, clusters of spare cells at both levels with
their check (`check_spares`, and the floorplan check that exempts them from
scan), decap placed ahead of detailed routing with filler-only fill in the
flow and both ECOs, a hold margin of 8 ps in the partition's ECO, the top
ECO's recovery from RSZ-0074 in timing repair, and the DRC deck run under
several draws of windows at both levels with a coverage record
(`make -C flow drc-coverage`).

Open:

- The DRC deck checks a sample of 10 um windows in each run. Over the 15
  draws of release 1.1 at the top (seeds 0 to 14) it checked 721 of the
  920 windows (96.4% of the top's signal wire), and over 17 draws of the
  partition 63 of its 77 windows (95.8%), with no marker of a judged rule
  in any run (`runs/2026-12-25-release-1.1-drc-uop_merge.rst` and
  `-uop_queue.rst`). The draw favours windows with more wire, yet 13 spine
  windows of the top (17,248 um of wire) and 14 of the partition (5,321
  um, three of them logic below the bank row) were never drawn, so those
  windows have no DRC result.
- The skew across both levels at SS is 77.6 ps in release 1.1, within the
  specification's 100 ps but above the 70 ps that the release aimed to
  keep (63.4 ps in the build of eddffb4). The latest sink is a bank's read
  clock pin in partition 0 (450.1 ps), the earliest a tag-store flop of
  partition 7 (372.5 ps); the partition's tree was built on a placement
  that the spare clusters changed, and the cause was not traced further. No attempt to bring it back has been made.
- The partition's mutant draw leaves one survivor (29 of 30): the tag
  store's close enable of entry 52 stuck at 1. No test was added, since no
  stimulus that the interface allows shows it at a pin (*Micro-op merge
  unit: specification*, section 12.1); it stands as a known weakness of
  the bench.
- The top ECO's timing repair met RSZ-0074 on net `_00258_` and passed once
  that net was held; why the resizer's tree from the global routes misses a
  load there is not established.
- Why the global router left the clock range M5 to M7 for the H-tree's
  centre net is not established; the range M6 to M7 keeps it in range in
  the runs made (run record `2026-12-25-clock-layers`).
- The ECO's DRT-1231 recovery destroys the wires of the named pin's net
  and routes again (up to three tries). It was needed in the builds of
  8ad7de7 and eddffb4, not in release 1.1. Why an untouched pin loses its
  access point is not established.
- The metal-only ECO flow that would use the spare cells is not written.
- The partition's views assume 35 / 30 / 25 ps of clock transition at the
  partition's clock pin (SS / TT / FF), taken from the top as built.
- The banks' paths, power and IR drop rest on a typical-only model.
- The partition's clock port has no buffer at its pin; its first cell is
  the clock tree's root buffer, which the view describes through its clock
  tree path.
- The unit's own timing models assume an ideal edge at its clock ports
  (*Micro-op merge unit: integration notes*, section 1).
- Both levels' timing models carry each clock-to-output arc in two modes
  (latest and earliest); a tool set to one mode times setup and hold from
  one table.
- The scan shift simulation has no cell delays beyond a 50 ps clock-to-Q;
  its `ring_clk` lags `clk` by 1 ns so that chain 8 needs its lockup latch.

Both protocol models (`make model`) find no error: 5.0 million states in
36 s and 1.7 million in about 130 s.

## Use

The test command is `make test`, which CI runs through `.ci/run`:

- `signoff run signoff/uop_merge.toml --only lock,design,bench,coverage,mutants`
  (the bench's ten runs, coverage of 90% of lines and branches, mutants)
- the partition's flow through global placement, which fails on an
  unconstrained endpoint, an SDC pattern that matches nothing, an illegal
  macro or an unconnected supply (`make -C flow ci`)
- the floorplan, scan and spare check of the placed partition, and the
  same check on two bad copies of it (a stray plain flop, no spares),
  which must fail (`make -C flow check-floorplan`)
- `signoff run --early` on the placed partition and on the top's netlist

Other targets, outside CI (hours):

- `make signoff` rebuilds both levels to GDS (the partition's views, scan,
  port and clock checks, then the top's ECO, tap and scan checks), runs
  `signoff` on each level, the partition's beside the top's flow, and then
  the project's own checks (`make -C checks all`). The partition's timing
  views are written one corner a session, with their setup and hold arcs
  measured with the derates (`flow/views/check_arcs.tcl`). A release build
  runs `make signoff SIGNOFF_ARGS=--record`, which writes the sign-off
  figures to `runs/signoff.csv` for commit.
- `make views` builds the hand-off views of both levels into
  `build/handoff/` from the final databases, reads each back with the tool
  that consumes it, and writes `build/handoff/MANIFEST.rst`.
- `make -C flow drc-coverage COVERAGE_LEVEL=... COVERAGE_SEEDS="0=... 1=..."`
  records which of the die's 10 um windows the DRC deck checked over
  several runs of `signoff run ... --only drc --seed N --out FOLDER`, with
  the markers of each and the windows never drawn.
- `make -C checks faults` shows each own check failing on its bad input;
  `make model` runs the protocol models; `make -C flow uop_merge-picture`
  draws the picture above; `make -C flow uop_queue-place`,
  `uop_merge-cts` (the scripted H-tree), `uop_merge-eco` and the other stage
  targets build each level, saving a database after each stage.

The flow restarts a stage when the content of its inputs changes, not their
dates: `flow/restamp.py`, run by `flow/Makefile`, keeps the SHA-256 and a
date of each tracked file in `build/file_times.tsv`, and gives a file whose
content is unchanged its recorded date back. It needs git.

Tools the project needs, as installed on the build machine: `signoff` (the
sign-off command, which judges every check; only its SIGNOFF PASS signs a
level off), OpenROAD-flow-scripts with OpenROAD and Yosys (slang front end),
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, git, and `rumur` from
Debian for the models.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation model of the bank macro |
| `tb/` | testbench, reference model, cluster and rename models |
| `constraints/` | SDC of both levels by mode |
| `flow/` | Tcl library, per-block scripts, hand-off views and the flow's Makefile |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `checks/` | the project's own target checks |
| `tests/cases/` | bad inputs that each own check must fail on |
| `doc/` | specification, interface, budgets, design review, integration |
| `model/` | Murphi protocol models |
| `runs/` | table of runs and run records with layout pictures |
