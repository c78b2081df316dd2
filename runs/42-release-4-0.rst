Run 42: release 4.0, the compact derivative beside release 3.1
==============================================================

Release 4.0 is commit ``ba9c421``. It adds the compact derivative (four
sign-off levels: ``copynet-s``, ``copynet-s-fast``, ``copynet-s-b``,
``copynet-s-b-fast``) and keeps release 3.1's die and layouts.

The run
-------

In a fresh clone of ``ba9c421`` (``/var/cache/whitecap/rel40``), with an
empty home directory, on this machine (15 cores, 47 GB)::

    make signoff THREADS=4 SIGNOFF_ARGS=--record

started at 19:59. It rebuilt release 1.0's stepping A from its commit, built
release 3.1's stepping A to GDS, then ran both dies side by side: release
3.1's sign-off of six levels with its own checks, stepping B databases,
equivalence proofs, layer comparisons, spare map and views, and the
derivative's (``make signoff-s``) with the same steps for its four levels.

Two ``--release`` runs had been started beside the two chains at 20:46, and
with four sign-off runs and their tools at once the machine's 47 GB ran out:
the kernel's out-of-memory killer ended sign-off processes from 20:52 to
21:50, among them the whole runs ``copynet-b`` and ``copynet-s-b`` of ``make
signoff`` and later ``copynet-b-change2-fast``. The early ``--release`` runs
were ended (by the killer or by hand) and run again below. ``copynet-b`` and
``copynet-s-b`` were run again in the same clone with ``--record``, side by
side (21:20 to 21:37), and both passed. The own checks of both stepping B
layouts, which read their sign-off run's parasitics, were run again after
them (``make checks-b-both``, ``make s-checks-b``), and both passed. No
``--release`` run was then started while fewer than 14 GB were free, and at
most three ran at once.

Verdicts
--------

``make signoff`` ended at 21:55 after 116 minutes with exit 2, from the three
killed runs (``copynet-b`` and ``copynet-s-b`` above, and
``copynet-b-change2-fast``, ended the same way at 21:50 while the two
``--release`` runs of the derivative's stepping A ran beside it). Every other
whole run passed, with ``--record``::

    SIGNOFF PASS copynet: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-fast: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b-change2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS copynet-s-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-s-b-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS copynet-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record (run again)
    SIGNOFF PASS copynet-s-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record (run again)

``copynet-b-change2-fast`` was not recorded again: its stepping B has no
recorded row of its own to renew, its routed DEF is release 3.1's, and its
``--release`` run below judges it whole. The placement check, the own checks
of all five layouts, the equivalence proofs (stepping B of each die against
its patched RTL, and the pairings that must be unequal), the layer
comparisons, the spare maps and the views and scan description checks of all
five layouts passed in the run.

``signoff run signoff/NAME.toml --release`` then ran on all ten levels in the
same clone, faults planted, three at a time and none while fewer than 14 GB
were free (the command of ``make signoff-release``, with that guard; each run
took 16 to 20 minutes beside two others)::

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
3 in ``copynet``, 3 in ``copynet_fast``, 2 in ``copynet_b``, 2 in ``copynet_b_fast``, 1 in ``copynet_b_change2``, 1 in ``copynet_b_change2_fast``, 2 in ``copynet_s``, 2 in ``copynet_s_fast``, 2 in ``copynet_s_b`` and 2 in ``copynet_s_b_fast``, 20 in all.

Sign-off's lock check cannot compare in the fresh clone, which has no lock
beside it. It passed for all ten levels in a clone of ``ba9c421`` placed
beside the lock, where ``.ci/run`` with an empty home directory passed
(exit 0, 701 s, lock ``PASS`` on every level that CI runs it for), and in the
working tree for all ten levels.

Release 3.1's layouts
---------------------

The routed DEFs that the release run built for release 3.1's levels have the
SHA-256 of release 3.1's (run 39): stepping A ``61eaee5f3423...``, stepping B
``9759c35eeb1c...``, stepping B with change 2 ``895abf0de86e...`` and change 1
alone ``e5c10b6cc00a...``. Release 3.1 was also rebuilt from ``668c820`` in a clone of its own
(``make gds eco THREADS=2``), with the same four DEF hashes, and
``scripts/compare_layers.py`` found none of the 34 layers different between
its GDS and the release run's, for stepping A, stepping B and stepping B
with change 2. Their own checks and faults ran again at the
release commit, inside the same ``make signoff`` and ``--release`` runs.

The derivative
--------------

Its routed DEF (``70a0cf53dea7...``) equals that of run 41's F10 built in the
working tree, and stepping B's is ``cf8e5b847d81...``. Its figures, against
release 3.1's, are in the README's table of the derivative's targets. In
short, at 7.50 ns: setup +0.140 ns (table reads), hold +0.081 ns, workload
power 90.73 mW (79.97 mW at 8.51 ns), IR drop 0.30%, tree insertion 2.444 ns
and skew 0.419 ns over every sink from the sign-off parasitics (the same on
stepping B), 2,996 tree buffers against release 3.1's 3,365, spares 2.14% with
every type within 115.7 um, change 1 in 21 gates. Its equivalence (stepping B
against the RTL with both changes, and found unequal to the change 2 RTL),
layer comparison (no base layer of 34 differs), views (within 6.6 ps) and
scan descriptions (16 chains of 799) passed in the run.

The tree has 369 buffers fewer than release 3.1's: 479 fewer leaf buffers,
since the sinks lie closer together at 0.59 placed than at 0.46, and 110 more
inner cells, since the tree is deeper (its sinks sit 14 to 18 cells below
the root, against 12 to 14). The tree builder made it largely of inverters,
2,143 of its 2,996 cells, where release 3.1's tree has none; the lead search
of the table clocks now walks through them (run 41, F7).
