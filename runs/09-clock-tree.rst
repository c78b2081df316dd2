Run 09: clock tree
==================

The tree starts at the clock ports, passes the clock mux and reaches 12,861 sinks:
every flip-flop, the spare flip-flops and the 12 macro clock pins. Three ways of
building it were tried on the placed database of run 08.

=====================================  ===============================================
tree built on                          result at the slow corner (placement estimates)
=====================================  ===============================================
the clock mux output only              56 gated nets left without a tree, fanout up to
                                       160, slew 6.0 ns, sinks from 1.43 to 5.55 ns
the mux output and every gate output   each gated net a tree of its own, not balanced
                                       against the rest: sinks from 1.43 to 2.85 ns
the clock ports (kept)                 one balanced tree through mux and gates, sinks
                                       from 2.07 to 2.37 ns, slew 98 ps
=====================================  ===============================================

The kept tree has fanout 8 at most and keeps to the buf families. Its own insertion
delay (2.04 ns over the port registers after run 10's grid change) falls short of the
agreed 2.5 ns, so the clock tree stage puts delay cells between the clock mux and the
first tree buffer. Each round tries every delay cell and keeps the one that brings the
mean nearest the target. Two sg13g2_dlygate4sd1_1 were kept.

::

    clock tree slow: insertion 2.035 ns over 578 port registers (2.013 to 2.061), 12861 sinks from 1.780 to 2.094 ns, skew 0.314 ns
    2 delay cells at the root of the tree
    clock tree slow: insertion 2.529 ns over 578 port registers (2.507 to 2.555), 12861 sinks from 2.274 to 2.588 ns, skew 0.314 ns
    clock tree fast: insertion 1.191 ns over 578 port registers (1.165 to 1.219), 12861 sinks from 1.055 to 1.237 ns, skew 0.182 ns

Repair behind the tree, with the constraints read again and both corners loaded,
added 1,304 hold buffers at a margin of 0.1 ns. In the routed design 630 SRAM data,
address and control inputs are fed through hold buffers.

==========================  ==================  ==================
item                        before repair       after repair
==========================  ==================  ==================
setup WNS slow              1.269 ns            1.269 ns
hold WNS slow               -0.390 ns           0.175 ns
hold WNS fast               -0.190 ns           0.100 ns
scan_en                     buffer tree         2,767 buffers, fanout 8 at most
==========================  ==================  ==================

The placement estimates price the clock nets about 0.16 ns later than extraction does
on the routed design (run 11), so the tree measured there sits at 2.37 ns, inside the
tolerance of 0.25 ns.

The stage stops when the tree misses 2.5 ns by more than 0.25 ns, passes 3.0 ns or
has over 0.6 ns of skew at the slow corner. A copy of the stage with the target set
to 1.0 ns stopped so::

    Error: clock_tree_low_target.tcl, 104 the clock tree misses its insertion delay or skew at the slow corner
