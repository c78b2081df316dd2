Run 31: equivalence of revision 2.0 with release 1.0
====================================================

Revision 2.0 (branch ``rtl-gating`` at ``77c15f9``, whose RTL is that of
``35e3075``) puts 353 new clock gates in front of register groups that held
their value with ``if (load)``. Their registers now load at every edge of the
gated clock, with the old load condition as the gate's enable. The revision
was proved equal to release 1.0 (``ac94adb``) at the pins, register by
register, in functional mode (``test_mode`` and ``scan_en`` at 0), by two
methods. Both ran from a clean clone of this branch at ``ae58c1d``, with the
build folder outside the clone::

    make equiv-revision REVISION_REF=origin/rtl-gating
    make equiv-revision-wrong REVISION_REF=origin/rtl-gating

``make equiv-revision`` passed in 1 minute 57 seconds. Release 1.0's RTL
comes from ``git archive ac94adb``.

Yosys on both RTLs
------------------

``scripts/revision_equiv.py`` elaborates both RTLs with arrays kept as plain
registers, flattens them, connects the clock multiplexer's output to ``clk``
and moves every flip-flop behind a ``cn_clock_gate`` onto ``clk``, with a
hold multiplexer whose select is the AND of the enables on its clock path.
The tag array's rows are two gates deep (row gate behind bank gate). The SRAM
wrappers are black boxes, paired by instance name, and their input pins are
compared. Only registers and ports are paired by name, and the pairs are
proved by induction from equal register values.

======================================  ============  ============
Figure                                  release 1.0   revision 2.0
======================================  ============  ============
clock gates                             56            409
flip-flop bits behind a gate            6,400         8,434
flip-flop bits                          12,694        12,694
flip-flop bits without a paired name    0             0
======================================  ============  ============

The 6,400 gated bits of release 1.0 agree with run 26, which expected 8,403
for the revision. Synthesis counts 12,663 registers on both sides, against
Yosys's 12,694 flip-flop bits.

::

    registers: 1404 names paired, covering 12694 of 12694 flip-flop bits of the release and 12694 of 12694 of the revision; unpaired bits 0 in the release, 0 in the revision
    equivalence points: 29906, proved 29906, unproved 0 (induction depth 1)
    revision equivalence: PASS, every paired register and output proved

The one-cycle proof (``equiv_simple -seq 1``) proved all 29,906 points in
86 s of the script's 93 s, so the induction found none left.

Equivalence checker
-------------------

The revision was synthesized by the project's synthesis script (36,290 cells,
12,663 registers, 409 gates). Its netlist was proved equal to release 1.0's
RTL with registers paired one to one by name and each gate read as the load
enable of its flip-flops, with the 12 macros compared at their pins (10 s).
The same netlist was proved equal to the revision's own RTL as the flow's own
proof reads it, with registers free (8 s). Together the two proofs take the
revision's RTL to release 1.0's through one netlist.

The checker takes the kit's gate as gating: on the wrong revision below, the
proof with free registers found the same pin different with and without the
enable reading. Without that reading the register by register proof of the
revision ended undecided at once, because the latch of each new gate had no
partner, and the proof with free registers ended undecided after 480 s. The
tool notes in ``tools/`` give the checker's own settings.

A wrong revision
----------------

``make equiv-revision-wrong`` copies the revision and enables the ``gfc``
gate of ``cn_translator`` with ``word[1]`` in place of ``word[0]``, one cycle
late. Both methods must find it, and did (3 minutes 1 second)::

    equivalence points: 29906, proved 29842, unproved 64 (induction depth 1)
    revision equivalence: FAIL, see .../wrong/rtl
    found unequal, as expected

The 64 points are the 4 ``gfc`` bits of the 16 translators. The checker, with
registers free, found ``out_data[104]`` different and named the ``gfc`` gate
cells and flip-flops. ``make -k equiv-revision`` on the wrong copy failed in
5 minutes 14 seconds: Yosys left the same 64 points, the wrong RTL was proved
equal to its own netlist, and the register by register proof against release
1.0 ended undecided after 160 s, which fails the target.

Final RTL
---------

The RTL changed twice after this run: the tag array rows became registers of
their own (``g_bank[b].g_row[r].entry``) and the bank writer holds its tag and
row data at zero between loads. The Yosys side now joins each bank's 16 rows,
row 0 at the top, under release 1.0's array name, so that the pairing by name
still covers every bit. ``make equiv-revision`` on the RTL of the release
commit passed::

    gold: 56 clock gates, 352 flip-flop cells (6400 bits) behind them, 12694 flip-flop bits, 0 of them unnamed
    gate: 409 clock gates, 531 flip-flop cells (8434 bits) behind them, 12694 flip-flop bits, 0 of them unnamed
    registers: 1386 names paired, covering 12694 of 12694 flip-flop bits of the release and 12694 of 12694 of the revision; unpaired bits 0 in the release, 0 in the revision
    equivalence points: 29426, proved 29426, unproved 0 (induction depth 1)
    revision equivalence: PASS, every paired register and output proved

The equivalence checker proved the revision's netlist equal to release 1.0's
RTL register by register, and to its own RTL with registers free. The wrong
revision was not run again on the final RTL.

What stays unproved
-------------------

* Scan shift and test mode (``test_mode`` or ``scan_en`` at 1). In shift every
  gate is open, and the chains exist only after layout.
* Glitches on the gated clocks, and the enable's setup at the gate. Both
  methods take a gate as a load enable sampled at the rising edge, which
  holds only when the gating checks of timing pass.
* Power-up. Both proofs start from paired registers that agree, so registers
  without a reset are taken to power up alike on both sides.
* The macros' contents. Equal accesses give equal read data on both sides.
* The placed netlist of the revision, which the flow's own proof covers, and
  the stepping B patches rebased on the revision (``77c15f9``).
* ``ADMIT_WINDOW`` values other than 8.
