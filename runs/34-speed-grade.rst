Run 34: timing picture and layouts at 7.50 ns
=============================================

Release 2.0's routed stepping A was timed by sign-off at the 7.50 ns grade
(``signoff run signoff/copynet_fast.toml --only timing``), and the end points
were sorted into path classes with ``make timing-paths`` on sign-off's
parasitics. Layouts A1 to A12 then took the fixes one at a time, each built
with ``make gds THREADS=4`` and timed by sign-off at 7.50 ns.

Release 2.0 at 7.50 ns
----------------------

::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.39405 ns (at least 0), u_queue.run_head[1]$_DFF_PP0_/Q
            to u_queue.read_active[0]$_DFF_PP0_/D; 17 of 26523 endpoints miss, by 1.316 ns in all

Hold (+0.082 ns at the fast corner) does not depend on the period. The
classes, their worst paths and the budget of each are in the specification's
section Speed grades. In short: the table reads kept 0.106 ns, 128 end
points under 0.3 ns; three queue macro reads missed by up to 0.096 ns because
their capture registers lay 112 to 405 um from the pins on average (910 um at
most); ``read_active`` missed by 0.394 ns over 3,026 um of hops with 16 cells,
and twelve bits of the ingress counter ``cells_accepted`` by up to 0.082 ns
through 55 cells. No clock gate enable, banyan stage, lane into the banyan,
interval of the running adder or input port came within 0.3 ns.

Layouts
-------

=======  ================================================  ==========  =========  ==========  ============
Layout   Change                                            Setup (ns)  Hold (ns)  Skew (ns)   Tree buffers
=======  ================================================  ==========  =========  ==========  ============
R2       release 2.0, built to 8.51 ns                     -0.394      +0.082     0.302       2,875
A1       constraints at 7.50 ns, reserve 2.6 ns            -0.024      +0.071     0.304       2,896
A2       capture registers under their pins                not timed   --         0.298       3,369
A3       table clock pins moved up the tree, lead          +0.289      +0.079     0.525       3,365
         0.25 to 0.45 ns (0.28 to 0.37 reached)
A4       lead 0.15 to 0.30 ns (0.13 to 0.28)               +0.129      +0.068     0.490       3,365
A5       lead 0.20 to 0.35 ns (0.19 to 0.34)               +0.122      +0.060     0.548       3,365
A8       nearest tree net in the bounds, 0.15 to 0.35 ns   +0.124      +0.079     0.542       3,365
A9       the same, 0.15 to 0.28 ns (0.155 to 0.181)        +0.125      +0.076     0.372       3,365
A10      repair and reports read as sign-off (run 33)      +0.124      +0.094     0.359       3,365
A11      placed setup margin 0.1 ns in place of 0.3 ns     as A10      as A10     0.359       3,365
=======  ================================================  ==========  =========  ==========  ============

Setup is sign-off's worst at the slow corner in mode ``func``, hold sign-off's
worst at the fast corner, and skew the flow's spread over every sink at the
slow corner on its own extraction. A6 and A7 took the tree net nearest the
pin by its driver's place, and a table then hung on a net 594 um away lost
its lead to its own wire (A6), or found no net at all in the bounds (A7), so
the nearest pin of the net is the measure since A8. A12 is A11 rebuilt from
the committed flow and is the layout of the whole runs below.

A1 shows what the repair alone did at the new period: the queue read
control, the ingress counters and the queue macro reads all closed with 0.2 ns
or more (``read_active`` over 0.5 ns), and only the table reads failed, by
0.024 ns, as the plan foretold (DR-36). The worst table path of A1::

    table read   to output 6.752  logic 0  wire 0  derate 0.322  check 0.439  clock -0.333  slack -0.024

The clock term is the early arrival at the capture register less the late
arrival at the macro. Leading the macro by 0.16 to 0.18 ns on global routes
moved it to -0.128 ns in A9, and the check grew from 0.439 to 0.491 ns,
because the macro's clock now leaves the tree above its captures' and the
common path that earns back the derate is shorter. A lead above 0.28 ns made
the table pins the earliest sinks by so much that the spread came within
0.05 ns of the limit (A5), so the upper bound is set by the skew (DR-40).

The queue capture registers under their pins left the queue read 1 ns or more
in every layout after A2, but lengthened the subtree behind each capture gate,
whose 64 registers now span the macro's 763 um of pins: gate to capture took
0.47 to 0.60 ns in A10 against 0.43 to 0.45 ns in A1. The tree builder
balances every branch to the slowest, and the tree grew from 2,896 to 3,365
buffers and from 15.48 to 16.69 mW of clock power at 7.50 ns (A1 and A9).

Stepping B at 7.50 ns
---------------------

Stepping B with both changes was built on A5 (``make eco``) and timed::

    figures: period_ns=7.5 setup_slack_ns=0.12354 hold_slack_ns=0.060308

The worst path through change 1 runs from ``run_count[2]`` into
``cells_admitted[28]`` with 1.388 ns. On ``out_active[15]`` the change took
1.82 ns (3.226 ns in stepping A, 1.408 ns in stepping B). Change 2's flag path
keeps 2.835 ns, and on the discard bit the change took 0.155 ns (3.398 to
3.243 ns). The layout's reserve of 2.6 ns for change 1 and 0.5 ns for change 2
is therefore kept. Stepping A's flow reads the reserve 0.089 ns short on
``cells_admitted[28]`` (A10), a 32-bit counter that adds the run count, which
leaves 2.51 ns for change 1 on that path against the 1.82 ns it takes.

Power
-----

Workload power at the typical corner on A1 and A9, at 7.50 ns (``--only
power``, workload run at 7.50 ns, 54,768 ns)::

    A1  power_mw=87.633  clock 15.48  sequential 45.56  combinational 10.46  macro 16.12
    A9  power_mw=89.025  clock 16.69  sequential 45.81  combinational 10.48  macro 16.04

Both are under the 7.50 ns grade's ceiling of 93.55 mW.

Not checked in this run: the whole sign-off of any of these layouts (run 35
has it), and stepping B on any layout but A5.
