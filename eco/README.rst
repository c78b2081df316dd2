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

The hand gate counts below were made on a stepping A netlist that the flow
wrote after detailed placement before the closure of run 23, with
``ADMIT_WINDOW`` at 8 (61,537 instances, spare cells, scan flip-flops, scan
chains and placement repair buffers included). Instance and net names change
from run to run, so the names given below hold for that netlist only. The ECO
scripts in ``flow/eco/`` find each tap by register name and function and make
the changes on the routed database, where change 1 takes four gates more than
its hand list, for timing (see ECO scripts).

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
     - input of ``end`` or ``end_n``
   * - the pin in ``run_end[0]``'s data cone that carries ``prefix[0][0]``
       (true or inverted)
     - moved to the output of ``end`` or ``end_n``
   * - D of ``u_running_adder.out_active[15]``
     - its old net goes to ``active``, and the pin moves to its output

In release 2.0 ``run_end`` and ``out_active`` load behind the interval and
output clock gates, so neither has a hold multiplexer any more. A gated
register loads only when its gate opens, so the change puts its gate in front
of the data pin: ``out_active[15]`` takes its old data ANDed with not
``full``, and ``run_end[0]`` takes the prefix term ORed with ``lone``, which
is what release 1.0's change wired into the multiplexer inputs. The run count
and total keep their hold multiplexer on the free clock, so the count split
below is unchanged.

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
unchanged. On the final stepping A database the script returns 2, 3, 3, 3 and
1 loads of count bits 0 to 4 to the register (run 24).

The hand list of 15 gates formed the borrows in a chain behind the cut, seven
gate levels from ``reserve_out15`` to bit 4. On the routed database of run 16
that path missed setup by 0.528 ns (run 21). The list that the ECO script
builds forms the terms for the bits below each borrow from the count alone, so
the late cut passes one gate ahead of each bit, and a second O21AI halves the
load of the cut. A borrow into bit 4 finds the count at 16, so bit 4 is the
count bit ANDed with no borrow and needs no XOR.

.. list-table:: Change 1, gate list of the ECO script (21 gates)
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
   * - ``lone``
     - AND2
     - a lone full run, ``full`` and ``ncut_upper``
   * - ``end`` or ``end_n``
     - NOR2 or OR2
     - ``lone`` with ``prefix[0][0]``, on the tap into ``run_end[0]``: NOR2
       for a tap on the inverted prefix, OR2 for one on the prefix itself
   * - ``full_n``
     - NAND2
     - not (``reserve_out15`` and ``run_total[4]``)
   * - ``active``
     - AND2
     - old data of ``out_active[15]`` and ``full_n``

``lone`` and ``full_n`` come from the decrement's own cluster, so that the far
gates at the interval end and at output 15 load none of its nets. Left to the
wire cost alone, ``end`` and ``full_n`` were placed 1 mm away on the nets of
``full``, ``ncut_upper`` and ``run_total[4]``, and the change missed setup by
0.58 ns.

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

The capture flip-flops of table bit 31 had no inverted output in that
netlist. They were on the scan swap's list of both-output registers, but the
pattern there (``*u_table.entry?31?*``) did not match the names in the
database, whose brackets are escaped (``entry\[31\]``), so they stayed
sg13g2_sdfrbpq_1. Synthesis placed one inverter on each of them for the
translators' valid logic, and the count of 23 uses those inverters. The scan
swap now matches the unescaped names, so in the final stepping A database they
are both-output twins (sg13g2_sdfrbp), and the ECO script takes their Q_N, with
the same count.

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
   * - ``relief0``
     - BUF
     - only where a tapped net is full at the fanout limit: in release 1.0
       ``slot_cycle[2]`` for ``window`` and for one load that it takes off
       the register's full net (see ECO scripts). In release 2.0 the start of
       copy of translator 4, whose net held 8 loads (run 30).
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

The ECO scripts on release 1.0's final stepping A database counted 19 gates
for change 1 (four more than the hand list, spent on timing) and 24 for change
2, one of them a buffer for a net at the fanout limit (run 24). On release
2.0's they count 21 for change 1, whose gated output register takes an AND2
and a NAND2 where release 1.0's multiplexer took one OR2, and which leaves its
cluster through ``lone``, and 24 for change 2, one of them again a buffer for
a net at the fanout limit (run 30).
Each script fails if its count exceeds 30.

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

The tap of change 1 into ``run_end[0]`` that synthesis chose is found by
function. The script follows ``prefix[0][0]`` through buffers and inverters to
the pins whose cone reaches the D pin of ``run_end[0]`` alone, and takes a
NOR2 for a pin on the inverted prefix or an OR2 for one on the prefix itself.
A pin that also reaches other registers stops the script. ``out_active[15]``
is taken at its D pin, which depends on nothing that synthesis chose.

Change 2 takes Q_N of the capture flip-flops of table bit 31 where they have
it, as in the final stepping A database. Without it the script spends four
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
     - XOR2 4, NAND2B 3, NOR2 3, AND2 4, NAND2 3, O21AI 2, OR2 2
     - near the running adder's count registers. The clusters within 150 um
       of the run count carry the whole list but one AND2 and one OR2, and
       ``reserve_out15`` and ``run_total`` are moved to the count registers
       after global placement. ``end`` or ``end_n`` and ``active`` come from
       clusters near ``run_end[0]`` and ``out_active[15]``.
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

The count flip-flops, the translators' valid bits and the capture flip-flops
of table bit 31 have both outputs in the final stepping A database, as change
1 and change 2 need (5, 16 and 4 registers, run 23). The flag is the kept
``status_flag`` register, as the specification states.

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
load. Where the net and every buffer of its tree are at the limit, a spare
buffer takes the net's load with the most setup slack and drives the new
gates as well, so the net keeps 8 loads. That load's path is one buffer
longer, which is why it is the one with the most time to spare. The stage
stops if a new load would still break the limit.

The nets that gained or lost a pin lose their wires, and the incremental
global route and the detailed router route them on Metal2 to TopMetal1. No
cell is added, removed, moved or resized, fill cells stay where they are, and
the clock tree keeps its cells. The stage fails if a change takes more than 30
gates, or if antenna violations, router violations or wiring faults (opens and
dead ends) remain. It then writes the database, DEF and netlist, extracts the
layout at each corner's capacitance as the flow's final report does, and
reports setup and hold at both corners, the clock tree, the worst slack through
every new gate and the nets over a slew, load or fanout limit. These reports do
not stop the stage.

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

Release 2.0
~~~~~~~~~~~

Run 30, on the final stepping A database of release 2.0. Change 1 takes the
same spares alone and behind change 2. The decrement and ``lone`` and
``full_n`` come from cluster 89, within 150 um of the run count; ``end_n`` and
``active`` from cluster 72, between ``run_end[0]`` and ``out_active[15]``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - change 1 (alone and behind change 2)
     - 21 gates, 45 nets routed (19 of them again), no antenna or router
       violation, no wiring fault. The slowest new gate keeps 1.577 ns of
       setup, ``active`` 1.636 ns. Count bits 0 to 4 return 2, 2, 1, 1 and 1
       loads to their register.
   * - change 2
     - 24 gates (21 A21O, 2 AND2, one relief buffer), 102 nets routed (58 of
       them again), no antenna or router violation, no wiring fault. The flag
       chain keeps 3.847 ns of setup, the discard gates over 5 ns.
   * - stepping B, both changes, by the flow's extraction
     - setup +0.218 ns at the slow corner, hold +0.085 ns at the fast corner,
       against +0.235 and +0.085 ns for stepping A
   * - ``make eco-equiv``
     - change 1, change 2 and both equal to their patched RTL, the wrong
       pairing unequal

Release 3.0
~~~~~~~~~~~

Run 35, on the final stepping A database of release 3.0, which is built to the
7.50 ns grade. The scripts are release 2.0's, unchanged: they take the same
spares of clusters 88 and 72 for change 1 and of the same sites for change 2,
since the spare grid and the units' places are those of release 2.0. Slacks
below are the flow's, at 7.50 ns, on its extraction as sign-off's (run 33).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - change 1 (alone and behind change 2)
     - 21 gates, 48 nets routed (22 of them again), no antenna or router
       violation, no wiring fault. The slowest new gate keeps 1.342 ns of
       setup alone and 1.334 ns behind change 2 (``ncut``, ``borrow1``,
       ``bit1``); ``full_n`` keeps over 5 ns. Count bits 0 to 4 return 2, 3,
       2, 2 and 2 loads to their register. The least hold is 0.369 ns.
   * - change 2
     - 24 gates (21 A21O, 2 AND2, one relief buffer), 102 nets routed (58 of
       them again), no antenna or router violation, no wiring fault. The flag
       chain keeps 2.978 ns of setup, the discard gates 3.151 ns or more; the
       least hold is 0.217 ns.
   * - stepping B, both changes and change 2 alone, by the flow's extraction
     - setup +0.123 ns at the slow corner and hold +0.094 ns at the fast
       corner, against +0.124 and +0.094 ns for stepping A
   * - ``make eco-equiv``
     - change 1, change 2 and both equal to their patched RTL, the wrong
       pairing unequal

The room report of stepping A at 7.50 ns reads the paths from the run count
and total 0.089 ns short of the 2.6 ns that the layout holds for change 1,
that is 2.51 ns of room, and the slowest path through change 1's new gates
then keeps 1.33 ns, the tapped nets' existing loads included. On layout A5 of
run 34 the change took 1.82 ns on ``out_active[15]``, within that room. Change 2 keeps 0.511 ns of its 0.5 ns
reserve on the flag's inputs and 1.488 ns into the discard bit. Sign-off of
the four stepping B configurations (both changes and change 2 alone, at 7.50
and 8.51 ns) is in run 35 and the README.

The tables below are release 1.0's.

Spares used
~~~~~~~~~~~

Run 24, on the final stepping A database of run 23. Change 1 takes the same
spares alone and behind change 2. The farthest pin is the Manhattan distance
from the spare to the farthest pin that it connects. The names differ from
those of run 21, because run 23 laid the clusters out again.

.. list-table:: Change 1
   :header-rows: 1
   :widths: 22 14 24 22 18

   * - Spare
     - Type
     - Gate
     - Place (um)
     - Farthest pin (um)
   * - ``spare_89_and2_1``
     - AND2
     - ``full``
     - 1387.4, 1759.6
     - 331.3
   * - ``spare_89_nand2``
     - NAND2
     - ``high``
     - 1384.8, 1744.5
     - 32.5
   * - ``spare_89_nand2_1``
     - NAND2
     - ``low``
     - 1390.6, 1759.6
     - 21.2
   * - ``spare_89_o21ai``
     - O21AI
     - ``ncut``
     - 1376.9, 1752.0
     - 21.2
   * - ``spare_89_o21ai_1``
     - O21AI
     - ``ncut_upper``
     - 1393.2, 1759.6
     - 26.3
   * - ``spare_89_xor2``
     - XOR2
     - ``bit0``
     - 1383.4, 1752.0
     - 24.5
   * - ``spare_89_nor2_1``
     - NOR2
     - ``borrow1``
     - 1382.4, 1759.6
     - 20.1
   * - ``spare_89_xor2_3``
     - XOR2
     - ``bit1``
     - 1398.7, 1755.8
     - 31.0
   * - ``spare_89_nor2_2``
     - NOR2
     - ``clear2``
     - 1384.3, 1759.6
     - 24.5
   * - ``spare_89_nand2b_1``
     - NAND2B
     - ``borrow2_n``
     - 1375.4, 1759.6
     - 21.8
   * - ``spare_89_xor2_2``
     - XOR2
     - ``bit2``
     - 1393.4, 1755.8
     - 21.8
   * - ``spare_89_nand2b``
     - NAND2B
     - ``below3``
     - 1397.5, 1748.2
     - 24.5
   * - ``spare_89_or2``
     - OR2
     - ``borrow3_n``
     - 1395.1, 1748.2
     - 13.3
   * - ``spare_89_xor2_1``
     - XOR2
     - ``bit3``
     - 1387.2, 1752.0
     - 26.7
   * - ``spare_89_nor2``
     - NOR2
     - ``clear4``
     - 1386.7, 1744.5
     - 21.6
   * - ``spare_89_nand2b_2``
     - NAND2B
     - ``borrow4_n``
     - 1380.2, 1759.6
     - 26.2
   * - ``spare_89_and2``
     - AND2
     - ``bit4``
     - 1391.3, 1744.5
     - 37.0
   * - ``spare_89_a21oi``
     - A21OI
     - ``end``
     - 1374.5, 1752.0
     - 471.9
   * - ``spare_72_or2``
     - OR2
     - ``active``
     - 1393.7, 1434.5
     - 331.3

.. list-table:: Change 2
   :header-rows: 1
   :widths: 22 14 24 22 18

   * - Spare
     - Type
     - Gate
     - Place (um)
     - Farthest pin (um)
   * - ``spare_95_a21o_1``
     - A21O
     - ``discard0``
     - 1468.6, 1922.1
     - 201.9
   * - ``spare_104_a21o``
     - A21O
     - ``discard1``
     - 1575.1, 2073.3
     - 295.8
   * - ``spare_120_a21o_2``
     - A21O
     - ``discard2``
     - 1575.1, 1941.0
     - 197.0
   * - ``spare_90_a21o``
     - A21O
     - ``discard3``
     - 1577.5, 1755.8
     - 121.4
   * - ``spare_114_a21o_2``
     - A21O
     - ``discard4``
     - 1573.7, 1600.8
     - 111.3
   * - ``spare_114_a21o``
     - A21O
     - ``discard5``
     - 1587.1, 1597.0
     - 140.2
   * - ``spare_73_a21o``
     - A21O
     - ``discard6``
     - 1577.5, 1434.5
     - 202.6
   * - ``spare_121_a21o_1``
     - A21O
     - ``discard7``
     - 1568.9, 1241.7
     - 414.0
   * - ``spare_118_a21o_1``
     - A21O
     - ``discard8``
     - 1573.2, 678.5
     - 234.4
   * - ``spare_118_a21o``
     - A21O
     - ``discard9``
     - 1585.7, 674.7
     - 220.0
   * - ``spare_31_a21o_1``
     - A21O
     - ``discard10``
     - 1563.1, 485.7
     - 172.0
   * - ``spare_117_a21o_2``
     - A21O
     - ``discard11``
     - 1574.6, 342.1
     - 307.0
   * - ``spare_117_a21o_1``
     - A21O
     - ``discard12``
     - 1572.2, 338.3
     - 167.8
   * - ``spare_17_a21o_1``
     - A21O
     - ``discard13``
     - 1560.7, 172.0
     - 139.1
   * - ``spare_17_a21o``
     - A21O
     - ``discard14``
     - 1576.6, 168.2
     - 130.0
   * - ``spare_16_a21o``
     - A21O
     - ``discard15``
     - 1394.2, 164.4
     - 247.5
   * - ``spare_57_and2``
     - AND2
     - ``set3``
     - 1227.1, 1109.4
     - 744.3
   * - ``spare_57_a21o``
     - A21O
     - ``set2``
     - 1228.6, 1120.8
     - 1071.2
   * - ``spare_81_a21o``
     - A21O
     - ``set1``
     - 1306.3, 1589.5
     - 546.5
   * - ``spare_80_a21o``
     - A21O
     - ``set0``
     - 1119.1, 1597.0
     - 519.4
   * - ``spare_65_a21o``
     - A21O
     - ``window``
     - 937.7, 1279.5
     - 492.3
   * - ``spare_65_buf``
     - BUF
     - ``relief0``
     - 925.4, 1275.8
     - 75.4
   * - ``spare_80_and2``
     - AND2
     - ``invalid``
     - 1116.2, 1593.3
     - 492.3
   * - ``spare_89_a21o_1``
     - A21O
     - ``flag``
     - 1373.0, 1755.8
     - 934.1

The flag chain spans the die, because the four table captures and the slot
counter lie far apart, and its longest link (``set2``) reaches 1,071 um. Its
paths end at registers and keep 4.149 ns of setup. No net of either change
breaks a slew, load or fanout limit (run 24). The register
``u_ingress.slot_cycle[2]`` drives 8 loads, the limit, with no buffer tree, so
``window`` takes it through a spare buffer, which also drives the scan input of
``u_queue.read_active[11]``, the load with the most setup slack::

    relief buffer on u_ingress.slot_cycle\[2\]: room for 0 of 1 new loads, u_queue.read_active\[11\]$_DFFE_PP0P_ moved behind it (setup slack 7.442 ns)

A first version put the load on the register itself, which then drove 9, and
sign-off's electrical check failed on it at every corner of both modes.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stepping B figures are the ECO stages' reports of run 24, timed by the
functional mode's constraints as sign-off times that mode. The layout's merged
constraints hold the paths of change 1 a margin inside the clock for stepping
A, which stepping B need not keep. The stepping A figures are those of the
flow's final report, timed by the merged constraints. The slack through a gate
is the worst of every path through its output, named here by the register that
the path ends at.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure (ns)
     - Stepping A
     - Change 1
     - Change 2
     - Both
   * - setup, slow, worst
     - 0.942
     - 0.942
     - 0.942
     - 0.942
   * - setup, fast, worst
     - 2.589
     - 2.589
     - 2.589
     - 2.589
   * - hold, slow, worst
     - 0.362
     - 0.362
     - 0.362
     - 0.362
   * - hold, fast, worst
     - 0.124
     - 0.124
     - 0.124
     - 0.124
   * - setup through ``full`` to ``bit4``, worst
       (``cells_admitted[30]``)
     - n/a
     - 1.855
     - n/a
     - 1.854
   * - setup through ``active`` (``out_active[15]``)
     - n/a
     - 2.209
     - n/a
     - 2.208
   * - setup through ``end`` (``run_end[0]``)
     - n/a
     - 4.914
     - n/a
     - 4.912
   * - setup through ``set3`` to ``flag``, worst
       (``status_flag``)
     - n/a
     - n/a
     - 4.149
     - not reported
   * - setup through ``discard[o]``, worst of 16
       (``out_data[14]``)
     - n/a
     - n/a
     - 2.852
     - not reported
   * - hold through the new gates, worst
     - n/a
     - 0.329
     - 0.235
     - 0.326 (change 1)
   * - insertion delay, slow
     - 2.510
     - 2.510
     - 2.511
     - 2.511
   * - skew, slow
     - 0.251
     - 0.251
     - 0.251
     - 0.251

The stage of both changes runs change 1 on the database of change 2 and
reports the gates of change 1 alone, so the slack through the gates of change
2 in that database was not reported.

Neither change moves the worst setup or hold slack or the skew of the block,
and the insertion delay moves by 1 ps at most. The worst path of change 1 runs
from ``reserve_out15`` through ``full``, ``ncut``, ``borrow1`` and ``bit1``
into the tree of ``run_cells[1]`` and on through the adder to
``cells_admitted[30]``. The worst hold through a new gate is that of
``discard5`` into ``out_data[14]`` of translator 5.

The reports scale the capacitance to sign-off's slow and fast corners (run 23).
On stepping A the final report reads the worst setup slack 0.077 ns below
sign-off (0.942 against 1.019 ns), where the nominal extraction of run 18 had
read it 0.538 ns above. No sign-off timing of the stepping B layouts of run 24
is recorded here. Stepping A holds the paths of change 1 2.0 ns inside the
clock in layout, since stepping B cannot resize or buffer.

Equivalence
~~~~~~~~~~~

Each routed netlist was proved equal to its patched RTL, the placed netlist's
way, with ``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` taken off
both sides (``make eco-equiv``, run 24, as in run 21). Only the 111,271 fill
cells of each routed netlist were left out of the comparison. The wrong pairing
first differs at ``out_data[14]``, the discard bit of change 2.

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
   * - ECO stages on the final stepping A database (run 24)
     - 19 and 24 gates, 45 and 102 nets routed (21 and 58 of them again), no
       antenna or router violation, no wiring fault, no net over a fanout
       limit, setup and hold met at both corners by the flow's extraction
   * - ``make eco-equiv`` on the databases of run 24
     - equal for change 1, change 2 and both, the wrong pairing unequal, 1 min
       45 s
   * - The layer comparison of stepping A's GDS with that of both changes
       and of change 2 alone (run 24)
     - pass on each, 34 layers compared. The 10 base layers and Metal1 match,
       and the metal and via layers from Metal2 to TopMetal1 differ. Change 1
       alone was not compared
   * - Sign-off of both changes and of change 2 alone (run 24)
     - SIGNOFF PASS, and at release, for each
   * - ``make bench-b-netlist B_VARIANT=V B_NETLIST=build/eco/V/flow/final.v``
       on the routed netlists of both changes and of change 2 alone (run 24),
       each with its own cases, registers started from random values
     - 11 of 11 pass on each, 45,685 and 43,829 cycles with no error, 16
       copies per slot in ``workload``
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
       ``B_SOURCE=.``, before run 23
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

In four states ``bench-b-netlist`` failed from X on the netlists (run 21). It
now starts the registers and memories of the design from random values in two
states, and every case passes on the routed netlists of both changes and of
change 2 alone. The recipe was not run on the netlist of change 1 alone. The
sign-off checks in the table above are those of run 21, on the layouts of run
16. The sign-off runs of the stepping B layouts are recorded in run 24.
