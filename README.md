# Micro-op merge unit

The micro-op merge unit (`uop_merge`) sits between the eight two-wide decode
clusters of one core of a server processor and rename. Each cluster writes
micro-ops into its own queue partition (`uop_queue`, 64 blocks in eight
64x64 banks). A scheduler in the spine takes up to eight micro-ops a cycle
from the three oldest blocks, and the partitions' rotated rows are merged
onto an eight-slot rename port. It is built in ASAP7 at 933 MHz, with eight
hardened copies of the partition (64 banks) around an east-west spine.

![Clock nets of the routed top level, fifth pass](runs/2026-12-24-uop_merge-full-pass.png)

The picture shows the routed clock nets of the top on M5 to M7 (run
`2026-12-24-uop_merge-full-pass`, fifth pass): the H-tree from the west pin
along the spine to the eight partition taps, and the spine's local trees.

## Status

The partition (`uop_queue`) is signed off: SIGNOFF PASS. The top
(`uop_merge`) is not: its sign-off ends in SIGNOFF OPEN, every check passing
but the lvs wells item, which stays open with a 'tool:' reason (below). The
project's own flat timing check misses at func SS. So the unit is not
signed off.

RTL freeze is declared at commit 049d032, with the partition outline of
104 x 69.12 um (3,811 um2 of cells and banks at 56% utilization) and the
top's die of 456 x 198.24 um (*Micro-op merge unit: specification*,
sections 6.1, 6.3 and 6.5). From then on an RTL change needs a reason from
a report, a review or a failing test; none has been made.

## Targets and results

The top's figures are from its fifth pass (run record
`2026-12-24-uop_merge-full-pass`), built from commit e667258; the
partition's are from run `2026-12-24-uop_queue-signoff`, whose layout was
built at commit 7cb514f. Its flow has changed since only in the date
restamping ahead of every rule and in the ECO script's routing-layer command
and optional setup margin, which its run does not reach: the partition's
final report had no miss, so its ECO kept the database. Its sign-off
configuration has gained the outline goals. Timing
is at SS with 5% OCV and the specification's uncertainty unless stated. The
banks have a typical-only model, so their paths, power and IR drop are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, workload | 8.0 micro-ops a cycle | 8.000 | CI bench, `test=workload` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks), setup +23.6 ps SS, hold +6.7 ps FF | 2026-12-24-uop_queue-signoff |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, lvs wells open ('tool:') | 2026-12-24-uop_merge-full-pass |
| top setup / hold (own run, views) | 0 ps or better | +39.7 ps SS / +7.0 ps FF | 2026-12-24-uop_merge-full-pass |
| flat timing, func SS | 0 ps or better | -42.7 ps, 2 endpoints (`scan_in[3]`, `scan_in[7]`) | 2026-12-24-uop_merge-full-pass |
| flat timing, func FF / shift SS, FF | met | met (hold +3.3 / +32.8 / +3.3 ps) | 2026-12-24-uop_merge-full-pass |
| tap arrival spread, SS / FF | 15 ps | 2.6 / 3.3 ps | 2026-12-24-uop_merge-full-pass |
| skew across both levels, SS / FF | 100 ps | 85.5 / 59.4 ps | 2026-12-24-uop_merge-full-pass |
| insertion delay, SS | 595 ps | 464.2 ps | 2026-12-24-uop_merge-full-pass |
| partition tree from its tap, SS | 220 ps | 212.9 ps | 2026-12-24-uop_merge-full-pass |
| hold buffers, both levels | under 10% of cell area | 6.51% | 2026-12-24-uop_merge-full-pass |
| SLVT, both levels | at most 32% of cells | 10.95% | 2026-12-24-uop_merge-full-pass |
| partition utilization | 56% | 54.07% | 2026-12-24-uop_merge-full-pass |
| channels between partitions | at most 10 um | 10.00 um | 2026-12-24-uop_merge-full-pass |
| static IR drop, partition | 1% | 0.54% VDD, 0.66% VSS | 2026-12-24-uop_queue-signoff |
| static IR drop, top | 2% | 1.64% VDD, 1.81% VSS | 2026-12-24-uop_merge-full-pass |
| summed IR drop, both levels | 3% | 2.18% VDD, 2.47% VSS | 2026-12-24-uop_merge-full-pass |
| queue read to rename port | 4 cycles | 4 cycles | 2026-12-24-uop_merge-full-pass |
| hold at FF across partition pins | met | worst +3.3 ps, no path between partitions | 2026-12-24-uop_merge-full-pass |
| cells, partition with 8 banks | about 20,000 | 11,560 synthesized, 14,089 routed | 2026-12-24-cell-count |
| cells, top's own | about 10,000 | 10,118 synthesized, 17,375 routed | 2026-12-24-uop_merge-full-pass |
| cells, whole unit | about 170,000 | 130,087 routed | 2026-12-24-uop_merge-full-pass |
| mutants caught | 85% / 70% | 100% / 100% (top draw) | CI `signoff --only mutants` |
| coverage, lines / branches | 90% / 90% | 100% / 100% | CI `signoff --only coverage` |

## Closed and open

Closed: the specification, interface, budgets, integration notes and review
table; the full-size RTL of both levels, frozen; the self-checking testbench
(ten runs, all passing) with its reference model, mutants and coverage in
CI; constraints by mode; the partition through scan, its clock tree,
routing, GDS and hand-off views (LEF and Liberty at each corner, each written
in a session of its own from constraints without port drivers) with SIGNOFF
PASS; the top through scan (chain 8 stitched by clock and location), the
scripted H-tree, routing, ECO and GDS; a shift through all nine scan chains
on the final netlists (`make -C flow uop_merge-scan-check`); the project's
own checks (`make -C checks all`), each seen to fail on a bad input
(`make -C checks faults`, 9 of 9).

Open:

- `uop_merge:lvs:wells` (pending, 'tool:'). The top's lvs run counts every
  row of the eight partition copies as an n-well without a tap (1,960 in the
  last run), though it says that it does not check inside the partitions,
  and the partition's own run passes its wells on the same GDS. It was tried
  again with signoff 1.6d on the fourth pass, with the same result.
  `checks/partition_wells.py` stands in: it passes only when every listed
  place lies inside a partition, the count is at most the partition's 248
  rows times eight, the partition's own wells check passed on the same GDS
  and the top's placement check passed.
- Flat timing at func SS (`checks/flat_timing.tcl`): -42.7 ps on `scan_in[3]` and -2.7 ps on `scan_in[7]`
  into the first scan flop of partitions 3 and 7, in func mode, where
  `scan_en` is low and the scan input selects nothing; the top's own run
  through the views puts them at +51.6 and +70.0 ps. The top's last buffer
  drives about 200 um of wire to the partition's pin, and the view carries
  neither that load nor its slew. Listed in `signoff/pending`. Shift mode
  meets at both corners.
- The banks' paths, power and IR drop rest on a typical-only model.
- The partition's `blk_seq[9:5]` pins drive nothing at the top.
- The interface gives no latency from a freed row to its `dec<c>_credit`
  pulse.
- Shift hold between the core clock's and the ring clock's flops of chain 8
  relies on the tester pulsing `ring_clk` with `clk` (integration notes,
  section 4). The scan shift simulation has no delays.
- The partition's flow reads the top's RTL files among its sources
  (`VERILOG_FILES` in `flow/uop_queue/config.mk`); it synthesizes only the
  partition, but a change in a top file restarts it.

Both protocol models (`make model`) find no error: 5.0 million states in
36 s and 1.7 million in about 130 s.

## Use

The test command is `make test`, which CI runs through `.ci/run`:

- `signoff run signoff/uop_merge.toml --only lock,design,bench,coverage,mutants`
  (the bench's ten runs, coverage of 90% of lines and branches, mutants)
- the partition's flow through global placement, which fails on an
  unconstrained endpoint, an SDC pattern that matches nothing, an illegal
  macro or an unconnected supply (`make -C flow ci`)
- the floorplan and scan check of the placed partition
  (`make -C flow check-floorplan`)
- `signoff run --early` on the placed partition and on the top's netlist

Other targets, outside CI (hours): `make signoff` rebuilds both levels to
GDS (`make levels`: the partition's views, scan and clock checks, then the
top's ECO, tap and scan checks), runs `signoff` on each level and then the
project's own checks; `make -C checks faults` shows each own check failing
on its bad input; `make model` runs the protocol models; `make -C flow
uop_queue-place`, `uop_merge-route`, `uop_merge-eco` and the other stage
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
| `flow/` | Tcl library, per-block scripts and the flow's Makefile |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `checks/` | the project's own target checks |
| `tests/cases/` | bad inputs that each own check must fail on |
| `doc/` | specification, interface, budgets, design review, integration |
| `model/` | Murphi protocol models |
| `runs/` | table of runs and run records with layout pictures |
