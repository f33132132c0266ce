# Micro-op merge unit

The micro-op merge unit (`uop_merge`) sits between the eight two-wide decode
clusters of one core of a server processor and rename. Each cluster writes
micro-ops into its own queue partition (`uop_queue`, 64 blocks in eight
64x64 banks). A scheduler in the spine takes up to eight micro-ops a cycle
from the three oldest blocks, and the partitions' rotated rows are merged
onto an eight-slot rename port. It is built in ASAP7 at 933 MHz, with eight
hardened copies of the partition (64 banks) around an east-west spine.

![The routed unit, release 1.3](runs/2026-12-26-release-1.3.png)

The picture shows the routed unit of release 1.3 (run record
`2026-12-26-release-1.3`, `make -C flow uop_merge-picture`): the banks in
dark grey (drawn from the partition's placement, since they have no
layout), the partitions' cells in blue, the spine's cells in orange, the
10 um channels in white between the partition outlines, and the spare
clusters as red squares.

## Status

Release 1.3 is the build of commit 7901ceb from a clean checkout (run
record `2026-12-26-release-1.3`; releases are listed in
`runs/releases.rst`). In it the partition (`uop_queue`) and the top
(`uop_merge`) each end in SIGNOFF PASS, flat timing across both levels
meets in func and shift mode at SS and FF, the partition's timing views
agree with flat timing within 10 ps on every class, and every own check
passes. New in this release: the partition's ECO reads the extracted
parasitics before its constraints, as sign-off does, so its own hold at
FF is +8.0 ps (+3.0 ps in release 1.2), and the bench's `pairs` run, which
prints the throughput when blocks are steered two in a row to one cluster.
The commits since 7901ceb add the metal-only ECO flow and the DRC check
of never-drawn windows (targets of their own, which a build does not
run), a fault case for that check, and documents and run records.

Release 1.2 (commit 82b6801, run record `2026-12-26-release-1.2`), release
1.1 (commit 5b962d8, run record `2026-12-25-release-1.1`) and release 1.0
(commit 3820fb0, run record `2026-12-25-release-1.0`) came before.

RTL freeze is declared at commit 049d032, with the partition outline of
104 x 69.12 um and the top's die of 456 x 198.24 um (*Micro-op merge unit:
specification*, sections 6.1, 6.3 and 6.5). One RTL change has been made
since, with its reason in the specification's section 6.5: the partition's
`blk_seq` port narrowed to the 5 bits that the top reads.

## Targets and results

Timing is at SS with 5% OCV and the specification's uncertainty unless
stated. The banks have a typical-only model, so their paths, power and IR
drop are estimates. All figures are from release 1.3, the build of commit
7901ceb (`2026-12-26-release-1.3`).

| target | specification | measured |
|---|---|---|
| throughput, round-robin steering over 3 or more clusters | 8.0 micro-ops a cycle | 8.000 (bench, `test=workload`) |
| throughput, two of the three oldest blocks in one partition | 8.0 micro-ops a cycle | not met: 6.125 (bench, `test=pairs`, blocks steered two in a row to one cluster), since a partition reads one row a cycle |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +46.3 ps SS, hold +8.0 ps FF |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +33.7 ps SS, hold +8.5 ps FF |
| flat timing, func SS / FF | met | setup +32.3 / +292.0 ps, hold +27.9 / +8.0 ps |
| flat timing, shift SS / FF | met | setup +4,224.3 / +4,463.4 ps, hold +27.9 / +8.0 ps |
| flat against views, 8 path classes | within 10 ps | all within 10 ps at SS and FF (worst -8.1 ps, block push hold at SS) |
| slew at the partition pins, flat | 320 ps | 264.1 ps worst |
| tap arrival spread, SS / FF | 15 ps | 2.3 / 2.0 ps |
| skew across both levels, SS / FF | 100 ps | 59.4 / 53.0 ps |
| insertion delay, SS | 595 ps | 436.6 ps |
| hold buffers, both levels | under 10% of cell area | 5.89% |
| SLVT, both levels | at most 32% of cells | 11.01% |
| partition utilization | 56% | 54.50% |
| channels between partitions | at most 10 um | 10.00 um |
| static IR drop, partition | 1% | 0.54% VDD, 0.66% VSS |
| static IR drop, top | 2% | 1.64% VDD, 1.81% VSS |
| summed IR drop, both levels | 3% | 2.18% VDD, 2.47% VSS |
| queue read to rename port | 4 cycles | 4 cycles |
| hold at FF across partition pins | met | met in every class and copy, no path between partitions |
| spare cells, each level | 1% to 2% of cell area, every register within 25 um | partition 1.11% (14 clusters, 22.2 um), top 1.64% (24 clusters, 22.3 um) |
| cells, partition with 8 banks | about 20,000 | 14,093 placed |
| cells, top's own | about 10,000 | 17,678 placed |
| cells, whole unit | about 170,000 | 130,422 placed |
| mutants caught, partition draw | 85% / 70% | 96.7% / 100% (29 of 30, 20 of 20) |
| mutants caught, top draw | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) |
| coverage, lines / branches | 90% / 90% | 100% / 100% |

The tap arrivals and the hold slack at FF of every class of inter-partition
path, per copy, are in `runs/2026-12-26-release-1.3-tap-hold.rst`, written
by `make -C checks tap-hold-table`. The hand-off views' manifest of that
build is `runs/2026-12-26-release-1.3-manifest.rst`, written by `make
views`. The DRC deck's windows over several draws are recorded in
`runs/2026-12-26-release-1.3-drc-uop_merge.rst` and
`runs/2026-12-26-release-1.3-drc-uop_queue.rst`, written by
`make -C flow drc-coverage`.

## Closed and open

Closed: the specification, interface, budgets, integration notes and review
table; the full-size RTL of both levels, frozen; the self-checking testbench
(eleven runs, all passing) with its reference model, mutants and coverage in
CI; constraints by mode; both levels through scan, clock tree, routing, ECO
and GDS with SIGNOFF PASS in release 1.0, in the build of commit eddffb4
and in releases 1.1, 1.2 and 1.3, including the top's lvs wells item, which passes since both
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
(`make -C flow drc-coverage`); in release 1.2, the skew across both levels
brought back within 70 ps at SS (55.8 ps) by the partition's last clock
stages, traced with the clock-sinks report (`make -C checks
clock-sinks-SS`), and a slew repair by driver size in the partition's ECO;
in release 1.3, the partition's ECO timing with the extracted parasitics
read before its constraints, which brought its own hold at FF from +3.0 to
+8.0 ps; after release 1.3, a metal-only ECO flow through the spare cells
for both levels, with a check that no cell was added, removed, resized or
moved (`flow/check_metal_only.tcl`, which `make -C flow
check-metal-faults` shows failing on a resized register), and the flow
deck's run on the DRC windows that no seed drew (`make -C checks
drc-windows`, which `fault-drc-windows` shows failing on a 10 nm M3 bar).

Open:

- Throughput is eight micro-ops a cycle only when the three oldest blocks
  lie in three partitions, as with round-robin steering over at least
  three enabled clusters. A partition reads one row a cycle, so a take
  stops at the second of two blocks in one partition. The bench's `pairs`
  run, which steers blocks two in a row to one cluster, prints 6.125
  micro-ops a cycle over 2,000 counted cycles (run record
  `2026-12-26-pairs-throughput`); the target is not met for such steering,
  and it cannot be without another partition architecture.
- The DRC deck checks a sample of 10 um windows in each run. Over the
  draws of release 1.3 it checked 63 of the partition's 77 windows (17
  seeds, 95.7% of its signal wire) and 629 of the top's 920 (11 seeds,
  93.9%), with no marker of a judged rule in any run
  (`runs/2026-12-26-release-1.3-drc-uop_queue.rst` and `-uop_merge.rst`).
  Three logic windows of the partition below the bank row (6,3, 5,3 and
  9,2, 3,302 um of wire) were never drawn in the 45 draws of releases 1.1
  to 1.3, whose partition has the same floorplan, so the deck's draw does
  not serve them. `signoff/pending` lists this as a `tool:` item for both
  levels, and `checks/drc_windows.py` (`make -C checks drc-windows`)
  stands in: it runs the flow's deck on every never-drawn window with
  signal wire and fails on a marker in a rule that no passing seed has. On
  release 1.3 it checked the partition's 14 never-drawn windows (2,567
  markers, all in 8 rules that the passing seeds also show) and the top's
  23 with the top's wire (30,767 markers in 15 such rules), with no judged
  marker (`runs/2026-12-26-release-1.3-drc-windows-uop_queue.rst` and
  `-uop_merge.rst`). It is a stand-in and not sign-off: it rests on the
  flow's copy of the deck and on the rules that the seeds happen to show,
  and the top's 268 never-drawn windows without its own wire were not
  run.
- The partition's mutant draw leaves one survivor (29 of 30): the tag
  store's close enable of entry 52 stuck at 1. No test was added, since no
  stimulus that the interface allows shows it at a pin (*Micro-op merge
  unit: specification*, section 12.1); it stands as a known weakness of
  the bench.
- The top ECO's timing repair met RSZ-0074 on net `_00258_` in release
  1.1 and on `_00010_` in release 1.2 (none in release 1.3), and passed
  once that net was held. In trials of a slew repair (`repair_design`)
  after the timing repair in the partition's ECO it stopped on one net
  after another, also in a second global-routing session. Why the
  resizer's tree from the global routes misses loads there is not
  established.
- Why the global router left the clock range M5 to M7 for the H-tree's
  centre net is not established; the range M6 to M7 keeps it in range in
  the runs made (run record `2026-12-25-clock-layers`).
- The ECO's DRT-1231 recovery destroys the wires of the named pin's net
  and routes again (up to three tries). It was needed in the builds of
  8ad7de7 and eddffb4, not in releases 1.1 to 1.3. Why an untouched pin loses its
  access point is not established.
- The metal-only ECO flow (`make -C flow uop_queue-metal-eco` and
  `uop_merge-metal-eco`, run record `2026-12-26-metal-eco`) was run on
  each level with one test patch and its check, but not signed off: no
  sign-off configuration exists for a metal variant, so no DRC, LVS,
  equivalence or sign-off timing was run on one. The detailed router also
  reroutes nets that the patch did not touch, clock root nets among them,
  which the check lists but does not fail, and it takes 14 minutes on the
  partition and 53 on the top. The proc that clocks a spare flip-flop was
  tried only on unrouted copies.
- The partition's views assume 35 / 30 / 25 ps of clock transition at the
  partition's clock pin (SS / TT / FF), taken from the top as built in
  release 1.0. In releases 1.2 and 1.3, flat timing reads up to 45.7 and
  45.1 ps at SS at the partitions' first clock buffer (partition 4), above
  the 36 to 44 ps that the value was taken from; the views were not
  written again with it.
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
  (the bench's eleven runs, coverage of 90% of lines and branches, mutants)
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
- `make -C flow uop_queue-metal-eco METAL_PATCH=FILE` (and `uop_merge-`)
  applies a patch of connection edits through the spare cells to the
  routed database as a variant of its own, and `uop_queue-metal-check`
  holds it to a metal-only change (*Micro-op merge unit: integration
  notes*, section 8.1).
- `make -C checks drc-windows DRC_LEVEL=... DRC_COVERAGE=... DRC_SEEDS="..."`
  runs the flow's DRC deck on the windows that a coverage report lists as
  never drawn, with the stock rules taken from the seeds' runs.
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
