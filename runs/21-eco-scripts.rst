Run 21: stepping B by ECO scripts on the routed database
========================================================

The two changes of stepping B were made as layout stages on a copy of the
routed stepping A database, the layout of run 16 with the tables in line
(setup 1.081 ns and hold 0.130 ns by the flow's extraction). The copy and its
synthesis stages were given as ``ECO_BASE``, and ``make eco``, ``make
eco-synth`` and ``make eco-equiv`` then built the three databases with their
GDS, synthesized the patched RTL and ran the proofs. Two runs went side by
side at 4 threads each.

=====================================  =========================================
Step                                   Time
=====================================  =========================================
one ECO stage (change 1, change 2,     22 to 24 s each, of which 4 to 6 s in the
both)                                  detailed router
GDS merge                              32 s (change 2)
synthesis of the three patched copies  27 s
four equivalence runs                  about 2 min
sign-off's equivalence, both and       57 s and 54 s
change 2
=====================================  =========================================

Change 1 missed setup
---------------------

With the hand gate list of 15 gates, whose borrows form a chain behind the
cut, change 1 routed clean but missed setup at the slow corner::

    setup slow -0.528 ns, tns -3.429 ns; hold slow 0.302 ns
         3.289 ^ u_running_adder.reserve_out15$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         3.679 ^ spare_128_and2/X (sg13g2_and2_1)
         4.100 v spare_128_o21ai/Y (sg13g2_o21ai_1)
         4.535 ^ spare_128_nor2/Y (sg13g2_nor2_1)
         4.933 v spare_128_nand2b/Y (sg13g2_nand2b_1)
         5.192 ^ spare_111_nor2/Y (sg13g2_nor2_1)
         5.518 v spare_111_nand2b/Y (sg13g2_nand2b_1)
         6.022 ^ spare_112_xor2/X (sg13g2_xor2_1)
         7.179 ^ rebuffer5917/Y (sg13g2_inv_1)
        11.037 v u_running_adder.cells_admitted[31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)

Seven gates lie between ``reserve_out15`` and count bit 4, and the adder of
``cells_admitted`` follows. The terms for the bits below each borrow were
therefore formed from the count alone, so that the cut passes one gate ahead
of each bit, and bit 4 became an AND2, since a borrow into it finds the count
at 16. That met setup by 0.133 ns, with the cut's O21AI_1 now the limit::

     6    0.084    1.267    1.133    4.607 ^ spare_128_o21ai/Y (sg13g2_o21ai_1)

A second O21AI for bits 3 and 4 and the interval end split its six loads.

Change 2 broke a fanout limit
-----------------------------

The first route of change 2 left ``u_ingress.slot_cycle[2]`` on 9 loads,
against the Liberty limit of 8, because its register already drove 8. The
scripts now connect a new load of a net at the limit to a buffer of its tree.
The wires of the nets that gain a load are now destroyed and routed again with
the rest. A trial that destroyed no wire at all also routed without a wiring
fault, so the router joins such pins by itself.

Constraints of the report
-------------------------

The layout's merged constraints now hold every path from the count, total,
``reserve_out15`` and ``prefix[0][0]`` registers 1.0 ns inside the clock, to
leave stepping B room. Read by the ECO stages, that margin showed change 1 on a
rebuilt stepping A 0.475 ns short, against a ``max_delay`` of 7.25 ns rather
than the clock. The stages therefore read the functional mode's constraints
(``ECO_SDC``), as sign-off times the mode, and the final figures below are
taken so.

Results
-------

.. list-table:: Change 1 on stepping A
   :header-rows: 1
   :widths: 34 10 14 12 30

   * - Gate list
     - Gates
     - Setup slow (ns)
     - TNS (ns)
     - Worst endpoint
   * - borrow chain (hand list)
     - 15
     - -0.528
     - -3.429
     - ``cells_admitted[31]``
   * - borrows from the count
     - 18
     - 0.133
     - 0
     - ``cells_admitted[31]``
   * - second O21AI for the cut
     - 19
     - 0.886
     - 0
     - ``out_active[15]``
   * - with the fanout rule
     - 19
     - 0.874
     - 0
     - ``out_active[15]``
   * - final, the functional mode's constraints
     - 19
     - 0.876
     - 0
     - ``out_active[15]``

=====================================  =========  =========  =========  =========
Final                                  A          change 1   change 2   both
=====================================  =========  =========  =========  =========
gates                                  .          19         23         42
nets routed again, new                 .          22, 24     60, 43     82, 67
antenna, router, wiring faults         .          0, 0, 0    0, 0, 0    0, 0, 0
setup slow (ns)                        1.081      0.876      1.081      0.881
hold fast (ns)                         0.130      0.130      0.130      0.126
insertion delay slow (ns)              2.543      2.543      2.543      2.543
skew slow (ns)                         0.253      0.253      0.253      0.253
equivalence with the patched RTL       .          equal      equal      equal
=====================================  =========  =========  =========  =========

The router also reworked 22 nets of change 2 that the script did not touch,
among them one clock leaf (``clknet_leaf_17__000641_``). The clock tree's
figures did not move. The incremental global route cured one antenna of change
1 and two of change 2 by a change of layer, and ``check_antennas`` found none
after the detailed route. The DEF components of every result are those of
stepping A, so no cell was added, moved or resized.

Sign-off's equivalence with the resynthesized patched RTL, run alone on the
configurations of both changes and of change 2::

    PASS  equiv        6 of 6 items passed, 53 s
    N/A   frozen       the configuration freezes nothing

Sign-off's frozen check of both changes against stepping A, from a trial copy
of that configuration with a ``[frozen]`` table that keeps ports, clock tree,
placement, base layers, pins, pin order and outline::

    PASS  frozen       7 of 7 items passed, 167 s

Its report gives no cell added, removed, moved or resized, and 167 nets
rerouted.

The netlist of change 1 against the RTL of change 2 was found unequal, as it
must be::

    Verdict: NOT-EQUIVALENT (exit 1)
    found unequal, as expected

Own checks seen to fail
-----------------------

The gate limit, lowered to 18 for one run of change 1, stopped the stage::

    Error: limit.tcl, 11 change 1 takes 19 gates, more than 18

With one gate input of change 2 moved after the route and left unrouted, the
route check stopped the stage and kept the database aside::

    wiring faults 22
    Error: damaged.tcl, 16 the change is not routed clean

Not checked
-----------

Timing and the electrical limits were read by the flow's extraction only. On
stepping A sign-off read the worst path 0.46 ns worse than that (run 16), so
the 0.876 ns of change 1 may shrink at sign-off. Slack, electrical, DRC, LVS
and the comparison of the layers below Metal1 were not run. No testbench ran on the changed
netlists, and the shift mode was not timed.

Stepping A is being rebuilt with a new spare grid (157 clusters) and repair.
On a first database of that rebuild, not yet released, the scripts ran
unchanged: 19 and 23 gates, no antenna, router or wiring fault, setup 0.852 ns
for change 1 and 0.881 ns for both, and both netlists proved equal to their
patched RTL. Change 1 took three of its gates (``clear4``, ``borrow4_n``,
``active``) from a cluster about 200 um from the count registers, since the two
nearer clusters held too few NOR2 and NAND2B. The figures above must be taken
again on the released database.
