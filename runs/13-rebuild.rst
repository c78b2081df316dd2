Run 13: rebuild for the output hold and the spare share
========================================================

The block was built again from synthesis after commit d894fcb, in which copy streams
and ``queue_ready`` hold 0.55 ns past the mean clock arrival (``set_output_delay -min
-0.55``), and the outline plans spares at 3.3% of the standard-cell area. The run
went as far as global route, to see what the layout had to absorb.

::

    cell area 941472 um2, scan swap 183806, spares 37134, planned 1162412
    core 1602.24 x 2252.88 um, die 1622.40 x 2273.04 um, 596 rows of 3338 sites
    utilization 0.473 (planned cells 1162412 um2 over free rows 2459920 um2)
    clock tree slow: insertion 2.458 ns over 578 port registers (2.344 to 2.550), 12863 sinks from 2.183 to 2.637 ns, skew 0.455 ns

The die grew by 6.72 x 11.34 um against run 12. The global route left overflow in
the same places as run 12::

    Metal2          210387        108732           51.68%             0 /  3 / 34
    Metal3          403369        154102           38.20%             2 /  0 / 77
    TopMetal1        59066         23871           40.41%             0 /  1 / 100
    Total          2055117        670544           32.63%             3 /  5 / 243

Binning the congestion report by place and capacity showed three kinds of overflow:

* Upright edges over the macros with a capacity of one track (64 tracks, and 100 on
  TopMetal1 in all). Over the column Metal2 is blocked and Metal4 is taken by the
  SRAM supply pins, so TopMetal1 is the only upright layer there, and its 15%
  adjustment left one track per gcell. Tree nets, table addresses and queue 0's
  reader crossed macro 0 this way.
* Level edges in the tables' channel between macro 0 and T0 and T1, east half
  (53 tracks). The 60 um channel holds the pins of both tables, their entry and
  write registers, the read multiplexers and queue 0's reader, and all of the
  tables' read data leaves it toward the north-east.
* Level edges at the TopMetal1 strap columns in the queue channels. Every edge
  that overflowed there had a capacity of 19 against 22 to 23 between straps,
  because the strap's stacks to each rail take Metal2 to Metal5 tracks. The worst
  column was the one over the SRAM address and control pins (x 792 to 806 um).

Run 14 takes up the first two, and run 16 the third.

=============================  ==================  ==================
item                           run 12              run 13
=============================  ==================  ==================
die                            1615.68 x 2261.70   1622.40 x 2273.04
utilization at the floorplan   0.473               0.473
insertion delay, slow (GR)     2.445 ns            2.458 ns
skew, slow (GR)                0.433 ns            0.455 ns
global route overflow          375 tracks          243 tracks, 234
                                                   after hold repair
setup WNS slow (GR)            1.178 ns            0.908 ns
hold WNS fast (GR)             0.099 ns            0.100 ns
=============================  ==================  ==================

Detailed routing, extraction and sign-off were not run on this layout.
