Run 46: release 4.2, the design's assertions in functional mode only
======================================================================

Release 4.2 is commit ``1822ac4``. Its RTL checks every assertion only while
``test_mode`` is 0 (``c3fbbcd``), its testbench keeps the assertions enabled
through the scan session and its case generator drives the functional
inputs at random during the session (``ca3a4be``). Nothing else in the
design, the constraints, the layout scripts or the ECO scripts changed; the
stepping B RTL patches' line numbers in ``copynet.sv`` moved by one and two
lines with the new ports.

The failure and the mend
------------------------

A scan session raises ``test_mode``, which bypasses the reset synchroniser,
so the internal reset stays high through shift and capture, while
``scan_en`` holds every clock gate open. The assertions were enabled by that
reset alone. With the testbench that keeps them on and random functional
inputs during the session, sign-off's testbench check (``--only bench``) on
the RTL of ``63dc4ae``, the commit before the mend, failed the
``scansession`` run, 15 of 16 items, with::

    %Error: cn_queue.sv:364: Assertion failed in copynet_tb.dut.u_queue:
    queue pointers disagree: head 45 tail 144 used 85

on every level's RTL: stepping A (``copynet``), stepping B with both changes
(``copynet_b``), stepping B with change 2 (``copynet_b_change2``), the
derivative (``copynet_s``) and its stepping B (``copynet_s_b``). Two probes
on that RTL, each with part of the mend, showed the next assertions in line:
with only the FIFO check qualified, ``cn_concentrator_element.sv:71``
(concentrator stage 1, element 6, "two cells meet at output 0"); with the
concentrator's check qualified too, ``cn_queue.sv:355`` (queue macro 7,
"row d8 overwritten before its read"). The probes were not kept.

With every assertion qualified by ``!test_mode`` (``cn_queue``: FIFO order
and occupancy, the macros' read-after-write and overwrite checks;
``cn_concentrator_element`` and ``cn_banyan_element``: the meeting checks,
with ``test_mode`` brought to them as a port), the same check passed, 16 of
16 items, on all five levels' RTL. Sign-off's lock, design, bench, coverage
and mutant checks of ``copynet`` on the mended RTL gave lines 100%, branches
100%, mutants 28 of 30 and 16 of 20 of control, with the survivors of run 45
(4, 29, 95, 102, 104, 110).

Synthesis ignores the change. The synthesized netlists of the mended RTL are
byte for byte those of ``63dc4ae`` (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Netlist
     - SHA-256
   * - stepping A, ``build/flow/1_synth.v``
     - ``92270b24b2719a13``
   * - derivative, ``build/s/flow/1_synth.v``
     - ``d8a7df23ad9ac1a9``
   * - change 1 copy, ``build/eco/change1/synth/copynet.v``
     - ``d5d854a7f87423a8``
   * - change 2 copy, ``build/eco/change2/synth/copynet.v``
     - ``905dea9f453b9cc2``
   * - both changes, ``build/eco/both/synth/copynet.v``
     - ``81f6d4efde39681b``

``make equiv-revision`` proved the mended RTL equal to release 1.0's (RTL,
own and netlist legs, 8 min 45 s).

The release run
---------------

In a fresh clone of ``1822ac4`` with an empty home directory::

    make signoff THREADS=4 SIGNOFF_ARGS=--record

ran from 19:28 to 21:05, 97 minutes. The CI check of the same commit (about
9 minutes) and ``make equiv-revision`` (9 minutes, in another tree) ran
beside its first 22 minutes. It rebuilt release 1.0's stepping A, release
3.1's layouts and the derivative's two, whose routed DEFs have the SHA-256
of their releases:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Routed DEF
     - SHA-256
   * - release 3.1, stepping A
     - ``61eaee5f3423...``
   * - release 3.1, stepping B (both changes)
     - ``9759c35eeb1c...``
   * - release 3.1, stepping B with change 2
     - ``895abf0de86e...``
   * - release 3.1, change 1 alone
     - ``e5c10b6cc00a...``
   * - derivative, stepping A
     - ``cf0f02402a28...``
   * - derivative, stepping B
     - ``21718c282931...``

Nine whole runs passed::

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-fast: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-s-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record

and ``copynet-s-fast`` ended in FAIL with every check passed but one that
could not run::

    ERROR mutants      0 of 1 items passed, 170 s
            error run: the bench did not start: prlimit: failed to execute
            .../signoff-fast/mutants/bench0/test=random2.sh: Text file busy

Sign-off wrote the bench's script and could not start it at once; nothing of
the design was judged, and ``make signoff`` exited 2. The same run, ``signoff
run signoff/copynet_s_fast.toml --record`` into the same folder with the
same empty home, ran again from 21:18 to 21:32 beside the ``--release`` run
of ``copynet``, and passed::

    PASS  mutants      2 of 2 items passed, 501 s
    SIGNOFF PASS copynet-s-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The placement check, the own checks of all five layouts (clock tree, spares,
scan shift, four-state simulation, scan description), the equivalence
proofs of both dies' stepping B against their patched RTL with the wrong
pairings found unequal, the layer comparisons (no layer below Metal1
differs), the spare maps and the views checks passed in the run.
``runs/signoff.csv`` as the ten ``--record`` runs wrote it is identical to
the one committed from run 44: no figure of any level moved.

The release bars were then judged on all ten levels, ``copynet`` from 21:18
to 21:35 beside the run above and the other nine by ``make signoff-release
RELEASE_JOBS=2`` from 21:42 to 22:54, two at a time::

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

Sign-off's ``faults`` check planted and caught every fault of each level: 3,
3, 2, 2, 1, 1, 2, 2, 2 and 2 in the order above, 20 in all.

Sign-off's lock check cannot compare in the fresh clone. It passed for all
ten levels in the working tree at ``1822ac4`` (``--only lock``), and ``.ci/run`` with an empty
home directory passed in a clone of ``1822ac4`` placed beside the lock
(exit 0).

Open
----

- Sign-off's mutant bench once could not start its script ("Text file
  busy"). The level passed when run again; a whole run can therefore end in
  ERROR without a fault of the design, and its log says which check.
- The RTL has no scan chains, so its scan session shifts nothing; only the
  routed netlist's scan run shows the tables kept through random chain
  contents.
