Run 12: first sign-off
======================

``make signoff`` rebuilt the block from an empty build folder to GDS (4 minutes) and
ran the whole sign-off on run 11's layout in 34 minutes, with ``[decks] extra_rules``
off and the power sources of a TopMetal2 strap every 600 um for each net. The
project's own checks followed. The run recorded ``runs/signoff.csv``.

::

    FAIL  electrical   18 of 19 items passed, 265 s
            fail port_buffers: 93 ports meet logic with no buffer or pad between: in_soc[15], in_valid[14], out_data[128], out_data[129], out_data[130] and 88 more
    ERROR mutants      0 of 1 items passed, 87 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=config.sh: Text file busy
    SIGNOFF FAIL copynet (not signed off): 27 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: slack in both modes at the three corners, clocks, DRC (no
marker), LVS, routing, antennas, grid, IR drop, power, equivalence, the RTL match and
the gate simulations. The own checks passed too: the clock tree at both corners,
spare coverage (farthest cell 101.6 um from a spare), the scan shift through all 16
chains, and the four-state runs on the RTL and the netlist.

Ports whose path already had a repair buffer passed; 93 met a register's pin
directly. Detailed placement now puts a buffer on every switching port
(``buffer_ports``, 306 inputs and 305 outputs) before repair. The mutants check failed
to start one bench run; run alone (``--only mutants``) it passed, so the error is
taken as a clash in the tool's own files and was not reproduced.

The same layout showed the tree's insertion delay at 2.37 ns by the flow's
extraction, 0.16 ns under the placement estimate that the root delay was sized on.
The clock tree stage now sizes the root delay on global routes, which came within
0.04 ns of extraction in run 11. Both changes went through the whole flow again and
were judged with ``make signoff-timing`` and the clock tree check on sign-off's
parasitics.

==========================  =================  =================
item                        run 11 layout      with both changes
==========================  =================  =================
electrical                  FAIL, 93 ports     PASS
setup slack (sign-off)      1.225 ns           1.059 ns
hold slack (sign-off)       0.022 ns, fast     0.041 ns
insertion delay, slow       2.366 ns (flow)    2.560 ns
skew, slow                  0.331 ns (flow)    0.482 ns
insertion delay, fast       1.001 ns (flow)    1.092 ns
skew, fast                  0.139 ns (flow)    0.212 ns
delay cells at the root     2 x dlygate4sd1    1 x dlygate4sd3
hold buffers                1,547              1,121
IR drop (worse rail)        0.134%, 1.60 mV    not run
power                       94.1 mW            not run
router, DRC markers         0, 0               0, not run
==========================  =================  =================

Not run on the changed layout: the whole sign-off (DRC, LVS, IR drop and power among
it). Its utilization on the routed design is 0.529 and the channels are at 0.750, over
the bars that the placement check sets for the placed design; the placed design
passes them.
