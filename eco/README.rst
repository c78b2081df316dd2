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

The gate counts below are made on the stepping A netlist of the flow's
synthesis (53,014 cells). Instance names in that netlist change from run to
run, so the taps are given by register name and function, and the ECO scripts
find them by query.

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

Nets tapped in stepping A:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Net
     - Use
   * - ``u_running_adder.run_count[4:0]``, Q
     - input of the decrement, and the new source of the hold path and
       ``previous_count``
   * - ``u_running_adder.run_total[4]``, Q
     - full run
   * - ``u_running_adder.reserve_out15``, Q
     - enable
   * - data input of the ``run_end[0]`` update (``prefix[0][0]``, buffered)
     - moved behind the lone-run gate
   * - data input of the ``out_active[15]`` update (inverted owner bit)
     - moved behind the full-run gate

In the stepping A netlist the count bits feed the decodes, the register's own
hold path and ``previous_count`` through shared buffers and inverters. Every
load gate serves one side only, so the split is made on the buffer and
inverter tree: loads of the hold path and ``previous_count`` move to the
register output (or stay on the existing inverter where they need the
complement), and the rest of the tree moves to the new count. Bits 0 to 3 have
an inverter that serves both sides, so those bits need the new count in both
polarities. That costs four gates.

.. list-table:: Change 1, hand gate list (21 gates)
   :header-rows: 1
   :widths: 12 12 76

   * - Gate
     - Type
     - Function
   * - ``nk``
     - NAND2
     - not (``reserve_out15`` and ``run_total[4]``)
   * - ``a``
     - NOR2
     - count bits 4 and 3 clear
   * - ``b``
     - NOR2
     - count bits 2 and 1 clear
   * - ``ngn``
     - AND2
     - ``run_count < 2``
   * - ``ncut``
     - OR2
     - not cut
   * - ``x0``, ``bit0``
     - XOR2, INV
     - ``run_cells[0]`` in both polarities
   * - ``b1``
     - NOR2
     - borrow into bit 1
   * - ``bit1``, ``nbit1``
     - XOR2, INV
     - ``run_cells[1]`` in both polarities
   * - ``nb2``
     - NAND2B
     - no borrow into bit 2
   * - ``x2``, ``bit2``
     - XOR2, INV
     - ``run_cells[2]`` in both polarities
   * - ``nb3``
     - NAND2
     - no borrow into bit 3
   * - ``x3``, ``bit3``
     - XOR2, INV
     - ``run_cells[3]`` in both polarities
   * - ``b4``
     - NOR2
     - borrow into bit 4
   * - ``bit4``
     - XOR2
     - ``run_cells[4]``
   * - ``nlone``
     - NAND2B
     - not a lone full run
   * - ``end``
     - NAND2B
     - ``prefix[0][0]`` or lone, into the ``run_end[0]`` update
   * - ``active``
     - NAND2B
     - inverted owner bit or full run, into the ``out_active[15]`` update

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

Nets tapped in stepping A:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Net
     - Use
   * - ``g_translator[o].u_translator.entry_valid``, Q_N
     - invalid entry, one per translator
   * - data input of ``g_translator[o].u_translator.out_soc``
     - start of a copy
   * - data input of ``g_translator[o].u_translator.out_data[14]``
     - moved behind the A21O
   * - ``g_table[t].u_table.entry[31]``, inverted (existing inverters)
     - invalid capture
   * - ``u_running_adder.out_active[0]``, ``[4]``, ``[8]``, ``[12]``, Q
     - table t serves a data copy
   * - ``u_ingress.slot_cycle[4:1]``, Q
     - cycle 22 to 31
   * - ``u_config.status_flag``, Q and D
     - sticky flag, its hold loop replaced

The valid flip-flops have no inverted output in the synthesized netlist. The
scan swap turns them into sg13g2_sdfrbp_1, which has one. Synthesis placed an
inverter on each capture bit 31 (it feeds the translators' valid logic), and
the count of 23 uses those inverters.

.. list-table:: Change 2, hand gate list (23 gates)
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
checked against the delta function on every input, and the A netlist with the
hand changes applied was proved equal to the patched RTL by the flow's
equivalence checker.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 14 10

   * - Change, on stepping A as it stands
     - Hand
     - Flow synthesis
     - Yosys, ABC
     - Limit
   * - 1, count split in both polarities
     - 21
     - 21
     - 24
     - 30
   * - 2, capture bit 31 inverters present
     - 23
     - 23
     - 24
     - 30
   * - 1, with Q_N on the ``run_count`` flip-flops
     - 17
     - 19
     - 19
     - 30
   * - 2, without the capture bit 31 inverters
     - 26
     - 26
     - 26
     - 30

Both changes fit within 30 gates on stepping A as it stands.

Spare cells needed
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Change
     - Types
     - Where
   * - 1
     - XOR2 5, NOR2 4, NAND2B 4, INV 4, NAND2 2, AND2 1, OR2 1
     - running adder zone (north-west corner). With one cell of each type per
       cluster, the five XOR2 come from five clusters.
   * - 2
     - A21O 16
     - one within reach of each translator's output register (east edge).
       Clusters near the translators hold three A21O each (one plus two extra).
   * - 2
     - A21O 5, AND2 2
     - between the table captures, the running adder and ``cn_config``. One
       A21O of an ordinary cluster each.

Recommended hooks before RTL freeze
-----------------------------------

Neither change needs a new hook, but two cheap ones remove the dependence on
how synthesis shares cells:

* Give the ``run_count`` flip-flops both outputs (add them to the scan swap's
  list of both-output registers, as for the translators' valid bits). The hold
  path and ``previous_count`` then take the complement from Q_N, and change 1
  drops to 17 gates.
* Give the capture flip-flops of table bit 31 both outputs. Change 2 then
  stays at 23 gates even if a later synthesis drops the inverters that it now
  taps, where it would otherwise rise to 26.

The specification places the flag in a spare flip-flop. The kept
``status_flag`` register serves better and should be named there instead.

Tests for stepping B
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Expected at the pins
   * - Lone 16-copy cell at the head, bit set (DR-01)
     - admitted in its slot, copies 0 to 14 on outputs 0 to 14, output 15
       idle, the queue moves on, ``LAST_RUN`` = 0x0110
   * - Full runs of two or more cells, bit set (4 x 4, 16 x 1, 8 + 8)
     - last cell sent in the next slot, output 15 idle, ``CELLS_ADMITTED``
       counts every cell once, ``LAST_RUN`` shows the run before the cut
   * - Runs of 15 copies or fewer, bit set, and any run with the bit clear
     - as stepping A
   * - Bit written in cycle 31 between two full runs
     - the cut follows the bit held during the admitting slot
   * - Configuration cells after power-up with random tables (DR-08)
     - responses never discarded, ``STATUS[0]`` reads 0
   * - Invalid entry on each of outputs 4t to 4t+3 of every table
     - that copy alone has discard set, ``STATUS[0]`` reads 1 and stays 1
       until reset
   * - Configuration read of an invalid entry, then data copies of valid
       entries on that replica's outputs in the next slot
     - ``STATUS[0]`` stays 0
   * - Ingress discard set, entry valid
     - discard copied as in stepping A

Work left for the ECO scripts
-----------------------------

The scripts run on the routed stepping A database. They find each tap by
register name and function, split the ``run_count`` trees as described above
(repair may have added buffers), and take the nearest free spares of the
listed types. They connect the valid flip-flops' Q_N pins and replace the
``status_flag`` hold loop, then route the changed nets on the metal layers
only. Afterwards the database must be proved equal to the patched RTL, signed
off to the same limits with stepping A frozen, and compared with stepping A
layer by layer. Change 1 adds about five gate levels between the count
registers and the decodes registered one cycle later, across the distance from
the running adder to the queue column, so its timing must be checked there.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Lint (Verilator, -Wall) of each patched copy and both together
     - no findings in ``rtl/``
   * - Testbench in Verilator, committed cases, stepping A
     - 11 of 11 pass
   * - Same, with change 1
     - ``config`` and ``random1`` fail, because they set ``CONTROL[0]`` and
       expect stepping A (output 15 and cut cells missing), others pass
   * - Same, with change 2
     - ``random1`` and ``random2`` fail, because they write invalid entries
       (discard set on those copies), others pass
   * - Cases regenerated from the model with ``CONTROL[0]`` held clear and
       every entry valid, stepping A, each change, both
     - 11 of 11 pass in each
   * - Stepping A netlist with the hand changes, against the patched RTL
     - equal for both changes. Change 1's netlist against change 2's RTL is
       found unequal.

No stepping B testbench exists yet, so the new behaviour itself was not
simulated beyond the failures listed above.
