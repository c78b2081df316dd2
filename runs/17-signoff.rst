Run 17: sign-off of the frozen outline
======================================

The block was signed off from a clean copy of the working tree (without ``build/``)
in a fresh repository, with ``make signoff SIGNOFF_ARGS=--record``. The run rebuilt
every stage from synthesis to GDS, ran ``signoff run signoff/copynet.toml`` whole and
then the project's own checks. Its DEF is the same file, byte for byte, as that of
run 16 with the tables in line. The recorded figures are in ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS copynet: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Checks
------

===========  ======  ======  ============================================================
check        result  items   note
===========  ======  ======  ============================================================
design       pass    14
size         pass    2
bench        pass    15      16 cells and 16 copies per slot
placement    pass    3
coverage     pass    3       100% of lines and branches
structure    pass    6
grid         pass    7       both nets fed, nothing cut off
antenna      pass    1       0 nets over a rule
macros       pass    11
parasitics   pass    3
electrical   pass    19      worst slew 2.301 ns of 2.507 at ``rebuffer6601/A``, slow
crossings    pass    3
corners      pass    12
slack        pass    39      see below
equiv        pass    6       289 outputs, 12,663 registers, 2,880 macro inputs
mutants      pass    2       28 of 30 caught, control 16 of 20
gatesim      pass    22
power        pass    3       94.91 mW, without glitch power
exceptions   pass    3
clocks       pass    10      port skew 0.086 ns, clock slew 56 ps
constrained  pass    19      ``rst_n`` timed by its maximum delay alone
sdc          pass    23
routing      pass    6       0 opens, 0 shorts, 0 rule violations
ir           pass    2       see below
rtl          pass    7       9 of 40,966 compare points by 20,000 random cycles
lvs          pass    11      178,482 instances, 69,228 nets, 617 ports
drc          pass    3       590 rules, 0 markers
goals        pass    2
lock         n/a             a clean copy has no locked copy to compare
rebuilt      n/a             no rebuilt view listed
frozen       n/a             the configuration freezes nothing
levels       n/a             no hardened block among the macros
faults       n/a             no fault listed
record       n/a             18 figures written
===========  ======  ======  ============================================================

The kit's extra DRC rules (off for a design of this size), metal density and the
inside of the SRAM macros, which DRC and LVS take as black boxes, were not checked.

Figures
-------

Worst slack by mode and corner, in ns:

=======  ==============  ======  ======  ===========  ===========
mode     corner          setup   hold    output       output
                                         setup        hold
=======  ==============  ======  ======  ===========  ===========
func     slow 1.08 V     0.620   0.305   1.156        0.467
func     typ 1.20 V      2.113   0.188
func     fast 1.32 V     2.642   0.116   2.642        0.160
shift    slow 1.08 V     3.014   0.377   22.927       0.467
shift    typ 1.20 V      5.138   0.215
shift    fast 1.32 V     6.354   0.116   23.430       0.160
=======  ==============  ======  ======  ===========  ===========

The worst setup path runs from ``u_ingress.slot_cycle[0]`` to
``u_queue.g_macro[7].read``, and the worst hold at the fast corner is
``in_data[35]`` into ``u_ingress.data_in[35]``. Every copy output and
``queue_ready`` is timed with its hold 0.55 ns past the mean clock arrival, and the
worst output hold at the fast corner is 0.160 ns (``scan_out[7]``).

=================================  =====================================
item                               value
=================================  =====================================
die                                1622.40 x 2273.04 um, 3,687,780 um²
core                               1602.24 x 2252.88 um, 3,609,654 um²
utilization at the floorplan       0.474 (1,162,412 um² planned over
                                   2,453,541 um² of free rows)
utilization, routed                0.534 (1,310,650 um² of cells)
sign-off ``utilisation_pct``       65.8% (macros counted)
cells                              48,947 synthesized, 68,065 placed,
                                   178,482 instances with fill
wire length                        4,895,222 um, 541,371 vias
insertion delay, slow              2.616 ns mean over 578 port registers
skew, slow                         0.280 ns (2.553 to 2.833 ns)
insertion delay, fast              1.119 ns
skew, fast                         0.113 ns
IR drop VDD                        0.115%, 1.38 mV
IR drop VSS                        0.218%, 2.61 mV
power                              94.91 mW (internal 72.30, switching
                                   22.59, clock 17.77, macros 14.13)
DRC, LVS                           0 markers, 0 faults
router violations                  0
=================================  =====================================

Clock figures are the own check on sign-off's parasitics. IR drop is static, with
the supplies at the crossings of a TopMetal2 strap of each net every 600 um (84 points
of VDD, 63 of VSS).

Own checks
----------

========================  ======  ===================================================
check                     result  figures
========================  ======  ===================================================
clock tree, slow          pass    insertion 2.616 ns, skew 0.280 ns, latest sink
                                  2.833 ns of the 3.0 ns limit
clock tree, fast          pass    insertion 1.119 ns, skew 0.113 ns
spare cells               pass    186 clusters, farthest cell 103.3 um from a spare
                                  (XOR2), 3.03% of the cell area, 186 spare
                                  flip-flops on tree leaves and in the chains
scan shift                pass    16 chains of 803 to 804 registers, 0 wrong bits
four-state, RTL           pass    no unknown control output after reset
four-state, netlist       pass    no unknown control output after reset
========================  ======  ===================================================

Nothing failed.

Report excerpt
--------------

::

    signoff 1.6d: copynet (block, ihp-sg13g2); logs in build/flow/signoff
    PASS  electrical   19 of 19 items passed, 243 s
    PASS  slack        39 of 39 items passed, 268 s
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  lvs          11 of 11 items passed, 1495 s
    PASS  drc          3 of 3 items passed, 1598 s
    figures: ... die_area_um2=3.6878e+06 core_area_um2=3.6097e+06 cell_area_um2=1.3106e+06 wire_length_um=4.8952e+06 power_mw=94.906 period_ns=8.51 setup_slack_ns=0.61971 hold_slack_ns=0.11604 ...

Open
----

* Setup at the slow corner is 0.620 ns by sign-off and 1.158 ns on the same path by
  the flow's extraction, which reads nearly the same load (191 fF against 214 fF).
  The path is a chain of weak cells on long wires with edges of 0.9 to 2.0 ns, the
  worst ``remap19429`` (NAND2_1), and at such edges sign-off reads the cells 2 to 14%
  slower, 0.61 ns over the path. The library's slew limit at the slow corner (2.5 ns) lets repair leave
  them. The next step is a tighter slew target for repair on long nets, which also
  covers the worst slew below.
* The worst slew at the slow corner is 2.301 ns of the 2.507 ns limit.
* The mean insertion delay reads 0.12 ns above the target at sign-off, because the
  root delay is sized on global routes.
* The placement check's bars (utilization 0.44 to 0.52, 0.70 in a zone) hold for
  the placed design. The routed design is at 0.534, with the channels at 0.78 after
  the tree, 1,651 hold buffers and the antenna cells.
