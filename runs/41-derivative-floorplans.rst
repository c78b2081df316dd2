Run 41: the derivative's floorplans, go or no-go at first placement
====================================================================

Each floorplan of the derivative was judged at its first placement against
four bars: every zone within its bound (0.70, channels 0.76), global route
without overflow, every path class but the table reads at +0.1 ns or more at
7.50 ns with ideal clocks (``make s-timing-placed``: the placed design on the
placement estimate, read with ``constraints/func.sdc`` as sign-off reads it,
with scan, gates, OCV and uncertainty), and the table reads at 0 or more
after the clock tree on global routes (``make s-timing-global-route``), with
each table's clock lead within 0.15 to 0.28 ns. Each layout ran in 2 to 3
minutes at THREADS=4, so most were taken through routing and stepping B's ECO
as well, to learn what the bars miss. F1 to F8 ran in scratch folders and
were not kept; F9 and F10 are the derivative's own build.

All floorplans share the die and the column (run 40); they differ in
placement settings, in the flow's handling of change 1, and in synthesis.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Plan
     - Change from the one before
     - Outcome
   * - F1
     - placer density 0.66
     - no-go: channels 0.791 (the placer fills their free rows to its target, and spares, macro ties and repair add about 0.05 to 0.07)
   * - F2
     - density 0.62
     - no-go: channels 0.760, just over; placement classes +0.539 (unit to unit), +0.708 (within a unit)
   * - F3
     - density 0.60, from the slope of F1 and F2
     - zones pass (channels 0.751); placement +0.399 (within a unit); table reads +0.143 after the tree, leads 0.178 to 0.246; no-go: global route overflow of one Metal4 track at the east mouth of queue channel 2, where the cells stood at 0.64 after repair (release 3.1's mouths: 0.57 to 0.60; the derivative's east mouths 0.62 to 0.69)
   * - F4
     - the 40 um beside each east mouth held to 0.85 of the placer's room in global placement
     - overflow 0, east mouths 0.48 to 0.50 after global placement and 0.58 to 0.63 after repair; no-go: within a unit -0.033 at placement (the ingress accepted-cells count). Taken on: routed, sign-off's slack and electrical checks passed at 7.50 ns (+0.063 ns), but stepping B missed 7.50 ns by 0.781 ns into out_active[15]: its registers lay 1,088 and 1,334 um from the run count, near output 15's pins, and the change's spare gates drove those wires unbuffered (release 3.1: 420, 477 um)
   * - F5
     - repair going on past an end it cannot reach
     - within a unit -0.147 at placement: worse, dropped
   * - F6
     - F4, with run_end[0] and out_active[15] held within 60 um of the run count (eco_neighbours)
     - stepping B -0.177 ns at 7.50 ns: the change returns the hold multiplexer of run_count[1], placed 1,250 um away, onto the register's Q_N (0.328 pF, 1.54 ns); change 1's room on stepping A -0.305 ns against its reserve
   * - F7
     - the cells driving the run count registers' data pins held too
     - the tree began with an inverter and the table lead search found one net and failed; the search now walks inverters (release 3.1 unchanged). Then overflow 1, room -0.397 ns, stepping B -0.149 ns (run_end[0]'s own next-state logic left 1,200 um away)
   * - F8
     - the drivers of the two held registers' data pins held too
     - first try: the incremental placement moved the capture registers, which overlapped; they are now held through both placements. Then overflow 0, room -0.257 ns, stepping B -0.377 ns into out_active[15]
   * - F9
     - synthesis given change 1's 2.6 ns reserve (constraints/synth_s.sdc)
     - room +0.743 ns (3.34 ns), flow's setup +0.069 ns, overflow 0, stepping B 21 gates at +0.069 ns; placement +0.644 ns, table reads +0.108 ns after the tree, leads 0.165 to 0.192. Sign-off at 7.50 ns: slack passed (+0.077 ns), electrical failed: repair behind the tree had moved the reset synchroniser's first stage onto rst_n. Repair now buffers such a port again (release 3.1 unchanged); then the whole run of copynet-s-fast passed 30 checks, record aside. The abstract measured 1500.00 x 2100.42 um, 3,150,630 um², over the goal, since the die lay 1.26 um above the origin
   * - F10
     - the die from the origin, 549 rows (die_at_origin)
     - go (below)

Without the reserve, the admitted-cells count, which adds the run count, was
synthesized as a ripple chain of about 30 stages (3.8 ns from run_count to
cells_admitted[30]); layout held it to the 4.64 ns that the reserve leaves
and repair could not shorten it, so change 1's room was 2.20 to 2.35 ns, and
the ECO, which takes about 2.5 ns there, missed. Release 3.1 has the same
chain at 2.51 ns of room.

F10, the derivative
-------------------

* Zones: north-west 0.582, beside T0 and T1 0.587, north-east 0.539, west
  0.577, channels 0.746, east 0.567, south-west 0.592, beside T2 and T3
  0.561, south-east 0.584; utilization 0.593 (band 0.55 to 0.63).
* Global route: no overflow (25.7% of the resources used).
* Placement, ideal clocks, 7.50 ns: table reads +0.187 ns, unit to unit
  +0.895 ns, within a unit +0.938 ns; every other class above +1.0 ns.
* Behind the tree on global routes: table reads +0.107 ns with leads 0.154,
  0.205, 0.192 and 0.153 ns; within a unit +0.088 ns, unit to unit +0.919 ns,
  output port +0.923 ns. Release 3.1 at the same point: table reads +0.202 ns.
* Change 1's room: +0.953 ns over the reserve after placement (release 3.1:
  +0.032 ns, ``make room-placed``), +0.711 ns on the routed design (release
  3.1: -0.089 ns, the 2.51 ns of run 39).
* Routed: flow's setup +0.153 ns at 7.50 ns, hold +0.081 ns; tree insertion
  2.468 ns over the port registers at the slow corner, skew 0.414 ns over
  12,796 sinks; 2,996 tree buffers and delay cells.
* Stepping B by ``flow/eco/change1.tcl``: 21 gates, no antenna, router or
  wiring fault, flow's setup +0.153 ns.

Sign-off of F10 before the release run, each level whole (``make
s-signoff-a``, ``make s-signoff-b``): copynet-s, copynet-s-fast, copynet-s-b
and copynet-s-b-fast each passed 30 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for them yet. The release run (run 42)
records them.
