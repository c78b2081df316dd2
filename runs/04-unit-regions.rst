Run 04: unit regions
====================

Without regions the placer follows the data flow: the running adder settles in the
south-east near the tables and translators (median at 1338, 508 um), not in the
north-west corner of the plan, and the tag array spreads from the south-west over
most of the die's width. Regions were tried for the running adder (north-west),
configuration (north-east) and tag array (south-west corner and the band under T2
and T3).

================  =========  =========  =============  ================
run               setup WNS  hold WNS   channels zone  max displacement
================  =========  =========  =============  ================
03, no regions    1.182 ns   -0.512 ns  0.680          147 um
04, regions       0.531 ns   -0.569 ns  0.704 (fails)  not read
05, density 0.55  0.357 ns   -0.558 ns  0.691          1867 um
05b, guides       -5.914 ns  n/a        n/a            1867 um
================  =========  =========  =============  ================

Only registers carry their unit's name after flat synthesis, so only they join a
region. The legaliser then pushes the unnamed logic and the spare cells out of the
regions, by up to 1.9 mm (in run 05, 6,776 cells moved over 100 um, 910 of them spares), and
guides in place of regions broke timing. Regions are left off (``unit_fences`` is
empty) until synthesis keeps the units' names on their logic.

The floorplan's zone report also shows that the tag array (2,752 registers) does not
fit the south-west corner at the outline's density::

    zone south_west    free   213857 um2, planned units   253973 um2, density 1.19
    zone west          free   523963 um2, planned units   388850 um2, density 0.74
    zone channels      free   213504 um2, planned units   202733 um2, density 0.95

Next: give the tag array the south-west corner and the band under the south
tables, and keep unit names on the logic so that regions can hold whole units.
