.. ============================================================================
.. 2026-12-25-partition-views.rst -- partition views with the derates
.. ============================================================================

==============================================================
Run record: partition timing views with the derates
==============================================================

The release 1.0 build (run 2026-12-24-release-1.0) met flat timing in both
modes at SS and FF, but flat timing and the top's timing through the
partition's Liberty views disagreed by more than 10 ps on 6 of the 8 classes
of inter-level path at func SS, the views reading better (grant setup
-36.9 ps). This record gives the cause, the change and the figures before
and after it on the release 1.0 databases (commit 320857d for the top, the
partition's flow inputs identical). The layout is not changed by this
record; the release build that follows it (run 2026-12-25-release-1.0)
rebuilds both levels with the change.

1. Cause
========

The worst grant path (``g_grant[4].grant.grt_out[2]`` into partition 4, pin
``grt_out[2]`` falling) was timed three ways at SS:

- flat: 689.9 ps of data path inside the partition (from the pin, late
  derate 1.05), a capture clock path of 164.1 ps from the partition's clock
  pin (early derate 0.95), 16.9 ps setup: a check of 542.7 ps.
- in a session of the partition alone, with its constraints: 683.7 ps of
  data, 147.0 ps of clock, 16.9 ps setup: 553.5 ps, at an ideal input
  transition and an ideal clock edge.
- the release view's setup arc: 513.2 ps. The same model written with and
  without ``set_timing_derate`` in the session is identical, and
  651.1 - 154.7 + 16.9 = 513.3 ps is the check without derates.
  ``write_timing_model`` leaves the derates out on purpose (as it does the
  port delays and loads), so that a level is not derated twice.

At the top, the derates scale the view's delay arcs, which are cell delays,
but no derate acts on its setup and hold arcs. Each check therefore lacked
the late 5% of its internal data path and the early 5% of its internal clock
path, 40 ps on this pin. Two smaller effects came on top:

- The checks were scalars, taken at an ideal input transition; the top
  drives each pin with its own (262.5 ps at worst flat).
- The model was written with an ideal edge at the partition's clock pin.
  Flat, the partitions' first clock buffer sees 36 to 44 ps at SS and 28 to
  36 ps at FF, which delays every partition register by about 10 ps at SS
  and 5 ps at FF. The views' clock-to-output arcs lacked it: the rows,
  push and status classes read 11 to 13 ps better than flat at SS.

A transition set at the clock port before ``write_timing_model`` is not a
remedy: at 35 ps it raised the clock-to-output arcs by 22 ps where the
paths grew by 10 ps. The model's clock-to-output values also depend on
whether the session reads the parasitics before or after the constraints
(433.5 against 422.2 ps for ``row_uop[25]`` at 2.88 fF); the flow's abstract
step read the constraints first.

2. Change
=========

``flow/views/check_arcs.tcl`` runs in the session that writes each model,
after ``write_timing_model``:

- It measures every setup and hold arc of the model with the constraints'
  derates: an input delay of 0 against the clock at its port, no clock
  uncertainty (the parent adds its own), and the check is the period less
  the setup slack, or the negated hold slack, of a rising and a falling
  input. It does so at input transitions of 5, 20, 40, 80, 160 and 320 ps
  and writes tables over the constrained pin's transition in place of the
  scalars.
- For the partition, it measures with the clock transition that the top
  delivers at the partition's clock pin (35 ps at SS, 30 at TT, 25 at FF),
  and writes the clock-to-output tables from the measured arrivals at each
  load of the model's tables, without derates (the top derates those arcs).
  A Liberty arc holds one table, and the installed OpenSTA reads no table
  for the earliest arrival, so the slow and typical views hold the latest
  arrivals (setup) and the fast view the earliest (hold). The clock tree
  path arcs are raised by the mean of what the clock transition adds.

The partition flow writes its views with this script (``make -C flow
uop_queue-views``, one corner a session), in place of the flow's abstract
step, and ``make views`` takes them from there only if they were written
from the partition's final database. The unit's own hand-off models get
the measured checks too, with an ideal edge at its clock ports and the
clock-to-output arcs as ``write_timing_model`` writes them.

Flat timing compared paths from and to the top's ports with a different
origin on each side: the constraints count port delays from the register
nearest the mean clock arrival, and flat timing counts the partitions'
registers into that mean. Flat, port delays of ``clk`` counted from a
partition register 14.9 ps later (late arrival, SS) than the top register
that the views' session chose. ``checks/flat_timing.tcl`` now moves the flat
slack of a path from or to a top port by the arrival difference of the two
registers (late on the setup side, early on the hold side) and names both.

3. Figures
==========

Both tables are from ``make -C checks flat-timing`` on the release 1.0
databases: before, with the release 1.0 views and checks (run
2026-12-24-release-1.0); after, with views written by ``make -C flow
uop_queue-views`` at commit da5fe86 and the checks of commit 45199d5. Flat
timing itself is the same in both. Diff is flat minus views (ps).

func SS:

======================  ============  ===========  ============  ===========
class                   setup before  setup after  hold before   hold after
======================  ============  ===========  ============  ===========
decode in, credit out   -28.7         +5.1         -9.6          -0.8
grant                   -36.9         -0.6         -19.3         +0.2
head sequence           -21.4         -0.6         -18.4         +0.1
rows                    -12.1         -1.6         -8.3          -23.9
block push              -12.6         -1.7         -6.8          -19.6
reset                   -13.3         -1.8         -17.5         -0.5
enable and status       -11.0         -0.2         -12.5         -1.1
scan in and out         +4.6          +7.0         -10.5         -0.7
======================  ============  ===========  ============  ===========

func FF:

======================  ============  ===========  ============  ===========
class                   setup before  setup after  hold before   hold after
======================  ============  ===========  ============  ===========
decode in, credit out   -11.0         -2.8         -0.6          -1.3
grant                   -19.8         -0.1         -12.8         +0.0
head sequence           -11.7         -0.0         -11.2         +0.5
rows                    -7.4          -9.4         -3.5          -3.5
block push              -7.8          -7.3         -3.1          -1.8
reset                   -4.5          -0.5         -10.5         -1.2
enable and status       -6.6          -7.3         -4.0          -0.3
scan in and out         +7.1          -5.3         -0.3          -0.8
======================  ============  ===========  ============  ===========

The shift mode gives the same differences. Flat and views now agree within
10 ps on every class at FF, and on setup at SS; the worst setup flat is
+16.7 ps and through the new views +17.3 ps. The top's sign-off timing
group, run on the release 1.0 top with the new views (``signoff run
signoff/uop_merge.toml --only timing``), read +17.3 ps of setup and
+6.9 ps of hold, against +46.1 and +6.9 ps with the release 1.0 views.

4. What stays open
==================

At SS, the hold of the partition's outputs (rows and block push) reads 23.9
and 19.6 ps better through the slow view than flat, since that view's
clock-to-output tables hold the latest arrivals, which setup needs. The fast
view, which holds the earliest, agrees within 3.5 ps at FF, the corner that
binds hold. The flat SS hold slack of these classes is +122.3 and +77.5 ps.
The own check still judges this comparison, and fails on it; it stays
listed in ``signoff/pending``.

The clock transition at the partition's clock pin is an assumption of the
views (35, 30, 25 ps), taken from the release 1.0 top. A top that delivers
a slower edge reads the partition's registers early through the views.
The flat-against-views comparison of every later build shows the effect.

The top's ECO margin comes down from 50 to 20 ps (``TOP_ECO_MARGIN``):
the views now agree with flat timing within 9.7 ps on every class's setup,
and the ECO's own figure was 3.9 ps above sign-off's in release 1.0.
