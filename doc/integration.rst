Integration notes
=================

The copy network is hardened as one block, ``copynet``, that sits between the
ingress port blocks on its west side and the point-to-point routing fabric,
which abuts its east side. These notes give what the chip must provide and
what the neighbours can rely on. The ports, formats and timing at the pins are
in the interface specification.

Outline and pins
----------------

The block is a rectangle of 1622.40 x 2273.04 um. Ingress ports and
``queue_ready`` are on the west edge, copy outputs on the east edge, and
clocks, reset, ``slot_sync``, test and scan pins on the north edge. Port 0
and output 0 sit at the north end of their edges. Signals use Metal1 to
TopMetal1 inside the block, and TopMetal2 is left to the chip.

Clock
-----

The core clock enters at ``clk`` on the north edge and the scan shift clock at
``scan_clk``. Both reach one tree through the block's clock multiplexer, which
``test_mode`` switches. The neighbours build their trees to the same
insertion delay, so that cells cross between blocks system-synchronously:

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - insertion delay of ``clk`` at the slow corner (1.08 V, 125 C), mean
       over the registers on port paths
     - 2.5 ns, with a tolerance of 0.25 ns, never above 3.0 ns
   * - skew over every sink, macro clock pins included, slow corner
     - at most 0.6 ns
   * - hold of every output after the block's own mean clock arrival
     - at least 0.55 ns, at every corner

The block is sold in two speed grades from the same layout, with ``clk`` at
7.50 ns (133.3 MHz) or at 8.51 ns (117.5 MHz). The neighbours' share of each
boundary path scales with the period, which gives these budgets outside the
block, counted from the block's mean clock arrival at each corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - 7.50 ns grade
     - 8.51 ns grade
   * - ``in_*``, input delay
     - 3.00 ns
     - 3.4 ns
   * - ``slot_sync``, input delay
     - 3.35 ns
     - 3.8 ns
   * - ``queue_ready``, output delay
     - 4.06 ns
     - 4.6 ns
   * - ``out_*``, output delay
     - 2.65 ns
     - 3.0 ns

The hold rule covers the whole spread that the tolerance allows between two
blocks (0.5 ns) plus the 50 ps hold uncertainty. Each block must meet it on
its outputs, so that no block needs hold buffers on its inputs for a
neighbour's tree.

Reset and slot strobe
---------------------

``rst_n`` is asynchronous at the pin and is synchronised inside in two
stages. The block is in reset in cycle u exactly when ``rst_n`` was low in
cycle u-2. ``slot_sync`` aligns the slot counter on its first pulse out of
reset, and a port block must sample ``queue_ready`` in cycle 31 of a slot to
decide whether to send in the next one.

Power
-----

The block's supplies, VDD and VSS, are vertical TopMetal1 straps, 5 um wide
and alternating 37.8 um apart, which are the block's supply pins. The chip
must provide horizontal TopMetal2 straps of VDD and of VSS, each net at a
pitch of at most 600 um, with each VSS strap midway between two VDD straps,
crossing every TopMetal1 strap of its net. The block's static IR drop from
those crossings is held to 1.5% per rail, and the chip must keep its own drop
up to the crossings at or below 0.5% of the supply, so that the cells see at
most 2%. At the 600 um pitch the block drops 0.20% on the worse rail
at 78.5 mW (run 30; release 1.0: 94.1 mW).

Metal fill and density
----------------------

The block's GDS holds no fill on any layer, and its sign-off runs no density
rule. The kit's density rules are the chip's: run 45 ran them by sign-off on
both dies' stepping A as released, and measured every layer (``make
density``; run record 45). Figures in % of the die or of an 800 x 800 um
window placed as the kit's deck places them:

.. list-table::
   :header-rows: 1
   :widths: 16 24 15 15 15 15

   * - Layer
     - Kit's rule, global and window
     - Release 3.1, global
     - windows
     - Derivative, global
     - windows
   * - Activ
     - 35 to 55 (AFil.g, g1); 25 to 65 (AFil.g2, g3)
     - 33.96
     - 32.6 to 36.3
     - 34.74
     - 34.1 to 36.7
   * - GatPoly
     - at least 15 (GFil.g)
     - 22.65
     - 18.7 to 24.8
     - 20.40
     - 18.7 to 20.5
   * - Metal1
     - 35 to 60 (M1.j, k); 25 to 75 (M1Fil.h, k)
     - 29.14
     - 26.1 to 37.0
     - 32.02
     - 31.6 to 36.8
   * - Metal2
     - 35 to 60 (M2.j, k); 25 to 75 (M2Fil.h, k)
     - 16.27
     - 13.8 to 30.1
     - 19.24
     - 18.6 to 28.7
   * - Metal3
     - the same (M3)
     - 19.10
     - 16.3 to 36.1
     - 22.64
     - 22.1 to 34.1
   * - Metal4
     - the same (M4)
     - 21.17
     - 17.3 to 37.0
     - 25.09
     - 23.6 to 35.4
   * - Metal5
     - the same (M5)
     - 11.07
     - 8.8 to 24.4
     - 13.42
     - 12.4 to 24.1
   * - TopMetal1
     - 25 to 70 (TM1.c, d)
     - 18.99
     - 16.9 to 24.3
     - 23.30
     - 21.6 to 27.9
   * - TopMetal2
     - 25 to 70 (TM2.c, d)
     - 0
     - 0
     - 0
     - 0

No layer is at or near a maximum: the densest window of any metal is 37.0%
against 75%, the densest global metal 32.0% against 60%, and Activ 34.7%
against 55%. The block has nothing to change for a maximum. Stepping B moves
no figure by more than 0.5 points in a window and 0.1 points globally (the
area of the shapes that differ from stepping A over the smallest window's);
it rewires Metal2 to TopMetal1 only.

What the chip must fill:

- Metal2 to Metal5 inside the block. Both dies hold whole 800 um windows, and
  each of these layers is below the window minimum of 25% in some of them
  (M2Fil.h to M5Fil.h), down to 8.8% (release 3.1's Metal5 at its lower left
  corner). Only fill inside the block raises those windows. The least windows
  have room: the area where fill fits, beyond 0.42 um from drawn metal
  (MnFil.c) and at least 1 um wide (MnFil.a1), is 29 to 78% of those windows.
  The kit's Metal fill is at most 5 um wide (MnFil.a2), 0.42 um from other
  fill (MnFil.b) and 1 um from TRANS (MnFil.d).
- The global minimums of Metal1 to Metal5 (35%, Mn.j), Activ (35%, AFil.g)
  and TopMetal1 (25%, TM1.c) are the chip's as a whole. The block is below
  each (Activ by 1.0 and 0.3 points, Metal1 by 5.9 and 3.0, Metal2 to Metal5
  by 10 to 24, TopMetal1 by 6.0 and 1.7), so the chip's fill must carry the
  block's share, inside or outside it. The block leaves Activ and GatPoly
  almost no room (3 to 4% of its area, with AFil.c, AFil.c1 and AFil.d, GFil.d
  and GFil.e), since its rows and macros cover the die.
- TopMetal2 is the chip's own: the block draws none, and the chip's supply
  straps over it and its fill set its 25% (TM2.c). TopMetal1 fill keeps 3 um
  from the block's straps and wires (TM1Fil.c), 5 to 10 um wide (TM1Fil.a,
  TM1Fil.a1) and 3 um apart (TM1Fil.b).
- Over the SRAM macros: their layouts carry no fill-exclusion shape, and they
  leave little room on Metal1 to Metal3 and TopMetal1 (2 to 5% of their
  footprints free on the derivative) and much on Metal4 and Metal5 (38% and
  59 to 61%). Most
  of the block's room for fill lies beside the macros (40 to 75% free on
  Metal2 to Metal5).

Chip fill inside the block adds capacitance that the block's sign-off never
saw. Run 45 bounds it from the kit's interconnect stack: with grounded, solid
fill on both sides at the kit's least distance of 0.42 um and over and under
the wire on the adjacent layers, as the kit's rules allow, a wire gains 0.06
to 0.12 fF per um on Metal1 to Metal5 (0.15 on TopMetal1 at its 3 um), about
two thirds of the block's wire capacitance, and the bound on the least slack
falls to -2.3 and -3.5 ns of setup at 7.50 ns and -0.26 and -0.22 ns of hold
(release 3.1 and the derivative). With the fill kept d from the block's wires in
plan view on the same layer and the layers above and below, the bound on the
least slack is:

.. code-block:: text

                      setup 7.50 ns        setup 8.51 ns        hold
    fill kept         rel. 3.1   deriv.    rel. 3.1   deriv.    rel. 3.1   deriv.
    (none)            +0.124     +0.123    +0.886     +0.665    +0.084     +0.092
    1 um              -0.681     -1.345    +0.276     -0.335    -0.070     -0.045
    2 um              -0.169     -0.905    +0.479     +0.105    -0.034     -0.018
    3 um              -0.141     -0.769    +0.557     +0.241    -0.020     -0.007
    5 um              -0.033     -0.281    +0.701     +0.530    +0.025     +0.034

These are the flow's timer on sign-off's parasitics, fill where it hurts most
(launch clock and data slowed, capture clock not, or the reverse for hold);
sign-off's own least margins are +0.124 and +0.123 ns at 7.50 ns and +0.094
and +0.091 ns hold, and this timer reads the 8.51 ns margins lower than
sign-off does (+0.886 and +0.665 against +1.040 and +0.800 ns; run record 45). Fill spread evenly over every net is milder: the derivative's
7.50 ns margin holds about 3% more wire capacitance on every net.

So no fill inside the block keeps the 7.50 ns grade within its margin in the
worst case, and at 8.51 ns and for hold the chip would have to keep its fill
2 um (8.51 ns) and 5 um (hold) from the block's wires on three layers at once;
how much room that leaves for the window minimums was not measured. This is
open. The fix
that the block needs is its own fill: Metal1 to TopMetal1 fill drawn into the
block's layout by the kit's rules, extracted with the block and signed off at
both grades, with the chip told to add none inside the block's outline. No
layout was changed for this.

Test
----

The block has full scan. All of its 12,794 flip-flops are scan flip-flops on
16 chains from ``scan_in[i]`` to ``scan_out[i]``, of 799 or 800 registers
each, in both steppings. The spare flip-flops and both stages of the reset
synchroniser are among them. While ``test_mode`` is 1 the block's clock
multiplexer passes ``scan_clk`` to the one clock tree, so every register on a
chain takes the rising edge of ``scan_clk``, and no chain needs a lockup
element. No chain inverts. The order of each chain is given in the scan
description of each stepping (section Hand-off views). In mode ``func``
``test_mode`` and ``scan_en`` are both 0.

A test session runs through the steps below. Each row gives the pin states
that hold during the step, and ``clk`` and ``scan_clk`` are never active
together.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 8 12 10 10

   * - Step
     - ``clk``
     - ``scan_clk``
     - ``rst_n``
     - ``test_mode``
     - ``scan_en``
     - ``scan_in``
   * - setup, clock stopped
     - 0
     - 0
     - 1
     - 0
     - 0
     - any
   * - setup, test mode entered
     - 0
     - 0
     - 1
     - 1
     - 1
     - any
   * - shift, one bit an edge
     - 0
     - pulses, 25 MHz at most
     - 1
     - 1
     - 1
     - data
   * - capture, enable off
     - 0
     - 0
     - 1
     - 1
     - 0
     - any
   * - capture pulse
     - 0
     - one pulse
     - 1
     - 1
     - 0
     - any
   * - capture, enable on again
     - 0
     - 0
     - 1
     - 1
     - 1
     - any
   * - return, reset
     - 0
     - 0
     - 0
     - 1
     - 0
     - any
   * - return, synchroniser cleared
     - 0
     - two pulses
     - 0
     - 1
     - 0
     - any
   * - return, test mode left
     - 0
     - 0
     - 0
     - 0
     - 0
     - any
   * - return, synchroniser reloaded
     - running, 2 rising edges at least
     - 0
     - 0
     - 0
     - 0
     - any
   * - return, reset released
     - running
     - 0
     - 1
     - 0
     - 0
     - any

``test_mode`` switches the clock multiplexer, so it must change only while
``clk`` and ``scan_clk`` are both low. ``scan_en`` selects the scan input of
every flip-flop and is the test enable (``SCE``) of all 409 clock gates
(sg13g2_slgcp_1). At 1 it holds every gate open, so gated registers shift at
every edge with the rest. At 0 a gate passes the capture pulse only when its
functional enable is set, and a gated register whose enable is clear keeps
its shifted value. The gate's latch is open while its clock is low, so
``scan_en`` must change only while ``scan_clk`` is low, and at least 24 ns
before the next rising edge, which is the budget that layout gives it.

In shift, chain i loads ``scan_in[i]`` at each rising edge of ``scan_clk``,
and the bit loaded at edge k appears on ``scan_out[i]`` after edge k + n - 1
for a chain of n registers. Counted from the block's mean clock arrival,
``scan_in`` may change from a rising edge up to 16 ns after it, and
``scan_out`` is valid from 24 ns after the edge until the next one (the
constraints of mode ``shift``). The functional outputs follow the contents
of their registers, so the neighbours must ignore them during a session. In capture, one rising edge of ``scan_clk`` loads every register
from its functional input, the registers behind the functional input pins
included, and the next shift unloads the captured values while it loads the
next pattern.

With ``test_mode`` at 1 the reset synchroniser is bypassed and ``rst_n``
resets the block directly. It must therefore stay 1 through shift and
capture. ``rst_n`` clears the 2,131 registers that have a reset. The other
10,663, among them the data path registers, the spare flip-flops and the
synchroniser's two stages, have none. The stages sit at positions 68 and 86
of chain 9 on the present layouts of both steppings, and the scan report
gives them for each build. The enable (``A_MEN``) of each of the 12 SRAM
macros is held low by ``test_mode`` in its wrapper, so no macro is read or
written during a session and the tables and the queue memory keep their
contents.

After a session the chip must apply the return steps of the table, which
give the block the reset that follows power-up. ``rst_n`` falls while
``test_mode`` is still 1 and clears every register that has a reset at once.
When ``test_mode`` falls, the block's reset comes from the synchroniser's
second stage again, and both stages hold whatever the last shift left in
them, so two ``scan_clk`` pulses with ``scan_en`` at 0 and ``rst_n`` low
load both stages with the low reset first. The internal reset then stays
asserted through the change of ``test_mode``. Without those pulses the block
can be out of reset at the first two rising edges of ``clk``, though no macro
is enabled there, because the registers that drive the enables start from
their reset values (run 37). ``rst_n`` rises after at least two cycles of
``clk``, the block leaves reset two cycles later (section Reset and slot
strobe), and the first ``slot_sync`` aligns the slot counter. The tables keep their entries. The queue is empty, and the registers
without reset hold values from the session, as they hold unknown values after
power-up. Registers that configuration cells write, such as ``CONTROL``, are
cleared and must be written again.

Hand-off views
--------------

``make views`` writes the views of every stepping, each into a folder of its
own under ``build/views/``: ``a`` from the flow's final database, ``b`` from
stepping B with both changes and ``b_change2`` from stepping B with change 2
alone. ``make views-a``, ``views-b`` and ``views-b-change2`` build one stepping
each. A view target stops when its routed database is missing, and it never
starts a layout or ECO run. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - How it is made
   * - layout
     - ``copynet.gds``
     - the stepping's merged GDS, copied
   * - abstract
     - ``copynet.lef``
     - written by the layout tool from the routed database, with every layer
       that the block uses (Metal1 to TopMetal1) blocked over the outline, the
       pins with their antenna areas, and the TopMetal1 supply straps as the
       ``VDD`` and ``VSS`` pins
   * - netlist
     - ``copynet.v``
     - the routed netlist without fill cells (55,970 standard cells and the 12
       macros in release 3.0's stepping A)
   * - netlist with supplies
     - ``copynet_pg.v``
     - the same with the ``VDD`` and ``VSS`` connections of every cell
   * - timing model
     - ``copynet_CORNER.lib``
     - one layout tool run for each corner, with that corner alone loaded
   * - parasitics
     - ``copynet_CORNER.spef``
     - extracted in the same run as the corner's model
   * - constraints
     - ``copynet_MODE_GRADE_CORNER.sdc``
     - the mode's constraints at a speed grade (``7p50ns`` or ``8p51ns``) as
       read at that corner, written out
   * - scan chains
     - ``copynet_scan.def``
     - the 16 chains traced from the routed netlist, as a DEF 5.8
       ``SCANCHAINS`` section, each chain one ``ORDERED`` list in the order
       of the stitch, all in one partition (``scan_clk_rising``), with the
       element names checked against the routed DEF
   * - scan report
     - ``copynet_scan.txt``
     - for each chain its pins, length, clock and edge, lockup elements, first
       and last register and spare flip-flops, and the registers, clock gates
       and macros that are on no chain, with the reason

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
named by the standard cells' Liberty. The SRAM macros are timed with their own
views of the same corner, whose fast view is characterised at -55 C.

The abstract's outline runs from the origin to the die's upper corner and
measures 1622.40 x 2274.30 um, because the die starts 1.26 um above the
origin. The strip below the die holds no pin and no shape, and the GDS has the
same origin.

The scan description is checked against the scan shift simulation.
``make check-scan-def-a`` (``-b``, ``-b-change2``), which ``make views`` runs
for every stepping, compares the register count of each chain in
``copynet_scan.def`` with the length that the simulation shifts, read from
the same chain file (``checks/scan/chains.hex`` of the stepping). It fails on
any difference, on a chain that does not run from ``scan_in[i]`` to
``scan_out[i]``, and on a file that it cannot read.

Parasitics
~~~~~~~~~~

The flow's extraction rules hold one nominal model. The PDK also ships
minimum, nominal and maximum rules of another extraction model, whose nominal
set gives 2.7 times the capacitance of the flow's rules on this layout, so only
their spread was taken from them. Against their own nominal set, the maximum
rules add 10 to 11% to coupling, 13 to 17% to fringe capacitance and 17% to
resistance (23% on Metal1) on the layers that the block uses, and the minimum
rules take off about as much.

The views time the corners as sign-off does. Each SPEF is the nominal
extraction with the interconnect capacitance scaled by 1.12 at the slow corner,
1.0 at the typical corner and 0.88 at the fast corner, given as the file's
``*C_UNIT``. Resistance stays nominal, and the vias take the technology LEF's
resistance, as in the flow's final timing report, which reads the worst
hundred setup end points within +0.023 and -0.009 ns of sign-off (run 34). With
the PDK's spread applied to resistance as well, the slack of release 1.0's
worst path would have fallen by a further 0.1 ns (run 22).

Timing models
~~~~~~~~~~~~~

Each model is written from the flow's merged constraints
(``constraints/flow.sdc``) without their ``set_driving_cell`` lines, with the
clocks propagated through the built tree, so that no port driver is counted
into the model's arcs. With both clocks defined and ``test_mode`` and
``scan_en`` free, one model holds the arcs of both modes:

* setup and hold of every input against ``clk`` and ``scan_clk``, with the
  recovery of ``rst_n`` and ``test_mode`` in their setup arcs,
* the clock-to-output delay of every output from both clocks, late and early
  (the early arcs are the timing groups with ``sdf_cond : "1'b1"``),
* the clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``,
  and the block's own minimum period.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock tree path, min and max (ns)
     - Minimum period (ns)
   * - slow
     - 2.247, 2.606
     - 7.376
   * - typical
     - 1.402, 1.624
     - 4.511
   * - fast
     - 0.926, 1.081
     - 2.888

The figures are those of run 35 on release 3.0's stepping A, for ``clk`` at
zero clock slew (run 22 on release 1.0: 2.589 and 2.918 ns, 7.973 ns at the
slow corner). The tree's earliest sinks are the table macros' clock pins,
which lead their capture registers (the specification's section Speed
grades), so the minimum clock tree path is theirs. The minimum period of
7.376 ns lies under the faster grade's 7.50 ns. The setup
and hold arcs contain the block's 5% on-chip variation. The delay arcs do not,
so the chip must apply its own 5% cell derate to the model, as the modes below
do. The block's bound on ``rst_n`` is a maximum delay of one period from the
pin that ignores the clock latency. A model states every check against its
clock pin and can't carry that bound, so the model gives the recovery of
``rst_n`` against ``clk`` instead, and the chip must bound its own reset net.

Mode constraints
~~~~~~~~~~~~~~~~

Each mode of sign-off (``func`` and ``shift``) is written once for each speed
grade and corner, by reading ``constraints/MODE.sdc`` with ``CORE_PERIOD`` set
to the grade's period in a run that loads that corner alone with its
parasitics, after the tree. The timing models do not depend on the grade. The port budgets then count from a named
register clock pin (``-reference_pin``), the one nearest the mean clock arrival
at that corner, as sign-off reads them. That register differs between the
corners, hence one file for each. The written files need no helper script.
Their driving cells name the library of their corner.

Check of the models
~~~~~~~~~~~~~~~~~~~

``make views`` ends with a check of each model against the routed block at its
corner, which writes ``check.txt`` in the stepping's folder. The block is timed
flat with the corner's SPEF. The model is timed as the only cell of a shell
that has the block's ports, read with the abstract. Both take the model's
constraints with every port at zero delay from one clock at a time, so that a
port's slack differs from the model's arc only by the period and uncertainty.
The bound on ``rst_n`` is left out on both sides, where ``rst_n`` is timed as a
recovery. Every input is compared for setup and hold and every output for its
late and early clock-to-output, against both clocks.

The check passes when every port check is found on both sides and each model
slack lies between 50 ps below and 5 ps above the block's. Each written mode
must also give the same worst and total negative slack as its source at its
corner. Run 35 compared 2,450 port checks at each corner on release 3.0's
three layouts, with the same differences to 0.1 ps on stepping A and on both
stepping B databases. A negative difference means that the model is
pessimistic:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup (ps)
     - Input hold (ps)
     - Clock-to-output, late (ps)
     - Clock-to-output, early (ps)
   * - slow
     - -0.1 to +0.1
     - 0.0 to +0.1
     - -7.3 to -4.0
     - -3.3 to 0.0
   * - typical
     - -0.1 to +0.1
     - -0.1 to 0.0
     - -2.3 to -1.0
     - -2.0 to 0.0
   * - fast
     - +0.2 to +0.3
     - 0.0 to +0.1
     - -1.7 to -0.7
     - -1.1 to +0.3

Run 30 on release 2.0 read input hold up to 32.3 ps and the late
clock-to-output 37.2 to 40.2 ps pessimistic at the slow corner, for the cause
below. Each written mode gave the same worst and total negative slack as its
source at its corner at both grades, and the models' figures do not depend on
the grade.

Release 1.0's models (run 24) lay within 7.8 ps of its block. Those of release
2.0 counted the late clock latency about 1.3% above the block's at every
corner, which showed as the uniform offset of input hold and late
clock-to-output in run 30. The model writer gives ``test_mode`` a
transition of its own and carried the slew of the clock multiplexer's select,
which ``test_mode`` drives directly in release 2.0, into every clock arc. The
select's arc is cut before the model is written, since ``test_mode`` is held
still in both modes, and the largest differences fell to 7.2, 2.3 and 1.5 ps
at the slow, typical and fast corners on release 2.0's layouts (run 32), and
to 7.3, 2.3 and 1.7 ps on release 3.0's (run 35). The remaining late
clock-to-output difference, pessimistic at every output, has no found cause.

In run 22 the models counted the late clock latency about 1.5% above the
block's, and input hold and the late clock-to-output were pessimistic by up to
43 ps. In run 24, with each corner's capacitance taken from the kit settings,
the largest difference is 7.8 ps. The fast model compared with the slow block
failed the check by up to 5.77 ns (run 22).

Compact derivative
------------------

The compact derivative (specification, section Derivative outline) is the
same block with change 2 in its RTL, in a smaller die, for the derivative
chip. What it shares with the base block (clocks, reset, test, speed grades,
timing of the ports) stands as above; this section gives what differs. Its
stepping B makes change 1 alone, on spare cells.

Outline. The die is a rectangle of 1500.00 x 2099.16 um (3,148,740 um²) from
the origin; the abstract (``copynet.lef`` of the derivative's views) has the
same outline, and so does the GDS. The core is 1479.84 x 2075.22 um: 549 rows
from 11.34 um and 3083 sites from 10.08 um.

Pins. The edges and the order of the pins are the base block's, held by
sign-off's frozen pin order against release 3.1: ingress ports and
``queue_ready`` on the west edge, copies on the east edge, each spread over the
whole edge with port 0 and output 0 at the north end, and clocks, reset,
``slot_sync``, test and scan pins on the north edge in their order. The pitch
on the west and east edges is 7.14 to 7.56 um (7.26 um on average, against
7.87 um on the base die), so the neighbouring blocks are re-pinned to the
derivative: ``doc/pins_s.txt`` gives each pin's edge, layer and centre,
generated by ``scripts/pin_table.py`` from the derivative's routed DEF. Port 0
takes ``in_data[15]`` at y = 2095.38 um down to ``in_soc[0]`` at 1971.90 um,
``queue_ready`` is at 1049.58 um, and ``in_soc[15]`` at 3.78 um; the east edge
holds the same heights from ``out_data[15]`` to ``out_soc[15]``. On the north
edge ``scan_in[0]`` is at x = 19.68 um, ``clk``, ``scan_clk``, ``rst_n``,
``slot_sync``, ``test_mode`` and ``scan_en`` at 651.36 to 848.64 um, and
``scan_out[15]`` at 1480.32 um.

Supply feeds and strap phase. The block's TopMetal1 straps are as on the base
block, 75.6 um apart per net: VDD at x = 47.88 + 75.6 k um (20 straps, to
1484.28 um) and VSS at x = 85.68 + 75.6 k um (19 straps, to 1446.48 um). The
chip's horizontal TopMetal2 straps must cross them at a pitch of at most 600
um per net, VSS midway between two VDD straps. Sign-off's IR check feeds the
derivative where TopMetal2 straps at this phase cross its straps: VDD at y =
311.12, 911.12 and 1511.12 um and VSS at y = 610.71, 1210.71 and 1810.71 um,
in block coordinates. These points are generated by ``scripts/supply_feeds.py``
on the derivative's own routed DEF (not copied from the base die, 30 of whose
147 points lie off this die). With them the drop is 0.12% on VDD and 0.29% on
VSS at 7.50 ns (88.2 mW), within the block's 1.5% (release 4.1, run 44). A chip whose
straps fall at another phase keeps the pitch; the block's drop then changes
with the distance from the nearest crossing, and the chip should run the
block's IR check at its own phase.
