Run 24: release 1.0
===================

Commit ``ac94adb`` was cloned into a new folder and built there with an empty
home directory, in two steps. ``make signoff THREADS=4 SIGNOFF_ARGS=--record``
rebuilt stepping A from synthesis to GDS, ran its whole sign-off and the
project's own checks, and then ``make release-b``: the ECO stages of stepping
B, the equivalence proofs, the whole sign-off and own checks of both stepping B
databases, the layer comparisons, the spare map and the hand-off views.
``--record`` wrote the figures of each configuration to ``runs/signoff.csv``.
Then ``signoff run signoff/NAME.toml --release`` judged each configuration
against the release bars, one after the other, each against the figures just
recorded. Sign-off refuses ``--record`` and ``--release`` in one run.

The stepping A layout is the one of run 23: its DEF is the same file, byte for
byte, as that of the working tree at ``e75b4c1``, which run 25 checked with the
kit's extra DRC rules.

Verdicts
--------

``make signoff`` with ``--record``, each whole sign-off run of it::

    SIGNOFF PASS copynet: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``signoff run signoff/NAME.toml --release`` on each, after it::

    SIGNOFF PASS copynet: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS copynet-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-change2: 30 passed; not applicable: lock, rebuilt, levels, faults

At release the record check compared 20 figures of each configuration with
``runs/signoff.csv`` and passed. Sign-off leaves the kit's extra DRC rules out
of a release of over 10,000 cells (run 25 ran them on stepping A).

The lock check is not applicable in a clone, which has no locked copy to
compare. It passes in CI, in the repository. Rebuilt views, hardened levels and
planted faults are not used by this design.

Stepping A
----------

=============================================  =====================
Figure                                         Stepping A
=============================================  =====================
setup, func, slow                              +1.019 ns
setup, shift, slow                             +1.815 ns
hold, fast (both modes)                        +0.121 ns
output hold, fast, past the 0.55 ns budget     +0.185 ns
insertion delay, mean over port registers      2.524 ns (slow), 1.090 ns (fast)
skew over all sinks, slow                      0.221 ns
port skew, slow                                0.082 ns
static IR drop, worst rail                     0.211% (VSS), VDD 0.112%
power, workload, typical                       94.09 mW
cells, synthesized and placed                  48,947 and 66,516
DRC, LVS, routing, antennas                    0 markers, 0 faults, 0, 0
coverage, lines and branches                   100% and 100%
mutants, all and control                       28 of 30, 17 of 20
spare cells                                    2.18%, farthest cell 112.3 um (NAND2)
=============================================  =====================

The worst setup path reads table 1 into its capture register
(``A_DOUT[31]`` to ``g_table[1].u_table.entry[31]``). The flow's final report
gives 0.942 ns, 0.077 ns below sign-off. The own checks passed: clock tree at
both corners, spare cells (every type within 120 um, 2.18% in 131 clusters),
scan shift through the 16 chains of 799 and 800 registers with no wrong bit,
and four-state simulation of the RTL and the routed netlist.

Stepping B
----------

=============================================  ==============  ==============
Figure                                         both changes    change 2
=============================================  ==============  ==============
gates (change 1, change 2)                     19 + 24         24
nets rerouted                                  175             131
cells added, removed, moved, resized           0, 0, 0, 0      0, 0, 0, 0
setup, func, slow                              +0.833 ns       +0.822 ns
hold, fast                                     +0.121 ns       +0.121 ns
insertion delay, mean, slow                    2.525 ns        2.525 ns
skew over all sinks, slow                      0.221 ns        0.221 ns
static IR drop, worst rail                     0.211%          0.211%
power, workload, typical                       94.12 mW        94.12 mW
DRC, LVS, routing, antennas                    clean           clean
base layers differing from stepping A          none            none
=============================================  ==============  ==============

Each stepping B passed the frozen check (ports, pins, pin order, outline,
placement, base layers and clock tree unchanged), the equivalence of its
netlist with its resynthesized patched RTL, and its own checks. The
equivalence checker proved the netlists of change 1, change 2 and both equal
to their patched RTL and found change 1's netlist unequal to change 2's RTL.

The worst setup path of stepping B runs from ``u_ingress.slot_cycle[4]`` to
``g_table[2].u_table.addr[0]``. In stepping A the flow gives that path 2.07 ns.
Change 2's ``flag`` gate takes ``slot_cycle[4]`` from a spare 934 um away, and
the longer net took it to 0.96 ns in the flow's extraction and 0.822 ns in
sign-off's, a difference of 0.14 ns where stepping A's worst paths agree within
0.08 ns. It is the register's existing loads that slow down, which the room
report of run 23 did not price: it timed the paths through the changes' gates,
not the paths that share their source nets.

Layer comparison
----------------

Every layer in either file was compared, 34 in all, 10 of them below Metal1.
No base layer differs. The metal and via layers that differ, with their
differing shapes:

=================  ============  ==========
Layer              both changes  change 2
=================  ============  ==========
Metal2             574           419
Via1               210           154
Via2               660           472
Metal3             476           330
Via3               359           247
Metal4             296           210
Via4               244           177
Metal5             172           138
TopVia1            71            67
TopMetal1          35            33
=================  ============  ==========

Metal1 has shapes added over existing ones, so its XOR is empty. The
comparison took 85 s and 102 s.

Hand-off views
--------------

``make views`` wrote the GDS, LEF abstract, Verilog netlist with and without
supply pins, Liberty models and SPEF at the slow, typical and fast corners, and
the SDC of each mode at each corner, for stepping A (``build/views/a``), both
changes (``b``) and change 2 alone (``b_change2``). The check of the models
against the routed block passed for each, with 2,450 port checks a corner and
a largest difference of 7.8 ps (slow), 2.0 ps (typical) and 1.5 ps (fast)::

    slow_1p08V_125C: 2450 port checks, largest difference 0.0078 ns
    typ_1p20V_25C: 2450 port checks, largest difference 0.0020 ns
    fast_1p32V_m40C: 2450 port checks, largest difference 0.0015 ns
    VIEWS PASS

Each corner run also reports the worst internal slack by the layout's merged
constraints (``constraints/flow.sdc``). For both changes at the slow corner it
reads -0.414 ns, because those constraints hold change 1's paths 2.0 ns inside
the clock for stepping A, a reserve that change 1 then uses. Sign-off times
stepping B by the functional mode's constraints, and the models' port arcs do
not include these paths.

Time
----

``make signoff`` took 64 minutes (13:49 to 14:53), with 4 threads a tool:
stepping A to GDS in about 2 minutes, each whole sign-off 16 to 17 minutes,
and the ECO stages, proofs, own checks, layer comparisons and views the rest.
The three release runs took 16, 17 and 17 minutes. CI (``.ci/run``) on a
fresh clone of ``b9fda73`` with an empty home directory passed in 5 minutes
31 seconds.

Not checked
-----------

Metal density was not checked, nor was the inside of the SRAM macros. The
kit's extra DRC rules ran on the three layouts in run 25. Change 1 alone on stepping A was built and
proved equal to its patched RTL, but has neither a sign-off configuration nor a
layer comparison, since it is released only behind change 2.
