Run 26: expected figures of the clock-gated revision
====================================================

Before the RTL of release 2.0 changed, the gains of clock gating were derived
from release 1.0. Sign-off's power check ran alone on the final stepping A of
commit ``ac94adb``, built afresh with ``make gds THREADS=4``::

    signoff run signoff/copynet.toml --only power -j 4 --out OUT

It gave 94.088 mW, as the release run did (run 24: 94.09 mW). Its per-instance
power and pin activity, release 1.0's synthesized netlist and the kit's typical
Liberty went into the derivation::

    python3 scripts/gating_estimate.py build/flow/1_synth.v OUT \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

Release 1.0 spends 47.4 mW inside its flip-flops and 17.3 mW in the clock
tree, against 14.1 mW in the macros. A flip-flop that never loads in the
workload spends 5.05 µW in its clock pin (176 of them, 4.91 to 5.64 µW), a
clock gate 2.52 µW, and the tree 2.12 µW for each sink that it clocks at
every edge. The tag array's flip-flops, already behind bank gates, spend
0.17 µW each.

=================================  ==============  =======================
Figure                             release 1.0     expected, release 2.0
=================================  ==============  =======================
workload power, typical corner     94.09 mW        75.9 mW (71.7 to 79.3)
synthesized cells                  48,947          38,844 ± 580
synthesized cell area, before scan 941,043 µm²     868,322 ± 3,160 µm²
clock gates                        56              409
gated flip-flops                   6,400           8,403
=================================  ==============  =======================

The saving of 18.2 mW (14.8 to 22.4 mW) is more than the 10 mW for which the
revision was worth doing, so the RTL was changed. The groups, the rule by
which a group pays and the whole output of the script are in the
specification, section Clock gating.

Not covered by the estimate: the delay cells at the root of the tree, which
shrink if the gates add insertion delay, the repair buffers, which move with
timing, and glitch power, which sign-off leaves out.
