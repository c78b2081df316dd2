Run 35: release 3.0
===================

The release run was made in a fresh clone of commit ``0b4d258`` with an empty
home directory::

    make signoff THREADS=4 SIGNOFF_ARGS=--record

It rebuilt release 1.0's stepping A from its commit, built stepping A from
synthesis to GDS at the 7.50 ns grade, ran its whole sign-off at 8.51 ns
(``signoff/copynet.toml``) and at 7.50 ns (``signoff/copynet_fast.toml``) and
the own checks, and then the ECO stages of stepping B, their equivalence
proofs, the whole sign-off of both stepping B databases at both grades, their
own checks, the layer comparisons, the spare map and the hand-off views, in
88 minutes (00:38 to 02:06). ``runs/signoff.csv`` is the
one that this run wrote. Each of the six configurations was then judged
against the release bars in a run of its own (``signoff run
signoff/NAME.toml --release --out DIR``):

.. code-block:: text

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-fast: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-fast: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-change2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-change2-fast: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy to compare, so ``lock`` is not applicable there.
Sign-off's lock check (``--only lock``) passed at commit ``0b4d258`` in the
project's working tree for all six configurations, and ``.ci/run`` passed on
a clean clone of the same commit with an empty home directory (5 minutes).

The RTL, ``design.json``, the stepping B patches and the ECO scripts are
release 2.0's: ``git diff 7e383cb 0b4d258`` over ``rtl``, ``design.json``,
``eco/*.patch`` and ``flow/eco`` is empty. Sign-off's mutant check drew the
same survivors at both grades as the final draw of run 29 (4 and 29 of all;
95, 102, 104, 107 and 110 of the control set), whose proofs and the listed
miss (107) are in ``model/README.rst``.

Stepping A gave the 55,970 placed cells and the slacks at 7.50 ns (+0.124 ns
setup, +0.094 ns hold) of layout A12 in run 34, which was built from the same
flow files.

Before and after
----------------

Release 2.0 is run 30 (commit ``7e383cb``), rebuilt from its commit for the
cell counts, the buffer classes and the tree; its power at 7.50 ns is
sign-off's ``--only power`` of ``signoff/copynet_fast.toml`` on that rebuild,
whose DEF gives the 55,687 placed cells of run 30. Power is sign-off's, on the
workload at the typical corner, each grade's workload run at its own period.

=======================================  ====================  ====================
Figure                                   release 2.0           release 3.0
=======================================  ====================  ====================
built to                                 8.51 ns               7.50 ns
synthesized cells                        37,623                37,608
placed cells                             55,687                55,970
flip-flops (spares included),            12,795, 409           12,794, 409
clock gates
buffers, inverters, delay cells          10,666, 7,523, 2,429  10,692, 7,693, 2,393
other logic, tie cells                   19,362, 2,503         19,489, 2,500
sg13g2_buf_1, _2, _4                     7,260, 946, 1,562     6,814, 1,972, 1,083
sg13g2_a22oi_1, sg13g2_inv_1             6,088, 7,067          6,242, 7,096
standard-cell area, placed               1,229,089 µm²         1,228,902 µm²
utilization at the floorplan, placed     43.8%, 46.3%          43.8%, 46.4%
channel density, placed                  0.639                 0.742
wire length                              4.51 m                4.40 m
setup, slow, func, at 8.51 ns            +0.616 ns             +1.040 ns
                                                               (registers +1.134)
setup, slow, func, at 7.50 ns            -0.394 ns (run 34)    +0.124 ns
hold, fast                               +0.082 ns             +0.094 ns
workload power at 8.51 ns                78.53 mW              78.53 mW
  clock tree                             14.78 mW              14.72 mW
  flip-flops                             40.27 mW              40.37 mW
  logic                                  9.28 mW               9.31 mW
  macros                                 14.20 mW              14.14 mW
workload power at 7.50 ns                89.10 mW              89.10 mW
  clock tree                             16.77 mW              16.70 mW
  flip-flops                             45.69 mW              45.80 mW
  logic                                  10.53 mW              10.56 mW
  macros                                 16.12 mW              16.04 mW
IR drop, worst rail, 8.51 / 7.50 ns      0.200% / --           0.185% / 0.210%
spare share, clusters, farthest cell     2.34%, 132, 112.4 µm  2.31%, 131, 118.9 µm
=======================================  ====================  ====================

Both grades stay under their power ceilings: 78.53 mW against 82.45 mW at
8.51 ns and 89.10 mW against 93.55 mW at 7.50 ns. The workload's energy is
about 4,880 nJ at both periods. The synthesized cells differ by 15 with the
same RTL and synthesis script, because synthesis maps against the functional
constraints, now at 7.50 ns. The buffers, inverters and delay cells that
layout added rose by 359 (table below), and the placed cells by 283.

Timing by class at 7.50 ns
--------------------------

End points within 0.3 ns of the clock, sorted by ``make timing-paths`` on the
parasitics of each sign-off run at 7.50 ns (release 2.0: run 34; release 3.0:
this run's ``signoff/copynet_fast.toml``). For release 3.0 the worst path of
each class under 1.2 ns is given as well, since only the table reads remain
under 0.3 ns.

=====================================  ======================  ======================
Class                                  release 2.0             release 3.0
=====================================  ======================  ======================
table read                             128 ends, +0.106 ns     79 ends under 0.3 ns,
                                                               +0.123 ns
queue macro read                       12 ends, -0.096 ns      none under 1.2 ns
queue read control (``read_active``)   2 ends, -0.394 ns       none under 1.2 ns
deep logic within a unit               27 ends, -0.082 ns      71 ends under 1.2 ns,
                                                               +0.608 ns (running
                                                               adder, ``prefix`` to
                                                               ``out_addr``)
unit to unit                           2 ends, +0.158 ns       9 ends under 1.2 ns,
                                                               +1.083 ns
output port (``queue_ready``)          1 end, +0.283 ns        +0.416 ns
failing end points, TNS                17, -1.316 ns           0, 0
=====================================  ======================  ======================

The budget of the worst table read at 7.50 ns, in ns: clock to output 6.757,
derate 0.322, check 0.491, clock -0.129, slack +0.123 (release 2.0: 6.765,
0.322, 0.407, -0.222, +0.106 at 7.50 ns). The macro's clock leads its captures
by 0.155 to 0.181 ns on global routes, and the check grew by 0.084 ns because
the common clock path that earns back the derate is shorter (run 34). The
queue macro reads and ``read_active``, which failed at 7.50 ns in release 2.0,
keep over 1.2 ns, and so do the ingress counters' paths inside the unit; their
paths from ``queue_ready`` keep 1.083 ns (unit to unit). Under 1.2 ns, the
class within a unit holds the running adder's ``prefix`` to ``out_addr`` and
``out_active`` (from 0.608 ns), the tag array's window from the queue head
(from 0.615 ns) and the configuration's copy counter (from 0.824 ns).

Clock tree
----------

=======================================  ====================  ====================
                                         release 2.0           release 3.0
=======================================  ====================  ====================
buffers and delay cells, gates           2,875, 409            3,365, 409
tree cell area                           47,949 µm²            48,383 µm²
sinks by cells above them                11 to 13              12 to 14
insertion, slow, mean over port          2.476 ns              2.412 ns
registers (own check)                                          (sign-off 2.452)
insertion, fast (own check)              --                    1.010 ns
skew over every sink, slow (own check)   0.295 ns              0.359 ns
skew, sign-off's figure                  --                    0.294 ns
earliest sink, slow                      --                    2.248 ns, table 3's
                                                               clock pin
gate enables, setup slow / hold fast     1.455 / 0.265 ns      0.462 / 0.279 ns
(flow, at the period built to)           at 8.51 ns            at 7.50 ns
tree power, 8.51 / 7.50 ns               14.78 / 16.77 mW      14.72 / 16.70 mW
=======================================  ====================  ====================

The tree grew by 490 buffers because each queue capture gate's 64 registers
now span the macro's pins (run 34), but the tree builder chose smaller
buffers: 1,335 sg13g2_buf_2 against 428, and 975 sg13g2_buf_4 against 1,385.
Its area and power stayed within 1%. The table macros' clock pins are the
earliest sinks by their lead, and the spread over every sink stays 0.24 ns
under the limit of 0.6 ns. Gate enables: setup 0.462 ns at the slow corner
and hold 0.279 ns at the fast corner at 7.50 ns, over all 409 gates.

Buffers and delay cells by class
--------------------------------

``scripts/buffer_classes.py`` on both builds:

=================  ============  ============
class              release 2.0   release 3.0
=================  ============  ============
slew and load      1,300         988
fanout             7,419         7,604
ports              412           384
clock tree         2,875         3,365
scan-chain hold    120           165
functional hold    1,541         1,591
output hold        1,328         1,271
setup              334           186
logic inverters    277           413
spare cells        264           262
total              15,870        16,229
area               161,578 µm²   160,317 µm²
=================  ============  ============

No cell was added for speed outside these classes: the table lead moves
clock pins between nets of the tree, and the capture rows place registers that
synthesis made. Setup repair took 148 fewer cells than in release 2.0:
once the flow read the wires as sign-off does, the repair's setup margins fell
from 0.3 ns after placement and 0.7 ns after routing to 0.1 and 0.02 ns (runs
33 and 34).

Stepping B
----------

The ECO stages rebuilt both changes and change 2 alone on the new stepping A
with spares only (``eco/README.rst``, section Release 3.0): change 1 takes 21
gates and change 2 takes 24, one of them a relief buffer, and the proofs of
``make eco-equiv`` found each netlist equal to its patched RTL and the wrong
pairing unequal. Sign-off's frozen check found no port, pin, pin order,
outline, cell place, base layer or clock tree changed against stepping A, and
the layer comparison found no differing shape below Metal1 on either layout.

=======================================  ==============  ==================================
Figure                                   release 2.0     release 3.0
=======================================  ==============  ==================================
gates, change 1 and change 2             21, 24          21, 24
setup, both changes, slow, func          +0.598 ns       +1.040 ns at 8.51 ns,
                                                         +0.123 ns at 7.50 ns
setup, change 2 alone                    +0.611 ns       +1.040 ns at 8.51 ns,
                                                         +0.123 ns at 7.50 ns
hold, fast                               +0.083 ns       +0.094 ns
slowest new gate, change 1 / change 2    1.577 / 3.847   1.334 / 2.978 ns at 7.50 ns
(flow)                                   ns at 8.51 ns
nets routed, change 1 / change 2         45, 102         48, 102
cells added, removed, moved, resized     0, 0, 0, 0      0, 0, 0, 0
insertion and skew, slow (own check)     2.477, 0.295    2.413, 0.359
base layers differing (layer compare)    none            none
power at 8.51 ns, both / change 2        78.56 mW        78.56 / 78.56 mW
power at 7.50 ns, both / change 2        --              89.14 / 89.14 mW
synthesized cells from the patched RTL   37,676, 37,624  37,698, 37,687
coverage, mutants                        100%, 28/30,    100%, 28 of 30 and 15 of 20 at
                                         15/20           each grade
=======================================  ==============  ==================================

Stepping B's worst path at both grades is stepping A's table read, within
1 ps; by the flow's timing the slowest path through a new gate keeps 1.33 ns
at 7.50 ns. The own checks (clock
tree at both corners, spares, scan shift on the netlist, four-state
simulation of the patched RTL and netlist) passed on both stepping B
layouts.

Views
-----

``make views`` built the abstract, netlists, GDS, the three corners' models
and parasitics and the mode constraints of both modes at both grades for all
three layouts, and the check passed on each (``VIEWS PASS``). Each corner's
model was written in a layout tool session with that corner alone loaded.
2,450 port checks at each corner; largest difference between model and
block:

=========  ==========  ==========  =================
corner     stepping A  stepping B  change 2 alone
=========  ==========  ==========  =================
slow       7.2 ps      7.3 ps      7.3 ps
typical    2.3 ps      2.2 ps      2.3 ps
fast       1.7 ps      1.7 ps      1.7 ps
=========  ==========  ==========  =================

Release 2.0's views of run 30 lay within 40.2 ps; run 32 traced the offset to
the clock mux select's slew in the model writer. The minimum period in the
slow model of stepping A is 7.376 ns, and its clock tree path runs from
2.247 to 2.606 ns at zero clock slew (``doc/integration.rst``). Each written
mode gave the same worst and total negative slack as its source at every
corner and at both grades.

The view sessions report the worst slack of the flow's merged constraints,
which hold change 1's registers 2.6 ns and change 2's 0.5 ns inside the clock
on stepping A. On stepping B those reserves are spent by the changes, so the
sessions read -1.526 ns (both changes) and -0.093 ns (change 2 alone) at the
slow corner against -0.089 ns on stepping A. These are the reserves, not the
timing of the block, which sign-off reads as above; the models hold no
register-to-register arcs, and their port arcs agree across the three
layouts.

Extra DRC rules
---------------

The kit's extra DRC rules, which sign-off leaves out at this size, ran on the
release run's final layouts with ``signoff/copynet_extra_drc.toml`` (``--only
drc -D flow=DIR``):

=======================  ===========  ===========  ========  =========
Layout                   rules run    markers      result    time
=======================  ===========  ===========  ========  =========
stepping A               862          0            pass      1,558 s
stepping B, both         862          0            pass      1,588 s
stepping B, change 2     862          0            pass      1,548 s
=======================  ===========  ===========  ========  =========

Metal density and the inside of the SRAM macros were not checked.

Notes
-----

The release run's log shows a Python traceback from make while stepping B's
source folders are built: the make variable that lists each patched RTL is
expanded before the folder exists, and its value is not used there. The
equivalence proofs and own checks that use it ran after the folders were
written and passed.
