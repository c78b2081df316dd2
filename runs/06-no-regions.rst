Run 06: current flow
====================

Regions off, placement density 0.60, platform views, constraints as in run 03. The
flow from netlist to detailed placement took 48 s on 4 threads.

=============================  =========================================
item                           result
=============================  =========================================
die                            1638.24 x 2295.72 um (1 : 1.401)
core                           1618.08 x 2275.56 um, 602 rows
utilization at the floorplan   0.472 (planned, spares and scan counted)
utilization placed             0.501 (1,269,655 um2 of cells)
placed instances               64,861 (12 macros, 3,003 spare cells)
spare clusters                 195, 3.2% of the standard-cell area
scan chains                    16 of 817 to 818 registers
setup WNS, TNS (func, slow)    1.182 ns, 0 ns
hold WNS (func, slow)          -0.512 ns, before the clock tree and hold repair
equivalence with the RTL       equivalent, 25 s
=============================  =========================================

::

    PASS scan chains: 16 chains of 817 to 818 registers
    PASS zone channels: density 0.680 (145127 of 213504 um2, limit 0.7)
    PASS hook registers: 6 kinds all present

The worst setup paths are table reads into their capture registers (6.73 ns of macro
access and no logic); the queue reads follow. No logic path of the RTL is near the
limit at placement.

Open: 2,498 cells moved over 100 um in the last step, 181 of them spare cells, so the
spare clusters must be legalised and fixed in their own stage. Spare coverage of
120 um was checked only on the cluster grid before legalisation. The running adder
lies in the south-east, not in the north-west corner of the plan (run 04).
