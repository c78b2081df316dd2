Run 27: buffers and delay cells by class
========================================

Release 1.0 (``ac94adb``) holds 8,149 sg13g2_buf_1, 1,568 sg13g2_dlygate4sd3_1
and 441 sg13g2_dlygate4sd2_1 among 27,216 buffers, inverters and delay cells.
``scripts/buffer_classes.py`` compares the instances of each stage's DEF with the
synthesized netlist and the stage before, and gives every repeater that layout
added to the stage that added it. A buffer that hold repair later sized into a
delay cell counts for that stage. The class follows from what the cell drives
through other repeaters and from where it sits: a hold cell whose cone ends only
at scan data inputs is scan-chain hold, one that reaches an output port is output
hold, and one that reaches register data or SRAM inputs is functional hold. A
tree whose root spreads to more than the kit's fanout of 8 is fanout repair. The
prefix that the layout tool gives a new cell tells hold, port and repair cells
apart where the connections alone cannot. An inverter that neither drives nor
follows a repeater is logic and is listed as such. Nothing is left unplaced. The
command, for release 1.0::

    python3 scripts/buffer_classes.py --flow /work/v1/build/flow \
        --lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef \
        --lef $PLATFORM_DIR/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
        --lef $KIT_ROOT/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

Synthesis inserts 3,374 buffers of its own (724 buf_1, 2,534 buf_2, 116 buf_4),
which spread nets of many loads, most of them select inputs of AND-OR gates, to
9 loads at most. Global placement's
repair removes all but 30 of them and builds its own trees by location, so they
cost nothing in the layout and were left alone.

Causes
------

The chains were stitched by location before the tree, and 7,235 of the 12,794
scan hops joined registers on different clock leaves. Where the capturing leaf
arrives later, hold repair buffered the scan input, 473 cells in all, most of them
(404) on the routed design. Each chain is now stitched again once the repair
behind the tree is done. A chain keeps its registers, so the 16 chains stay at
799 and 800. The registers of one leaf follow each other, and the leaves come in
the order in which the old chain first reached them, which keeps the chain's
path. The hold cells of the old scan inputs then drive nothing and are removed
(63), and the routed repair mends hold on the new hops. This takes 7,251 leaf
changes along the chains down to 2,530. The reset synchroniser's first stage
still never ends a chain.

Hold was repaired to 0.1 ns twice, on the placed and on the routed design. On
run 24's routed design, placement estimates read the hold slack at the fast
corner up to 0.13 ns above extraction on the hold-critical end points (the 5%
worst by 0.08 ns), so the placed repair keeps its 0.1 ns. The flow's extraction
reads within 0.02 ns of sign-off's (0.124 against 0.121 ns in run 24, 0.134
against 0.115 ns in run 15), so the routed repair now keeps 0.05 ns. It added 600
hold buffers where it added 1,328.

Output hold stays. The outputs must hold 0.55 ns past the mean clock arrival, as
the integration notes derive, and that takes 1,233 cells for 289 outputs, about
four each. Fanout stays:
``scan_en`` (2,423 cells) and the tie-high cell that holds the RESET_B pins of
10,528 registers without reset (2,175 cells) reach 12,800 pins under a fanout
limit of 8. The tie net could be served by tie cells placed by group of loads
instead of a buffer tree, which was not tried. The clock tree, port buffers,
spare cells and slew, load and setup repair are the design's own.

Results
-------

``make gds THREADS=4`` from synthesis, then the script on ``build/flow``:

=================  ============  ==============  ============  ==============
class              cells, 1.0    area um², 1.0   cells, 26     area um², 26
=================  ============  ==============  ============  ==============
slew and load      1,466         11,803          1,480         12,157
fanout             8,518         58,338          8,526         58,460
ports              356           2,604           391           2,881
clock tree         2,423         36,651          2,423         36,651
scan-chain hold    473           3,605           29            343
functional hold    1,773         21,374          1,380         17,990
output hold        1,233         18,427          1,226         18,144
setup              191           1,419           190           1,406
logic inverters    491           2,854           490           2,861
spare cells        262           1,664           262           1,664
total              17,186        158,739         16,397        152,557
=================  ============  ==============  ============  ==============

The final netlist now holds 7,386 buf_1, 1,482 dlygate4sd3_1 and 399
dlygate4sd2_1. From the flow's final reports::

    release 1.0   setup slow 0.942 ns, tns 0.000 ns; hold slow 0.362 ns
                  setup fast 2.589 ns, tns 0.000 ns; hold fast 0.124 ns
    run 27        setup slow 0.979 ns, tns 0.000 ns; hold slow 0.244 ns
                  setup fast 2.622 ns, tns 0.000 ns; hold fast 0.079 ns

Sign-off's slack and electrical checks on the final layout
(``signoff run signoff/copynet.toml --only slack,electrical -j 4``)::

    PASS  electrical   19 of 19 items passed, 193 s
    PASS  slack        39 of 39 items passed, 194 s
    figures: period_ns=8.51 setup_slack_ns=1.0018 hold_slack_ns=0.077768

Release 1.0 read 1.019 and 0.121 ns there. The hold slack at the fast corner falls
by about the 0.05 ns that the routed repair no longer keeps. ``make scan-sim`` passed on the final netlist: 16 chains of 799 to
800 registers, no wrong bit.

A first trial stitched the chains again before the repair behind the tree. It
left 137 scan-chain hold cells, but the repair then sized a 1.4 mm net of the
configuration writes into table 2 differently, and the final report read 0.668
ns of setup slack at the slow corner (``g_table[2].u_table.wdata[3]``). Stitching
after the repair leaves the sizing as in release 1.0.

Not done or not checked
-----------------------

The leaves of a chain are not ordered by clock arrival, so the 29 scan-chain hold
cells that remain sit on hops into a later leaf. The ports class grew by 35 cells,
which was not traced. The tie net's buffer tree and the placed hold margin were
left as they are.
