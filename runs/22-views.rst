Run 22: hand-off views
======================

``make -j2 views-a`` wrote the hand-off views of stepping A from a copy of the
flow's final database, taken because the flow folder was to be rebuilt. Its DEF
is the one that sign-off timed at 0.620 ns setup and 0.116 ns hold, as in runs
17 and 18. The run took 90 s, with every layout run at 4 threads and two at a
time, and its check printed::

    slow_1p08V_125C: 2450 port checks, largest difference 0.0428 ns
    typ_1p20V_25C: 2450 port checks, largest difference 0.0299 ns
    fast_1p32V_m40C: 2450 port checks, largest difference 0.0188 ns
    VIEWS PASS

The views, the parasitics and the check are described in the integration
notes, section "Hand-off views". The runs below decided how they are made.

Parasitics
----------

The flow's rules hold one model. The PDK's minimum, nominal and maximum rules
belong to another model with 2.7 times the capacitance (2,266 pF against 824 pF
in all on this layout), so the views scale the nominal extraction as sign-off
does. The first extraction also used vias of a tenth of the technology LEF's
resistance, which the routed database keeps from the flow's wire estimate. The
LEF's values are now put back before extraction. Worst setup slack at the slow
corner, in ns:

=========================================  ===============  ======
parasitics                                 via resistance   setup
=========================================  ===============  ======
PDK spread on resistance and capacitance   database         0.510
PDK spread on resistance and capacitance   LEF              0.440
capacitance x 1.12 (the views)             LEF              0.537
sign-off's own SPEF                        LEF              0.620
=========================================  ===============  ======

The first row is of the merged constraints, the others of mode ``func``, whose
worst path is the same. With sign-off's SPEF the same runs give 0.620 ns setup
at the slow corner and 0.117 ns hold at the fast corner, sign-off's figures
within 1 ps, so the remaining 83 ps at the slow corner come from the layout
tool's extraction, which finds 2% more capacitance than sign-off's.

Mode constraints
----------------

The modes were first written once for all corners, from a run with all three
loaded. The register nearest the mean clock arrival was then chosen over the
three corners, and with sign-off's SPEF the fast corner's hold in mode ``func``
read 0.110 ns against sign-off's 0.116 ns. Read in a run for each corner, as
sign-off reads them, it gave 0.1165 ns, so each mode is now written once for
each corner. The written files time the block exactly as their sources do:

======  ======  =====================  =====================
mode    corner  setup, source/written  hold, source/written
======  ======  =====================  =====================
func    slow    0.5370 / 0.5370        0.3155 / 0.3155
func    fast    2.5862 / 2.5862        0.1028 / 0.1028
shift   slow    2.9017 / 2.9017        0.3652 / 0.3652
shift   fast    6.3160 / 6.3160        0.1028 / 0.1028
======  ======  =====================  =====================

Check of the models
-------------------

The first comparison keyed each slack by path group and failed on three port
checks that only the block had (``rst_n`` and ``test_mode`` in the group
``asynchronous``). The model folds recovery into the setup arc of its clock, so
the check now takes the worst slack of each port against each clock over all
groups. ``rst_n`` then read 2.95 ns in the block and 5.48 ns through the model,
because the block bounds it by a maximum delay that ignores the clock latency,
which a model can't state. That bound is left out on both sides, and the
integration notes tell the chip to bound its reset net itself.

What remains is systematic. Input setup and early clock-to-output agree to
3 ps, while input hold and late clock-to-output are 17 to 43 ps pessimistic
in the model, about 1.5% of the late clock latency at each corner. Models and
checks run without the 5% derates, or without the 10 fF output load, left the
offsets at 33 to 43 ps at the slow corner, so they come from neither.
The check therefore allows a model to be 50 ps pessimistic and 5 ps optimistic.

A fast model written with the slow corner also loaded came out the same as the
fast model written alone, so the layout tool here does not carry one corner's
clock-to-output into another. Each corner still gets a run of its own.

Seen to fail
------------

The fast model against the slow block::

    in_data      clk            hold   256    -2.1987   -0.9987  +1.2021  out of bounds at in_data[50]
    out_data     clk            setup  256     2.4129    5.7894  +3.3866  out of bounds at out_data[8]
    slow_1p08V_125C: 2450 port checks, largest difference 5.7683 ns
    FAIL a model is more than 0.005 ns optimistic or 0.050 ns pessimistic against its block, ...

A model report cut to its first 100 lines failed with ``2350 port checks on one
side only``, a missing report with ``No such file or directory``, and the
slacks of mode ``func`` against those of a written mode ``shift`` with
``differs`` at every corner. A view target whose database is missing stops at make's ``No
rule to make target``.

Stepping B
----------

A first ``make views-b views-b-change2`` stopped when the change 2 database was
removed by its own rebuild (``ORD-0007 ... final.odb does not exist``). The
second run read copies of both stepping B databases as the ECO runs had last
written them (``ECO_BUILD`` set to the copies' folder) and took 190 s. Both
checks passed with the same largest differences as stepping A (0.0428, 0.0299
and 0.0188 ns), and every written mode timed its block as its source did.
Worst slack of the modes, in ns:

=========  ======  =============  ============  ==============  =============
stepping   mode    setup slow     hold slow     setup fast      hold fast
=========  ======  =============  ============  ==============  =============
a          func    0.5370         0.3155        2.5862          0.1028
b          func    0.5157         0.3155        2.5864          0.1026
b_change2  func    0.5361         0.3155        2.6125          0.1085
a          shift   2.9017         0.3652        6.3160          0.1028
b          shift   2.9013         0.3354        6.3158          0.1025
b_change2  shift   2.9013         0.3652        6.3158          0.1026
=========  ======  =============  ============  ==============  =============

The stepping B views are those of databases that may still change, and are to
be made again from the final ones.

Not checked
-----------

The abstract's pin shapes against the GDS, the netlists against the database
beyond their cell count (68,065 in each stepping, as sign-off's for stepping
A), and the views in a chip-level run.

Later change
------------

The views now keep the database's via resistance, as the flow's final timing
report does, because that extraction read 0.599 ns against sign-off's 0.620 ns
on the same layout (run 23), closer than the LEF's values.
