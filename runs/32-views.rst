Run 32: clock mux select in the timing models, and views at both speed grades
=============================================================================

The hand-off views of release 2.0 passed their check within 40.2 ps at the
slow corner (run 30), where release 1.0's lay within 7.8 ps. The offset sat in
the late clock latency alone. Input hold and late clock-to-output were 32 to
40 ps pessimistic, while input setup and early clock-to-output agreed to
4 ps. This run found its cause in the model writer and removed it, and added
the two speed grades of the mode constraints to the views. The runs below
read copies of the release 2.0 databases of stepping A and of both stepping
B layouts, at 4 threads::

    make views THREADS=4 VIEWS_BUILD=... FLOW=... ECO_BUILD=...

The run took 99 s for all three steppings (51 s for stepping A alone), and
its check printed the same for each::

    slow_1p08V_125C: 2450 port checks, largest difference 0.0072 ns
    typ_1p20V_25C: 2450 port checks, largest difference 0.0023 ns
    fast_1p32V_m40C: 2450 port checks, largest difference 0.0015 ns
    VIEWS PASS

Cause
-----

The session that writes the model times the block exactly as the check does.
Its own path to ``out_data[57]`` arrives at 5.4213 ns at the slow corner, as
in the block, while the written model gives 5.4615 ns on the same path::

    block:  5.4213   data arrival time
    model:  0.0153    0.1179    5.4615    5.4615 v block/out_data[57] (copynet)

The difference therefore comes from the writer. Its clock tree path showed
where. Its latest clock arrival lay 31 ps above the block's latest arrival
at a sink at the slow corner, while the earliest agreed to 0.1 ps. Earliest
and latest arrival of ``clk`` in ns, without derates, at zero clock slew:

==========  ================  ================  ================
corner      block             model, before     model, after
==========  ================  ================  ================
slow        2.3269 / 2.6297   2.3269 / 2.6604   2.3269 / 2.6296
typ         1.4290 / 1.6082   1.4290 / 1.6300   1.4291 / 1.6082
fast        0.9146 / 1.0236   0.9146 / 1.0367   0.9150 / 1.0236
==========  ================  ================  ================

The models were then written again from the slow corner with one change
each, and checked against the block:

==============================================================  ===========  ============
model written with                                              late c-to-o  input hold
==============================================================  ===========  ============
the release 2.0 scripts                                         -0.0402      -0.0323
derates of 1.0                                                  -0.0402      not compared
transition 0 or 2.5 ns, or a driving cell, on test_mode         -0.0402      -0.0323
input delay of 3 ns, or without a reference pin, on test_mode   -0.0402      -0.0323
scan_clk's input of the clock mux cut (A1 to X)                 -0.0402      -0.0323
the clock mux's select cut (S to X)                             -0.0072      +0.0001
==============================================================  ===========  ============

No transition, driving cell or input delay that the session gave
``test_mode`` moved the result, so the writer times that pin with a
transition of its own. It reaches the clock tree through the select of the
clock mux ``u_clock_mux.u_cell``. The timer keeps the worst slew of all arcs
into a pin, so the mux output carries the select's slew into every buffer
below it. In the block, a transition on ``test_mode`` raised from 0 to 2.5 ns
moved the mux output's slew from 41 to 99 ps, and the path to
``out_data[57]`` by 30.7 ps without derates.

Release 1.0 escaped because its slew repair put a buffer between the pin and
the select, which holds the select's slew at that of the buffer. In release
2.0 the pin reaches the select directly. Netlist views of the two releases::

    release 1.0:  sg13g2_buf_2 load_slew20467 (.A(test_mode), .X(net20241));
                  sg13g2_mux2_2 \u_clock_mux.u_cell (.A0(clk), .A1(scan_clk), .S(net20241), ...
    release 2.0:  sg13g2_mux2_2 \u_clock_mux.u_cell (.A0(clk), .A1(scan_clk), .S(test_mode), ...

A layout rebuilt from the present sources, whose ``test_mode`` also passes a
buffer, read 7.2 ps with the release 2.0 scripts.

Fix
---

``flow/views/corner.tcl`` cuts the arc from the mux's select to its output
before the model is written. ``test_mode`` is held still in both modes, so no
clock path runs through the select, and the model keeps its setup and hold
arcs of ``test_mode`` against both clocks. Largest difference between a
model and its block, in ns:

==========  ======================  ======================  ==============
corner      release 2.0 (run 30)    a, b, b_change2 now     release 1.0
                                                            (run 24)
==========  ======================  ======================  ==============
slow        0.0402                  0.0072                  0.0078
typ         0.0250 (b: 0.0264)      0.0023                  0.0020
fast        0.0152                  0.0015                  0.0015
==========  ======================  ======================  ==============

The 7.2 ps that remain lie on the clock-to-output arcs alone (input hold now
agrees to 0.1 ps). They stayed the same with the load at a table point of the
model, with the reset arcs of the flip-flops cut and with scan_clk's input of
the mux cut, so they come from none of these. Their cause was not found. The
check's bounds are unchanged.

Speed grades
------------

The mode constraints read ``CORE_PERIOD``, which selects the period and the
port budgets. ``make views`` now writes each mode at each grade and corner,
as ``copynet_MODE_GRADE_CORNER.sdc`` with the grade ``7p50ns`` or
``8p51ns``, and checks each against its source at the same grade. Worst setup
and hold slack of stepping A's modes, in ns, source and written files equal:

=======  ======  ==================  ==================
mode     corner  setup 7.50 / 8.51   hold 7.50 / 8.51
=======  ======  ==================  ==================
func     slow    -0.7747 / 0.2353    0.2658 / 0.2658
func     typ     1.4178 / 1.8878     0.1492 / 0.1492
func     fast    2.0011 / 2.4711     0.0848 / 0.0848
shift    slow    1.6802 / 2.6902     0.3256 / 0.3256
shift    typ     3.9499 / 4.9599     0.1738 / 0.1738
shift    fast    5.2225 / 6.2325     0.0991 / 0.0991
=======  ======  ==================  ==================

The release 2.0 layout misses the 7.50 ns grade at the slow corner by
0.775 ns (total -3.515 ns) with the views' extraction. Its slow model states
a minimum period of 8.275 ns.

The timing model does not depend on the grade. The slow model written from
the merged constraints at 8.51 ns equals the one written at 7.50 ns line for
line, and run 30's model, written at 8.51 ns, equals this run's before the
fix. Each corner therefore keeps one model, checked at the period of the
merged constraints. The check was also run by hand with both sides at
8.51 ns and gave the same largest differences (0.0072, 0.0023 and
0.0015 ns).

Seen to fail
------------

The 8.51 ns source of each mode against the 7.50 ns written file::

    func_8p51ns: worst and total negative slack, ns, source and written constraints
      slow   setup   0.2353  -0.7747  hold   0.2658   0.2658  tns 0.0000 0.0000  differs

The model checked at 8.51 ns against the block at 7.50 ns failed by 1.0101
ns. A first view run named the flow folder by an absolute path, so the
database had the name of the flow's own ``final.odb`` target, and make
rebuilt the layout from the present sources before writing the views.
``make/views.mk`` now stops a view target when ``FLOW`` or ``ECO_BUILD`` is
absolute::

    make/views.mk:24: *** the view targets need FLOW and ECO_BUILD as relative paths.  Stop.

Not checked
-----------

The check of a model runs at the period of the merged constraints alone.
The views of stepping B were made from the release run's databases, not from
a fresh ECO run. The views of release 3.0's layouts are built and checked in
the release run (run 35).
