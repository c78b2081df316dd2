Own checks seen to fail
=======================

Every check that the project writes for itself was run once on a bad input and
failed there. The bad inputs were copies in the build folder, never committed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - What it printed
   * - placement check (``scripts/check_placement.py``)
     - a queue macro turned R180 in a copy of the placed DEF
     - ``FAIL macro orientation``, exit 1
   * - placement check
     - a settings copy with TopMetal2 as the top routing layer
     - ``FAIL routing layers``, exit 1
   * - placement check
     - a settings copy with an unclosed brace
     - could not run, exit 2
   * - placement check, utilization and zones
     - a settings copy allowing 0.30 to 0.40 utilization and 0.55 zone
       density, on the CI's placed design
     - ``FAIL utilization: 0.498 ... allowed 0.3 to 0.4`` and ``FAIL zone
       west: density 0.569 ... limit 0.55``, exit 1
   * - placement check, the channels' own bound
     - the CI's placed design of release 3.0 before the bound existed, a
       settings copy with the channels' bound at 0.74, and one naming a zone
       ``channel`` that does not exist
     - ``FAIL zone channels: density 0.742 ... limit 0.7``, ``FAIL zone
       channels: density 0.742 ... limit 0.74``, and ``could not run:
       zone_density_own names no zone channel``
   * - clock tree (``scripts/check_clock_tree.tcl``)
     - a delay cell put in front of one ingress register's clock pin
     - ``insertion delay 3.116 ns over 3.00 ns`` and ``skew 0.792 ns over
       0.60 ns``
   * - clock tree
     - a DEF that does not exist
     - ``cannot read``, fail
   * - spare coverage (``scripts/check_spares.py``)
     - every XOR2 spare deleted, then the XOR2 of four clusters only
     - ``FAIL coverage xor2: no spare of this type``, then farthest cell
       141.9 um with 46 cells beyond 120 um
   * - spare coverage
     - the placed DEF, before a clock tree exists
     - all 188 spare flip-flops ``clocked by the root``
   * - scan shift simulation (``tb/scan_shift_tb.sv``)
     - the scan enable of one spare flip-flop tied low in a netlist copy
     - chain 1 with 820 of 1640 bits wrong, ``SCAN FAIL``
   * - scan chain trace (``scripts/scan_chains.py``)
     - the scan data input of one flip-flop tied off
     - ``chain 1: after 400 registers the chain reaches nothing``
   * - scan description against the scan shift simulation
       (``scripts/check_scan_def.py``, ``make check-scan-def-a``)
     - stepping A's ``copynet_scan.def`` with the first register of chain 0
       deleted, and a description that does not exist
     - ``chain 0: 798 registers described in chain_0, 799 shifted`` and
       ``scan description FAIL``, exit 1; ``could not be checked`` and
       ``scan description FAIL``, exit 2
   * - scan description writer (``scripts/scan_def.py``)
     - netlist copies of stepping A with the test enable of one clock gate
       tied low, and with one leaf buffer of the clock tree turned into an
       inverter
     - ``test enable not driven by scan_en`` and ``scan_def FAIL``; 813
       registers listed as lockups on the falling edge and ``scan_def FAIL``,
       exit 1
   * - four-state simulation (``tb/xprop_tb.sv``)
     - an unknown on ``in_valid[15:12]`` in one cycle of a copy of the case
     - ``queue_ready`` unknown from 14 cycles later, RTL and netlist runs fail
   * - model self-checks (``model/test_model.py``)
     - a broken variant of the model or network for every check
     - each check reports its broken input as failing (table in the
       model's README)
   * - scan swap, both-output hooks (``flow/scan_swap.tcl``)
     - the run count pattern written without braces in
       ``flow/settings/design.tcl``, so that Tcl took the escaped brackets as
       a character class
     - ``both outputs: 0 registers match *u_running_adder.run_count[*]*``
       and ``no register matches the both-output pattern``, the stage
       stopped
   * - spare share (``scripts/check_spares.py``)
     - the routed DEF of run 18, whose square grid took 186 clusters
     - ``FAIL spare area: 3.03% ... band 1.5 to 2.5%``
   * - spare flip-flops behind a clock gate (``flow/clock_tree.tcl``)
     - release 2.0's placed database with the clock pin of ``spare_0_flop``
       moved to the output of the adder's output gate
     - ``1 spare flip-flops sit behind a clock gate``, the stage stopped
   * - equivalence of the revision (``make equiv-revision``)
     - a copy of release 2.0's RTL with the ``gfc`` gate enabled by
       ``word[1]`` (run 31)
     - ``unproved 64`` and ``revision equivalence: FAIL``, exit 1
   * - placement check of the derivative, its own band
     - the derivative's placed DEF (run 41, F10) judged with the base die's
       settings alone, without ``flow/derivative``
     - ``FAIL utilization: 0.593 ... allowed 0.44 to 0.52``, exit 1
   * - scan description of the derivative (``make s-check-scan-def-a``)
     - the derivative's ``copynet_scan.def`` with the first register of chain
       0 deleted
     - ``scan description FAIL: 1 differences``, exit 1
   * - derivative's clock tree check, skew over every sink
       (``make s-check-clock``)
     - run 43's layout 3 on its sign-off parasitics with the skew bar set to
       0.30 ns (``S_CLOCK_LIMITS``)
     - ``FAIL skew 0.388 ns over 0.30 ns``, ``check_clock_tree slow FAIL``,
       exit 2
   * - tree stage's skew bar (``flow/clock_tree.tcl``)
     - run 43's layout 2 before a try was taken back for a late sink below
       its net: a table macro 249 um from its net
     - ``skew 0.455 ns`` and ``the clock tree misses its insertion delay or
       skew at the slow corner``, exit 1
   * - tree stage, table leads with the skew to each macro
     - run 43's tree with the lead floor at 0.15 ns and the tree stage's skew
       bar at 0.384 ns
     - ``no tree net leads the capture registers of
       g_table[0].u_table.u_sram.u_macro by 0.15 to 0.20 ns``, exit 1
   * - power by group (``make power-split``)
     - run 43's layout 3 read against release 4.0's sign-off run, whose
       power table lacks the new tree and repair cells
     - ``12203 instances of the layout have no power, such as hold21718``,
       exit 1
   * - layer density (``scripts/density_windows.py``, run 45)
     - release 3.1's GDS read with the derivative's DEF
     - ``FAIL: build/flow/final.gds: top cell copynet spans [0.0, 1.26,
       1622.4, 2274.3], the DEF's die is [0.0, 0.0, 1500.0, 2099.16]``, exit 1
   * - fill capacitance (``scripts/fill_capacitance.py``, run 45)
     - a copy of the kit's ITF without its Metal3 line; and fill asked at
       8 um, beyond the field's width
     - ``FAIL: the ITF has no conductor Metal3`` and ``FAIL: Metal2: fill at
       8.0 um leaves less than 5.0 um of it inside the 12.0 um half-width of
       the field``, exit 1
   * - fill parasitics (``scripts/fill_spef.py``, run 45)
     - the derivative's sign-off SPEF read with release 3.1's DEF
     - ``FAIL: ... _01052_ is not a net of the DEF``, exit 1
   * - fill timing (``scripts/fill_timing.tcl``, run 45)
     - a SPEF that does not exist; ``FILL_CHECK=both``
     - ``FAIL reading build/bad/none.spef: STA-1640`` and ``FAIL: FILL_CHECK
       is both, not max or min``, exit 1
   * - fill bound (``scripts/fill_bound.py``, run 45)
     - a filled table cut to its first 100 end points
     - ``FAIL: 28848 end points are in one table only``, exit 1

Faults planted by sign-off
--------------------------

Sign-off's ``faults`` check plants one fault in each own check that ``make
signoff`` runs, in the configuration of the layout that the check judges. Each
fault is planted in a copy of the project and its build folder. Its command must
pass on a clean copy and fail on the planted one with the text given. The
patches and scripts are in ``tests/faults``, and every one of them begins with
the words ``deliberate test bug``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - Configuration
     - Fault and check
     - What is damaged
     - What the check prints
   * - ``copynet``
     - ``placement_queue_macro_turned``, placement check (``make
       check-placed``)
     - the first queue macro turned R180 in the placed DEF
     - ``FAIL macro orientation: 12 macros, u_queue.g_macro[0].u_sram.u_macro
       S``
   * - ``copynet``
     - ``room_change1_names``, room report of the final stage (``make final``)
     - change 1's register names in ``flow/settings/design.tcl``, which no
       longer match the design
     - ``no cell matches u_running_adder.run_counter*
       u_running_adder.run_totals*``, the stage stopped
   * - ``copynet``
     - ``queue_macro_test_mode``, testbench (sign-off's ``bench``)
     - the ``test_mode`` term dropped from the queue macros' enable in
       ``rtl/cn_sram_queue.sv``
     - ``SRAM macro 0 enabled in test mode`` in the run ``test=testmode``
   * - ``copynet_fast``
     - ``clock_delay_at_ingress_register``, clock tree (``make check-clock``)
     - two delay cells put in front of the clock pin of
       ``u_ingress.data_in[0]`` in the final DEF
     - ``FAIL insertion delay 3.663 ns over 3.00 ns`` and ``FAIL skew 1.295 ns
       over 0.60 ns``
   * - ``copynet_fast``
     - ``xprop_unknown_valid``, four-state simulation (``make xsim-rtl``)
     - ``in_valid[15:12]`` unknown in cycle 326 of the workload case, the first
       start of a cell on ports 12 to 15
     - ``XPROP FAIL: first unknown control output in cycle 340``
   * - ``copynet_fast``
     - ``scan_description_short``, scan description against the shift
       simulation (``make check-scan-def-a``)
     - the first register of chain 0 deleted from stepping A's
       ``copynet_scan.def``
     - ``chain 0: 798 registers described in chain_0, 799 shifted`` and
       ``scan description FAIL``
   * - ``copynet_b``
     - ``layers_cell_moved``, layer comparison (``make compare-layers``)
     - the logic cell nearest the centre of stepping B's GDS moved three sites
       east
     - ``base layers differing: Activ.drawing 1/0, GatPoly.drawing 5/0, ...``
       and ``LAYERS FAIL``
   * - ``copynet_b``
     - ``eco_gate_pins_swapped``, ECO equivalence (``make eco-equiv-both``)
     - the two inputs of change 1's gate ``borrow2_n`` swapped in stepping B's
       netlist
     - ``Verdict: NOT-EQUIVALENT``
   * - ``copynet_b_fast``
     - ``spares_xor2_hole``, spare coverage (``make check-spares``)
     - the four XOR2 spares within 250 um of the die's centre deleted from
       stepping B's DEF
     - ``FAIL coverage xor2: 136 spares, farthest cell more than 120 um
       away``, 1698 cells beyond 120 um
   * - ``copynet_b_fast``
     - ``scan_chain_data_tied``, scan chain trace (``make scan-sim``)
     - the scan data input of one table register tied low in stepping B's
       netlist
     - ``chain 11: after 769 registers the chain reaches nothing``
   * - ``copynet_b_change2``
     - ``scan_shift_spare_enable_tied``, scan shift simulation (``make
       scan-sim``)
     - the scan enable of ``spare_0_flop`` tied low in the netlist of change 2
     - ``chain 0: 799 registers, 1632 bits compared, 816 wrong`` and ``SCAN
       FAIL: 1 of 16 chains``
   * - ``copynet_b_change2_fast``
     - ``views_model_of_wrong_corner``, views check (``make
       check-views-b-change2``)
     - the fast corner's model slacks put in place of the slow corner's
     - ``out of bounds`` on every port group, largest difference 4.3396 ns
   * - ``copynet_s``
     - ``placement_queue_macro_turned``, the derivative's placement check
       (``make s-check-placed``)
     - the first queue macro turned R180 in the derivative's placed DEF
     - ``FAIL macro orientation``
   * - ``copynet_s``
     - ``xprop_unknown_valid``, four-state simulation of the derivative's RTL
       (``make s-xsim-rtl``)
     - ``in_valid[15:12]`` unknown in one cycle of the workload case
     - ``XPROP FAIL``
   * - ``copynet_s_fast``
     - ``clock_delay_at_ingress_register``, the derivative's clock tree
       (``make s-check-clock``)
     - two delay cells in front of an ingress register's clock pin in the
       derivative's final DEF
     - ``FAIL insertion delay``
   * - ``copynet_s_fast``
     - ``scan_description_short``, the derivative's scan description (``make
       s-check-scan-def-a``)
     - the first register of chain 0 deleted from its ``copynet_scan.def``
     - ``scan description FAIL``
   * - ``copynet_s_b``
     - ``layers_cell_moved``, layer comparison of the derivative's steppings
     - a logic cell of the derivative's stepping B GDS moved
     - ``base layers differing: Activ.drawing ...``
   * - ``copynet_s_b``
     - ``eco_gate_pins_swapped``, the derivative's ECO equivalence (``make
       s-eco-equiv``)
     - the two inputs of change 1's gate ``borrow2_n`` swapped in its netlist
     - ``NOT-EQUIVALENT``
   * - ``copynet_s_b_fast``
     - ``spares_xor2_hole``, spare coverage of the derivative's stepping B
     - the XOR2 spares near the die's centre deleted from its DEF
     - ``FAIL coverage xor2``
   * - ``copynet_s_b_fast``
     - ``scan_chain_data_tied``, scan chain trace of the derivative's stepping
       B (``make scan-sim``)
     - the scan data input of one register tied low in its netlist
     - ``the chain reaches nothing``

Every fault that reads a layout file has ``release = true``, so that only a
release run plants it. The four-state fault and the test-mode fault need only
the sources and run in every sign-off run. The room report stops the final
stage only when a change's patterns match no register or no timed path, and it
prints the slack without judging it. Clean and planted runs together took
about 2 minutes for the layer comparison and for the testbench, 45 s for the
ECO equivalence, 25 s for the room report and under 15 s for each of the others,
so that no configuration needs more than 3 minutes. Note that
``make signoff`` builds the views last, so the views fault finds them only in a
release run after it.

Sign-off refuses ``--only faults --release`` (``a release runs every check``).
Each configuration was therefore run with ``--only faults`` twice. As it stands,
the run planted the test-mode fault in ``copynet`` and the four-state fault in
``copynet_fast``, and found nothing to plant in the stepping B configurations.
A copy of each configuration with ``release = false`` in every fault planted
them all. Every fault was caught, and every command passed on the clean copy.
``signoff run --release`` of each configuration in the release run (run 39,
a fresh clone of ``668c820``) then planted all twelve and passed ``faults``
everywhere (228, 16, 260, 30, 9 and 3 s for ``copynet``, ``copynet_fast``,
``copynet_b``, ``copynet_b_fast``, ``copynet_b_change2`` and
``copynet_b_change2_fast``). In release 4.0's run (run 42, a fresh clone of
``ba9c421``) the ``--release`` run of each of the ten configurations planted
all of its faults, the derivative's eight included, and passed ``faults``
everywhere (122 s for ``copynet``, 7 s for ``copynet_fast``, 153 s for ``copynet_b``, 12 s for ``copynet_b_fast``, 8 s for ``copynet_b_change2``, 2 s for ``copynet_b_change2_fast``, 7 s for ``copynet_s``, 9 s for ``copynet_s_fast``, 130 s for ``copynet_s_b``, 14 s for ``copynet_s_b_fast``).

Checks that stay hand runs
--------------------------

The checks below keep the bad inputs of the table above and are not planted by
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Reason
   * - placement check on settings copies, clock tree on a missing DEF, spare
       share
     - the planted fault already fails each check, and these inputs test
       other items of the same scripts
   * - scan swap hooks (``flow/scan_swap.tcl``) and spare flip-flops behind a
       clock gate (``flow/clock_tree.tcl``)
     - a planted fault would rebuild the layout from the floorplan or from
       the placed design, which is the length of a layout run
   * - equivalence of the revision (``make equiv-revision``)
     - ``make signoff`` does not run it
   * - model self-checks (``model/test_model.py``)
     - each run of the checks already includes its broken variants
