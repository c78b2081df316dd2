Run 10: first global route
==========================

The first global route of the repaired database stopped with congestion over a
quarter of the die::

    Metal2          170487        106019           62.19%             0 / 15 / 17402
    Metal4          494823        191509           38.70%             0 /  9 / 20759
    TopMetal1        58565         70610          120.57%             0 /  7 / 25314
    Total          1933223        879244           45.48%            13 / 31 / 67954
    [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill, up to 200% near (417.6, 1124.5) um.

The die as a whole was under half full, yet upright wires overflowed all over the west
and east strips, and TopMetal1 was asked for 1.2 times its tracks. Binning the
congestion report by place and by capacity showed the cause: 95% of the vertical
overflow lay on gcell edges whose capacity was 0, in rows about 37.8 um apart. Those
are the core's Metal5 straps. Each lay over a rail of its own net and was joined to it
along its whole length, so the power grid drew via arrays of 1 x 3,891 cuts
(1,595 um) on Metal2 to Metal4 under every strap::

    - via1_2_1595520_440_1_3891_410_410 + VIARULE via1Array ... + ROWCOL 1 3891  ;
    - via3_4_1595520_440_1_3891_410_410 + VIARULE via3Array ... + ROWCOL 1 3891  ;

No upright wire on Metal2 or Metal4 could cross them, and the router hopped over them
on TopMetal1. Easing the layer adjustments (Metal2 at 0.3, then every layer near its
full capacity) or leaving TopMetal1 out of signal routing each left over 60,000
tracks of overflow, which ruled out capacity and the top layer as the cause.

The core grid now has no Metal5 straps. Rails join the TopMetal1 straps by stacks
where they cross, and Metal5 carries straps over the SRAMs alone. The adjustments stay
as they were (Metal2 0.65, Metal3 0.5, the rest 0.15).

=========================  ====================  ====================
item                       with core Metal5      without
=========================  ====================  ====================
total congestion           67,954 tracks         254 tracks on 243
                                                 edges, none short
TopMetal1 use              120.6%                41.7%
die over what detailed     22.5%                 0.1% (110% at most,
routing can fill                                 at queue macro 0's
                                                 pins)
global route time          over 60 s, failed     7 s
setup WNS slow             not timed             1.187 ns
hold WNS slow, fast        not timed             0.185, 0.097 ns
                                                 after hold repair
=========================  ====================  ====================

The router ends with no edge short of tracks and accepts the route; the remaining
254 tracks over the adjusted capacity lie in the channel under queue macro 0 and at
the east mouths of the channels. The specification's power grid section still names
Metal5 core straps and must follow.
