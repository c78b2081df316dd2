Releases
========

Every release of the copy network is one commit. It is signed off by a whole
run of ``make signoff`` in a fresh clone of that commit with an empty home
directory, after which each sign-off level is judged against the release bars
in a run of its own (``signoff run signoff/NAME.toml --release``). The run
records named below hold the reports, and ``runs/signoff.csv`` holds the
figures that the last release run wrote.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 46 16

   * - Release
     - Commit
     - Run
     - Content
     - Sign-off levels
   * - 1.0
     - ``ac94adb``
     - 24
     - stepping A and stepping B at 117.5 MHz (8.51 ns)
     - 3
   * - 2.0
     - ``7e383cb``
     - 30
     - clock gating, workload power from 94.09 to 78.53 mW
     - 3
   * - 3.0
     - ``0b4d258``
     - 35
     - the 133.3 MHz grade (7.50 ns), layout built to 7.50 ns
     - 6
   * - 3.1
     - ``668c820``
     - 39
     - checks and hand-off data around release 3.0's layouts
     - 6
   * - 4.0
     - ``ba9c421`` (record ``4f96d70``)
     - 42
     - the compact derivative beside release 3.1
     - 10
   * - 4.1
     - ``beaabfb``
     - 44
     - the derivative's clock tree by plan, workload power judged at every level
     - 10
   * - 4.2
     - ``1822ac4``
     - 46
     - the design's assertions checked in functional mode only; release 4.1's
       netlists and layouts
     - 10

Building a release
------------------

Each release rebuilds from its own commit. In a clone::

    git checkout 1822ac4
    make signoff THREADS=4 SIGNOFF_ARGS=--record

rebuilds the release (here 4.2) and its whole sign-off as its run did, and
``SIGNOFF_ARGS=--record`` writes ``runs/signoff.csv`` anew. The other
releases are built the same way from ``beaabfb``, ``ba9c421``, ``668c820``, ``0b4d258``, ``7e383cb`` and
``ac94adb``. Sign-off refuses ``--record`` and ``--release`` in one run, so the
release bars are judged afterwards, one run for each level. From release 4.0
``make signoff-release`` starts these runs, ``RELEASE_JOBS`` at a time. At
``ba9c421`` its default is 5, and it must be given as ``RELEASE_JOBS=3`` on a
machine of 47 GB, because four sign-off runs at once ran that machine out of
memory in run 42 and three peak near 40 GB.

From release 2.0 on, ``make signoff`` first rebuilds release 1.0's stepping A
from ``ac94adb`` in ``build/release-1.0`` (``make release-1.0``), because
sign-off's frozen check compares the die, ports, pins and pin order of every
later stepping A with release 1.0's routed DEF. Release 3.1's layouts alone
rebuild from ``668c820`` with ``make gds eco THREADS=2`` (run 42).

Release 1.0
-----------

Release 1.0 is the first release of the block. Its RTL was frozen at
``303a780`` (specification, section RTL freeze), with an admission window of
8. Stepping
A was built and signed off at 8.51 ns, and stepping B with both changes and
with change 2 alone was made by the ECO scripts on its routed database. The
outline of 1622.40 x 2273.04 um, which the 47% rule gave, is kept by every
later release of the base die.

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` took 64 minutes. Its whole
runs, then the release runs:

.. code-block:: text

    SIGNOFF PASS copynet: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    SIGNOFF PASS copynet: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS copynet-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-change2: 30 passed; not applicable: lock, rebuilt, levels, faults

Change 1 took 19 gates and change 2 took 24. Stepping B's worst path ran from
``u_ingress.slot_cycle[4]`` into ``g_table[2].u_table.addr[0]`` (+0.833 ns
with both changes, +0.822 ns with change 2 alone), because change 2's flag gate took ``slot_cycle[4]``
from a spare 934 um away and slowed the register's existing loads. The
hand-off models lay within 7.8 ps of the block at the slow corner. The kit's
extra DRC rules found no marker on the three layouts (run 25). Change 1 alone
was built and proved equal to its patched RTL but has no sign-off
configuration and no layer comparison.

Release 2.0
-----------

Release 2.0 gates the clock of every register group that loads once per slot
or more rarely (specification, section Clock gating), with 409 clock gates
against release 1.0's 56. The revision was proved equal to release 1.0's RTL
register by register, with the gates taken as load enables (run 31). The die
and pins are release 1.0's. Workload power fell from 94.09 to 78.53 mW and
the synthesized cells from 48,947 to 37,623.

The release run took 50 minutes. Its whole runs passed 29 checks on each
configuration, and the release runs gave:

.. code-block:: text

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-change2: 30 passed; not applicable: lock, rebuilt, levels, faults

Change 1 takes 21 gates and change 2 takes 24, one of them a relief buffer.
The hand-off models lay within 40.2 ps at the slow corner. Run 32 traced the
offset to the clock mux select's arc and brought it to 7.2 ps. The kit's
extra DRC rules found no marker on stepping A and both stepping B layouts.

Release 3.0
-----------

Release 3.0 adds the 133.3 MHz grade (7.50 ns) without an RTL change
(specification, section Speed grades), so its RTL is release 2.0's, file for
file. Stepping A is built to 7.50 ns, and every layout is signed off at both
grades, six configurations in all. Release 2.0's layout missed setup at
7.50 ns by 0.394 ns at 17 end points (run 34). The queue capture registers
placed under their macro pins and the table macros clocked 0.155 to 0.181 ns
ahead of their captures closed it at +0.124 ns. The limits of release 3.0
give 2% of IR drop and an output minimum of 0 at 8.51 ns.

The release run took 88 minutes. Its whole runs passed 29 checks on each
configuration, and the release runs gave:

.. code-block:: text

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-fast: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-fast: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-change2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS copynet-b-change2-fast: 30 passed; not applicable: lock, rebuilt, levels, faults

The hand-off models lay within 7.2 ps (stepping A) and 7.3 ps (stepping B)
at the slow corner. The kit's extra DRC rules, which sign-off leaves out at
this size, found no marker on stepping A and both stepping B layouts.

Release 3.1
-----------

Release 3.1 keeps release 3.0's RTL, constraints, layout scripts and ECO
scripts, so every layout rebuilds as it was. The routed DEF of stepping A is
byte for byte release 3.0's, and the layer comparison of each layout's GDS
with release 3.0's, built from ``0b4d258``, finds no differing shape on any of
the 34 layers (run 39). The release adds checks and hand-off data around the
same layouts:

- The testbench watches the enable of every SRAM macro in each cycle with
  ``test_mode`` at 1, at the macro pins, on the RTL and on every netlist
  (run 38). A new run, ``scansession``, programs the tables, queues traffic,
  shifts random data through every chain, captures, ends the session with
  the reset that the interface gives and reads every entry back. Mutant 107,
  a listed miss up to release 3.0, is now caught by sign-off's mutant check.
- Mutant 29 is proved to change no pin for every input sequence, with 54
  lemmas on the owner chain (run 36), so every survivor of the mutant check
  has a proof.
- The hand-off views of each stepping hold its scan chains as a DEF
  ``SCANCHAINS`` section with a report of each chain, checked against the
  lengths that the scan shift simulation shifts, and the integration notes
  give the test protocol (section Test, run 37).
- Every check that the project writes and ``make signoff`` runs has a fault in
  the sign-off configuration of the layout that it judges, so sign-off's
  ``faults`` check plants and catches all twelve in a release run.
- The locked limits give the block its 1.5% share of the IR drop and hold the
  outputs 0.55 ns past the mean clock arrival at both grades.

The release run took 179 minutes and passed the placement check, the own
checks of each layout, the layer comparisons and the checks of the hand-off
views and scan descriptions. Its whole runs, then the release runs with
every fault planted:

.. code-block:: text

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-fast: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    SIGNOFF PASS copynet: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-fast: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-b: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-b-fast: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-b-change2: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-b-change2-fast: 31 passed; not applicable: lock, rebuilt, levels

Sign-off's lock check passed at ``668c820`` in the project's working tree for
all six configurations, and ``.ci/run`` passed on a clean clone of it with an
empty home directory (12 minutes 51 seconds). ``runs/signoff.csv`` as the run
wrote it equals release 3.0's in all 108 figures, and the bars that moved are
the IR drop and the output hold at 8.51 ns. Of sign-off's figures only the
mutant count moved (16 of 20 against 15 of 20), and the file does not hold
it.

The 117.5 MHz grade is ``signoff/copynet.toml`` and its stepping B
configurations, with the locked limits of ``signoff/copynet.limits.toml``. The
133.3 MHz grade is ``signoff/copynet_fast.toml``,
``signoff/copynet_b_fast.toml`` and ``signoff/copynet_b_change2_fast.toml``,
with ``signoff/copynet_fast.limits.toml``.

Stepping B carries both changes of the document Stepping B changes, and
stepping B with change 2 alone is built and signed off beside it, since
change 1 awaits the operator's approval. Both are metal-only. Sign-off's frozen check found
every port, pin, cell place, base layer and the clock tree unchanged, and the
layer comparison found no differing shape below Metal1.

Release 4.0
-----------

Release 4.0 adds a compact derivative of the block beside release 3.1, whose
die, RTL and layouts stay as released:

- The derivative's die is 1500.00 x 2099.16 um (3,148,740 um², within the
  derivative chip's allocation of 3,150,000 um² at 1:1.4), 15% below the base
  die's, with the same pin edges and order, re-pinned over the whole west and
  east edges (``doc/pins_s.txt``). Its derivation from release 3.1's zones and
  its own synthesis is in the specification, section Derivative outline (run
  40). Its floorplans and their go/no-go are run 41, which took F10.
- Its RTL is the change 2 copy that make patches for stepping B, so the
  invalid entry discard is in its logic. Its stepping B makes change 1 alone,
  in 21 spare gates on the metal layers.
- Both of its steppings are signed off at 8.51 and 7.50 ns on one layout
  (``signoff/copynet_s.toml``, ``copynet_s_fast.toml``, ``copynet_s_b.toml``
  and ``copynet_s_b_fast.toml``, each with its own locked limits). Its views,
  scan description, spare map and integration notes (section Compact
  derivative) are handed off as the base block's.
- The routed DEFs of release 3.1's stepping A, both stepping B layouts and
  change 1 alone rebuild byte for byte at the release commit.

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone of
``ba9c421`` with an empty home directory built release 1.0's stepping A,
release 3.1's four layouts and the derivative's two. It passed every whole
sign-off run, the placement checks, the own checks of every layout, the
equivalence proofs, the layer comparisons and the views and scan description
checks, except three sign-off runs that the kernel's out-of-memory killer
ended (``copynet-b``, ``copynet-s-b`` and ``copynet-b-change2-fast``), after two
``--release`` runs had been started beside the two chains. ``copynet-b`` and
``copynet-s-b`` were run again side by side with ``--record`` and passed, and
``copynet-b-change2-fast`` is judged whole by its release run. ``make
signoff`` took 116 minutes, both dies side by side. The whole runs:

.. code-block:: text

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-fast: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-s-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record (run again)
    SIGNOFF PASS copynet-s-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record (run again)

The ten release runs, three at a time in the same clone with every fault
planted (20 in all), took from 21:36 to 22:50:

.. code-block:: text

    SIGNOFF PASS copynet: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-fast: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-b: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-b-fast: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-b-change2: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-b-change2-fast: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-s: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-s-fast: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-s-b: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS copynet-s-b-fast: 31 passed; not applicable: lock, rebuilt, levels

Sign-off's lock check passed for all ten levels in the working tree and in a
clone of ``ba9c421`` beside the lock, where ``.ci/run`` passed (701 s). The
commits from ``ba9c421`` up to the record commit ``4f96d70`` change only
documents, pictures, the run records (``runs/signoff.csv`` as the release run
wrote it) and the default of ``RELEASE_JOBS`` (from 5 to 3, by the memory
that run 42 measured), none of which ``make signoff`` builds from.

The derivative's figures, from its sign-off runs in run 42, stand below
beside release 3.1's stepping A (run 39 and its rebuild in run 42).
Utilization is by the specification's definition (cells over the core less
macros and halos) unless it says placed.

.. list-table::
   :header-rows: 1
   :widths: 24 16 22 20 18

   * - Target
     - Specification
     - Derivative, stepping A
     - Derivative, stepping B (change 1)
     - Release 3.1, stepping A
   * - die
     - at most 3,150,000 um², 1:1.4
     - 1500.00 x 2099.16 um, 3,148,740 um², from the origin; the abstract
       the same
     - frozen against the derivative's A
     - 1622.40 x 2273.04 um, 3,687,780 um²
   * - utilization
     - recorded (the 47% rule is the base die's)
     - 55.6% at the floorplan, 59.3% placed
     - same cells
     - 43.8%, 46.4% placed
   * - placed cells, standard-cell area
     - recorded
     - 55,127, 1,219,484 um² (37,763 synthesized)
     - same cells
     - 55,970, 1,228,902 um² (37,608)
   * - setup at 7.50 ns (slow, 5% OCV, 0.26 ns)
     - no violation
     - +0.140 ns (table reads; queue_ready +0.281 ns), +6.868 ns (shift)
     - +0.140 ns (table reads; queue_ready +0.281 ns), +6.868 ns (shift)
     - +0.124 ns (table reads)
   * - setup at 8.51 ns
     - no violation
     - +0.751 ns (queue_ready), registers +1.150 ns, +7.878 ns (shift)
     - +0.751 ns (queue_ready), registers +1.150 ns
     - +1.040 ns (queue_ready), registers +1.134 ns
   * - hold, fast corner
     - no violation
     - +0.081 ns (func), +0.082 ns (shift)
     - +0.081 ns (func), +0.082 ns (shift)
     - +0.094 ns
   * - timing by class at 7.50 ns (sign-off's parasitics)
     - --
     - table reads +0.139 ns, output port +0.135 ns, within a unit +0.460 ns
       (running adder, prefix to out_addr), unit to unit +0.500 ns
     - --
     - table reads +0.123 ns, output port +0.416 ns, within a unit +0.608 ns,
       unit to unit +1.083 ns (run 35)
   * - insertion delay, mean over port registers, slow corner
     - 2.5 ns +/- 0.25 ns
     - 2.444 ns (latest sink 2.624 ns)
     - 2.444 ns, from its own sign-off parasitics
     - 2.412 ns
   * - skew over every sink, slow corner
     - at most 0.6 ns
     - 0.419 ns
     - 0.419 ns
     - 0.359 ns
   * - clock tree buffers and delay cells
     - recorded
     - 2,996 (2,072 leaf, 921 inner, 3 at the root)
     - the same tree
     - 3,365 (2,551, 811, 3); release 2.0: 2,875
   * - spare cells
     - about 2%, every cell within 120 um of each type
     - 2.14% in 121 clusters, farthest cell 115.7 um (NAND2B)
     - 21 spares used
     - 2.31% in 131 clusters, 118.9 um
   * - change 1's room (reserve 2.6 ns at 7.50 ns)
     - 2.6 ns
     - 3.55 ns after placement, 3.31 ns routed
     - 21 gates used it
     - 2.63 ns after placement, 2.51 ns routed
   * - stepping B gates, metal only
     - at most 30
     - --
     - 21 (change 1); no cell added, removed, moved or resized; no layer
       below Metal1 differs
     - 21 (change 1), 24 (change 2)
   * - static IR drop per rail
     - 1.5%
     - 0.300% at 7.50 ns, 0.264% at 8.51 ns (VSS)
     - 0.300%, 0.264%
     - 0.210%, 0.185%
   * - workload power, typical corner
     - at most 82.45 mW at 8.51 ns, 93.55 mW at 7.50 ns
     - 79.97 mW, 90.73 mW
     - 79.97 mW, 90.74 mW
     - 78.53 mW, 89.10 mW
   * - DRC, LVS, antennas, router check
     - clean
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - hand-off views and scan description
     - checked
     - views within 6.6 ps of the block, 16 chains of 799 (12,784 registers)
     - views within 6.5 ps, the same chains
     - 7.3 ps, 16 chains of 799 or 800 (12,794)

The derivative's tree holds 369 cells fewer than release 3.1's. It has 479
fewer leaf buffers, since its sinks lie closer together at 0.59 placed than
at 0.46, and 110 more inner cells, since it is deeper (its sinks sit 14 to 18
cells below the root, against 12 to 14). The tree builder made 2,143 of its
2,996 cells inverters, where release 3.1's tree has none (run 42). The run's
records, with the derivative's rows of ``runs/signoff.csv``, are commit
``4f96d70``.

Figures by release
------------------

Stepping A of the base die and of the derivative, from the release runs
(power is sign-off's, on the workload at the typical corner; setup and hold
are sign-off's, insertion and skew the project's own clock check).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 1.0 (run 24)
     - 2.0 (run 30)
     - 3.0 (run 35)
     - 3.1 (run 39)
     - 4.0, derivative (run 42)
     - 4.1, derivative (run 44)
   * - built to
     - 8.51 ns
     - 8.51 ns
     - 7.50 ns
     - 7.50 ns
     - 7.50 ns
     - 7.50 ns
   * - setup at 8.51 ns
     - +1.019 ns
     - +0.616 ns
     - +1.040 ns (registers +1.134)
     - +1.040 ns
     - +0.751 ns
     - +0.800 ns
   * - setup at 7.50 ns
     - --
     - -0.394 ns (run 34)
     - +0.124 ns
     - +0.124 ns
     - +0.140 ns
     - +0.123 ns
   * - hold, fast corner
     - +0.121 ns
     - +0.082 ns
     - +0.094 ns
     - +0.094 ns
     - +0.081 ns
     - +0.091 ns
   * - insertion, mean over port registers, slow
     - 2.524 ns
     - 2.476 ns
     - 2.412 ns (latest sink 2.607)
     - 2.412 ns
     - 2.444 ns
     - 2.488 ns
   * - skew over every sink, slow
     - 0.221 ns
     - 0.295 ns
     - 0.359 ns
     - 0.359 ns
     - 0.419 ns
     - 0.388 ns
   * - tree buffers and delay cells
     - 2,423
     - 2,875
     - 3,365
     - 3,365
     - 2,996
     - 4,540 (4,537 inverters, 3 root delay cells)
   * - clock gate enables, setup slow and hold fast (flow)
     - 5.812, 0.098 ns
     - 1.455, 0.265 ns at 8.51 ns
     - 0.462, 0.279 ns at 7.50 ns
     - as 3.0
     - not measured
     - 1.204, 0.204 ns at 7.50 ns
   * - workload power at 8.51 ns
     - 94.09 mW
     - 78.53 mW (clock 14.78, flip-flops 40.27, logic 9.28, macros 14.20)
     - 78.53 mW (14.72, 40.37, 9.31, 14.14)
     - 78.53 mW
     - 79.97 mW
     - 77.71 mW
   * - workload power at 7.50 ns
     - --
     - 89.10 mW (run 35)
     - 89.10 mW (16.70, 45.80, 10.56, 16.04)
     - 89.10 mW
     - 90.73 mW
     - 88.17 mW
   * - IR drop, worst rail, 8.51 and 7.50 ns
     - 0.211%
     - 0.200%
     - 0.185%, 0.210%
     - 0.185%, 0.210%
     - 0.264%, 0.300%
     - 0.257%, 0.292%
   * - synthesized and placed cells
     - 48,947, 66,516
     - 37,623, 55,687
     - 37,608, 55,970
     - 37,608, 55,970
     - 37,763, 55,127
     - 37,763, 56,540
   * - standard-cell area, placed
     - 1,296,802 um²
     - 1,229,089 um²
     - 1,228,902 um²
     - 1,228,902 um²
     - 1,219,484 um²
     - 1,218,997 um²
   * - utilization, floorplan and placed
     - 47.3%, 49.6%
     - 43.8%, 46.3%
     - 43.8%, 46.4%
     - 43.8%, 46.4%
     - 55.6%, 59.3%
     - 55.6%, 59.3%
   * - spare share, farthest cell
     - 2.18%, 112.3 um
     - 2.34%, 112.4 um
     - 2.31%, 118.9 um
     - 2.31%, 118.9 um
     - 2.14%, 115.7 um
     - 2.14%, 115.7 um
   * - mutants caught, of 30 and of 20
     - 28, 17
     - 28, 15
     - 28, 15
     - 28, 16
     - check passed, figures not recorded
     - check passed, figures not recorded
   * - hand-off models, slow corner
     - 7.8 ps
     - 40.2 ps (7.2 ps after run 32)
     - 7.2 ps
     - 7.2 ps
     - 6.6 ps
     - 6.5 ps

Stepping B by release. From release 3.0 the figures at 8.51 ns and 7.50 ns
are given in that order. The derivative's stepping B carries change 1 alone.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 1.0
     - 2.0
     - 3.0
     - 3.1
     - 4.0, derivative
     - 4.1, derivative
   * - gates, change 1 and change 2
     - 19, 24
     - 21, 24
     - 21, 24
     - 21, 24
     - 21, --
     - 21, --
   * - setup, both changes
     - +0.833 ns
     - +0.598 ns
     - +1.040, +0.123 ns
     - +1.040, +0.123 ns
     - +0.751, +0.140 ns
     - +0.800, +0.123 ns
   * - setup, change 2 alone
     - +0.822 ns
     - +0.611 ns
     - +1.040, +0.123 ns
     - +1.040, +0.123 ns
     - --
     - --
   * - hold, fast corner
     - +0.121 ns
     - +0.083 ns
     - +0.094 ns
     - +0.094 ns
     - +0.081 ns
     - +0.091 ns
   * - workload power
     - 94.12 mW
     - 78.56 mW
     - 78.56, 89.14 mW
     - 78.56, 89.14 mW
     - 79.97, 90.74 mW
     - 77.71, 88.17 mW
   * - synthesized cells from the patched RTL, both and change 2
     - --
     - 37,676, 37,624
     - 37,698, 37,687
     - 37,698, 37,687
     - 37,698
     - 37,698
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - base layers differing from stepping A
     - none
     - none
     - none
     - none
     - none
     - none

Open and weak items
-------------------

These stand at release 4.2 (run 46), whose layouts are release 4.1's, with
run 45's density measurement and the derivative's bench figures, which
changed no layout.

Scan test. Stuck-at fault coverage needs an ATPG tool, and none is installed
here, so the block has no pattern set and no coverage figure. The scan design
makes every register testable. All 12,794 flip-flops of stepping A and of
both stepping B layouts are on the 16 chains of 799 or 800 registers,
including the 131 spare flip-flops and both reset synchroniser stages, and no
chain needs a lockup element (run 37). Two kinds of storage are on no chain.
The 409 clock gates hold their enable in a latch inside the gate cell, which
``scan_en`` opens in shift and which follows its enable in capture. The 12
SRAM macros are held disabled while ``test_mode`` is 1. Scan therefore does
not test their shadow logic, which is the 2,994 cells between registers and
the macros' input pins that drive nothing else (queue write-data selection,
enable gating, buffers and hold delay cells), and the paths from the macro
outputs into their 640 capture registers. Only a memory test or a macro
bypass would observe them, and the macros' BIST ports are tied off. The clock
multiplexer's ``clk`` input and the synchroniser's path into the reset are
used only with ``test_mode`` at 0, so scan does not reach them either.

- The derivative's least setup margin at 7.50 ns is +0.123 ns, on the queue's
  tag array window (``win_group`` from ``head``), 0.017 ns below release
  4.0's +0.140 ns; its table reads keep +0.151 ns (run 44). At global route,
  behind layout 1's tree, the ingress read-back registers read -0.204 ns
  before the routed repair (run 43).
- The derivative's stepping B closes 7.50 ns only since its synthesis is given
  change 1's 2.6 ns reserve and its placement holds change 1's registers and
  their drivers near the run count. Floorplans F4 to F8 missed by 0.15 to
  0.78 ns with placements that differed in small settings (run 41), so a
  change to the derivative's placement must be followed by stepping B's ECO
  and its sign-off before it is taken.
- The derivative's tree is built of inverters alone with leaves of 6 sinks,
  because the tree builder finds no inverter tree at 5, 7 or 8 sinks and
  keeps the free tree to buffers whenever a buffer is allowed (run 43). Its
  skew over every sink is 0.388 ns, short of release 3.1's 0.359 ns; the
  latest sinks are the bank writers' row registers. Routing added 0.049 ns
  to the tree stage's skew, more than the 0.035 ns that the tree stage keeps
  for it. Three table macros are clocked over 300 to 443 um of wire.
- The derivative's signal wire is 0.35 m longer than release 3.1's within and
  between units, about 0.6 mW of switching, which the held placement keeps.
- The derivative's channels are placed at 0.746 against their bound of 0.76.
- Repair takes the cells beside the derivative's east channel mouths to 0.58
  to 0.63, above release 3.1's 0.57 to 0.60 (run 41, F4). Release 4.0's
  placement settings said that repair brings them to release 3.1's density.
  Release 4.1's comment gives run 41's figures.
- Four whole sign-off runs at once, with their tools, ran this machine's
  47 GB out in release 4.0's run. The out-of-memory killer ended three of them
  (``copynet-b``, ``copynet-s-b`` and ``copynet-b-change2-fast``). The first two
  were run again side by side and passed, and the third is judged by its
  release run (run 42). ``make signoff`` runs two whole sign-off runs at once,
  one for each die, and ``make signoff-release`` runs at most ``RELEASE_JOBS``, 3 by default
  at release 4.1's commit and 2 since. In run 44 ``make signoff`` ran alone and no run was ended.
- The table reads keep +0.124 ns at 7.50 ns, the least margin of the base
  die. A table macro reads in 6.4 ns at the slow corner, and the margin rests
  on a clock lead of 0.155 to 0.181 ns, whose upper bound is set by the skew
  limit (0.359 ns of 0.6 ns over every sink). A read schedule with more time
  is not possible without moving a pin's cycle, since the tables read in
  consecutive cycles.
- The queue capture rows lengthened the capture gates' subtrees. The tree of
  release 3.0 and 3.1 holds 3,365 buffers and delay cells against release
  2.0's 2,875, 490 more, in the same area and power within 1%.
- Stepping A's room report reads the paths from the run count and total
  0.089 ns short of the 2.6 ns reserve for change 1 (2.51 ns of room). Change
  1 then keeps at least 1.33 ns on its new gates, and stepping B signs off
  with stepping A's slack. The room report itself judges no slack. It stops
  the flow only when it finds none of a change's registers.
- The farthest cell from a spare inverter lies 118.9 um away, 1.1 um inside
  the reach of 120 um.
- Extraction over the queue macros reads 3 to 5% more capacitance in the
  flow's engine than in sign-off's on some nets (run 33). The flow's final
  report reads the worst hundred end points within +0.023 and -0.009 ns of
  sign-off.
- The hand-off models lie within 7.3 ps of the block at the slow corner. The
  residual, after the clock mux select's arc was cut, has no found cause. The
  model check runs at the period of the flow's constraints (7.50 ns), and the
  mode constraints are written and checked at both grades.
- Sign-off's mutant bench once could not start its script ("Text file
  busy") in run 46, so that ``copynet-s-fast`` ended in ERROR with every
  other check passed; the level passed when run again. A whole run can
  therefore end in ERROR without a fault of the design.
- The equivalence proofs of the revision and of the mutation survivors hold
  ``test_mode`` static and ``scan_en`` at 0 and take each clock gate as a
  load enable, so glitches on the gated clocks are covered only by sign-off's
  timing of the gate enables.
- The RTL has no scan chains, so its scan session shifts nothing. Only the
  routed netlist's run shows the tables kept through random chain contents.
- The enable check reads the pins of the project's own SRAM models, which
  behave as the kit's functional model. A simulation with other macro models
  is not checked.
- Sign-off's RTL check of stepping A leaves 5 of 40,966 compare points
  (``soc_count[1:2]``, ``cells_dropped[1]`` and two more) to 20,000 random
  cycles, without a full proof.
- Neither die holds fill, and no sign-off level runs the kit's density
  rules. Run on both released stepping A layouts outside the levels (run 45),
  they find no layer above a maximum (densest metal window 37.0% against 75%)
  and fail every metal's global minimum and the window minimum of Metal2 to
  Metal5 (down to 8.8%, release 3.1's Metal5), Activ's global minimum by 1.0
  and 0.3 points, and TopMetal1's and TopMetal2's. The windows lie inside the
  block, so the chip must fill inside it. Fill at the kit's least distance,
  over and under the block's wires, bounds the least setup slack at -2.3 and
  -3.5 ns at 7.50 ns and hold at -0.26 and -0.22 ns; kept 5 um from the
  wires on three layers it still bounds 7.50 ns setup at -0.03 and -0.28 ns.
  The fix is the block's own fill, extracted and signed off with the block
  (integration notes, section Metal fill and density). It is not done.
- The fill bound treats fill as grounded and solid, a 2-D field on the
  typical stack, and is timed by the flow's timer, which reads sign-off's
  7.50 ns setup to 1 ps but release 3.1's hold 10 ps low and both dies' 8.51
  ns setup 0.14 to 0.15 ns low at the ``queue_ready`` output (run 45); the
  cause of the 8.51 ns difference was not traced.
- Sign-off's mutant draw on the derivative's sources (change 2, and both
  changes with the stepping B bench) leaves the same six survivors as on
  release 3.1's stepping A (4, 29, 95, 102, 104, 110; run 45). ``make
  mutant-proofs`` has proved them on release 3.1's stepping A RTL only.
- Not checked: stuck-at fault coverage (no ATPG tool, above) and the inside
  of the SRAM macros (a black box to DRC and LVS). The kit's
  extra DRC rules, which sign-off leaves out at this size, found no marker on
  release 3.0's stepping A and both stepping B layouts (run 35), which
  release 3.1 keeps. Change 1 alone is built and proved equal to its patched
  RTL but has no sign-off configuration.
- Checks that stay hand runs, with their reasons, are listed in the run
  record Own checks seen to fail (section Checks that stay hand runs).

Release 4.1
-----------

Release 4.1 is commit ``beaabfb`` (run 44). It keeps release 4.0's two dies,
RTL and placements and rebuilds the derivative's clock tree by plan:

- The derivation of the tree, from sign-off's own power and parasitics of
  both dies at 8.51 ns, is the specification's section Clock tree. Release
  4.0's excess of 1.44 mW over release 3.1 lay in the free tree's leaves
  (``buf_8`` and ``buf_4`` at 7.5 sinks) and in the longer signal wire of the
  smaller die.
- The derivative's tree is of inverters alone, with leaves of six sinks
  (``flow/derivative/clock.tcl``). Its skew over every sink is held to
  0.419 ns by the clock tree check and to 0.384 ns at the tree stage, whose
  table lead search now keeps each macro's reads at +0.10 ns, never loads a
  net past the kit's fanout limit and takes back a try that makes a sink
  later than the tree's latest (run 43). Release 3.1's routed DEFs rebuild
  byte for byte with the changed stage.
- Every sign-off level has a goal on ``power_mw``, the specification's
  limits of 82.45 mW at 8.51 ns and 93.55 mW at 7.50 ns.
- The README is one page, and this history holds the earlier releases.

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone of
``beaabfb`` with an empty home directory, with nothing beside it, passed
every whole sign-off run, own check, proof, layer comparison and views check
in 99 minutes. The ``--release`` runs then passed on all ten levels with
every fault planted and caught, the last six two at a time after the
out-of-memory killer ended one of three at once (run 44).

Against release 4.0 the derivative draws 77.71 mW at 8.51 ns (79.97 mW) and
88.17 mW at 7.50 ns (90.73 mW), below release 3.1's 78.53 and 89.10 mW. Its
skew over every sink is 0.388 ns (0.419 ns), its least setup margin at 7.50
ns +0.123 ns (+0.140 ns), on the queue's tag array window, its hold +0.091 ns
(+0.081 ns), change 1's room 2.93 ns (3.31 ns) and stepping B 21 gates as
before. The tables of figures above carry both columns.

Release 4.2
-----------

Release 4.2 is commit ``1822ac4`` (run 46). The design's assertions (the
queue's FIFO order and occupancy, its macros' read-after-write and
overwrite checks, and the concentrator's and banyan's meeting checks) are
checked only while ``test_mode`` is 0, and the testbench keeps them enabled
through its scan session run, whose functional inputs are random while the
session lasts; the run passes on every level's RTL (run 46). The
interface now says that ``clk`` may stop in any cycle and that the
functional inputs are free until the session ends, and gives the outputs'
hold beside the input budgets' minimum, and the specification states both
hold repair margins of the flow.

Synthesis ignores the change: every synthesized netlist and all six routed
DEFs are byte for byte release 4.1's, and every figure that the ``--record``
runs wrote is the same. ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty home directory passed every whole run but one in
97 minutes; ``copynet-s-fast`` ended in ERROR when sign-off's mutant bench
could not start its script, and passed when run again. The ``--release``
runs then passed on all ten levels with every fault planted and caught.
