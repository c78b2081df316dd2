Run 14: tighter tree, wider tables' channel, TopMetal1 over the macros
======================================================================

Three changes went into the flow after run 13:

* The tree builder's skew limit is 0.15 ns (was 0.3). At 0.3 the builder stopped at
  309 ps of its own, and routing and extraction added up to 0.17 ns (run 12 read
  0.482 ns at sign-off, with the table macros' clock pins earliest).
* The tables' channel is 80 um, as wide as the queue channels (was 60 um).
* TopMetal1 keeps its whole capacity at global route (adjustment 0, was 0.15),
  since it is the only upright layer over the macro column.

The global router also keeps to the tracks now (a layout tool option, in
``tools/layout_hooks.tcl``). With TopMetal1 at 0 but without it, the router's rounds
stalled, and it then routed Metal4 at the rules' least pitch off the 0.48 um tracks,
which ended at 229 tracks instead of 1.

The tree limit was first tried on run 13's placed database::

    skew limit 0.3:   clock tree slow: insertion 2.458 ns ..., 12863 sinks from 2.183 to 2.637 ns, skew 0.455 ns
    skew limit 0.15:  clock tree slow: insertion 2.514 ns ..., 12863 sinks from 2.423 to 2.676 ns, skew 0.253 ns

The route changes were judged at global route alone, on run 13's database and on a
placement of the same netlist with the 80 um channel (A):

==============================  ===========  ===========================
route settings                  placement    overflow
==============================  ===========  ===========================
as run 13                       run 13       243 tracks
TopMetal1 at 0, on the tracks   run 13       135, none on TopMetal1
as run 13                       A            160
TopMetal1 at 0, on the tracks   A            1
==============================  ===========  ===========================

The tree at 0.15 ns has 2,227 buffers against 2,066, and its latest sinks are the
bank writers behind their clock gates instead of queue 0's reader.

The whole flow then ran with the three changes. Global route ended at 1 track, and
hold repair on the global routes (134 buffers, routed incrementally) added 4 more.
Detailed routing ended with no violations. Sign-off's slack and electrical checks
(``make signoff-timing``) read::

    FAIL  electrical   17 of 19 items passed, 210 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer13759/X 315.9 fF (at most 300)
    PASS  slack        39 of 39 items passed, 211 s
    figures: period_ns=8.51 setup_slack_ns=1.0848 hold_slack_ns=0.029146

=============================  ==============  ==============
item                           run 12          run 14
=============================  ==============  ==============
global route overflow          375 tracks      1, then 5 after
                                               hold repair
router violations              0               0
setup slack (sign-off)         1.059 ns        1.085 ns
hold slack fast (sign-off)     0.041 ns        0.029 ns, at
                                               T0's A_ADDR[1]
insertion delay, slow          2.560 ns        2.588 ns
skew, slow                     0.482 ns        0.257 ns
insertion delay, fast          1.092 ns        1.079 ns
skew, fast                     0.212 ns        0.129 ns
electrical                     pass            1 pin, 315.9 fF
=============================  ==============  ==============

Clock figures are the own check on sign-off's parasitics. Hold at the fast corner
fell below the flow's margin of 0.1 ns, because hold was repaired on global-route
estimates, which read the SRAM input paths 0.05 ns slower than the flow's extraction
(0.049 ns) and 0.07 ns slower than sign-off's. Run 15 moves the repair after
detailed routing.
