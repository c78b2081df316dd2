Run 30: release 2.0
===================

The release run was made in a fresh clone of commit ``7e383cb`` with an empty
home directory::

    make signoff THREADS=4 SIGNOFF_ARGS=--record

It rebuilt release 1.0's stepping A from its commit, built stepping A from
synthesis to GDS, ran its whole sign-off and the own checks, and then the ECO
stages of stepping B, their equivalence proofs, the whole sign-off and the own
checks of both stepping B databases, the layer comparisons, the spare map and
the hand-off views, in 50 minutes. ``runs/signoff.csv`` is the one that
this run wrote. Each configuration was then judged against the release bars in
a run of its own (``signoff run signoff/NAME.toml --release --out DIR``).

.. code-block:: text

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-change2: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy to compare, so ``lock`` is not applicable there.
Sign-off's lock check passed at the release commit in the project's working
tree for all three configurations, and ``.ci/run`` passed on a clean clone of
it with an empty home directory.

Before and after
----------------

Release 1.0 is run 24 (commit ``ac94adb``). Power is sign-off's, on the
workload at the typical corner.

=======================================  ==============  ==============
Figure                                   release 1.0     release 2.0
=======================================  ==============  ==============
synthesized cells                        48,947          37,623
sg13g2_a22oi_1, sg13g2_inv_1 (final)     11,387, 13,211  6,088, 7,067
clock gates                              56              409
placed cells                             66,516          55,687
standard-cell area, placed               1,296,802 µm²   1,229,089 µm²
utilization at the floorplan, placed     47.3%, 49.6%    43.8%, 46.3%
wire length                              4.92 m          4.51 m
workload power                           94.09 mW        78.53 mW
  clock tree                             17.40 mW        14.78 mW
  flip-flops                             51.17 mW        40.27 mW
  logic                                  11.33 mW        9.28 mW
  macros                                 14.19 mW        14.20 mW
setup, slow, func                        +1.019 ns       +0.616 ns
hold, fast                               +0.121 ns       +0.082 ns
insertion, slow (own check)              2.524 ns        2.476 ns
skew over every sink, slow               0.221 ns        0.295 ns
clock tree buffers and delay cells       2,423           2,875
sinks by cells above them                13 to 17        11 to 13
gate enables, setup slow / hold fast     5.812 / 0.098   1.455 / 0.265
spare share, clusters, farthest cell     2.18%, 131,     2.34%, 132,
                                         112.3 µm        112.4 µm
IR drop, worst rail                      0.211%          0.200%
=======================================  ==============  ==============

The estimate of run 26 expected 75.9 mW (71.7 to 79.3 mW) and 38,844 ± 580
synthesized cells. The power lies in the range, 2.6 mW above its centre, for
the causes that run 28 found: the data pins of gated flip-flops still toggle,
and the tree saved 2.6 mW where the estimate counted 6.6 mW. Three changes
were made against it: the first gated layout (82.47 mW), the operand isolation
of the bank writer's tag and rows (78.66 mW), and the setup margins and
insertion aim of the repair and tree, which left it at 78.53 mW.

The worst setup path of stepping A runs from ``run_head[1]`` through the lane
index compare into ``read_active[0]``, over wires that the routed repair,
extracting at nominal capacitance, reads 0.6 ns better than the slow corner's
capacitance. The repair's setup margins of 0.3 and 0.7 ns took it from -0.164
to +0.235 ns by the flow's extraction (+0.616 ns at sign-off).

Buffers and delay cells by class
--------------------------------

``scripts/buffer_classes.py`` on the release builds:

=================  ============  ============
class              release 1.0   release 2.0
=================  ============  ============
slew and load      1,466         1,300
fanout             8,518         7,419
ports              356           412
clock tree         2,423         2,875
scan-chain hold    473           120
functional hold    1,773         1,541
output hold        1,233         1,328
setup              191           334
logic inverters    491           277
spare cells        262           264
total              17,186        15,870
=================  ============  ============

The final netlist holds 7,260 sg13g2_buf_1, 1,775 sg13g2_dlygate4sd3_1 and 456
sg13g2_dlygate4sd2_1 (release 1.0: 8,149, 1,568 and 441). The scan-chain hold
cells fell with the leaf-by-leaf stitching (run 27). Output hold stays, at
about four cells for each output, for the 0.55 ns that the outputs hold past
the mean clock arrival. The setup cells rose with the repair's margins.

Stepping B
----------

The ECO stages rebuilt both changes and change 2 alone on the new stepping A
with spares only: change 1 takes 21 gates, change 2 takes 24 (one of them a
buffer that takes a load off translator 4's start-of-copy net, which held 8),
and the proofs of ``make eco-equiv`` found each netlist equal to its patched
RTL and the wrong pairing unequal.

=======================================  ==============  ==============
Figure                                   release 1.0     release 2.0
=======================================  ==============  ==============
gates, change 1 and change 2             19, 24          21, 24
setup, both changes, slow, func          +0.833 ns       +0.598 ns
setup, change 2 alone                    +0.822 ns       +0.611 ns
hold, fast                               +0.121 ns       +0.083 ns
nets rerouted, both and change 2         175, 131        200, 154
cells added, removed, moved, resized     0, 0, 0, 0      0, 0, 0, 0
insertion and skew, slow (own check)     2.525, 0.221    2.477, 0.295
base layers differing (layer compare)    none            none
power                                    94.12 mW        78.56 mW
=======================================  ==============  ==============

The room report of stepping A priced the paths from every register that a
change taps, their existing loads included, and layout held them 0.5 ns (change
2) and 2.0 ns (change 1) inside the clock. Change 1's worst new gate keeps
1.577 ns and change 2's 3.847 ns; stepping B's worst path is stepping A's, 18
ps slower, where release 1.0 lost 0.2 ns on ``slot_cycle[4]``.

The hand-off views of all three layouts passed their check against the
blocks, within 40.2 ps (pessimistic) at the slow corner, where release 1.0's
lay within 7.8 ps (``doc/integration.rst``).

The kit's extra DRC rules, which sign-off leaves out at this size, ran on the
final layouts with ``signoff/copynet_extra_drc.toml`` (``--only drc -D
flow=DIR``): 862 rules and no marker on stepping A (1,525 s), on stepping B
with both changes (1,404 s) and with change 2 alone (1,408 s). Metal density
and the inside of the SRAM macros were not checked.
