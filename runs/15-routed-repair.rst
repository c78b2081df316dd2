Run 15: hold repaired on the routed design
==========================================

Hold is no longer repaired on global routes. The detailed routing stage extracts the
routed design, reads the constraints again behind the tree and repairs hold at both
corners to the flow's margin of 0.1 ns. Each round of the repair places and routes
its buffers, extracts again and is taken back if it made things worse (the layout
tool's own command, behind ``repair_routed`` in ``tools/layout_hooks.tcl``). The
global route stage now only routes, so the overflow that it reports is the one that
detailed routing starts from.

The run also took in commit f843397, whose scan swap gives the four table bit 31
flip-flops their twin with an inverted output. Those four cells moved the placement
enough for global route to end at 262 tracks, at the west mouth of the tables'
channel and in queue channel 2, where run 14 had 1. The residual overflow of these
settings therefore depends on small changes of the netlist. Run 16 removes its cause.

A trial of the repair on run 14's routed design started from a hold slack of
0.022 ns at the fast corner, added 1,358 hold buffers in one round and ended at
0.127 ns, with setup unchanged at 1.102 ns. It left 512 pins over their load limits,
all SRAM data outputs, whose views give a load limit near zero, and sign-off passes
them. In the flow's run, sign-off's slack and electrical checks read::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_queue.g_writer[2].u_writer.word_shift[0][7]$_DFF_P_/Q 309 fF (at most 300)
    PASS  slack        39 of 39 items passed
    figures: period_ns=8.51 setup_slack_ns=1.0409 hold_slack_ns=0.11459

Repair by the flow's own extraction left the flip-flop output alone, and sign-off's
extraction reads it 3% over its limit. The repair on the routed design now also mends slew and
load, with the 10% margins of placement.

=============================  ==============  ==============
item                           run 14          run 15
=============================  ==============  ==============
hold buffers at global route   134             none
hold buffers after routing     none            1,358 in the trial
hold WNS fast (flow)           0.049 ns        0.134 ns
hold slack fast (sign-off)     0.029 ns        0.115 ns
setup slack (sign-off)         1.085 ns        1.041 ns
electrical                     1 pin, 316 fF   1 pin, 309 fF
global route overflow          1 (5 after      262
                               hold repair)
router violations              0               0
=============================  ==============  ==============
