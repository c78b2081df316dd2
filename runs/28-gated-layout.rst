Run 28: first layouts of the clock-gated revision
=================================================

The gated RTL of release 2.0 was laid out with ``make gds THREADS=4`` and
``make eco THREADS=4``, and the layout of commit ``c05ce29`` went through a
whole sign-off run (``signoff run signoff/copynet.toml``). Four faults came to
light on the way, and the power came out above the estimate of run 26.

Faults and fixes
----------------

The first whole sign-off failed ``gatesim`` on every case of the final netlist
(output 1 bit 15 followed bit 8) and ``rtl``, and could not run ``power`` and
``ir``::

    FAIL  gatesim      12 of 22 items passed
            fail final/test=workload: ... output 1 expected valid 1 soc 0 data 2972, got ... data a972
    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The leaf-by-leaf restitch of the chains (run 27) moved the input of the first
cell on the way from a chain's last register to ``scan_out``. On one chain
that cell was the output buffer of ``out_data[31]``, so the port took
``out_data[8]``'s register. The restitch now keeps each chain's last register
last, and the way to ``scan_out`` keeps its cells. Neither the placed
netlist's proof in CI nor the scan check would see this, since both run before
the repair or on the scan path alone.

The tag array wrote each row of an array on its own gated clock, which reads
as a memory written on 16 clocks. Each row is now a register of its own
(``g_bank[b].g_row[r].entry``).

Change 1 missed setup by 1.65 ns on the gated layout. ``reserve_out15``,
``run_total`` and the run count lay up to 1.2 mm apart, because without the
hold multiplexers the adder's registers spread towards their loads. They are
now moved to the run count after global placement, which left -0.58 ns: the
gates at the interval end and at output 15 then loaded the nets of ``full``,
``ncut_upper`` and ``run_total[4]`` over 1 mm. Two gates of the decrement's own
cluster (``lone`` and ``full_n``) now carry the lone and full run out, and
change 1 takes 21 gates with 1.1 ns to spare on its slowest gate.

Power
-----

Sign-off's power check on the layout of ``c05ce29`` gave 82.47 mW, against
75.9 mW (71.7 to 79.3) expected. The flip-flops and the tree saved less than
the estimate, and the tag array rows spent more than in release 1.0:

=======================  ============  ==========  =========
flip-flops               release 1.0   c05ce29     expected
=======================  ============  ==========  =========
tag array rows (2,560)   0.42 mW       3.08 mW     0.12 mW
bank writer rows         3.30 mW       2.07 mW     0.39 mW
adder, queue, entries    6.08 mW       0.61 mW
all flip-flops           51.16 mW      43.77 mW
clock tree               17.26 mW      14.68 mW
=======================  ============  ==========  =========

A gated flip-flop still spends energy at every toggle of its data pin. In
release 1.0 the hold multiplexer kept that pin still. Now the tag rows' pins
follow the bank writer's word register at every word (29 million toggles a
second each, 41 fJ a toggle), which the estimate left out. The bank writer now
holds the tag at zero outside its write and the row data at zero outside its
load (commit ``9208278``, 1,184 AND gates). The same check then gave:

===============================  ==========  ==========
                                 c05ce29     9208278
===============================  ==========  ==========
workload power                   82.47 mW    78.66 mW
tag array rows                   3.08 mW     0.09 mW
bank writer rows                 2.07 mW     1.42 mW
synthesized cells                36,278      37,623
===============================  ==========  ==========

The rest of the gap to 75.9 mW lies in the clock tree, which saved 2.6 mW
where the estimate counted 6.6 mW (it gained 465 buffers below the new gates),
and in the data pins of the other gated groups (about 1.6 mW, the largest the
bank writer rows at 0.78 mW). Isolating those would take 512 AND gates or more
for each 0.3 mW, which the cell count does not pay for.

Sign-off of ``c05ce29``
-----------------------

All checks but ``record`` passed, 30 in all: setup +1.016 ns, hold +0.083 ns,
the frozen die, ports, pins and pin order of release 1.0 (run 24's commit
rebuilt), DRC, LVS, IR drop. ``record`` failed because runs/signoff.csv still
held release 1.0's figures::

    fail synth_cells: 36278, recorded as 48947 (within 979)
    SIGNOFF FAIL copynet (not signed off): 30 passed; failed: record

Clock tree
----------

==================================  =================  =================
                                    release 1.0        c05ce29
==================================  =================  =================
clock gates                         56                 409
buffers and delay cells             2,423              2,888
sinks by cells above them           13 to 17           12 to 14
insertion, slow (port registers)    2.524 ns           2.569 ns
skew over every sink, slow          0.221 ns           0.356 ns
gate enables, setup and hold        5.812, 0.098 ns    1.406, 0.245 ns
tree power, workload                17.26 mW           14.68 mW
==================================  =================  =================

Buffers and delay cells by class
--------------------------------

``scripts/buffer_classes.py`` on release 1.0 (run 27) and on ``c05ce29``:

=================  ============  ============
class              release 1.0   c05ce29
=================  ============  ============
slew and load      1,466         1,223
fanout             8,518         7,224
ports              356           347
clock tree         2,423         2,888
scan-chain hold    473           99
functional hold    1,773         1,721
output hold        1,233         1,193
setup              191           105
logic inverters    491           308
spare cells        262           264
total              17,186        15,372
=================  ============  ============

Not checked here: stepping B's sign-off, the own checks and the views, which
the release run (run 30) covers.
