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
