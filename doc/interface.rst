==============================
Copy network interface
==============================

``copynet`` receives cells from 16 ingress ports on its west edge and sends
copies to 16 outputs on its east edge, all aligned to a 32-cycle slot of the
core clock. Configuration cells arrive on the ingress ports like data cells
and are answered on output 0. Every output is driven directly by a flip-flop.
This page gives what is seen at the pins and registers of stepping A, and the
differences of stepping B at the end.

The top module has one parameter, ``ADMIT_WINDOW`` (cells examined per slot),
with legal values from 8 to 16. The block is built, tested and handed off with
its default of 8, and every figure on this page holds for that setting.

Ports
=====

Port p of a bus uses bits 16p+15:16p of ``in_data`` or ``out_data`` and bit p
of the valid and start-of-cell buses. Timing budgets are the delay outside the
block, counted from the mean clock arrival at the port registers, with a
minimum of 0 for inputs, and outputs held at least 0.55 ns past the mean clock
arrival at every corner. Inputs are driven by sg13g2_buf_4 or weaker and every
output sees at least 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 13 7 7 12 17 9 35

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
     - Mode
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - period 8.51 ns
     - func
     - core clock, 117.5 MHz
   * - ``scan_clk``
     - in
     - 1
     - north
     - period 40 ns
     - shift
     - scan shift clock, 25 MHz, never active together with ``clk``
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous, 8.51 ns to the synchroniser
     - both
     - reset, active low
   * - ``slot_sync``
     - in
     - 1
     - north
     - input 3.8 ns
     - func
     - high for one cycle in cycle 0 of a slot
   * - ``in_data``
     - in
     - 256
     - west
     - input 3.4 ns
     - func
     - ingress words, 16 bits per port
   * - ``in_valid``
     - in
     - 16
     - west
     - input 3.4 ns
     - func
     - word valid per port
   * - ``in_soc``
     - in
     - 16
     - west
     - input 3.4 ns
     - func
     - start of cell per port
   * - ``queue_ready``
     - out
     - 1
     - west, middle
     - output 4.6 ns
     - func
     - the next slot's arrivals will be accepted
   * - ``out_data``
     - out
     - 256
     - east
     - output 3.0 ns
     - func
     - copy words, 16 bits per output, zero while ``out_valid`` is 0
   * - ``out_valid``
     - out
     - 16
     - east
     - output 3.0 ns
     - func
     - word valid per output
   * - ``out_soc``
     - out
     - 16
     - east
     - output 3.0 ns
     - func
     - start of copy per output, with word 0
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - both
     - 0 in func and 1 in shift, selects ``scan_clk`` and bypasses the
       reset synchroniser
   * - ``scan_en``
     - in
     - 1
     - north
     - static
     - both
     - 0 in func and 1 in shift, shift enable of the chains and test enable
       of the clock gates
   * - ``scan_in``
     - in
     - 16
     - north
     - input 16 ns
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - output 16 ns
     - shift
     - chain outputs

Port 0 and output 0 sit at the north end of the west and east edges. In the
RTL ``scan_in`` is unused and ``scan_out`` is tied low, and the chains exist
only in the netlist after layout.

Cells and words
===============

A cell is 32 words of 16 bits, and word w is on the pins in slot cycle w.
Word 0 is the internal header. Words 1 to 27 carry the 53-byte ATM cell two
bytes a word, first byte in the upper half, and words 28 to 31 are padding.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 15:8
     - Bits 7:0
   * - 1
     - byte 0 = {GFC[3:0], VPI[7:4]}
     - byte 1 = {VPI[3:0], VCI[15:12]}
   * - 2
     - byte 2 = VCI[11:4]
     - byte 3 = {VCI[3:0], PT[2:0], CLP}
   * - 3
     - byte 4 = HEC
     - byte 5
   * - 4 to 26
     - bytes 6, 8, ... 50
     - bytes 7, 9, ... 51
   * - 27
     - byte 52
     - 0
   * - 28 to 31
     - padding
     - padding

Word 0
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Ingress (``in_data``)
     - Egress data copy (``out_data``)
     - Egress configuration response
   * - 15
     - 1 for a configuration cell
     - 0
     - 1
   * - 14
     - discard
     - discard, copied from ingress
     - 0
   * - 13:9
     - group
     - group
     - group, copied from ingress
   * - 8:5
     - copies minus 1 (ignored for configuration cells)
     - copy index
     - 0
   * - 4
     - ignored
     - 0
     - 0
   * - 3:0
     - ignored
     - destination port, from the table entry
     - 0

A cell has 1 to 16 copies. The block does not act on the discard bit, it only
carries it to every copy.

Table entries
=============

Four replicated tables of 512 entries map a group and copy index to a
destination. An entry is addressed by {group[4:0], copy index[3:0]} (9 bits)
and holds 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid (stored and read back, ignored by stepping A)
   * - 30:28
     - reserved (stored and read back)
   * - 27:24
     - destination port
   * - 23:16
     - VPI
   * - 15:0
     - VCI

Replica t serves outputs 4t to 4t+3. The tables are not reset and power up
with unknown contents, so the replicas can differ until an entry is written.
A table write always writes all four replicas.

Data copies
===========

Output o carries copy index i = o - s of a cell whose interval is [s, e]
(s <= o <= e), and reads entry E = table[{group, i}]. The copy is the
ingress cell with words 0 to 3 rebuilt.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - {0, discard, group, i[3:0], 0, E[27:24]}
   * - 1
     - {ingress word 1 [15:12] (GFC), E[23:16] (VPI), E[15:12]}
   * - 2
     - {E[11:0], ingress word 2 [3:0] (PT, CLP)}
   * - 3
     - {HEC over the new bytes 0 to 3, ingress word 3 [7:0]}
   * - 4 to 31
     - as received

The HEC is the ATM header check, a CRC-8 with generator x^8 + x^2 + x + 1 and
initial value 0 over bytes 0 to 3, most significant bit first, XORed with
0x55. Bytes 00 00 00 01 give 0x52. The ingress HEC is not checked.

For example, a cell of group 3 with discard 0, GFC 0, PT 0 and CLP 0 has copy
index 2 on an output whose entry at address 0x032 is 0x8512_3456. The copy
then carries word 0 = 0x0645, word 1 = 0x0123, word 2 = 0x4560 and word 3 =
0x80 followed by byte 5.

Slot timing
===========

Slot cycle c runs from 0 to 31, and cycle 0 is the cycle in which
``slot_sync`` is high. Once aligned, the slot counter runs free. Cycle c of
slot n is absolute cycle 32n + c, and cycle numbers above 31 on this page fall
in the next slot.

Arrivals
--------

Port p offers a cell in slot n when ``in_valid[p]`` and ``in_soc[p]`` are both
1 in cycle 0, and word w is on ``in_data`` in cycle w. The cell is accepted
when ``queue_ready`` was 1 in cycle 31 of slot n-1, and dropped otherwise.
Accepted cells join the tail of the queue in port order, port 0 first. A word
of an accepted cell with ``in_valid`` 0 (cycles 1 to 31) is stored as received.

Admission
---------

In slot n the window is the first ``ADMIT_WINDOW`` queue entries from the
head, taken after slot n's accepted arrivals have joined. The run is the
longest prefix of the window in which every cell is present (in the queue)
and the running sum of copies stays at or below 16, with one rule for
configuration cells. A configuration cell at the head is admitted alone, as a
run of one cell with one copy, and a configuration cell at any later window
position ends the run before it. An empty queue gives an empty run.

Cell j of the run gets the interval [s_j, e_j], with s_0 = 0,
s_(j+1) = e_j + 1 and e_j = s_j + copies_j - 1. The head advances by the run
length, and the entries are free at once. For example, a window whose cells
have 3, 5, 1 and 8 copies admits a run of three cells with intervals [0, 2],
[3, 7] and [8, 8], leaves outputs 9 to 15 idle, and puts the 8-copy cell at
the head of the next slot's window.

Copies
------

Output o (s_j <= o <= e_j) carries the copy of cell j of slot n's run. Word w
is on ``out_data`` in cycle 27 + w of slot n, so words 5 to 31 fall in cycles
0 to 26 of slot n+1. ``out_soc`` is 1 with word 0 and ``out_valid`` is 1 for
all 32 words. Outputs above the last interval end are idle, with
``out_valid``, ``out_soc`` and ``out_data`` at 0. A cell accepted and admitted
in the same slot has its copy header on the pins 27 cycles after its own
header. A configuration cell leaves on output 0 as its response.

Ready
-----

Outside reset, ``queue_ready`` changes only at the end of cycle 13. From
cycle 14 of slot n to cycle 13 of slot n+1 it is 1 when at most 240 entries are
in use after slot n's arrivals and admission. It is 0 from the first reset
cycle, whatever the slot cycle, and stays 0 until the end of cycle 13 of the
aligning slot. Ports sample it in cycle 31 of slot n to decide on
slot n+1, and the block accepts or drops slot n+1's arrivals by that same
value. With 256 entries the queue cannot overflow.

Configuration
=============

A configuration cell has bit 15 of word 0 set. It is admitted alone and its
response leaves on output 0 in the same slot, from cycle 27. The operation is
given in its payload.

.. list-table::
   :header-rows: 1

   * - Word
     - Field
   * - 1
     - [15:14] operation (0 table write, 1 table read, 2 register write,
       3 register read), [13:12] replica for a table read, other bits ignored
   * - 2
     - [8:0] entry address for table operations, [7:0] register address for
       register operations, other bits ignored
   * - 3
     - write data [31:16]
   * - 4
     - write data [15:0]

The response is the cell as received with words 0, 6, 7 and 8 replaced.

.. list-table::
   :header-rows: 1

   * - Word
     - Response
   * - 0
     - {1, 0, group, 0000, 0, 0000}
   * - 1 to 5
     - as received
   * - 6
     - read data [31:16], 0 for writes
   * - 7
     - read data [15:0], 0 for writes
   * - 8
     - {15'd0, error}
   * - 9 to 31
     - as received

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Operation
     - Effect
     - Error
   * - table write
     - writes the entry in all four replicas in cycle 31 of the slot
     - never
   * - table read
     - reads the entry from the named replica in cycle 29 and returns it as
       stored, all 32 bits
     - never
   * - register write
     - writes the register at the end of cycle 31
     - address not in the map, or a read-only register (nothing changes)
   * - register read
     - returns the value the register holds in cycle 31
     - address not in the map (reads 0)

Registers
=========

Registers have an 8-bit address and 32-bit data. Bits not listed read 0.
Counters wrap.

.. list-table::
   :header-rows: 1
   :widths: 7 17 7 13 56

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x434E_0100
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``reserve_out15``, stored and read back, no effect in stepping A
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [0] reserved, reads 0
   * - 0x03
     - ``OCCUPANCY``
     - RO
     - 0
     - [8:0] entries in use after this slot's arrivals and admission
   * - 0x04
     - ``CELLS_ACCEPTED``
     - RO
     - 0
     - 32-bit count of cells accepted
   * - 0x05
     - ``CELLS_DROPPED``
     - RO
     - 0
     - 32-bit count of cells offered while ``queue_ready`` was 0, the
       aligning slot included
   * - 0x06
     - ``PROTOCOL_ERRORS``
     - RO
     - 0
     - [31:24] cycles with a misaligned ``slot_sync``, [23:16] slots with a
       missing ``slot_sync``, [15:8] cycles with a start fault on any port,
       [7:0] cycles with ``in_valid`` 0 inside an accepted cell on any port,
       each field wrapping on its own
   * - 0x07
     - ``COPIES_SENT``
     - RO
     - 0
     - 32-bit count of copies started on the outputs (``out_soc`` bits),
       responses included
   * - 0x08
     - ``CELLS_ADMITTED``
     - RO
     - 0
     - 32-bit count of cells admitted, configuration cells included
   * - 0x09
     - ``LAST_RUN``
     - RO
     - 0
     - [12:8] run length, [4:0] copy total of the run admitted in the
       previous slot (both 0 after an empty slot)

A register read includes the pin events up to cycle 29 of its slot, and the
slot's arrivals, admission and response. ``CELLS_ADMITTED`` and
``COPIES_SENT`` therefore count the reading cell and its response,
``OCCUPANCY`` no longer counts it, and ``LAST_RUN`` returns the run of the
slot before, never the reading cell's own. Events in cycles 30 and 31 appear
in the next read.

Reset and alignment
===================

``rst_n`` is sampled at each rising edge of ``clk`` by a two-stage
synchroniser. With ``test_mode`` at 0 the block is in reset during cycle u
exactly when ``rst_n`` was 0 in cycle u-2. With ``test_mode`` at 1 the
synchroniser is bypassed and ``rst_n`` resets the block directly.

In reset the queue is emptied, the pointers, counters and registers are
cleared, and ``queue_ready``, ``out_valid``, ``out_soc`` and ``out_data`` are
0 from the first reset cycle, so a copy on its way out ends early. A table
write is made in cycle 31 only when that cycle is not a reset cycle and no
reset cycle has come since the configuration cell arrived. The contents of the
tables and of the queue memory survive reset.

After reset the slot counter is unaligned. The first ``slot_sync`` in a cycle
out of reset aligns it, and that cycle is cycle 0 of the aligning slot. Until
then ``queue_ready`` and the outputs stay 0 and nothing is counted. Cells
offered in the aligning slot are dropped and counted as dropped, and
protocol errors are counted from the aligning cycle on. ``queue_ready`` first
rises at the end of cycle 13 of the aligning slot, so the first cells are
accepted in the following slot.

Protocol errors
===============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Effect
   * - ``slot_sync`` 1 in cycles 1 to 31 (misaligned)
     - ignored by the slot counter, counted once per cycle
   * - ``slot_sync`` 0 in cycle 0 (missing)
     - the slot runs as usual, counted once per slot
   * - ``in_soc`` 1 in cycles 1 to 31, or ``in_soc`` unequal to ``in_valid``
       in cycle 0 (start fault)
     - no cell is offered or started by it, counted once per cycle whatever
       the number of ports
   * - ``in_valid`` 0 in cycles 1 to 31 of an accepted cell
     - the word is stored and sent as received, counted once per cycle
       whatever the number of ports
   * - cell offered while ``queue_ready`` was 0
     - dropped and counted in ``CELLS_DROPPED``, and ``in_valid`` gaps inside
       it are not counted

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - table write and lookup of the same entry
     - cannot meet in one slot, because a configuration cell's slot has no
       data copies. Lookups of all later slots see the new entry.
   * - table read and table write of the same entry
     - cannot meet in one slot. A write in slot n is seen by a read in slot
       n+1 (cycle 31 before cycle 29 of the next slot), and a read in slot n
       returns the old entry when the write comes in slot n+1.
   * - two table writes to one entry
     - made in slot order, and the later one stays
   * - reset and table write
     - ``rst_n`` low in cycle 29 puts cycle 31 in reset and the write is lost.
       ``rst_n`` first low in cycle 30 puts the first reset cycle at cycle 0 of
       the next slot and the write is kept. The response is cut in both cases.
   * - reset and register write
     - a reset cycle up to cycle 31 loses the write, and a later reset clears
       the register anyway
   * - arrival and ``queue_ready``
     - the value in cycle 31 of the previous slot decides. Outside reset it
       cannot change between cycle 14 and cycle 31.
   * - register write and the next slot's admission
     - the write takes effect at the end of cycle 31, so the next slot's
       admission sees it
   * - register read and events of the same slot
     - the read includes pin events up to cycle 29, the slot's arrivals, its
       admission and the ``out_soc`` of the response itself
   * - register write and register read
     - cannot meet in one slot. A read in the next slot returns the new value.
   * - two configuration cells in consecutive slots
     - each is admitted alone in its slot, and the second sees all effects
       of the first
   * - two configuration cells arriving in one slot
     - admitted alone in port order in successive slots at the earliest
   * - configuration cell behind data cells
     - ends the run before it and is admitted at the head of a later slot.
       Data cells behind it are admitted after it and see its table write.
   * - arrival and admission in one slot
     - the window is taken after the slot's arrivals join, so a cell can be
       admitted in the slot it arrives in
   * - arrivals in the aligning slot
     - dropped and counted in ``CELLS_DROPPED``
   * - ``slot_sync`` in a reset cycle
     - does not align the counter, and the next ``slot_sync`` out of reset
       does
   * - arrivals, queued cells and copies at reset
     - lost and not counted

Test mode
=========

Mode shift has ``test_mode`` and ``scan_en`` at 1, ``clk`` stopped and
``scan_clk`` running. Chain i shifts from ``scan_in[i]`` to ``scan_out[i]``
on rising edges of ``scan_clk``, and the functional outputs follow the chain
contents. A capture is one ``scan_clk`` edge with ``scan_en`` at 0. The SRAMs
are disabled while ``test_mode`` is 1, so the tables keep their contents.
``clk`` may stop in any cycle, and the functional inputs are free until the
scan session ends.

A scan session leaves every register in an unknown state and must end with a
reset. ``rst_n`` falls while ``test_mode`` is still 1, which resets the block
at once, and two ``scan_clk`` edges follow with ``scan_en`` at 0 and ``rst_n``
still low. ``test_mode`` and ``scan_en`` then fall, ``clk`` starts, and
``rst_n`` stays low for at least two more cycles of ``clk``, as for any reset.
Afterwards the tables hold what they held before the session, the queue is
empty, and the block waits for ``slot_sync`` as after any reset.

Stepping B
==========

Stepping B changes two things at the pins. While ``CONTROL[0]``
(``reserve_out15``) is set, a run whose copy total would be 16 and which has
at least two cells loses its last cell to the next slot, so output 15 stays
idle. A lone cell of 16 copies is admitted with the interval [0, 14], so copy
index 15 is not sent. Both fields of ``LAST_RUN`` give the run as registered
before this cut (length 8 and total 16 for a backlog of two-copy cells, of
which 7 cells leave), ``CELLS_ADMITTED`` counts the cells admitted after the
cut, so a cell held back is counted once, in the slot that admits it, and
``COPIES_SENT`` counts the copies that leave. A data copy whose table entry
has bit 31 clear leaves with the discard bit set and sets ``STATUS[0]``,
which then stays set until reset. Configuration responses and idle outputs never
set it.
