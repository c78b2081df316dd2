Run 23: stepping A closure for stepping B
=========================================

Stepping A was laid out again with five changes to the flow, none to the RTL or
the outline. The layouts of the intermediate runs were kept under
``build/flow_a1`` to ``build/flow_a8``, each judged after its final stage, and
the last of them (``a8``) is the layout that the flow now builds. Every figure
below is of that layout unless it names run 18, whose layout was the one that
sign-off passed at ``970c2d5``.

Correlation with sign-off
-------------------------

On run 18's layout sign-off read 0.620 ns of setup slack and the flow's own
extraction 1.158 ns, on the path from ``u_ingress.slot_cycle[0]`` to
``u_queue.g_macro[7].read``. Reading sign-off's SPEF into the layout tool gave
0.619 ns, so delay calculation agreed and the extraction differed. Sign-off's
SPEF files carry ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the
fast corner: the slow corner is timed at maximum and the fast corner at minimum
interconnect capacitance. The capacitances of that path's nets were 10 to 12%
higher in sign-off's SPEF, and weak cells on long nets (a ``sg13g2_buf_1`` on
163 fF, a ``sg13g2_nand2_1`` on 214 fF with a 2.0 ns edge) turned that into
0.54 ns.

=============================================================  =====
Extraction of run 18's layout, setup slack at the slow corner  ns
=============================================================  =====
flow's final report, nominal capacitance                       1.158
nominal, vias at the technology LEF's resistance               1.096
sign-off's SPEF read by the layout tool                        0.619
capacitance x 1.12, vias as the database holds them            0.605
capacitance x 1.12, vias at the technology LEF's resistance    0.537
sign-off                                                       0.620
=============================================================  =====

The flow's final report (and the stepping B stages' report) now extracts once,
writes the SPEF and reads it for each corner with the capacitance scaled by
1.12 and 0.88 (``extract_corners``). The via resistance that the database
holds is kept, since it is the setting that agrees with sign-off.

Repair worked to the library's limits, 90% of 2.507 ns and of each pin's load
limit. The delay tables end at 2.507 ns and 0.3 pF for a x1 drive, but their
last step spans 1.263 to 2.507 ns and 0.18 to 0.3 pF. Repair now keeps slews
under 1.263 ns (a 50% margin) and loads under 60% of each limit (a 40%
margin), at placement, behind the tree and after routing.

The queue macros' output pins have a 64 fF load limit. The platform's copy of
their Liberty writes it as a quoted string, which the layout tool does not
take, and an intermediate run (``a6``) failed sign-off's electrical check on
``u_queue.g_macro[7].u_sram.u_macro/A_DOUT[3]`` at 142.6 fF: the pin drove a
770 um net to a capture flip-flop that timing-driven placement had put east of
the column. The flow now reads the PDK's copy, which differs in that line
alone, and repair buffers such pins.

=========================================  ===========  ===========
Figure                                     run 18       run 23
=========================================  ===========  ===========
setup, sign-off, slow (``--only slack``)   0.620 ns     1.019 ns
setup, flow's final report, slow           1.158 ns     0.942 ns
flow minus sign-off                        +0.538 ns    -0.077 ns
hold, sign-off, fast                       0.116 ns     0.121 ns
worst slew, slow, sign-off's SPEF          2.301 ns     1.46 ns
pins over 1.263 ns, slow                   not counted  47
electrical check                           pass         pass
=========================================  ===========  ===========

The worst setup path is now the read of table 1 into its capture register
(``A_DOUT[31]`` to ``g_table[1].u_table.entry[31]``).

Spare cells
-----------

The square 140 um grid with channel clusters and gap filling took 186
clusters, 3.03% of the standard-cell area. The flow now lays a staggered grid
at a pitch of r √3 (specification, Spare cells), moves points over macros to
the nearest free place, covers what the grid leaves out of reach greedily and
drops redundant clusters. The first version covered only the cells of global
placement and left hold buffers at the north-east corner 131 um from an XOR2
(``a2``, 1.99%), the next left a clock buffer above table 1 at 136 um
(``a5``, 2.09%), and clusters packed in rows 24 um wide spread up to 22 um.
Clusters are now square about their place, with a spread of 14 um, and the
cover takes every row point on a 20 um grid and every pin as well as the cells.

=====================================  ===============  ===============
Spare cells                            run 18           run 23
=====================================  ===============  ===============
clusters                               186              131
share of the standard-cell area        3.03%            2.18%
farthest cell from a spare, any type   103.3 um (XOR2)  111.9 um (NAND2B)
=====================================  ===============  ===============

Room for stepping B
-------------------

The final report gives the worst setup slack of the paths that each change
lengthens. With change 1 taken on run 23's predecessor ``a6``, whose paths
from the run count had 2.57 ns by the functional constraints, three spare
gates and their wires (a NAND2 on 706 um, an O21AI on 797 um, an XOR2) took
2.37 ns, and change 1 kept 0.20 ns. Two fixes followed. The clusters within
150 um of the run count carry change 1's whole gate list, so that its
decrement comes from one cluster, and layout holds the paths from the run
count, run total, ``reserve_out15`` and ``prefix[0][0]`` registers 2.0 ns
inside the clock (``constraints/flow.sdc``, sign-off does not read it).

=====================================================  ============  =========
Paths, slow corner                                     ``a6``        run 23
=====================================================  ============  =========
change 1, spares' farthest pin from each other         up to 261 um  28 um
change 1, worst slack through its gates                0.201 ns      1.855 ns
change 2, worst slack through its gates                not run       2.852 ns
from the run count and total, against the 2.0 ns       --            1.223 ns
reserve
=====================================================  ============  =========

Scan swap and change 2
----------------------

The both-output patterns are matched on the names with the database's escapes
removed, and the stage stops when a pattern matches no register. It was seen
to stop on a pattern that Tcl had read as a character class
(``runs/own-checks.rst``). On run 23 it printed::

    both outputs: 16 registers match *u_translator.entry_valid*
    both outputs: 5 registers match *u_running_adder.run_count\[*\]*
    both outputs: 4 registers match *u_table.entry\[31\]*

Change 2 counts 23 gates on the new database (21 A21O, 2 AND2).

Not checked here
----------------

The whole sign-off of this layout is run 24. The corner scaling is applied to
the flow's final report and the stepping B reports only. Repair after routing
still extracts at nominal capacitance, because the layout tool's routed repair
extracts internally.
