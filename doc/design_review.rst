=============
Design review
=============

The plan was reviewed against the requirements in independent passes by
reviewers who had no part in it and were given only the requirements and the
plan. They reported only faults that they could show with a failing case. The
first review produced DR-01 to DR-15 and a second review of the revised plan
produced DR-16 to DR-18. The fixes below are in the specification. The review
of the revision 4.0 plan, the compact derivative, produced DR-R10 to DR-R22, and
the review of the revision 4.1 plan, the derivative's clock tree, DR-R23 to
DR-R27.

The testbench runs (``workload``, ``unicast``, ``multicast``, ``config``,
``full``, ``reset``, ``strobe``, ``gating``, ``random1``, ``random2``,
``testmode``, and from release 3.1 ``scansession``) and the RTL assertions
belong to the regression, and all of them pass. A check that belongs to a later stage
of the flow is marked planned until that stage has run.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - serious
     - Stepping B with ``reserve_out15`` set and a 16-copy cell at the head.
       The run is that one cell, change 1 cuts its count to 0, the head never
       moves, and ``queue_ready`` stays low for good once the queue fills.
     - The cut applies only to runs of two or more cells. A lone 16-copy cell
       is admitted with its interval cut to outputs 0 to 14, so a group of 16
       copies loses its last copy while the bit is set.
     - Stepping B ``multicast`` run with the bit set and a lone 16-copy cell
       at the head (no stall, output 15 idle, 15 copies), in the copies that
       make patches for change 1 and for both changes.
   * - DR-02
     - serious
     - The throughput figures were defined over loads that fill 16 outputs by
       construction, and 16 copies per slot was claimed for any window. Copy
       counts 3, 5, 1, 8, 2 sustain 12.7 copies per slot, and a window of 8
       sustains 8 unicast cells per slot.
     - Both figures are defined exactly (16 arrivals a slot into an empty
       queue over 8 slots, and 64 steady slots of a two-copy backlog). Unicast
       is sustained at ``ADMIT_WINDOW`` cells per slot and runs lose the
       outputs left at their end, which the unicast and mixed rates record.
     - ``workload`` run (``cells_per_slot`` and ``copies_per_slot`` against
       their goal of 16, unicast and mixed rates printed), ``unicast`` run.
   * - DR-03
     - minor
     - The egress header gave 5 bits to destination port and group together.
     - Group in bits 13:9, copy index in 8:5 and destination port in 3:0.
     - Header compared with the model in all runs, ``multicast`` run.
   * - DR-04
     - minor
     - A configuration cell first in a run wrote its table entry after the
       lookups of the cells behind it in the same run, so whether they saw the
       write depended on the backlog.
     - A configuration cell is always admitted alone, and its write in cycle
       31 comes before the next slot's lookups.
     - ``config`` run (table write followed by cells of that group in the
       same slot of arrival and in the next).
   * - DR-05
     - serious
     - The stepping B hooks drove nothing in stepping A (run copy total,
       translator valid bits, table bit 31), so synthesis would delete them
       and stepping B would need new flip-flops.
     - The hooks are kept through synthesis, scan and repair. The run total
       is read through ``LAST_RUN`` (DR-18) and table bit 31 through the
       configuration read-back.
     - Placement check in CI (every hook register present in the placed
       design), and the gate counts of ``eco/README.rst``, made on the
       stepping A netlist.
   * - DR-06
     - serious
     - Change 2 as first planned needed at least 33 gates (two per translator
       for the discard bit, a 16-input OR for the flag, one for the
       read-back).
     - Valid bit in a flip-flop with an inverted output, one A21O per
       translator, flag set from the four tables' read captures. About 24
       gates.
     - Gate counts on the stepping A netlist: 21 for change 1 and 23 for
       change 2 (``eco/README.rst``). Planned: the count again on the stepping
       B database.
   * - DR-07
     - serious
     - ``rst_n`` asserted 0.2 ns before a table write edge changed the SRAM
       address and write enable inside the setup window, so a random row was
       written, and ``out_valid`` fell between clock edges at the fabric.
     - Reset asserts and releases at clock edges through the synchroniser. A
       write is made only when cycle 31 is not a reset cycle, and a copy cut
       by reset ends early.
     - ``reset`` run (reset in the write cycle and one cycle later, in
       mid-traffic, tables read back, an access in the first cycle after
       reset), and the ``scansession`` run (every entry read back from every
       replica after a scan session and its reset, run 38).
   * - DR-08
     - serious
     - A configuration cell owns output 0, so the lookahead read a random
       entry for it. In stepping B an invalid entry would discard the
       response and set the flag.
     - Responses and idle outputs load the idle entry, whose valid bit is set.
     - ``config`` run from random tables, and the stepping B ``reset`` run
       (responses never discarded, flag clear) in the copies for change 2
       and for both changes.
   * - DR-09
     - serious
     - A 160 um spare grid missed all four queue channels (pair pitch
       317.56 um) and left capture flip-flops about 390 um from a spare. The
       centre of a grid square was 113 um plus the cluster's spread from each
       type.
     - A 140 um pitch (99 um to the square centre, 21 um left for the
       cluster) and clusters along every macro channel. Later replaced by a
       staggered grid at a 184 um pitch with gaps covered greedily, which
       reaches every row and pin (specification, Spare cells).
     - Spare coverage script on the routed design (farthest cell 103.3 um,
       run 17), seen to fail with spares removed (``runs/own-checks.rst``),
       and planted by sign-off in every release run as the fault
       ``spares_xor2_hole`` of ``copynet-b-fast``.
   * - DR-10
     - minor
     - A clock gate enabled by this slot's activity alone cut words 24 to 31
       of a cell whose pipeline runs into the next slot.
     - Enables cover this slot and the last at each stage's offset, and the
       valid and start-of-cell flip-flops are not gated.
     - ``gating`` run (a busy slot followed by an idle one on the same bank
       and lane).
   * - DR-11
     - minor
     - A change 1 patch written on the running adder compare gave the count
       register another next state than a netlist change after it, so the
       register-by-register proof failed.
     - Each RTL patch is written at the same register boundary as its netlist
       change.
     - Equivalence of each stepping B database with its patched RTL, and a
       wrong pairing that must fail (``make eco-equiv``), planted by sign-off
       as the fault ``eco_gate_pins_swapped`` of ``copynet-b``.
   * - DR-12
     - minor
     - A ``slot_sync`` in mid-slot realigned the counter, so rows 6 and 7 of
       that slot's cells were never written and two runs overlapped in the
       macros.
     - The counter aligns on the first strobe after reset and then runs free.
       A misaligned or missing strobe is counted as an error.
     - ``strobe`` run, RTL assertions on the write-to-read and
       read-before-overwrite margins.
   * - DR-13
     - serious
     - With tag array, concentrator, ingress registers and bank writers all
       west of the column, the west strip was at about 70% while the outline
       was sized for 47%, and the channels were counted as free area.
     - Running adder and tag array moved to the north-west and south-west
       corners. Utilization is taken over the core less macros and halos, and
       each zone is sized and reported at the outline's density.
     - Zone report at the first placement (run 08, see DR-20), and global
       route without overflow (run 16).
   * - DR-14
     - not a fault
     - The locked cell limit of 62,000 was read as above the sign-off size bar
       of 1.5 times the planned size.
     - No change. The locked limit is a ceiling of twice the estimate and the
       size check allows 1.5 times that setting. The planned size stays
       31,000.
     - Cell count of the first synthesis in the runs table (runs 01 and 08:
       48,959 cells at a window of 8).
   * - DR-15
     - minor
     - Utilization was defined one way in the plan and another in the
       sign-off figure (64% against 47% for the same layout).
     - The project's figure is defined, and each reported figure says which
       one it is.
     - Placement check of utilization, seen to fail on a wrong range
       (``runs/own-checks.rst``), and run 17 giving both figures (47.4% by
       the project's definition, 65.8% by sign-off's).
   * - DR-16
     - serious
     - ``queue_ready`` had no defined update or sampling cycle, so a full
       queue could drop cells from compliant ports. With 240 entries in use,
       16 arrivals and a 16-copy cell at the head, 255 are in use, and a port
       deciding in cycle 31 still saw the ready high.
     - The register changes only at the end of cycle 13. Ports sample it in
       cycle 31, and ingress accepts or drops by that same value.
     - ``full`` run.
   * - DR-17
     - serious
     - Clock insertion delay had only an upper limit, so hold at the boundary
       could fail between blocks that each sign off (this block at 1.2 ns,
       the fabric at 3.0 ns).
     - One insertion target of 2.5 ns with a tolerance of 0.25 ns at the slow
       corner (mean over the port registers), below the 3.0 ns cap and stated
       in the integration notes. The tree is built to it, and the earliest and
       latest arrival at the port registers are checked at both corners and in
       both steppings.
     - Clock tree script on sign-off's parasitics (2.616 ns mean at the port
       registers, 0.280 ns skew, run 17), in both steppings (``make checks-b-*``),
       planted by sign-off as the fault ``clock_delay_at_ingress_register``
       of ``copynet-fast``.
   * - DR-18
     - minor
     - Stepping B change 1 made the copies-sent counter wrong. It counted the
       registered run total, which stays at 16 when change 1 holds a cell back
       or cuts a lone cell to 15 copies.
     - ``COPIES_SENT`` counts ``out_soc`` at the output registers, the copies
       that actually leave. The registered total stays for change 1's test
       for 16 and is read through ``LAST_RUN``.
     - ``config`` run (counter read back against the model).

A third review was held after the first synthesis and placement, on the
specification and interface as they then stood, and produced DR-19 to DR-27.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-19
     - serious
     - With the insertion target of 2.5 ns and a tolerance of 0.25 ns, an
       ingress block built to 2.25 ns and this block to 2.75 ns each pass
       their own hold checks (port budgets count from each block's own mean
       clock arrival with a minimum outside delay of 0), but the data from
       the neighbour changes at about 2.55 ns, before this block's capture
       edge at 2.75 ns plus hold.
     - Every block holds its outputs at least 0.55 ns after its own mean clock
       arrival (the 0.5 ns spread of the tolerance plus the hold
       uncertainty), set as a minimum output delay of -0.55 ns on the copy
       streams and ``queue_ready``, and the integration notes require the same
       of the neighbours.
     - Sign-off hold with the constraint in place (worst output hold 0.160 ns
       beyond it at the fast corner, run 17).
   * - DR-20
     - serious
     - The placement plan put the tag array in the south-west corner, but it
       needs about 254,000 um² against 214,000 um² free there, so placement
       is free and nothing kept the west strip from DR-13's overload.
     - Placement stays free (fences displaced unnamed logic by up to 1.9 mm,
       runs 04 and 05), and the placement check fails any zone whose placed
       density exceeds 0.70, the west strip included.
     - Placement check in CI (west strip 0.57, channels 0.67 at run 08).
   * - DR-21
     - serious
     - The whole 2% IR-drop limit was given to the block from its pins, and
       the chip's drop to those pins adds to it: a block at 22 mV and 6 mV in
       the chip's TopMetal2 leave 28 mV (2.3%) at the cells.
     - The limit is shared: 1.5% for the block's grid from its TopMetal1
       pins and at most 0.5% at those pins for the chip, stated in the
       integration notes with the strap pitch. Up to release 3.0 the locked
       bar of sign-off stood at 2% and the README held sign-off's figure to
       1.5%. From release 3.1 the locked limits of both grades give 1.5%.
     - Sign-off's IR check: 0.218% on the worse rail at a 600 um TopMetal2
       pitch (run 17), against 1.5% from release 3.1.
   * - DR-22
     - minor
     - The outline was sized with spare cells at 2% of the standard-cell area
       while the 120 um reach needs 3.2%, which leaves the utilization at
       about 47.9% instead of 47%.
     - The outline was frozen with the spares planned at 3.3%. The staggered
       grid of the specification (Spare cells) now reaches every cell at
       2.18%, so the outline keeps about 1% of the cell area in hand.
     - Floorplan report: 47.4% with the spares planned at 3.3%; spare check:
       2.18% in 131 clusters (run 23).
   * - DR-23
     - minor
     - A 140 um grid with channel clusters alone leaves cells beside the outer
       edges of the queue column up to 136 um from a cluster.
     - Clusters stand on a staggered grid at a pitch of r √3, and a greedy
       cover adds clusters until every placed cell, every row point on a
       20 um grid and every signal pin is within reach.
     - Spare check: farthest cell 111.9 um from a NAND2B (run 23), seen to
       fail at a 3.03% share against its 1.5 to 2.5% band, and planted by
       sign-off as the fault ``spares_xor2_hole`` of ``copynet-b-fast``.
   * - DR-24
     - minor
     - The interface gave a default window of 16 while the block is built at
       8, so a run of 12 one-copy cells was predicted where 8 are admitted.
     - The default is 8 and the interface states that its figures hold for
       it.
     - Testbench runs at the default of 8.
   * - DR-25
     - minor
     - Stepping B change 1 did not say which counters see the cut. A two-copy
       backlog registers runs of 8 cells and 16 copies that are cut to 7.
     - ``LAST_RUN`` shows the run as registered before the cut,
       ``CELLS_ADMITTED`` counts cells after the cut (a held-back cell once),
       and ``COPIES_SENT`` counts copies that leave.
     - Planned: stepping B testbench run with the bit set.
   * - DR-26
     - minor
     - The interface said ``queue_ready`` changes only at the end of cycle 13,
       but a reset in cycle 20 clears it at once.
     - The interface states the reset exception.
     - ``reset`` run (outputs compared in every reset cycle).
   * - DR-27
     - minor
     - A window of 8 saves 8% of the cells but halves the unicast rate and
       cuts a backlog of one- and two-copy cells from 15 to 12 copies per
       slot.
     - No change. The window is set nearest the cell estimate, as the sizing
       rule asks, and the specification records the throughput cost.
     - ``workload`` run (unicast rate 8.00 recorded).

The clock gating of release 2.0 was reviewed on the requirements and the
specification with its new section Clock gating, before layout, and produced
DR-28 to DR-34.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-28
     - serious
     - The expected saving took 5.05 µW for a held flip-flop's clock pin from
       sign-off's power check. Each table of sg13g2_sdfrbpq_1's clock pin gives
       0.0105 pJ per edge, 2.46 to 2.56 µW at 117.5 MHz, and the pin carries
       an unconditional table beside its conditional ones, so the check reads
       twice any one of them. On the tables alone the saving is about 11.7 mW
       (8.6 to 15.0), not 18.2.
     - The specification states both readings. The targets stay those of the
       power check, which measures both releases the same way, and the saving
       stays above 10 mW on either reading at its centre.
     - Sign-off's power check on both releases (run 24, run 28).
   * - DR-29
     - serious
     - A gated sub-tree left late by the tree builder would pass an insertion
       and skew check taken over the port registers alone, and the tag array
       rows are two gates and two buffers (about 0.87 ns at the slow corner)
       below their free leaf.
     - Skew is taken over every sink, gated ones and macros included, at both
       corners, in the flow's reports and the own clock check. Only the tag
       array rows are nested; the new bank writer and even row gates hang on
       the free tree.
     - Own clock check and flow reports (run 28: sinks from 2.502 to 2.755 ns
       at the slow corner). The clock check is planted by sign-off as the
       fault ``clock_delay_at_ingress_register`` of ``copynet-fast``.
   * - DR-30
     - minor
     - The bank writer rows' enable was written as "a valid word", while an
       invalid word inside an accepted cell is stored as received.
     - The enable is a word of an accepted cell. The writer's valid is the
       held ``cell_valid`` of the accepted cell, as in release 1.0.
     - ``full`` and ``random`` runs (error words compared at the pins).
   * - DR-31
     - minor
     - Removing the hold multiplexer takes about 0.08 ns from the hold slack
       of paths from free flip-flops into gated ones (read captures into even
       rows, word registers into rows), which needs hold repair the estimate
       did not count.
     - The specification says so, and the delay cells are counted by class
       before and after.
     - Buffer classes of run 27 and the layout of run 28.
   * - DR-32
     - minor
     - The pay-off rule credited a gate with n/8 - 1 tree buffers, while the
       leaf buffers of a group only move below its gate.
     - No credit is taken. A gate still pays in area from 2 bits.
     - Specification, section Clock gating.
   * - DR-33
     - minor
     - The lists of gated registers contradicted each other (serializers,
       word registers, ``cell_valid``), so the gate count of 409 could not be
       checked.
     - One table gives every gate with what clocks it, its bits and its enable.
     - Specification, section Clock gating.
   * - DR-34
     - minor
     - The plan put change 2's sticky flag in a spare flip-flop without
       saying how it is cleared.
     - The flag is the kept ``status_flag`` flip-flop, which the internal
       reset clears. No spare flip-flop is used.
     - Stepping B cases (``STATUS`` read after an invalid entry) on the
       patched RTL and the routed netlists. A reset with the flag set is not
       among them.

The review also worked through and found sound the concentrator tags against
Theorem 2 of *Nonblocking properties of banyan networks in ATM switch design*
(section 1) for 5 arrivals with the tail at 14, the bank and row mapping with
pointer wrap, the 4-cycle macro schedule against 16 arrivals and 16
departures, the read-before-overwrite window for a read start from cycle 14 to
42, the broadcast banyan with the head wrapping past bank 15, the 9-cycle read
to header path, the SRAM access times, the ready threshold of 240, the pin
counts of 289 west, 288 east and 38 north, the port slacks, and the equality
of change 1's count cut with a 15-copy limit for runs of two or more cells.
The RTL asserts the non-blocking property in each network element and both
queue margins in all runs.

The 7.50 ns speed grade was reviewed twice. The work order itself produced
DR-35 to DR-39, and the plan in the specification's section Speed grades, given
with the requirements to a reviewer who had no part in it, produced DR-40 to
DR-47. Runs 33 to 35 hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-35
     - serious
     - The timing picture was to be read from the flow's own slow-corner
       report, which reads ``read_active[0]`` at +0.235 ns where sign-off
       reads +0.616 ns at 8.51 ns. At 7.50 ns it would show -0.775 ns for
       sign-off's -0.394 ns, and a repair aimed at it would spend cells on
       0.38 ns that sign-off does not see.
     - The picture is sign-off's timing of release 2.0 at 7.50 ns, classed on
       sign-off's parasitics. The flow's extraction and routed repair were
       brought to sign-off's reading.
     - Run 34 (picture), run 33 (three readings of the worst 100 end points
       before and after).
   * - DR-36
     - serious
     - A table reads in 6.4 ns, so its read keeps about 0.2 ns at 7.50 ns,
       less than release 2.0's skew of 0.295 ns, and the tables read in
       consecutive cycles.
     - Each table macro is clocked 0.15 to 0.28 ns ahead of its capture
       registers (section Speed grades).
     - Sign-off timing at 7.50 ns, table read setup at the slow corner and
       the table pins' hold at the fast one (runs 34 and 35).
   * - DR-37
     - serious
     - The layout held change 1's registers 2.0 ns inside the clock while the
       change took 2.4 ns, so a path closed to its bound fails by 0.4 ns in
       stepping B, and ``run_count`` also starts paths into ``read_active``.
     - The reserve is 2.6 ns, from the 2.4 ns of the change and 0.2 ns for a
       spare's wire on a tapped net, reported after placement and on the
       final design, and stepping B is signed off at 7.50 ns.
     - Stepping B timing at 7.50 ns (runs 34 and 35). The room report on
       the final design stops the flow when it finds none of change 1's
       registers, which sign-off plants as the fault ``room_change1_names``
       of ``copynet``.
   * - DR-38
     - minor
     - The output budgets allowed an SDC minimum of 0.0, while the
       specification holds outputs 0.55 ns past the mean clock arrival, so
       sign-off would pass a cut of the hold cells that fails at the
       neighbour.
     - The 7.50 ns grade's limits set the output minimum to -0.55 ns, as the
       constraints do, and the 8.51 ns grade's limits do the same from
       release 3.1.
     - Sign-off's port budget and output hold checks at 7.50 ns, and at
       8.51 ns from release 3.1.
   * - DR-39
     - minor
     - The 5% power ceiling was stated as 82.5 mW and said nothing of the
       faster grade, whose netlist draws about 89 mW at 133.3 MHz.
     - 82.45 mW at 117.5 MHz and 93.55 mW at 133.3 MHz, the same energy per
       cycle, each from the workload at its own period.
     - Sign-off power at both grades.
   * - DR-40
     - serious
     - A table lead of up to 0.35 ns on global routes, with the 0.25 to
       0.32 ns spread that the tree reaches after routing, gives 0.67 ns of
       skew over every sink, above the 0.6 ns limit.
     - The lead is bounded to 0.15 to 0.28 ns, the upper bound set by the
       skew, and each table takes the tree net nearest its pin whose lead,
       its own wire included, falls inside the bounds.
     - Clock check over every sink, table pins included, at both corners on
       sign-off's parasitics (run 34: 0.358 ns on layout A9).
   * - DR-41
     - serious
     - Change 1's reserve of 2.6 ns equals the 2.4 ns of release 2.0's
       change and 0.2 ns of loading, with nothing for a new placement, where
       a spare one grid pitch farther costs up to 0.32 ns more, and stepping B
       cannot move a cell to get it back.
     - Stepping B is built and signed off on every stepping A layout at both
       grades, so a missed reserve fails the release run. On the 7.50 ns
       layout the change took 1.82 ns on ``out_active[15]`` (3.226 to
       1.408 ns), and its worst path keeps 1.388 ns, so 2.6 ns stands.
     - Stepping B timing at 7.50 ns (run 34, layout A5) and the release run (run 35).
   * - DR-42
     - minor
     - The port path was planned as a flip-flop and at most a buffer, which
       cannot hold an output 0.55 ns past the mean arrival at the fast corner,
       so the planned output slacks were too high.
     - The specification counts the hold delay cells into each output path
       and restates the planned slacks.
     - Sign-off's port budgets at both grades and output hold at the fast
       corner (run 34: 0.288 ns on ``out_data``).
   * - DR-43
     - minor
     - The plan did not say that the mean clock arrival is taken at each
       corner. With the slow corner's 2.5 ns at the fast corner the outputs
       would need 1.6 ns more delay and miss setup.
     - Stated in the specification's Budgets.
     - Sign-off's output hold at the fast corner and setup at the slow one.
   * - DR-44
     - minor
     - The plan left open whether the 3.0 ns limit applies to the mean or the
       latest sink, and whether clock gate pins count in the skew, where a
       bank gate's pin arrives 0.85 ns before its rows.
     - The limit applies to the latest sink, and the skew spans every
       flip-flop and macro clock pin, the gates' own pins not counted, as the
       clock check measures it.
     - Clock check (latest sink 2.606 ns on layout A9), planted by sign-off
       as the fault ``clock_delay_at_ingress_register`` of ``copynet-fast``.
   * - DR-45
     - minor
     - Change 2's reserve of 0.5 ns is exceeded by 0.015 ns if its A21O sits
       at the far end of the 120 um reach on a diagonal.
     - None needed on this layout: the change cost 0.155 ns on the discard
       bit (3.398 to 3.243 ns), and the flag path keeps 2.835 ns.
     - Stepping B timing at 7.50 ns (run 34) and the release run (run 35).
   * - DR-46
     - minor
     - The plan's text could be read as the lead adding to the macro inputs'
       hold requirement, which it lowers, and said that the captures' hold
       was untouched.
     - Corrected. The lead adds to the macro inputs' hold slack and takes
       the same from the captures', which keep about 2 ns at the fast corner.
     - Sign-off hold on the table pins at both corners.
   * - DR-47
     - minor
     - The plan cited one run both for the unrepaired picture and for the
       layout that closed it, so no run showed that no RTL change was needed.
     - The runs are named apart: release 2.0 timed at 7.50 ns, and the
       layouts repaired at 7.50 ns.
     - Run 34.

   * - DR-R10
     - serious
     - The derivative's outline holds the cells at 56% against the base die's 47% rule, and its placement at 0.59 would fail the base die's band of 0.44 to 0.52 and leave the placer 0.04 over the placed utilization at 0.60.
     - The outline is the derivative chip's allocation; the 47% rule stays the base die's. The derivative's band (0.55 to 0.63) and placer density (0.60, with the placer's own utilization at 0.52) are derived in the specification's section Derivative outline and set in flow/derivative, which the base die's stages and check do not read; the zone bounds stand.
     - CI's placement check on the derivative (make s-layout-ci: 0.593 within 0.55 to 0.63, every zone within its bound, run 41); the same DEF against the base die's settings alone fails the utilization band.
   * - DR-R11
     - serious
     - A floorplan that closes 8.51 ns but not 7.50 ns would leave two outlines for one layout.
     - One outline for both grades; a floorplan closes only when both close, with the fallback named in advance (a 7.50 ns miss listed, or the die grown to 1540 x 2156 um).
     - F10 closes both grades on one outline: sign-off of all four derivative levels (runs 41 and 42); no fallback was needed.
   * - DR-R12
     - serious
     - A go/no-go of placed slack within 5% of 7.50 ns either fails every floorplan or never sees the table reads.
     - Every class but the table reads at +0.1 ns or more at placement, read as sign-off reads it; the table reads after the tree on global routes, each lead within 0.15 to 0.28 ns, at 0 or more.
     - make s-timing-placed and make s-timing-global-route at each floorplan (run 41): F10 +0.895 ns at placement, table reads +0.107 ns with leads 0.153 to 0.205 ns.
   * - DR-R13
     - serious
     - A release run of the derivative alone leaves the base die's own checks and faults unrun at the release commit, and --release finds no derivative rows without --record.
     - make signoff builds and signs off all ten levels, both dies side by side, with --record at the release commit; make signoff-release runs the release bars on all ten.
     - Release run (run 42).
   * - DR-R14
     - minor
     - Only the locked limits file of a configuration's own name is required, and the derivative's stepping B had none.
     - Locked limits files for copynet_s_b and copynet_s_b_fast; each derivative configuration includes its own.
     - Sign-off's lock check on the four derivative levels (make function-checks-s in the working tree beside the lock, run 42).
   * - DR-R15
     - minor
     - Change 2's 0.5 ns reserve and its two A21O spares per translator cluster stay with a reason that is false once change 2 is in the RTL.
     - Both go in the derivative: constraints/flow_s.sdc has no flag reserve, and flow/derivative/spares.tcl sets no extra A21O.
     - Derivative constraints and spare table (doc/spare_table_s.rst: 121 A21O spares, one per cluster).
   * - DR-R16
     - minor
     - 2100 um is 550.22 rows; the abstract starts at the origin 1.26 um below the die and measures 3,150,630 um².
     - The derivative's die starts at the origin (die_at_origin), 1500.00 x 2099.16 um with 549 rows, so the abstract is the die.
     - Floorplan F9 showed the 3,150,630 um² abstract and F10 the fix (run 41); the LEF of the derivative's views measures 1500 x 2099.16 um (run 42).
   * - DR-R17
     - minor
     - Pins spread over the shorter edges read as north and south; output 0 moves and the pitch falls from 7.90 to 7.29 um, so neighbours are re-pinned, while the placement check orders only west and east pins.
     - Pins over the whole west and east edges, the north pins in their order, pin order frozen against release 3.1's stepping A, pin coordinates in the integration notes (doc/pins_s.txt).
     - Sign-off's frozen check on copynet-s and copynet-s-fast (ports and pin order against release 3.1's routed DEF, run 42).
   * - DR-R18
     - minor
     - 30 of the base configuration's 147 supply sources lie off the derivative's die.
     - Feeds generated by scripts/supply_feeds.py on the derivative's routed DEF; the strap phase is in the integration notes.
     - Sign-off's IR check on the derivative: 0.10% on VDD and 0.30% on VSS at 7.50 ns (run 41, F10).
   * - DR-R19
     - minor
     - Change 1's reserve derived again before any derivative wires could only fall below 2.6 ns.
     - The reserve stays 2.6 ns; the room is reported after placement (make room-placed) and on the final design against it and against release 3.1's 2.51 ns.
     - Room +0.953 ns over the reserve after placement and +0.711 ns on the routed derivative, no shortfall; change 1's ECO on the routed derivative took 21 gates within it (run 41).
   * - DR-R20
     - minor
     - The quoted zone densities were release 1.0's; a corner above 0.477 that keeps its cells exceeds 0.70 in the derivative.
     - Zone densities measured on release 3.1 in the derivation.
     - Run 40 and the specification's section Derivative outline (the north-west corner at 0.500 would reach 0.716; the placer spreads it, and the derivative places it at 0.582).
   * - DR-R21
     - minor
     - With the derivative and a base rebuild the release takes about 4 hours, twice the plan.
     - The whole release run, ten --release runs side by side included, is planned to end within a session.
     - Release record times (run 42).
   * - DR-R22
     - minor
     - The README called 3,365 tree buffers release 2.0's; it is release 3.0's, and release 2.0's is 2,875.
     - Corrected in the README at release 4.0.
     - README.
   * - DR-R23
     - serious
     - The tree stage hung each table macro on a net whose lead lay within 0.15 to 0.28 ns and held skew only to 0.6 ns, so a tree that misses the 0.419 ns skew bar passed every check until sign-off.
     - The derivative's settings hold skew over every sink to 0.419 ns in the clock tree check and to 0.384 ns at the tree stage (0.035 ns kept for routing), a macro's try is taken back when it widens the skew or makes a sink below its net later than the tree's latest, and the lead window is 0.11 to 0.20 ns with each macro's reads timed against +0.10 ns (specification, section Clock tree).
     - The tree stage failed a tree at 0.455 ns and found no net for a table at 0.384 ns before the rules were completed; the clock tree check failed at a bar of 0.30 ns on the taken layout; skew 0.388 ns routed on sign-off's parasitics (run 43), the same on both steppings in the release run (run 44).
   * - DR-R24
     - serious
     - A saving per sink multiplied over every sink counts gated sinks at the full clock rate and overstates the saving about twice.
     - The estimate (make tree-power) takes each clock gate's output rate from a sign-off run's activity and reports the free tree, the gated subtrees and the gates apart; the signal wire is left as placed.
     - Specification, section Clock tree: estimate 2.15 mW (free tree 2.04, gated 0.12) against 2.26 mW measured (run 43).
   * - DR-R25
     - serious
     - Power read from the slow tables understates a saving by about a fifth, since sign-off measures at the typical corner.
     - Drive and slew from the slow tables, power from the typical ones.
     - Specification, section Clock tree, table Leaf cells.
   * - DR-R26
     - minor
     - One README table with release 4.0's column as well takes the README to about 12,000 characters.
     - The README holds one table of four columns; release 4.0's derivative figures are in the release history.
     - The README of release 4.1's record, 11,055 characters (run 44).
   * - DR-R27
     - minor
     - The no-go branch would have dropped the power goals.
     - The power goals went into every sign-off configuration before the layout work.
     - Sign-off's goal check, ``power_mw`` among its goals, passed on all ten levels in the release runs (run 44).

The second review also found sound the table read with the lead, by an
estimate of 0.5 to 0.7 ns that leaves out the common clock path which the lead
gives up (the layouts of run 34 read 0.12 to 0.29 ns), the queue read with the capture registers at their
pins (about 1.3 ns), the clock gate enables at 7.50 ns (5.9 ns for the enable
path), scan shift at 25 MHz on the same tree, the port budgets at 7.50 ns
(4.24, 3.89, 3.18 and 4.59 ns inside the block, each tighter than at
8.51 ns), both power ceilings (701.6 pJ per cycle), and change 2's flag path
(about 3 ns against 6.6 ns).
