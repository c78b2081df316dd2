Stepping B changes
==================

Stepping B is a metal-only change of stepping A. Only spare cells are
rewired, no cell is added or moved, the clock tree stays as built, and each
change may take at most 30 gates. Each change is written here as an RTL patch
against ``rtl/``, at the same register boundary as its netlist change, so that
the patched RTL and the changed database can be proved equal. A patch applies
with ``patch -p1`` from the repository root to a copy of the tree. The two
patches are independent and also apply together.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Patch
     - Change
   * - ``change1_reserve_out15.patch``
     - While ``CONTROL[0]`` (``reserve_out15``) is set, output 15 is kept free
   * - ``change2_invalid_entry.patch``
     - A data copy whose table entry is invalid is marked for discard and sets
       ``STATUS[0]``

The gate counts below are made on the stepping A netlist that the flow writes
after detailed placement, with ``ADMIT_WINDOW`` at 8 (61,537 instances, spare
cells, scan flip-flops, scan chains and placement repair buffers included).
Instance and net names in it change from run to run, so the names given below
hold for this netlist only. The ECO scripts in ``flow/eco/`` find each tap by
register name and function and make the changes on the routed database, where
change 1 takes four gates more than its hand list, for timing (see ECO
scripts).

Change 1: output 15 reserved
----------------------------

While ``reserve_out15`` is set, a run whose copy total is 16 and which has two
or more cells gives up its last cell, which stays at the queue head for the
next slot. For such runs this is the same as a limit of 15 copies. A lone cell
of 16 copies is still admitted, with its interval cut to [0, 14], so the queue
never stalls and copy index 15 of that group is not sent.

The run count and copy total registers (``run_count``, ``run_total``) keep the
run as admitted. The cut is made on what is decoded from them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Stepping B
   * - ``run_count`` register
     - unchanged, feeds its own hold path and ``LAST_RUN``
   * - ``run_cells`` (new port to the queue)
     - ``run_count - cut``, where ``cut = reserve_out15 & run_total[4] &
       (run_count >= 2)``, used by the queue (head, occupancy, lane reads),
       ``in_run`` and ``CELLS_ADMITTED``
   * - ``run_end[0]``
     - bit 0 cleared for a lone full run (``reserve_out15 & run_total[4] &
       (run_count < 2)``), so the interval ends at 14
   * - ``out_active[15]``
     - cleared whenever ``reserve_out15 & run_total[4]``

Bit 4 of ``run_total`` stands for a total of 16 because a total never exceeds
16. The RTL uses that bit and not a full compare, so that the two sides of the
proof agree on every register state. ``LAST_RUN`` shows the run before the cut
and ``COPIES_SENT`` counts the copies that leave. ``CELLS_ADMITTED`` takes the
count after the cut, so a cell that waits is counted once, in the slot that
admits it.

Nets and pins tapped in the placed netlist:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Net or pin
     - Use
   * - ``u_running_adder.run_count[4:0]``, Q
     - input of the decrement, and again the only source of the hold path,
       ``previous_count`` and the scan chain
   * - ``u_running_adder.run_count[4:0]``, Q_N
     - unconnected in stepping A. Bits 0, 2 and 4 feed the decrement, and
       every bit takes back the complemented loads of the hold path and
       ``previous_count``
   * - ``u_running_adder.run_total[4]``, Q
     - full run
   * - ``u_running_adder.reserve_out15``, Q
     - enable
   * - ``u_running_adder.prefix[0][0]``, Q
     - lone-run gate
   * - pin B1 of ``_066600_`` (A22OI of the ``run_end[0]`` update), now on
       ``_004185_`` (inverted ``prefix[0][0]``)
     - moved to the output of ``end``
   * - ``_010467_`` (O21AI ``_046678_``, inverted owner bit 15), and its only
       load, pin B2 of ``_046680_`` (A22OI of the ``out_active[15]`` update)
     - input of ``active``, and the pin moved to its output

The scan swap gives the five ``run_count`` flip-flops the both-output twin
(sg13g2_sdfrbp_1), so Q_N is there but drives nothing. With Q_N available the
count split needs no gate. The whole buffer and inverter tree of each count
bit moves to ``run_cells``, and the loads in it that belong to the hold path,
``previous_count`` or the scan chain go back to Q or Q_N of their flip-flop by
their polarity:

.. list-table:: Loads returned to the count register
   :header-rows: 1
   :widths: 10 60 30

   * - Bit
     - Load pins
     - Source
   * - 0
     - ``_048274_`` B1
     - Q_N
   * - 1
     - ``_048280_`` B1
     - Q_N
   * - 1
     - ``_046401_`` B1, SCD of ``u_running_adder.present[4]``
     - Q
   * - 2
     - ``_048284_`` B2
     - Q_N
   * - 2
     - ``_046403_`` B1
     - Q
   * - 3
     - ``_048287_`` A2
     - Q_N
   * - 3
     - ``_046405_`` B1, SCD of ``u_running_adder.near_sum[2][1]``
     - Q
   * - 4
     - ``_046408_`` A2, ``_048288_`` A
     - Q_N

The loads of this kind that sit directly on Q stay there, so the scan chain is
unchanged.

The hand list of 15 gates formed the borrows in a chain behind the cut, seven
gate levels from ``reserve_out15`` to bit 4. On the routed database that path
missed setup by 0.528 ns (run 21). The list that the ECO script builds forms
the terms for the bits below each borrow from the count alone, so the late cut
passes one gate ahead of each bit, and a second O21AI halves the load of the
cut. A borrow into bit 4 finds the count at 16, so bit 4 is the count bit ANDed
with no borrow and needs no XOR.

.. list-table:: Change 1, gate list of the ECO script (19 gates)
   :header-rows: 1
   :widths: 20 12 68

   * - Gate
     - Type
     - Function
   * - ``full``
     - AND2
     - ``reserve_out15`` and ``run_total[4]``
   * - ``high``, ``low``
     - NAND2
     - count bits 4 or 3, count bits 2 or 1, from Q_N
   * - ``ncut``, ``ncut_upper``
     - O21AI
     - not cut, that is not (``full`` and count of 2 or more). ``ncut_upper``
       serves bits 3 and 4 and ``end``.
   * - ``bit0``
     - XOR2
     - ``run_cells[0]``, from Q_N of bit 0 and ``ncut``
   * - ``borrow1``
     - NOR2
     - borrow into bit 1, the cut with bit 0 clear
   * - ``bit1``
     - XOR2
     - ``run_cells[1]``
   * - ``clear2``
     - NOR2
     - bits 0 and 1 clear
   * - ``borrow2_n``
     - NAND2B
     - no borrow into bit 2
   * - ``bit2``
     - XOR2
     - ``run_cells[2]``, from Q_N of bit 2
   * - ``below3``
     - NAND2B
     - one of bits 0 to 2 set
   * - ``borrow3_n``
     - OR2
     - no borrow into bit 3
   * - ``bit3``
     - XOR2
     - ``run_cells[3]``, from Q_N of bit 3
   * - ``clear4``
     - NOR2
     - bits 0 to 3 clear
   * - ``borrow4_n``
     - NAND2B
     - no borrow into bit 4
   * - ``bit4``
     - AND2
     - ``run_cells[4]``, bit 4 and no borrow
   * - ``end``
     - A21OI
     - not ``prefix[0][0]`` and not lone, into the ``run_end[0]`` update. A
       lone full run is ``full`` and ``ncut_upper``.
   * - ``active``
     - OR2
     - inverted owner bit or ``full``, into the ``out_active[15]`` update

Change 2: invalid table entries
-------------------------------

A translator whose entry register holds a valid bit of 0 sets the discard bit
(word 0 bit 14) of the copy it sends. Idle outputs and configuration responses
load the idle entry, whose valid bit is set, so they are never marked. In the
netlist this is one A21O per translator in front of the ``out_data[14]``
flip-flop: the valid flip-flop's inverted output and the existing
start-of-copy net (``bn_valid & bn_soc``, the data input of ``out_soc``), ORed
with the existing bit 14 input. The RTL patch writes exactly that OR after the
output multiplexer.

``STATUS[0]`` becomes a sticky flag, cleared only by reset. Table t captures
the entries for outputs 4t to 4t+3 in cycles 22 to 25, and its macro holds the
last read data until the next read (as the kit's macro model does). Lookups
fill the outputs from 0 upwards, so while output 4t carries a data copy, the
capture holds only that slot's data-copy entries from cycle 22 to cycle 31.
Before cycle 22 it may still hold a configuration read of the previous slot,
which must not set the flag. The flag is therefore set when, in a cycle of 22
to 31, any table shows capture bit 31 clear while ``out_active[4t]`` is set.
The flag is held in the kept ``u_config.status_flag`` flip-flop of stepping A,
which is already reset by the internal reset and read through ``STATUS[0]``,
so the cluster's spare flip-flop is not needed.

Nets and pins tapped in the placed netlist:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Net or pin
     - Use
   * - ``g_translator[o].u_translator.entry_valid``, Q_N
     - invalid entry, one per translator. The flip-flops are
       sg13g2_sdfrbp_1 and Q_N drives nothing in stepping A.
   * - data input of ``g_translator[o].u_translator.out_soc``
     - start of a copy
   * - data input of ``g_translator[o].u_translator.out_data[14]``
     - moved behind the A21O
   * - ``_036871_``, ``_002364_``, ``_036877_``, ``_036874_``
     - invalid capture of tables 0 to 3, the outputs of the inverters
       ``_073082_``, ``_038574_``, ``_073088_`` and ``_073085_`` on
       ``g_table[t].u_table.entry[31]``
   * - ``u_running_adder.out_active[0]``, ``[4]``, ``[8]``, ``[12]``, Q
     - table t serves a data copy
   * - ``u_ingress.slot_cycle[4:1]``, Q
     - cycle 22 to 31
   * - ``u_config.status_flag``, Q and D
     - sticky flag. In stepping A its D pin is tied to its own Q.

Change 2 makes 33 pin connections, the 16 Q_N pins included.

The capture flip-flops of table bit 31 have no inverted output in this
netlist. They are on the scan swap's list of both-output registers, but the
pattern there (``*u_table.entry?31?*``) does not match the names in the
database, whose brackets are escaped (``entry\[31\]``), so they stay
sg13g2_sdfrbpq_1. Synthesis placed one inverter on each of them for the
translators' valid logic, and the count of 23 uses those inverters. In the
routed database of run 21 they are both-output twins, and the ECO script takes
their Q_N, with the same count.

.. list-table:: Change 2, gate list (23 gates), as the ECO script builds it
   :header-rows: 1
   :widths: 18 12 70

   * - Gate
     - Type
     - Function
   * - ``discard[o]``, 16
     - A21O
     - (not valid and start of copy) or old bit 14, one per translator
   * - ``set3``
     - AND2
     - table 3 invalid capture and ``out_active[12]``
   * - ``set2``, ``set1``, ``set0``
     - A21O
     - table t invalid capture and ``out_active[4t]``, or the tables above
   * - ``window``
     - A21O
     - ``slot_cycle[3]`` or (``[2]`` and ``[1]``)
   * - ``invalid``
     - AND2
     - window and any table
   * - ``flag``
     - A21O
     - (``slot_cycle[4]`` and invalid) or flag, into ``status_flag``

Gate counts
-----------

The synthesized counts come from the delta function alone, mapped to the
kit's slow library with every cell but the spare types excluded, once with the
flow's synthesis tool and once with Yosys and ABC. The hand gate lists were
checked against the delta function on every input. The placed netlist with
each hand change applied was proved equal to its patched RTL by the flow's
equivalence checker.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 14 10

   * - Change, on the placed netlist at window 8
     - Hand
     - Flow synthesis
     - Yosys, ABC
     - Limit
   * - 1, Q_N of the count flip-flops connected
     - 15
     - 19
     - 19
     - 30
   * - 2, capture bit 31 inverters present
     - 23
     - 23
     - 24
     - 30
   * - 2, without the capture bit 31 inverters
     - 26
     - 26
     - 26
     - 30

The ECO scripts on the routed database of run 21 count 19 gates for change 1
(four more than the hand list, spent on timing) and 23 for change 2. Each
script fails if its count exceeds 30.

The synthesized delta of change 1 sees the count in one polarity only. Both
tools spend an inverter on count bit 4 that Q_N gives for free (18 with it),
and neither finds the shared ``full`` and ``ncut`` terms of the hand list, so
their figure is an upper bound. The first counts, on the synthesized netlist
at window 16 without scan swap or repair, were 21 and 23.

Both changes fit within 30 gates on the placed and on the routed stepping A
database.

What still depends on synthesis
-------------------------------

The count split of change 1 no longer depends on how the count bits are
buffered, because every load that stays with the register can take Q or Q_N.
Without Q_N it would need an inverter kept on each register for the
complemented hold and ``previous_count`` loads. Where a register has no Q_N,
the scripts spend a spare inverter on it, one gate more for each.

The two taps of change 1 that synthesis chose are found by function. For
``run_end[0]`` the script follows ``prefix[0][0]`` through buffers and
inverters to the pins whose cone reaches the D pin of ``run_end[0]`` alone,
and takes an A21OI for a pin on the inverted prefix or an A21O for one on the
prefix itself. For ``out_active[15]`` it walks back from the D pin to the
input whose cone holds ``prefix`` registers and neither ``output_event`` nor
``out_active[15]``, and reads the polarity from the timing arcs on the way. An
inverted owner term takes the OR2 of the list, a true one an AND2 with a NAND2
for not ``full``, one gate more. A pin that also reaches other registers stops
the script.

Change 2 takes Q_N of the capture flip-flops of table bit 31 where they have
it, as in the routed database of run 21. Without it the script spends four
spare inverters, 27 gates in all.

Spare cells needed
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Change
     - Types
     - Where
   * - 1
     - XOR2 4, NAND2B 3, NOR2 3, AND2 2, NAND2 2, O21AI 2, OR2 2, A21OI 1
     - near the running adder's count registers. With one cell of each type
       per cluster, they come from five clusters (run 21).
   * - 2
     - A21O 16
     - one within reach of each translator's output register (east edge).
       Clusters near the translators hold three A21O each (one plus two extra).
   * - 2
     - A21O 5, AND2 2
     - between the table captures, the running adder and ``cn_config``. One
       A21O of an ordinary cluster each.

Hooks
-----

The count flip-flops and the translators' valid bits have both outputs in the
placed netlist, as change 1 and change 2 need. The capture flip-flops of table
bit 31 do not, for the reason given under change 2, but they do in the routed
database of run 21. The specification places
the flag in a spare flip-flop. The kept ``status_flag`` register serves better
and should be named there instead.

Tests for stepping B
--------------------

The stepping B tests are parts of the generated cases, written by the model
and generator of each copy. ``change1_model.patch`` and
``change2_model.patch`` give the model the behaviour of their change and add
the tests and two self-checks each. ``change1_bench.patch`` and
``change2_bench.patch`` move the testbench's own rules where a change moves
them. Sign-off allows 12 testbench runs and stepping A has 11, so the tests
extend existing cases and add no run: change 1 ends ``multicast`` and change 2
starts ``reset``. Every other case is regenerated in the copy from the patched
model, and ``config``, ``random1`` and ``random2``, which set ``CONTROL[0]`` or
write invalid entries, check the changes as well.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Test
     - Expected at the pins
     - Case
   * - Lone 16-copy cell at the head, bit set (DR-01)
     - admitted in its slot, copies 0 to 14 on outputs 0 to 14, output 15
       idle, the queue moves on, ``LAST_RUN`` = 0x0110
     - multicast
   * - Full runs of two or more cells, bit set (4 x 4, 8 + 8, 8 x 2,
       7 x 1 + 9, 5 + 4 + 7)
     - last cell sent in the next slot, output 15 idle, ``CELLS_ADMITTED``
       counts every cell once, ``COPIES_SENT`` counts the copies that leave
     - multicast
   * - Runs of 15 copies or fewer, bit set, and any run with the bit clear
     - as stepping A
     - multicast
   * - Bit written in cycle 31 between two full runs, cleared and then set
     - the cut follows the bit held during the admitting slot
     - multicast
   * - Configuration cells after power-up with random tables (DR-08)
     - responses never discarded, ``STATUS[0]`` reads 0
     - reset
   * - Invalid entry on each of outputs 4t to 4t+3 of every table, each
       after a reset
     - that copy alone has discard set, ``STATUS[0]`` reads 1 and stays 1
       until reset
     - reset
   * - Configuration read of an invalid entry, then data copies of valid
       entries on that replica's outputs in the next slot
     - ``STATUS[0]`` stays 0
     - reset
   * - Ingress discard set, entry valid and entry invalid
     - discard copied as in stepping A
     - reset

At the block's window of 8, sixteen unicast cells form two runs of 8 copies,
which are not full and are not cut. The runs of eight two-copy cells and of
seven unicast cells and one of 9 copies take the place of 16 x 1. ``LAST_RUN``
after a cut run of two or more cells cannot be seen at the pins, because the
cell that waits heads the next run and a register read is only admitted after
it. The lone cell shows the run before the cut (0x0110, where 15 copies
leave). The tables power up with random contents, so the model returns unknown
data for a table read of an entry that was never written, and the generator
marks those expected lines to leave the data unchecked (bit 293). The DR-08
part reads one such entry of each replica.

The testbench follows ``CONTROL[0]`` from the answers to register writes and,
while it is set, expects 15 copies of a cell of 16 copies. It accepts a
discard bit that the translator adds and still requires the one that the cell
brings. Sign-off starts every testbench run from the repository root, so
``bench_cases.patch`` makes the copy's testbench read the cases of its own
tree. That patch belongs to every variant and is applied by the rule that
generates the cases, after the change patches.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Make target
     - Runs
   * - ``bench-b-cases``
     - the copies of change 1, change 2 and both, with each copy's cases
       generated into its ``tests/cases``
   * - ``bench-b-model``
     - the patched model's self-checks in each copy
   * - ``bench-b-rtl``
     - every case on each copy's RTL in the simulator, in four states
   * - ``function-checks-b``
     - sign-off's lock, design and testbench checks of ``copynet_b.toml``
       (both changes), in CI
   * - ``function-checks-b-change2``
     - the same for ``copynet_b_change2.toml`` (change 2 alone)
   * - ``bench-b``
     - all of the above
   * - ``bench-b-netlist``
     - the testbench on ``B_NETLIST`` with the kit's cell models, with the
       cases of ``B_VARIANT`` (``both``), or of stepping A with ``B_SOURCE=.``

.. list-table:: Self-checks added to the model
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Broken input
   * - output 15 reserved
     - a lone full cell cut like a run, which stalls the queue
   * - ``CELLS_ADMITTED`` after a cut
     - the waiting cell also counted in the slot that cut it
   * - invalid entry
     - a flag that follows the last slot instead of holding
   * - read of an invalid entry
     - a flag that configuration reads also set

ECO scripts
-----------

Each change is a layout stage that reads a routed database and writes the
changed one: ``flow/eco/change1.tcl`` and ``flow/eco/change2.tcl``, with their
common steps in ``flow/eco/common.tcl``. Change 2 runs on the stepping A
database, change 1 on stepping A alone and on the result of change 2.

A script finds every register by its name from synthesis and every tap by
function, so that it runs unchanged on a rebuilt stepping A. It creates the
new nets, connects Q_N where a change reads a register inverted, moves the
tapped pins and then takes a spare for each gate. A spare is free while every
input is on the net of its cluster's tie cell and its output drives nothing.
Each gate takes the free spare of its type with the least Manhattan wire to
its fixed pins and to the other new gates, the gates with most fixed pins
first, and moves and swaps between spares of a type then shorten the wire. A
net already at the fanout limit of 8 lends a buffer of its tree to the new
load.

The nets that gained or lost a pin lose their wires, and the incremental
global route and the detailed router route them on Metal2 to TopMetal1. No
cell is added, removed, moved or resized, fill cells stay where they are, and
the clock tree keeps its cells. The stage fails if a change takes more than 30
gates, or if antenna violations, router violations or wiring faults (opens and
dead ends) remain. It then writes the database, DEF and netlist, extracts the
layout and reports setup and hold at both corners, the clock tree, and the
worst slack through every new gate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Make target
     - Builds
   * - ``eco-change2``
     - ``build/eco/change2/flow/final.{odb,def,v,gds}``, change 2 on
       ``ECO_BASE``
   * - ``eco-change1``
     - ``build/eco/change1/flow/final.*``, change 1 on ``ECO_BASE``
   * - ``eco-both``
     - ``build/eco/both/flow/final.*``, change 1 on the result of change 2
   * - ``eco``
     - all three
   * - ``eco-synth``
     - ``build/eco/<variant>/synth/copynet.v``, the patched RTL synthesized as
       stepping A, for sign-off's comparison
   * - ``eco-equiv-change1``, ``-change2``, ``-both``
     - each netlist against its patched RTL, scan held off
   * - ``eco-equiv-wrong``
     - the netlist of change 1 against the RTL of change 2, which must be found
       unequal
   * - ``eco-equiv``
     - all four proofs

``ECO_BASE`` is the stepping A database (``build/flow/final.odb`` by default)
and ``ECO_STAGES`` its synthesis stages, which the equivalence checker takes as
hints. ``ECO_SDC`` holds the constraints by which the stages time the result,
the functional mode's by default. The GDS is merged from the DEF as stepping
A's.

Spares used
~~~~~~~~~~~

Run 21, on the stepping A database of run 16 with the tables in line. Change 1
takes the same spares alone and behind change 2. The farthest pin is the
Manhattan distance from the spare to the farthest pin that it connects.

.. list-table:: Change 1
   :header-rows: 1
   :widths: 22 14 24 22 18

   * - Spare
     - Type
     - Gate
     - Place (um)
     - Farthest pin (um)
   * - ``spare_128_and2``
     - AND2
     - ``full``
     - 1411.9, 1668.9
     - 260.0
   * - ``spare_128_nand2``
     - NAND2
     - ``high``
     - 1406.9, 1665.1
     - 155.9
   * - ``spare_129_nand2``
     - NAND2
     - ``low``
     - 1408.8, 1797.4
     - 145.5
   * - ``spare_129_o21ai``
     - O21AI
     - ``ncut``
     - 1423.0, 1805.0
     - 155.9
   * - ``spare_128_o21ai``
     - O21AI
     - ``ncut_upper``
     - 1422.0, 1665.1
     - 145.5
   * - ``spare_112_xor2``
     - XOR2
     - ``bit0``
     - 1267.7, 1805.0
     - 227.9
   * - ``spare_129_nor2``
     - NOR2
     - ``borrow1``
     - 1410.7, 1797.4
     - 121.7
   * - ``spare_129_xor2``
     - XOR2
     - ``bit1``
     - 1399.7, 1805.0
     - 166.0
   * - ``spare_128_nor2``
     - NOR2
     - ``clear2``
     - 1408.8, 1665.1
     - 141.2
   * - ``spare_129_nand2b``
     - NAND2B
     - ``borrow2_n``
     - 1417.7, 1797.4
     - 145.6
   * - ``spare_128_xor2``
     - XOR2
     - ``bit2``
     - 1396.8, 1672.7
     - 145.6
   * - ``spare_128_nand2b``
     - NAND2B
     - ``below3``
     - 1417.2, 1665.1
     - 144.2
   * - ``spare_128_or2``
     - OR2
     - ``borrow3_n``
     - 1414.8, 1665.1
     - 155.6
   * - ``spare_111_xor2``
     - XOR2
     - ``bit3``
     - 1266.7, 1672.7
     - 155.6
   * - ``spare_111_nor2``
     - NOR2
     - ``clear4``
     - 1276.8, 1668.9
     - 144.2
   * - ``spare_111_nand2b``
     - NAND2B
     - ``borrow4_n``
     - 1283.8, 1668.9
     - 142.0
   * - ``spare_111_and2``
     - AND2
     - ``bit4``
     - 1279.0, 1668.9
     - 94.4
   * - ``spare_128_a21oi``
     - A21OI
     - ``end``
     - 1419.6, 1665.1
     - 373.6
   * - ``spare_127_or2``
     - OR2
     - ``active``
     - 1415.3, 1536.6
     - 180.4

.. list-table:: Change 2
   :header-rows: 1
   :widths: 22 14 24 22 18

   * - Spare
     - Type
     - Gate
     - Place (um)
     - Farthest pin (um)
   * - ``spare_130_a21o_2``
     - A21O
     - ``discard0``
     - 1417.7, 1937.2
     - 233.3
   * - ``spare_148_a21o_2``
     - A21O
     - ``discard1``
     - 1555.4, 2073.3
     - 290.8
   * - ``spare_147_a21o_2``
     - A21O
     - ``discard2``
     - 1552.6, 1937.2
     - 136.4
   * - ``spare_146_a21o_2``
     - A21O
     - ``discard3``
     - 1555.0, 1805.0
     - 89.9
   * - ``spare_145_a21o_2``
     - A21O
     - ``discard4``
     - 1552.1, 1676.4
     - 159.2
   * - ``spare_144_a21o_2``
     - A21O
     - ``discard5``
     - 1552.6, 1540.3
     - 80.4
   * - ``spare_143_a21o_2``
     - A21O
     - ``discard6``
     - 1551.1, 1408.0
     - 201.2
   * - ``spare_142_a21o_2``
     - A21O
     - ``discard7``
     - 1551.6, 1275.8
     - 351.1
   * - ``spare_138_a21o``
     - A21O
     - ``discard8``
     - 1543.0, 742.8
     - 278.7
   * - ``spare_137_a21o_2``
     - A21O
     - ``discard9``
     - 1551.6, 610.5
     - 207.4
   * - ``spare_136_a21o_2``
     - A21O
     - ``discard10``
     - 1554.0, 478.2
     - 135.6
   * - ``spare_135_a21o_2``
     - A21O
     - ``discard11``
     - 1549.2, 349.6
     - 270.9
   * - ``spare_134_a21o``
     - A21O
     - ``discard12``
     - 1543.4, 213.6
     - 204.5
   * - ``spare_134_a21o_1``
     - A21O
     - ``discard13``
     - 1546.8, 213.6
     - 119.4
   * - ``spare_134_a21o_2``
     - A21O
     - ``discard14``
     - 1550.2, 213.6
     - 144.3
   * - ``spare_116_a21o_2``
     - A21O
     - ``discard15``
     - 1417.7, 81.3
     - 172.1
   * - ``spare_109_and2``
     - AND2
     - ``set3``
     - 1279.4, 1404.3
     - 990.1
   * - ``spare_109_a21o``
     - A21O
     - ``set2``
     - 1278.0, 1408.0
     - 1410.6
   * - ``spare_110_a21o``
     - A21O
     - ``set1``
     - 1279.9, 1540.3
     - 323.2
   * - ``spare_185_a21o``
     - A21O
     - ``set0``
     - 1188.7, 1612.2
     - 574.0
   * - ``spare_79_a21o``
     - A21O
     - ``window``
     - 876.2, 1275.8
     - 644.6
   * - ``spare_185_and2``
     - AND2
     - ``invalid``
     - 1188.2, 1608.4
     - 644.6
   * - ``spare_111_a21o``
     - A21O
     - ``flag``
     - 1277.0, 1672.7
     - 752.7

The flag chain spans the die, because the four table captures and the slot
counter lie far apart. Its pins are registers with a whole cycle to spare, and
no net of it breaks a slew, load or fanout limit (run 21).

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the flow's own extraction with the rules of the platform and the
functional mode's constraints, in run 21. The layout's merged constraints hold
the paths of change 1 a margin inside the clock for stepping A, which stepping
B need not keep, so the ECO stages are timed as sign-off times the functional
mode. The endpoints are the registers that the changes feed, each with its
worst slack.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure (ns)
     - Stepping A
     - Change 1
     - Change 2
     - Both
   * - setup, slow, worst
     - 1.081
     - 0.876
     - 1.081
     - 0.881
   * - hold, fast, worst
     - 0.130
     - 0.130
     - 0.130
     - 0.126
   * - ``cells_admitted``, setup
     - 2.551
     - 0.950
     - 2.550
     - 0.953
   * - ``out_active[15]``, setup
     - 3.262
     - 0.876
     - 3.265
     - 0.881
   * - ``run_end[0]``, setup
     - 4.470
     - 2.661
     - 4.470
     - 2.663
   * - ``status_flag``, setup
     - 7.481
     - 7.481
     - 4.382
     - 4.381
   * - ``out_data[14]``, setup, worst of 16
     - 4.222
     - 4.220
     - 3.629
     - 3.627
   * - skew at the slow corner
     - 0.253
     - 0.253
     - 0.253
     - 0.253

Change 1 becomes the worst path of the block. It runs from
``reserve_out15`` through ``full``, ``ncut_upper``, ``borrow3_n`` and ``bit3``
into the tree of count bit 3 and on through the owner decode to
``out_active[15]``, and the adder of ``cells_admitted`` is 0.07 ns behind it.
The worst hold of both changes (``scan_out[7]``) lost 4 ps to a rerouted
neighbour. Sign-off read stepping A's worst path 0.46 ns worse than this
extraction does (run 16), so the margin of change 1 at sign-off is smaller than
the table shows. Stepping A can keep margin on these paths, since stepping B
cannot resize or buffer.

Equivalence
~~~~~~~~~~~

Each routed netlist was proved equal to its patched RTL, the placed netlist's
way, with ``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` taken off
both sides (run 21).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pairing
     - Result
   * - change 1 netlist, change 1 RTL
     - equivalent
   * - change 2 netlist, change 2 RTL
     - equivalent
   * - both, RTL with both patches
     - equivalent
   * - change 1 netlist, change 2 RTL
     - not equivalent, as it must be

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - ``patch -p1 --dry-run`` of each patch on a copy of the tree, and the
       second on a copy with the first applied
     - every hunk applies, without offset or fuzz
   * - Lint in the simulator (Verilator options, -Wall) of each patched copy
       and both together
     - no findings in ``rtl/``
   * - Testbench, cases regenerated from the model with ``CONTROL[0]`` held
       clear and every entry valid, stepping A, each change, both
     - 11 of 11 pass in each
   * - Testbench, committed cases, with change 1
     - ``config`` and ``random1`` fail, because they set ``CONTROL[0]``,
       ``random2`` and ``workload`` pass (only these four were run)
   * - Testbench, committed cases, with change 2
     - ``random1`` and ``random2`` fail, because they write invalid entries,
       ``workload`` and ``config`` pass (only these four were run)
   * - Placed netlist with the hand change, against the patched RTL
     - equal for change 1 and for change 2
   * - Placed netlist with change 1, against the RTL of change 2
     - found unequal, as it must be
   * - ECO scripts on the routed stepping A database of run 16 (run 21)
     - 19 and 23 gates, no antenna or router violation, no wiring fault, setup
       met at both corners by the flow's extraction
   * - Routed netlists against their patched RTL (run 21)
     - equal for change 1, change 2 and both, the wrong pairing unequal
   * - Sign-off's equivalence of both and of change 2 alone with the
       resynthesized patched RTL (run 21)
     - pass
   * - Sign-off's frozen check of both against stepping A, keeping ports,
       clock tree, placement, base layers, pins, pin order and outline, from a
       trial copy of the configuration (run 21)
     - pass, no cell added, removed, moved or resized, 167 nets rerouted
   * - Model and testbench patches with the RTL patches, as ``make`` applies
       them for change 1, change 2 and both
     - no fuzz, with offsets where both changes touch one file
   * - ``make bench-b`` at commit ``bed916c``
     - 39,360, 43,829 and 45,685 generated cycles for change 1, change 2 and
       both, model self-checks 19, 19 and 21 passed, 11 of 11 cases pass on
       each RTL in four states, sign-off's lock, design and bench pass for
       both and for change 2 (15 of 15 items, 40 s and 45 s), 2 min 29 s in
       all
   * - Cases of each copy on stepping A's RTL, in four states
     - change 1: ``multicast``, ``config`` and ``random1`` fail. Change 2:
       ``reset``, ``random1`` and ``random2`` fail. Both: those five fail. The
       first errors are output 15 valid at the lone cell (cycle 3841 of
       ``multicast``) and output 0 without its discard bit (cycle 2118 of
       ``reset``)
   * - Sign-off's design and bench on ``copynet_b.toml`` with stepping A's RTL
       in the copy
     - bench fails, 10 of 15 items, the same five cases
   * - Model of both with the lone cell keeping copy 15
     - ``bench-b-model`` fails, output 15 reserved and generated cases
   * - Testbench of change 1 on stepping A's RTL with stepping A's ``config``
       case, whose expected lines keep copy 15
     - fails, "cell 47 left with 16 copies, header asks for 15"
   * - Testbench of change 2 on RTL that drops the ingress discard bit
       (``unicast``)
     - fails, "output 3 discard and group 0f, cell has 2f", as well as on the
       expected data
   * - Copy's testbench with its cases removed
     - fails, it cannot open ``tb/../tests/cases/config.stim.hex``
   * - ``bench-b-netlist`` on stepping A's ``build/flow/final.v`` with
       ``B_SOURCE=.``
     - 6 of 11 pass. ``unicast``, ``multicast``, ``config``, ``strobe`` and
       ``gating`` fail on unknown table data in the first copies (0x080X for
       0x0801), because the netlist starts from X and registers without
       reset make the output owners unknown in four states
   * - ``bench-b-netlist`` on the routed netlist of both changes (run 21)
     - 5 of 11 pass, the six others fail on unknown data in the same way
   * - The same runs by hand, with the simulator's random start of every
       register
     - 11 of 11 pass on stepping A's netlist, and on the routed netlists of
       change 1, change 2 and both (run 21) with the cases of each copy.
       ``multicast`` and ``reset`` of both fail on stepping A's netlist

The testbench ran on the changed netlists only by hand with a random register
start, which no recipe in ``tools/`` gives yet, so ``bench-b-netlist`` fails
from X until ``B_NETLIST_CHECK`` names such a recipe. Sign-off did not time,
extract or check the changed layouts beyond the two checks above, and their
layers below Metal1 were not compared with stepping A.
