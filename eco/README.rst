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
That is the netlist the ECO scripts will meet, short of the clock tree and
routing repair. Instance and net names in it change from run to run, so the
names given below hold for this netlist only, and the ECO scripts find each tap
by register name and function.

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
unchanged. Change 1 makes 30 pin connections in all, the five Q_N pins
included.

.. list-table:: Change 1, hand gate list (15 gates)
   :header-rows: 1
   :widths: 16 12 72

   * - Gate
     - Type
     - Function
   * - ``full``
     - AND2
     - ``reserve_out15`` and ``run_total[4]``
   * - ``high``, ``low``
     - OR2
     - count bits 4 or 3, count bits 2 or 1
   * - ``ncut``
     - O21AI
     - not cut, that is not (``full`` and count of 2 or more)
   * - ``bit0``
     - XOR2
     - ``run_cells[0]``, from Q_N of bit 0 and ``ncut``
   * - ``borrow1``
     - NOR2
     - borrow into bit 1
   * - ``bit1``
     - XOR2
     - ``run_cells[1]``
   * - ``borrow2_n``
     - NAND2B
     - no borrow into bit 2
   * - ``bit2``
     - XOR2
     - ``run_cells[2]``, from Q_N of bit 2
   * - ``borrow3``
     - NOR2
     - borrow into bit 3
   * - ``bit3``
     - XOR2
     - ``run_cells[3]``
   * - ``borrow4_n``
     - NAND2B
     - no borrow into bit 4
   * - ``bit4``
     - XOR2
     - ``run_cells[4]``, from Q_N of bit 4
   * - ``end``
     - A21OI
     - not ``prefix[0][0]`` and not lone, into the ``run_end[0]`` update. A
       lone full run is ``full`` and ``ncut``.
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
translators' valid logic, and the count of 23 uses those inverters.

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

The synthesized delta of change 1 sees the count in one polarity only. Both
tools spend an inverter on count bit 4 that Q_N gives for free (18 with it),
and neither finds the shared ``full`` and ``ncut`` terms of the hand list, so
their figure is an upper bound. The first counts, on the synthesized netlist
at window 16 without scan swap or repair, were 21 and 23.

Both changes fit within 30 gates on the placed stepping A netlist.

What still depends on synthesis
-------------------------------

The count split of change 1 no longer depends on how the count bits are
buffered, because every load that stays with the register can take Q or Q_N.
Without Q_N it would need an inverter kept on each register for the
complemented hold and ``previous_count`` loads. This netlist has two or more
inverters on every count bit (repair added some), so it could still be done at
15 gates by reassigning them, but that was counted by hand only and a later
repair need not keep them. Change 1 still relies on two taps that synthesis
chose: ``run_end[0]`` takes inverted ``prefix[0][0]`` on a pin of its own, and
the inverted owner bit 15 has one load. If either were shared with other logic
or came in the other polarity, change 1 could need one gate more.

Change 2 depends on the four capture bit 31 inverters. If a later synthesis
drops them, it rises to 26 gates, still within the limit. Matching the
both-output pattern to the escaped names (``*u_table.entry??31??*``, for
example) would give those flip-flops Q_N and remove the dependence.

Spare cells needed
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Change
     - Types
     - Where
   * - 1
     - XOR2 5, OR2 3, NOR2 2, NAND2B 2, AND2 1, O21AI 1, A21OI 1
     - running adder zone (north-west corner). With one cell of each type per
       cluster, the five XOR2 and three OR2 come from five clusters.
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
bit 31 do not, for the reason given under change 2. The specification places
the flag in a spare flip-flop. The kept ``status_flag`` register serves better
and should be named there instead.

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
register name and function, move each count bit's tree to ``run_cells`` and
its register-side loads back to Q or Q_N as described above (repair after
placement may have added buffers), and take the nearest free spares of the
listed types. They connect the valid flip-flops' Q_N pins and replace the
``status_flag`` hold loop, then route the changed nets on the metal layers
only. Afterwards the database must be proved equal to the patched RTL, signed
off to the same limits with stepping A frozen, and compared with stepping A
layer by layer.

Change 1 puts up to six gate levels (bit 4) between the count registers and
the decodes registered one cycle later, across the distance from the running
adder to the queue column. Each XOR2 spare also takes over the whole tree that
its flip-flop drove, which for bit 1 holds an inv_4, an and2_2, a NAND2 and a
buffer, so the sizing that repair chose is lost. Its timing must be checked
there.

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

No stepping B testbench exists yet, so the new behaviour itself was not
simulated beyond the failures listed above. The timing of the changed
netlists was not checked.
