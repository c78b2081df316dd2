Run 43: the derivative's clock tree by plan
===========================================

The derivative of release 4.0 drew 79.97 mW at 8.51 ns against release 3.1's
78.53 mW. ``make power-split`` on both layouts of run 42 placed the excess in
the free tree's leaves (``buf_8`` and ``buf_4`` at 7.5 sinks, +1.57 mW) and in
the signal wire of the smaller die (+0.60 mW), with the gated subtrees 0.35
mW below release 3.1's (specification, section Clock tree). This run chose
the tree at the tree stage, took three layouts through routing, and kept the
third. Placement stayed release 4.0's: ``8_detail_place.def`` has the same
SHA-256 (``cd9b5e1d...``) in every layout below. Release 3.1's routed DEF
rebuilt after each change to the shared tree stage with its SHA-256
``61eaee5f...``.

Trees at the tree stage
-----------------------

Each tree was built on release 4.0's placement in a scratch folder and priced
by ``make tree-power`` with the clock gates at the workload's rates of run
42's sign-off, in mW (about 0.6 mW above sign-off, the global routes' wire):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Tree options
     - Free tree
     - Gated
     - Total
     - Tree stage
   * - release 4.0 (builder's choice, leaves of 8)
     - 12.68
     - 3.11
     - 16.27
     - 2,996 cells, 16 levels
   * - ``-no_inverters``
     - 11.24
     - 3.06
     - 14.78
     - 2,476 cells; leads up to 0.241 ns
   * - inverters and ``buf_4`` to ``buf_16``
     - 11.69
     - 3.00
     - 15.16
     - free tree of buffers again
   * - inverters and ``buf_16``
     - 20.20
     - 3.06
     - 23.73
     - free tree of 732 ``buf_16``
   * - inverters alone, leaves of 8, 7 or 5
     -
     -
     -
     - no tree: "the tree does not reach its root"
   * - inverters alone, root cell ``buf_16``
     -
     -
     -
     - the root cell went before the clock multiplexer
   * - inverters alone, leaves of 6
     - 10.65
     - 2.99
     - 14.11
     - 4,541 cells, 23 levels

With any buffer in the list the builder keeps the free tree to buffers, and
only an inverter list puts inverters into the free tree. The plan took
inverters alone with leaves of 6, an estimated 2.15 mW below release 4.0,
over the go threshold of 0.8 mW.

Layouts
-------

**Layout 1**, the plan with release 4.0's table lead window (0.15 to 0.20 ns):
routed without violations; sign-off's slack, clocks, electrical and power
checks (``--only``) gave 77.73 mW at 8.51 ns, 88.19 mW at 7.50 ns, setup
+0.139 ns at 7.50 ns and hold +0.081 ns, but electrical failed::

    fail fanout/shift/typ_1p20V_25C: 1 pins over; worst clkbuf_18_17_0__00641_/Y 9 (at most 8)

Two table macros had been hung on one net of seven loads. Fix: a macro is
never hung on a net that already has the kit's 8 loads.

**Layout 2**: with that rule the nearest net for table 3 lay 249 um away, and
the tree stage failed on its own skew bar (0.419 ns at the time)::

    clock tree slow: insertion 2.341 ns over 578 port registers (2.259 to 2.422), 12796 sinks from 2.106 to 2.561 ns, skew 0.455 ns
    Error: clock_tree.tcl, 244 the clock tree misses its insertion delay or skew at the slow corner

The macro's wire had slowed a leaf that clocks table 2's address gate, and
the nine address registers below it came 0.064 ns after the tree's latest
sink. Fix: a try that makes any sink below the net, through clock gates,
later than the tree's latest sink is taken back. The layout then routed, and
sign-off gave 77.69 mW, 88.14 mW, setup +0.136 ns, hold +0.082 ns, electrical
passed. The clock tree check on sign-off's parasitics measured 0.426 ns over
every sink, 0.035 ns above the tree stage's 0.391 ns and 0.007 ns over the bar.

**Layout 3**: the tree stage holds 0.384 ns (0.035 ns kept for routing),
counting the skew from each macro to the tree's latest sink. With the lead
window's floor of 0.15 ns no net near table 0 qualified::

    Error: clock_tree.tcl, 261 no tree net leads the capture registers of g_table\[0\].u_table.u_sram.u_macro by 0.15 to 0.20 ns

The tail behind the capture registers, not the builder's own skew, sets the
skew to a macro: with ``-max_skew`` of 0.10 and 0.07 ns the trees' tails stayed
at about 0.21 ns and the stage again found no net, for table 2 and table 0.
Layout 2's sign-off showed the four tables' reads at +0.252, +0.136, +0.262
and +0.217 ns at tree-stage leads of 0.187, 0.170, 0.182 and 0.190 ns, so the
fixed floor did not stand for the setup bar. Fix: the tree stage times each
macro's reads after each try and keeps +0.10 ns, the floor falls to 0.11 ns
(below which no table kept the bar in release 4.0), and 40 nets are tried.
Leads 0.145, 0.168, 0.182 and 0.190 ns, from nets 300, 417, 111 and 443 um
away; tree stage skew 0.339 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout 3 against release 4.0
     - Release 4.0 (run 42)
     - Layout 3
     - Bar
   * - power at 8.51 ns
     - 79.97 mW
     - 77.71 mW
     - 0.5 mW below release 4.0
   * - power at 7.50 ns
     - 90.73 mW
     - 88.17 mW
     - 93.55 mW
   * - setup at 7.50 ns
     - +0.140 ns
     - +0.123 ns
     - +0.10 ns
   * - table reads at 7.50 ns
     - +0.140 ns
     - +0.151 ns
     - +0.10 ns
   * - hold, fast corner
     - +0.081 ns
     - +0.091 ns
     - 0
   * - skew over every sink, slow
     - 0.419 ns
     - 0.388 ns
     - 0.419 ns
   * - insertion, port registers, slow
     - 2.468 ns
     - 2.488 ns
     - 2.5 ± 0.25 ns
   * - tree cells
     - 2,996
     - 4,541
     -
   * - stepping B gates
     - 21
     - 21
     - 30

The worst setup path at 7.50 ns is now ``u_queue.u_tag_array.win_group[13]``
from ``u_queue.head[0]`` (+0.123 ns), within the queue. The clock tree check
failed as it should at a bar of 0.30 ns on this layout (``skew 0.388 ns over
0.30 ns``).

Power by group at 8.51 ns, sign-off's per-instance power, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 4.0
     - Layout 3
     - Difference
   * - free tree
     - 12.24
     - 10.21
     - -2.03
   * - gated subtrees
     - 2.94
     - 2.82
     - -0.12
   * - clock gates
     - 0.41
     - 0.41
     - 0.00
   * - flip-flops
     - 40.00
     - 39.97
     - -0.03
   * - repair and fanout buffers
     - 3.38
     - 3.33
     - -0.04
   * - hold cells, logic, spares
     - 6.86
     - 6.83
     - -0.03
   * - macros
     - 14.14
     - 14.14
     - 0.00
   * - total
     - 79.97
     - 77.71
     - -2.26

The free tree's internal power fell from 6.14 to 1.92 mW and its switching
rose from 6.10 to 8.29 mW, the inverters' input capacitance. Clock wire grew
from 358 to 386 mm, and the tree from 16 to 23 levels by the builder's count.

Weak points
-----------

* Routing added 0.049 ns to layout 3's tree-stage skew (0.339 to 0.388 ns),
  more than the 0.035 ns kept for it, so a tree between 0.370 and 0.384 ns at
  the tree stage could still miss 0.419 ns after routing.
* Leaves of 6, not 8, because the builder finds no inverter tree at 5, 7 or
  8; the plan's leaf at 8 would save about 0.13 uW more per sink.
* Three table macros are clocked over 300 to 443 um of wire from their nets.
* Setup at 7.50 ns is 0.017 ns below release 4.0's, on a queue path that the
  tree does not touch directly.
* The skew aim of 0.359 ns is not reached (0.388 ns).
* The signal wire's extra 0.60 mW against release 3.1 stays with the held
  placement.
