Run 11: first routed layout
===========================

The whole flow ran from a clean build folder to GDS in about four minutes on 4
threads, with the core grid of run 10.

=========================  ==========  =================================================
stage                      wall time   result
=========================  ==========  =================================================
synthesis                  19 s        48,959 cells
floorplan to detailed      43 s        WNS 1.179 ns, clocks ideal
placement
clock tree                 63 s        2,180 tree buffers, 2 delay cells at the root
repair                     33 s        1,304 hold buffers
global route               17 s        254 tracks over the adjusted capacity, none
                                       short; 243 more hold buffers
detailed route             25 s        0 violations, 0 antenna violations after one
                                       round of repair
fill and final database    2 s         109,962 fill cells
GDS merge                  47 s        443 cells
=========================  ==========  =================================================

The router cured most antenna violations itself; 279 were left after its first
pass, and one repair round with a margin of 10% and a second pass left none. Fill
cells alone fill the rows, since the kit's decap cells break M1.b.

The final stage extracts the routed layout with the platform's rules for the flow's
own view of timing. A first version extracted without handing the result to the
timer, so every wire counted as zero: the insertion delay read 1.66 ns and hold at the
slow corner -0.535 ns. With the parasitics handed over::

    setup slow 1.292 ns, tns 0.000 ns; hold slow 0.153 ns
    setup fast 3.002 ns, tns 0.000 ns; hold fast 0.035 ns
    clock tree slow: insertion 2.366 ns over 578 port registers (2.296 to 2.430), 12861 sinks from 2.183 to 2.513 ns, skew 0.331 ns
    clock tree fast: insertion 1.001 ns over 578 port registers (0.971 to 1.021), 12861 sinks from 0.916 to 1.055 ns, skew 0.139 ns

=========================  ==============  ==============  ==============
item                       placement       global route    extracted
=========================  ==============  ==============  ==============
setup WNS slow             1.269 ns        1.187 ns        1.292 ns
hold WNS slow              0.175 ns        0.185 ns        0.153 ns
hold WNS fast              0.100 ns        0.097 ns        0.035 ns
insertion delay slow       2.529 ns        2.328 ns        2.366 ns
skew slow                  0.314 ns        0.370 ns        0.331 ns
=========================  ==============  ==============  ==============

The floorplan's zone report no longer sizes each zone from the registers of the units
that the plan gives it (that estimate put the tag array's corner at 1.20), because the
placer is free. It gives each zone's free rows, and the placement check holds the
cells that land in each zone to 0.70. The placed design passes it, the channels
densest at 0.678.

The placement check on the final DEF puts utilization at 0.530 and the channels at
0.750. Its bars are set for the placed design; the tree, the hold buffers in the
channels and the antenna cells add 61,000 um2 after placement. The placed design of
this run passes them (0.506, channels 0.678).
