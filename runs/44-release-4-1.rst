Run 44: release 4.1, the derivative's clock tree by plan
========================================================

Release 4.1 is commit ``beaabfb``. It carries the derivative's clock tree of
run 43 (``flow/derivative/clock.tcl`` and the tree stage's new rules), the
power goals of every sign-off level, the specification's section Clock tree
and the short README with the release history in ``doc/releases.rst``.

The run
-------

In a fresh clone of ``beaabfb`` (``/var/cache/whitecap/rel41``), with an
empty home directory and nothing else started beside it::

    make signoff THREADS=4 SIGNOFF_ARGS=--record

ran from 02:32 to 04:11, 99 minutes, and ended with exit 0. It rebuilt
release 1.0's stepping A from its commit, release 3.1's layouts and the
derivative's two, and passed every whole sign-off run with ``--record``::

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-fast: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-s-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Each level's goal check now includes ``power_mw`` against 82.45 mW at 8.51 ns
or 93.55 mW at 7.50 ns. The placement check, the own checks of all five
layouts, the equivalence proofs (each stepping B against its patched RTL, and
the pairings that must be unequal), the layer comparisons, the spare maps and
the views and scan description checks passed in the run.

``make signoff-release`` then started the ``--release`` runs three at a time.
With three at once the out-of-memory killer ended ``copynet-b`` at 04:30
(exit 137), the first time three release runs alone exceeded 47 GB. The
scheduler was stopped after its first batch, and the other six runs,
``copynet-b`` again among them, ran two at a time from 04:53::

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

Sign-off's ``faults`` check planted and caught every fault of each level:
3 in ``copynet``, 3 in ``copynet_fast``, 2 in ``copynet_b``, 2 in
``copynet_b_fast``, 1 in ``copynet_b_change2``, 1 in
``copynet_b_change2_fast``, 2 in ``copynet_s``, 2 in ``copynet_s_fast``, 2 in
``copynet_s_b`` and 2 in ``copynet_s_b_fast``, 20 in all. The goal check,
``power_mw`` among its goals, passed on all ten. The last six runs ended at
05:36.

Sign-off's lock check cannot compare in the fresh clone, which has no lock
beside it. It passed for all ten levels in the working tree, and ``.ci/run``
with an empty home directory passed in a clone of ``cdb6773`` placed beside
the lock (exit 0, about 7 minutes), the flow of this release; the commits
after it up to ``beaabfb`` change documents only.

Release 3.1's layouts
---------------------

The routed DEFs of release 3.1's levels have the SHA-256 of release 3.1
(run 39): stepping A ``61eaee5f3423...``, stepping B ``9759c35eeb1c...``,
stepping B with change 2 ``895abf0de86e...`` and change 1 alone
``e5c10b6cc00a...``. The tree stage that they share with the derivative
changed in this release, and each change was checked against the first of
these hashes before it was taken (run 43).

The derivative
--------------

Stepping A's routed DEF is ``cf0f02402a28...``, the layout 3 of run 43 built
in the working tree, and stepping B's ``21718c282931...``. Against release
4.0 (run 42):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 4.0
     - Release 4.1
     - Bar
   * - workload power, 8.51 ns (A, B)
     - 79.97, 79.97 mW
     - 77.71, 77.71 mW
     - 0.5 mW below release 4.0; aim 78.53 mW
   * - workload power, 7.50 ns (A, B)
     - 90.73, 90.74 mW
     - 88.17, 88.17 mW
     - aim 89.10 mW
   * - setup at 7.50 ns (A, B)
     - +0.140, +0.140 ns
     - +0.123, +0.123 ns
     - +0.10 ns
   * - setup at 8.51 ns
     - +0.751 ns
     - +0.800 ns
     - 0
   * - hold, fast corner
     - +0.081 ns
     - +0.091 ns
     - 0
   * - clock gate enables, flow at 7.50 ns, setup slow and hold fast
     - not recorded
     - +1.204, +0.204 ns
     - 0
   * - insertion, mean over port registers, slow
     - 2.444 ns
     - 2.488 ns
     - 2.5 ± 0.25 ns
   * - skew over every sink, slow (A, B)
     - 0.419, 0.419 ns
     - 0.388, 0.388 ns
     - 0.419 ns; aim 0.359 ns
   * - tree cells
     - 2,996
     - 4,540
     -
   * - IR drop, worst rail, 7.50 ns
     - 0.300%
     - 0.292%
     - 1.5%
   * - spares, farthest cell of any type
     - 2.14%, 115.7 um
     - 2.14%, 115.7 um
     - 120 um
   * - change 1's room on the routed design
     - 3.31 ns
     - 2.93 ns
     - 2.6 ns
   * - stepping B gates
     - 21
     - 21
     - 30
   * - hand-off models, slow corner (A, B)
     - 6.6, 6.5 ps
     - 6.5, 6.6 ps
     -
   * - placed cells
     - 55,127
     - 56,540
     -

Change 1's room is the reserve of 2.6 ns plus the flow's worst slack from the
run count and total on the final design (+0.330 ns, against +0.711 ns in
release 4.0). The skew over every sink is the project's clock tree check on
each level's sign-off parasitics, now held to 0.419 ns. DRC, LVS, antennas
and the router's checks are clean on both steppings, and the layer
comparison of stepping B found no base layer of 34 different. The pins
table, regenerated from the routed DEF, is identical to ``doc/pins_s.txt``.
The placement picture (``doc/placement_s.png``, with each path class's worst
path from ``make s-timing-paths``) and the spare map were regenerated from
the release build.

What stands between the layout and the aims: power is below release 3.1's
at both grades. The skew of 0.388 ns misses the aim of 0.359 ns by 0.029 ns,
which would need a shorter tail behind the capture registers or smaller
leads (specification, section Clock tree). The least setup margin at 7.50 ns
fell from +0.140 to +0.123 ns, on the tag array's window path, which the
tree reaches only through its clock arrivals.
