Run 16: the platform's layer adjustments and the tables in line with the column
================================================================================

After runs 14 and 15 the overflow left at global route sat in the same kinds of
places in every layout. These were upright edges at the west mouths of the channels,
level edges along the queue channels and the tables' channel, and above all the
TopMetal1 strap columns, where the strap's stacks to the rails take 3 to 4 tracks of
a gcell.
Its size moved from 1 to 262 tracks with small changes of the netlist (run 15), so
each setting below was judged on the global route of several placed databases
rather than on one. The databases were run 14's trial placement (A), run 15's (r15),
and placements with the tables' channel at 60, 90 and 100 um (B, t90, t100).

===============================  =====  =====  =====  =====  =====
adjustments, TopMetal1 at 0      A      r15    t90    t100   B
===============================  =====  =====  =====  =====  =====
Metal2 0.65, Metal3 0.5          1      262    72     82
Metal2 0.65, Metal3 0.4          34     6      3      46
Metal2 0.65, Metal3 0.3          0      5      27     23
Metal2 0.5, Metal3 0.3           1      51     10     3
0.05 on Metal2 to Metal5         0      0      0      0      0
===============================  =====  =====  =====  =====  =====

In the first four rows Metal4 and Metal5 stay at 0.15. Only the platform's own
adjustment of 0.05 on every lower layer kept all of them clean. With 0.05 on TopMetal1 too, 14 to 30 tracks came back on the upright edges
over the macros. The Metal2 and Metal3 cuts of 0.65 and 0.5 had been set before the
first route and never measured. They hid tracks that the detailed router can use,
and it ends with no violations at the lighter adjustments as well.

The whole flow then gave 1 track, an upright Metal4 edge at 12 of 13 tracks
(424.8, 1837.3 um), in the 11.2 um step between queue macro 0's west edge and
table T0's. The tables were placed 60 um east of the column, which put T0's west
edge 11.2 um inside the column's. They now lie 48.8 um east (twice 416.64 less
784.48), so the west edges line up, and the route ends clean::

    Total          3069101        666018           21.70%             0 /  0 /  0

The same settings with the tables' channel back at 60 um also routed clean, with
0.6% of the die above what detailed routing can fill, so the 80 um channel stays.

=============================  ==============  ==============  ==============
item                           run 13          run 16          run 16, tables
                                                               in line
=============================  ==============  ==============  ==============
global route overflow          243 tracks      1               0
die over the router's          0.1%            0.9%            0.3%
estimate of detailed fill
router violations              not run         0               0
antenna violations             not run         0               0
setup slack (sign-off)         not run         1.028 ns        0.620 ns
hold slack fast (sign-off)     not run         0.116 ns        0.116 ns
electrical                     not run         pass            pass
insertion delay, slow          2.458 ns (GR)   2.652 ns        2.616 ns
skew, slow                     0.455 ns (GR)   0.211 ns        0.280 ns
=============================  ==============  ==============  ==============

Sign-off figures are from ``make signoff-timing`` and the clock figures from the
own check on its parasitics. The routed design is at 0.534 utilization with the
channels at 0.78, over the bars that the placement check sets for the placed
design, which passes them. The tree's mean insertion delay reads about 0.12 ns
later at sign-off than on the global routes on which the root delay is sized.

Setup at sign-off fell to 0.620 ns with the tables in line, against 1.081 ns by the
flow's extraction. The path runs from ``u_ingress.slot_cycle[0]`` to
``u_queue.g_macro[7].read`` through a NAND2_1 from setup repair that drives 214 fF
with a 2.0 ns edge (run 17 has the details)::

    3  213.6203    2.0201    1.7564    9.4019 v remap19429/Y (sg13g2_nand2_1)
