=================================
Whitecap-CN copy network
=================================

The design
==========

The copy network is the multicast stage of a 16-port ATM cell switch. It takes
up to 16 cells per 32-cycle slot from the ingress port blocks, holds them in
one shared queue of 256 cells, and sends up to 16 copies per slot to the
point-to-point routing fabric. A cyclic running adder admits a run of cells
from the queue head whose copy counts fit the 16 outputs, a broadcast banyan
fans each admitted cell out to a run of consecutive outputs, and a translator
on each output rewrites the header of its copy from a table indexed by
multicast group and copy index. Configuration cells travel the same path and
are executed at output 0.

The block is built in IHP SG13G2 for 117.5 MHz (8.51 ns) at the slow corner,
as one flat level named ``copynet``. The planned size is about 31,000 placed
cells and 12 SRAM macros. The block is not partitioned, because a flat block
of this size places and routes in minutes and a partition boundary would cut
the banyan shuffles, which are the widest buses in the block. Stepping B is a
metal-only change of stepping A.

Pins, formats, registers and the cycle timing seen at the pins are given in
the interface specification (``interface.rst``). This document gives the
structure behind them and derives the sizes and margins.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Unit
     - Modules
     - Function
   * - ingress
     - ``cn_ingress``
     - input registers, slot counter, arrival mask and rank, protocol error counts
   * - concentrator
     - ``cn_concentrator``, ``cn_concentrator_element``
     - 16x16 inverse banyan, 4 stages, self-routing on the bank tag
   * - queue
     - ``cn_queue``, ``cn_bank_writer``, ``cn_bank_reader``, ``cn_tag_array``
     - head and tail, bank writers, 8 queue macros, read capture and
       serializers, tag array, ``queue_ready``
   * - running adder
     - ``cn_running_adder``
     - window, prefix sums, admission, intervals, copy index and table address
       per output
   * - broadcast banyan
     - ``cn_banyan``, ``cn_banyan_element``
     - 4 stages of 8 elements, self-routing on the interval in word 0
   * - tables
     - ``cn_table`` (4 instances)
     - one 512x32 macro each, lookup and configuration schedule
   * - translators
     - ``cn_translator`` (16 instances)
     - entry register, header rebuild, VPI/VCI rewrite, HEC
   * - configuration
     - ``cn_config``
     - decodes configuration cells at output 0, register bus, responses
   * - wrappers
     - ``cn_sram_queue``, ``cn_sram_table``, ``cn_clock_gate``,
       ``cn_clock_mux``, ``cn_reset_sync``
     - the only modules that name kit cells or macros

Networks
========

The scheme is the shared input queue with a cyclic running adder and a
broadcast banyan of *Nonblocking properties of banyan networks in ATM switch
design*. Both networks are banyans and block for general traffic. They are
used only with the input and output patterns for which that paper proves them
non-blocking, so neither needs the extra planes that a network non-blocking
for every pattern would need (the parallel Beneš arrangement of *Analytical
Examples of Multi-stage Non-blocking ATM Switching Networks*, section 3.1).

The concentrator is an inverse omega network. Its input line is the port
number and its routing tag is the bank, computed as the queue tail plus the
rank of the arrival among the accepted ports of the slot, modulo 16. The
active inputs are therefore in increasing order and their outputs are
consecutive modulo 16, which is the condition of Theorem 2 in section 1. The
shared queue built from it, a global FIFO over 16 interleaved banks with head
and tail pointers, is the shared input queue of section 2. Consecutive
addresses lie in different banks, so the arrivals of one slot are written in
parallel.

The broadcast banyan is an omega network of copying elements. Its input line
is the bank of the queue entry, and an admitted run is a sequence of
consecutive entries, so its inputs are consecutive modulo 16 from the head's
bank. The running adder gives the cells of a run disjoint intervals in
increasing order from output 0, so the output sets are monotone. This is the
condition of Corollary 2 in section 1, and the combination of shared queue,
cyclic running adder and broadcast banyan is the copy network of section 3.
Because the adder counts from the queue head rather than from a fixed port,
service is fair across ports without a second network.

Line numbers run from 0 to 15, with rotl(x) = {x[2:0], x[3]} and
rotr(x) = {x[0], x[3:1]}. A concentrator element at stage k (k = 0 to 3)
joins lines 2i and 2i+1 and sends a cell to line 2i + tag[k], routing least
significant bit first, and line x moves to rotr(x) after each stage. In the
broadcast banyan line x moves to rotl(x) before each stage, and an element at
stage k tests bit b = 3 - k of the interval [s, e] in word 0. When s[b]
equals e[b] the cell goes to line 2i + s[b] unchanged. Otherwise it is
copied, the upper output getting [s, {s[3:b+1], 0, 1...1}] and the lower
output [{e[3:b+1], 1, 0...0}, e]. After four stages each copy has s = e =
its output number. The concentrator was checked exhaustively for all arrival
masks and tails, and the RTL asserts in each element of both networks that no
two cells meet at one output.

Sizes
=====

Queue and tables
----------------

A cell is 32 words of 16 bits (512 bits), which is 8 rows of a 64-bit macro.
The queue holds 256 entries in 16 banks of 16 entries, entry e lying in bank
e mod 16 at entry row e div 16. Banks 2m and 2m+1 share queue macro m
(RM_IHPSG13_1P_256x64_c2_bm_bist), addressed by {bank bit 0, entry row[3:0],
cell row[2:0]}, so 2 x 16 x 8 = 256 macro rows fill each macro. Eight macros
hold the 256 entries, which is 16 slots of full arrivals.

Copy count, group and configuration flag of each entry (10 bits) are held in
flip-flops in the tag array, 16 banks of 16 entries, so that the running
adder can read the whole window in one cycle.

A table (RM_IHPSG13_1P_512x32_c2_bm_bist) holds 32 groups of 16 copies. One
table can make one lookup a cycle, and the lookahead has four cycles, so four
replicas are needed for 16 outputs. Table t serves outputs 4t to 4t+3.

Macro schedule
--------------

Each queue macro repeats a 4-cycle schedule, writing the even bank when
c mod 4 = 0, the odd bank at 1, reading the even bank at 2 and the odd bank
at 3. Each bank thus has 8 write and 8 read cycles per slot. The arrivals of
one slot go to consecutive entries, so at most one arrival goes to each bank,
and one cell is exactly the 8 rows a bank can write in a slot. A run is also
a sequence of consecutive entries, so each bank is read for at most one cell
per slot, in its 8 read cycles. Sixteen arrivals and sixteen departures per
slot therefore use all macro cycles without contention.

Read start and margins
----------------------

Word w of an arrival leaves the concentrator in cycle 7 + w, so row r (words
4r to 4r+3) is complete in its bank writer by cycle 11 + 4r and is written in
cycle 12 + 4r (even bank) or 13 + 4r (odd bank). The run is registered at the
end of cycle 11 and its read addresses are decoded by cycle 13. The read start
R, the cycle in which row 0 of an even bank is read, must meet three
conditions:

* R mod 4 = 2, the even-bank read phase.
* R >= 14, because the run is not known earlier. This also puts each read
  after the write of its row (12 + 4r < R + 4r).
* R + 4r < 44 + 4r, so that row r is read before the next slot's arrivals can
  overwrite the freed entry in cycle 44 + 4r. This gives R <= 42.

R = 18 is chosen, the read start that puts the copy header on the pins in
cycle 27 with the 9-cycle path below. All rows then have the same margins.

.. list-table::
   :header-rows: 1

   * - Row r
     - Write even / odd
     - Read even / odd
     - Write to read
     - Next write
     - Read before overwrite
   * - 0
     - 12 / 13
     - 18 / 19
     - 6
     - 44 / 45
     - 26
   * - 1
     - 16 / 17
     - 22 / 23
     - 6
     - 48 / 49
     - 26
   * - 2
     - 20 / 21
     - 26 / 27
     - 6
     - 52 / 53
     - 26
   * - 3
     - 24 / 25
     - 30 / 31
     - 6
     - 56 / 57
     - 26
   * - 4
     - 28 / 29
     - 34 / 35
     - 6
     - 60 / 61
     - 26
   * - 5
     - 32 / 33
     - 38 / 39
     - 6
     - 64 / 65
     - 26
   * - 6
     - 36 / 37
     - 42 / 43
     - 6
     - 68 / 69
     - 26
   * - 7
     - 40 / 41
     - 46 / 47
     - 6
     - 72 / 73
     - 26

Cycle numbers above 31 fall in the next slot. The RTL asserts both margins.

Read to header
--------------

From the start of a queue read to the copy header at the east pins takes 9
cycles, through 8 registers. The macro is read in cycle 18 and its output is
captured by a flip-flop at the macro pin at the end of cycle 19. A serializer
register follows, and the lane register holds word 0 with the interval in
cycle 22. The odd bank is read one cycle later and skips the serializer stage,
so both banks meet at the lane register. The four banyan stages take cycles 23
to 26 and the translator's output register drives the pins in cycle 27. The
translator makes no lookup on this path, because its entry was read ahead in
cycles 20 to 23 from the copy index that the running adder decoded (output
number minus the interval start of the cell that owns the output).

Ready threshold
---------------

``queue_ready`` decides whether the next slot's arrivals are accepted, and up
to 16 can arrive. The register is high when at most 256 - 16 = 240 entries are
in use after the slot's arrivals and admission, so an accepted slot cannot
overflow the queue. A non-empty queue admits at least one cell per slot,
because any cell fits the 16 outputs alone. A larger threshold could lose
cells and a smaller one would waste queue. The worst case is 240 entries in
use, 16 arrivals and a head cell of 16 copies, which leaves 255 in use and
turns the ready low for the following slot. The register is updated only at
the end of cycle 13 and is sampled by the ports in cycle 31, and the block
accepts or drops by that same value.

Slot pipeline
=============

Cycle 0 is the ``slot_sync`` cycle at the pins. Numbers above 31 fall in the
next slot.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - 0
     - word 0 of the arrivals at the pins, ``slot_sync``
   * - 1
     - input registers
   * - 2
     - arrival mask and rank (count of lower accepted ports) registered
   * - 3
     - bank tag (tail plus rank, modulo 16) written into word 0 [3:0]
   * - 4 to 7
     - concentrator stages 1 to 4, word w at its output in cycle 7 + w
   * - 8
     - word 0 in the bank writer, tag array written at the end of the cycle
   * - 9
     - window fetched from the tag array
   * - 10
     - prefix sums
   * - 11
     - admission, run length and run copy total registered
   * - 12 to 13
     - intervals, owner of each output, copy index and table address decoded
       from the run length
   * - 13
     - ``queue_ready`` updated at the end of the cycle
   * - 12 + 4r, 13 + 4r
     - row r written to the even and odd bank
   * - 18 + 4r, 19 + 4r
     - row r read from the even and odd bank
   * - 20 + i
     - table t looks up output 4t + i, captured at the end of 21 + i
   * - 22 + w
     - lane output word w, interval in word 0
   * - 23 to 26
     - banyan stages 1 to 4, word w at the banyan output in cycle 26 + w
   * - 27 + w
     - translator output register, word w on the pins
   * - 29
     - configuration table read
   * - 31
     - configuration table write (all replicas) and register write

Running adder
=============

The window is the first ``ADMIT_WINDOW`` entries from the head, taken after
the slot's accepted arrivals have joined the queue. An entry is present when it
is in use, and the entries beyond the tail are absent. The run is the longest
prefix of the window in which all cells are present and the running sum of
copies stays at or below 16. A configuration cell at the head is admitted
alone, as a run of one cell with one copy, and a configuration cell at any
later position ends the run before it. A configuration cell therefore always
leaves on output 0, and the cells behind it see its effect. An empty queue
gives an empty run. Cell j of the run is given the interval [s_j, e_j], with
s_0 = 0, s_(j+1) = e_j + 1 and e_j = s_j + copies_j - 1. The head advances
by the run length and the entries are free at once. The running adder uses
several registered cycles (9 to 13) within the slot, and no multicycle
exception is planned.

``ADMIT_WINDOW`` is the sizing parameter, planned at 16 and legal from 8 to
16. It bounds the cells per run, while the outputs stay 16. It sets the size
of the window fetch, the prefix adder and the owner search. The first
synthesis counted 53,014 cells at 16 and 48,959 at 8, so the window moves the
count by 8% only, and the block is built at 8, the setting nearest the
estimate of 31,000 cells. The saving costs throughput on backlogs of few
copies: a unicast backlog leaves at 8 cells per slot instead of 16, and a
backlog alternating one and two copies at 12 copies per slot instead of 15.
Both throughput figures below still reach 16.

Throughput
----------

Cells are admitted whole, so the outputs left over at the end of a run are
lost for that slot. The block is held to two figures, and both must reach 16.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Figure
     - Definition
     - Derivation
   * - ``cells_per_slot``
     - mean cells accepted per slot over 8 slots of 16 arrivals per slot into
       an empty queue
     - at most 8 x 16 = 128 entries are in use, below 240, so every arrival
       is accepted (16 for any window)
   * - ``copies_per_slot``
     - mean copies per slot over 64 slots of steady state, after 32 slots of
       warm-up, with a backlog of two-copy cells that never empties
     - each run is 8 cells of 2 copies, which fits any window of 8 or more
       (16)

The two-copy figure is the reason for the lower bound of 8 on the window.
Unicast traffic is sustained at ``ADMIT_WINDOW`` cells per slot, so a window
of 8 carries 8 unicast cells per slot. Mixed copy counts lose the outputs left
over at run boundaries. A backlog repeating the copy counts 3, 5, 1, 8, 2
gives runs of 9 (3, 5, 1), 13 (8, 2, 3) and 16 (5, 1, 8, 2) copies, which
take 10 cells, two periods of 19 copies, in 3 slots. It sustains 38 / 3 =
12.7 copies per slot for any legal window. The workload run prints both rates
for the record.

Reset and slot alignment
========================

``rst_n`` is sampled at each rising edge of ``clk`` by a two-stage
synchroniser (``cn_reset_sync``), so the internal reset asserts and releases
only at clock edges and no register, SRAM control or output changes between
edges. The clock runs during reset. Reset empties the queue, clears the
pointers, counters and registers, and ends an outgoing copy at once, so the
fabric sees a short cell and drops it. A table write that is pending, or due
in a reset cycle, is not made. The SRAM contents are not reset, so table
entries survive ``rst_n``. ``A_MEN`` of all macros is held low in reset.

After reset the slot counter is unaligned. The first ``slot_sync`` in a cycle
out of reset aligns it, and the counter then runs free. It is not realigned
in mid-slot, because that would break the macro schedule and leave rows of
cells unwritten. ``queue_ready`` and the outputs stay low until alignment.
Arrivals in the aligning slot are dropped and counted, and ``queue_ready``
first rises at the end of cycle 13 of the aligning slot.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Handling
   * - cell offered while ``queue_ready`` was low
     - dropped and counted in ``CELLS_DROPPED``
   * - ``slot_sync`` high in cycles 1 to 31
     - ignored by the counter and counted as misaligned
   * - ``slot_sync`` low in cycle 0
     - the slot runs as usual and is counted as missing
   * - ``in_soc`` unequal to ``in_valid`` in cycle 0
     - counted as a start fault, and no cell is offered on that port
   * - ``in_soc`` high in cycles 1 to 31
     - counted as a start fault, and no cell is started
   * - ``in_valid`` low inside an accepted cell
     - the word is stored as received and the cycle is counted

Counting starts at alignment. The counters and their timing are given in the
interface specification.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 7.50 ns (133.3 MHz grade) or 8.51 ns (117.5 MHz grade)
     - func
   * - ``scan_clk``
     - ``scan_clk``
     - 40 ns (25 MHz)
     - shift

Mode func has ``test_mode`` = 0 and ``scan_en`` = 0, and mode shift has both
at 1. The two clocks are never active together. ``cn_clock_mux`` selects
``scan_clk`` when ``test_mode`` is 1, and its output is the root of the one
clock tree. The clock enters at the north edge. The tree is one balanced tree
from the multiplexer through the clock gates to every flip-flop and every
macro clock pin, with a fanout of at most 8, and a delay cell between the
multiplexer and the tree brings the insertion delay to its target. The four
table macros are the planned exception: each is clocked ahead of its capture
registers (section Speed grades).

The tree is built to an insertion delay of 2.5 ns with a tolerance of 0.25 ns
at the slow corner, taken as the mean over the port registers. The limit of
3.0 ns holds for the latest sink, and the skew limit of 0.6 ns for the spread
of arrivals over every sink (each flip-flop and macro clock pin, the clock
gates' own pins not counted), in both steppings. The neighbouring
blocks build to the same target, so cells cross between blocks
system-synchronously, and the target is stated in the integration notes. The
earliest and latest clock arrival at the port registers are checked at both
corners and in both steppings. The tree builder works to a skew of 0.15 ns,
because routing and extraction add 0.1 to 0.17 ns to its own figure. Hold is
repaired at the fast corner twice: on the placed design with a margin of
0.1 ns, since placement estimates read hold slack up to 0.13 ns above the
routed design's extraction on the hold-critical end points (run 27), and after
detailed routing on the extracted wires with a margin of 0.05 ns, since that
extraction reads at most 0.016 ns above sign-off's on the worst hundred hold
end points (run 33).

Clock gates (``cn_clock_gate`` on sg13g2_slgcp_1, test enable on ``scan_en``)
switch every register group that loads at most one cycle in four (section
Clock gating). A cell's pipeline crosses the slot boundary (a bank writer is
busy from cycle 8 to cycle 41), so the enables of the bank writers and lanes
cover this slot's and the last slot's activity at their stage's offset. Of the
valid and start-of-cell flip-flops only ``cell_valid``, which loads once per
slot, is gated.

In mode shift ``test_mode`` bypasses the reset synchroniser, so the reset is
controlled from the pin, and ``A_MEN`` is held low so that shifting does not
disturb the SRAM contents.

The two synchroniser stages are on the chains and hold shifted data after a
session. A session therefore ends with ``rst_n`` low while ``test_mode`` is
still 1, which resets every register with a reset at once, and two
``scan_clk`` edges with ``scan_en`` at 0, which load both stages with the low
reset. ``test_mode`` and ``scan_en`` then fall with ``rst_n`` still low, so
the internal reset never releases, and ``clk`` runs at least two cycles
before ``rst_n`` rises. The testbench's scan session run follows this order
and reads back every table entry that it wrote before the session. The
design's assertions state properties of functional operation and are checked
only while ``test_mode`` is 0, since a session leaves the registers that they
judge free, and the run keeps them enabled throughout.

Clock gating
============

Release 2.0 gates the clock of every register group that loads once per slot
or more rarely. In release 1.0 a register that holds its value recirculates it
through an AND-OR-invert and an inverter, and its flip-flop is clocked at
every edge. Of the 12,663 registers, 6,099 load at most one cycle in four in
the workload, and only the tag array banks, the bank writers and the
serializers sat behind the 56 clock gates of release 1.0.

Each gated group takes its existing load condition as the enable of a
``cn_clock_gate`` (sg13g2_slgcp_1, test enable on ``scan_en``), and its
registers load on every edge of the gated clock, so the hold multiplexer
disappears. Every register keeps its name, its reset and the value that it
holds in every cycle, which makes the revision provable against release 1.0
register by register with the gates taken as load enables.

Groups
------

The load rate is the share of cycles in which the enable is asserted in the
testbench's sustained workload. "Per slot" is one cycle in 32.

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 8 24

   * - Group
     - Registers
     - Bits
     - Gates
     - Enable, load rate
   * - tag array rows
     - ``entry`` of one row of one bank (10 bits)
     - 2,560
     - 256
     - row address of the bank's write; behind the bank gate, so one row in
       16 of a bank write
   * - tag array window
     - ``win_present``, ``win_config``, ``win_copies_m1``, ``win_group``
     - 88
     - 1
     - cycle 9, per slot
   * - bank writer rows
     - ``row_data``
     - 1,024
     - 16
     - a word of an accepted cell in cycle 4r+2, one cycle in 8
   * - bank reader even rows
     - ``even_row``
     - 512
     - 8
     - an active lane in cycle 4r, one cycle in 8
   * - ingress slot start
     - ``accept_mask``, ``arrival_count``, ``rank``, ``cells_accepted``,
       ``cells_dropped``
     - 149
     - 1
     - slot start, per slot
   * - ingress cell valid
     - ``cell_valid``
     - 16
     - 1
     - tag stage, per slot
   * - queue arrival, run, read
     - ``arrival_row``, ``tail``; ``head``, ``run_head``; ``read_active``,
       ``read_row``, ``lane_start``, ``lane_end``
     - 296
     - 3
     - cycles 2, 12 and 16, per slot
   * - adder window, admit, interval, output
     - ``near_sum``, ``present``, ``config_cell``, ``group``; ``prefix``,
       ``previous_count``, ``previous_total``; ``run_start``, ``run_end``,
       ``cells_admitted``; ``out_active``, ``out_config``, ``out_addr``
     - 467
     - 4
     - cycles 10 to 13, per slot
   * - translator entry
     - ``entry_valid``, ``entry_data``
     - 512
     - 16
     - the output's load cycle, per slot
   * - translator header check
     - ``gfc``; ``hec``
     - 192
     - 32
     - words 1 and 2 of a copy, per slot
   * - table address and write data
     - ``addr``; ``wdata``
     - 164
     - 8
     - lookups (4 in 32) and table writes
   * - configuration fields
     - ``op`` and ``replica``, ``addr`` and ``error``, ``wdata_high``,
       ``reg_addr`` and ``reg_wdata``, ``table_rdata``, ``read_low``
     - 87
     - 6
     - one word of a configuration cell each
   * - copies sent
     - ``copies_sent``
     - 32
     - 1
     - a cycle in which copies start, per slot

These stay as they are:

* Registers that load at almost every edge: the ingress data stages, the
  concentrator and banyan elements, the translators' output registers, the
  event and valid flip-flops other than ``cell_valid``, and ``used``. The bank
  writers' word registers, the serializers and the read captures stay behind
  release 1.0's gates (table below).
* The tables' read captures (``entry``), which take the macro output at every
  edge, so gated they would hold where release 1.0 follows the macro after a
  write.
* The run count and run total, whose hold multiplexer stepping B's change 1
  taps, and ``reserve_out15`` and ``status_flag`` (section Stepping B).
* The register bus read data, which clears at every edge. Gated, it would
  equal release 1.0 only under an invariant, not register by register.
* The banyan's held routes (2 bits per input, below the smallest group).

A gate pays when its group is large enough. At the typical corner and 117.5
MHz sign-off's power check gives a flip-flop clocked at every edge 5.05 µW in
its clock pin, and the tree 2.12 µW for each clocked sink. A gate spends 2.52
µW and is a sink itself. A group of n bits that loads at rate a saves
n (1 - a) x 7.17 µW and costs 4.64 µW, so it pays for n of 1 or more at a rate
of 1/4 or less. Read from the Liberty tables alone, the clock pin takes 2.46
to 2.56 µW (see Expected figures), and a group then pays from n = 2. In area,
the gate (30.84 µm²) replaces n hold multiplexers of 16.29 µm² each, so it
pays from n = 2. The leaf buffers of a group only move below its gate. The
smallest group gated is 4 bits (``gfc``, and ``op`` with ``replica``), and the
banyan's 2-bit held routes stay ungated.

Clock structure
---------------

The tree stays one balanced tree from the clock multiplexer to every sink,
now through 409 gates. Only the tag array's row gates sit behind other gates,
so its 2,560 row flip-flops are two gates deep, and the 16 row gates of a bank
see an edge only when the bank writes. Every other gate hangs on the free
tree.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 12 32

   * - Gates
     - Count
     - Clocked by
     - Bits each
     - Enable
   * - tag array banks (1.0)
     - 16
     - free tree
     - 16 row gates
     - the bank's tag write
   * - tag array rows
     - 256
     - bank gate
     - 10
     - the write's row address
   * - bank writer words (1.0)
     - 16
     - free tree
     - 48
     - a word of an accepted cell
   * - bank writer rows
     - 16
     - free tree
     - 64
     - the same, in cycle 4r+2
   * - read captures (1.0)
     - 8
     - free tree
     - 64
     - a read in the cycle before
   * - serializer lanes (1.0)
     - 16
     - free tree
     - 64
     - an active or valid lane
   * - even rows
     - 8
     - free tree
     - 64
     - the same for lane 0, in cycle 4r
   * - tag array window, ingress, queue, adder
     - 10
     - free tree
     - 16 to 208
     - the group's slot cycle
   * - translators
     - 48
     - free tree
     - 32, 4 and 8
     - load cycle, header words 1 and 2
   * - tables
     - 8
     - free tree
     - 9 and 32
     - lookup or configuration read, table write
   * - configuration
     - 7
     - free tree
     - 4 to 32
     - the field's word, copies leaving

A gate drives at most 8 sinks directly (the kit's fanout limit), so the tree
builder puts the leaf buffers of a larger group below its gate. Gates are
placed with their groups by the placer, since each gate's output net pulls it
towards its flip-flops.

The tree is built to the same insertion delay of 2.5 ns ± 0.25 ns at the slow
corner (mean over the port registers, all on the free tree), and the skew of
at most 0.6 ns is taken over every sink, gated ones and macros included, at
both corners. A gate adds 0.21 to 0.37 ns at the slow corner by its load, and
a tag array row has two gates and two buffers below its free leaf (about 0.87
ns), which the tree builder balances with buffers on the free branches. The
enable of a gate is set up to the rising edge at the gate, which arrives
earlier than at the flip-flops by the depth of the tree below it, so the
gating checks are reported as a class of their own at both corners. Every
enable comes from flip-flops through at most a compare of the slot cycle and
one AND gate. A row gate's enable comes from ``arrival_row``, which changes in
cycle 3 of the slot, while its bank writes in cycle 8, so the gate's latch
never sees it change while its clock is high.

A gated flip-flop loses the hold multiplexer in front of its data pin (about
0.08 ns at the fast corner), so paths from free flip-flops into gated ones
(read captures into even rows, word registers into rows) need more hold
repair than in release 1.0.

In mode shift ``scan_en`` opens every gate, so each chain shifts at every edge.
In capture the gates follow their enables. The spare flip-flops hang on leaves
of the free tree, never behind a gate, and are in the chains. Resets stay
asynchronous and reach the gated registers as before.

Expected figures
----------------

``scripts/gating_estimate.py`` derives the figures below from release 1.0's
synthesized netlist, the per-instance power and pin activity of sign-off's
power check on release 1.0's final layout (94.09 mW), and the kit's typical
Liberty. Saved power counts the flip-flops' clock pins and their share of the
tree, less the new gates. The range takes the lowest and highest clock power
of a held flip-flop (4.91 to 5.64 µW) and half to one and a half times the
tree's share. Cells count the recirculating AND-OR-invert and inverter of each
gated flip-flop that has that form, and about half a cell for each of the
1,161 whose hold synthesis merged into other logic. Its output, as run on
release 1.0 (run 26):

.. code-block:: text

    flip-flop clock power at every edge: 5.05 uW (range 4.91 to 5.64, 176 flip-flops)
    clock tree power per clocked sink: 2.12 uW (17.26 mW over 8156 sinks)
    clock gate power at every edge: 2.52 uW (56 gates)

    group                     flops gates    now   load   hold  other  saved mW
    tag array rows             2560   256  0.016  0.001   5110      5      0.30
    tag array window             88     1  1.000  0.031      0     88      0.61
    bank writer rows           1024    16  0.502  0.126   1966     41      2.91
    bank reader even rows       512     8  0.504  0.127   1010      7      1.39
    ingress slot start          149     1  1.000  0.031     40    129      1.03
    ingress cell valid           16     1  1.000  0.031      0     16      0.11
    queue arrival                72     1  1.000  0.031     18     63      0.50
    queue run                    16     1  1.000  0.031     10     11      0.11
    queue read                  208     1  1.000  0.031     46    185      1.44
    adder window                 96     1  1.000  0.031    130     31      0.66
    adder admit                  50     1  1.000  0.031     68     16      0.34
    adder interval              160     1  1.000  0.031     56    132      1.11
    adder output                161     1  1.000  0.031     78    122      1.11
    translator entry            512    16  1.000  0.031    950     37      3.48
    translator gfc               64    16  1.000  0.031    128      0      0.37
    translator hec              128    16  1.000  0.031    192     32      0.82
    table address                36     4  1.000  0.121      0     36      0.21
    table write data            128     4  1.000  0.001      0    128      0.90
    config fields                87     6  1.000  0.001     74     50      0.59
    copies sent                  32     1  1.000  0.031      0     32      0.22
    total                      6099   353                 9876   1161     18.20

    power saved: 18.2 mW, range 14.8 to 22.4 mW
    synthesized cells: 48947 now, expected 38844 +/- 580 (9876 hold cells and about 580 merged hold cells out, 353 gates in)
    synthesized cell area: 941043 um2 now, expected 868322 +/- 3160 um2
    tree buffers below gates whose groups pass the fanout of 8: 616, 5588 um2 at sg13g2_buf_2
    workload power: 75.9 mW, range 71.7 to 79.3 mW (release 1.0: 94.09 mW)

The targets of this revision are therefore a workload power of 75.9 mW
(71.7 to 79.3 mW) at the typical corner, and 38,844 ± 580 synthesized cells
(868,322 µm² of cells before scan). With the tree buffers below gates and
release 1.0's overhead of spares, tree, repair and taps (17,569 cells), the
placed design holds about 57,000 cells. The window stays at 8: at 16 the
count moves by the same 4,000 cells, still further from the estimate of
31,000.

The die and every pin stay those of release 1.0 (1622.40 x 2273.04 µm), since
the routing fabric abuts the east edge and the port blocks the west, built to
release 1.0's abstract. The recovered area lowers utilization by this
document's definition from 47.3% to 43.8% at the floorplan, and the placed
cells fill 46.3% of the rows against 49.6% in release 1.0. The zone limits stay
as they were. Release 1.0's congestion lay over the tag array, whose hold
multiplexers are gone, and its worst paths into the table captures and
``queue_ready`` kept over 0.9 ns, so the placer spends the room where it
lands: the channels between the queue macros go from 65% to 64% and the zones
above and below the column fall by up to 13 points (run 30).

Operand isolation
-----------------

A gated flip-flop's data pin still spends energy at every toggle while its
clock is stopped, which the estimate above left out. In the first layout of
release 2.0 the 2,560 tag array rows, whose data follows the bank writer's
word register at every word, took 3.08 mW against 0.42 mW in release 1.0,
where their hold multiplexers kept the pins still. The bank writer therefore
holds the tag at zero outside its write cycle (10 AND gates a writer) and the
row data at zero outside its load cycle (64 AND gates a writer). A register
loads only when its gate opens, and then the AND passes its data, so every
register holds the same value in every cycle as before.

The measured workload power and cells are in the README and in the records of
runs 28 and 30.

Scan
====

The design has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``. The
flip-flops are swapped for scan flip-flops after the floorplan and the chains
are stitched by location after the first global placement, so their lengths
follow from the flip-flop count of the first synthesis. Once the clock tree
stands, each chain is stitched again with the same flip-flops, those of one
clock tree leaf in a row, so that few scan hops cross between leaves. The spare flip-flops
are in the chains. No chain ends on the first stage of the reset
synchroniser, to avoid a port driven by a flip-flop that can go metastable in
func mode. ``scan_en`` gets a buffer tree. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied low.

Budgets
=======

The figures below are those of the 117.5 MHz grade, for which the block was
planned. Section Speed grades gives the budgets of the 7.50 ns grade, to
which the layout is built. At the slow corner (1.08 V, 125 °C) a
register-to-register path has 8.51 ns less 0.26 ns of setup uncertainty, with
5% derate on cells and nets. Hold uncertainty is
50 ps. A queue macro reads in 5.2 ns and a table in 6.4 ns after the clock at
the slow corner, which leaves about 2.5 ns and 1.2 ns after derate, so each
``A_DOUT`` bit goes straight into a flip-flop placed at its pin. The first
banyan stage crosses about half the queue column (about 700 um) with one 2:1
select in the cycle. The SRAM data and address inputs need about 1.0 ns of
hold at the slow corner and 0.4 ns at the fast one, so about 700 macro inputs
get delay cells, placed in the channels.

Port budgets count from the mean clock arrival at the port registers, taken
at each corner over that corner's own arrivals. An input path is a buffer and
one flip-flop at the pin, estimated below 1.0 ns at the slow corner. An output
path is one flip-flop at the pin and the delay cells that hold the output
0.55 ns past the mean arrival at the fast corner, about 0.6 ns there and up to
2 ns at the slow corner, which gives the planned slacks below. Measured slacks
are recorded with the runs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside (period - budget - 0.26)
     - Planned slack (estimate)
   * - ``in_*``
     - input 3.4 ns
     - 4.85 ns
     - 3.8 ns or more
   * - ``slot_sync``
     - input 3.8 ns
     - 4.45 ns
     - 3.4 ns or more
   * - ``queue_ready``
     - output 4.6 ns
     - 3.65 ns
     - 1.0 ns or more
   * - ``out_*``
     - output 3.0 ns
     - 5.25 ns
     - 2.6 ns or more
   * - ``scan_in``, ``scan_out``
     - 16 ns on 40 ns
     - 23.74 ns
     - 22.7 ns or more

``rst_n`` is asynchronous, and its path to the first synchroniser stage is
bounded at 8.51 ns. Inputs are driven by sg13g2_buf_4 or weaker and each
port sees a load of at least 10 fF.

The cell estimate is 31,000. The locked cell limit of 62,000 is a ceiling of
twice the estimate, and the sign-off size check allows 1.5 times that setting.
Synthesis at a window of 8 gave 48,959 cells in release 1.0, 12,663 of them
registers. The count is above the estimate because the kit has no flip-flop
with an enable pin, so every register that holds its value cost a flip-flop,
an AND-OR-invert gate and an inverter, and the tag array alone holds 2,736
registers. Release 2.0 gates the clocks of the registers that load rarely
(section Clock gating), which removes most of those gates: 37,623 cells, with
the same 12,663 registers.
Static IR drop of the block is at most 2% per rail.

Speed grades
============

The block is sold in two speed grades from the same layouts: 133.3 MHz
(7.50 ns) and 117.5 MHz (8.51 ns). The function, the 32-cycle slot, the cycle
of every pin, the die and the pins are the same in both. The port blocks and
the routing fabric take their share of each boundary path in proportion to
the period, which gives the budgets below, and every other target of this
specification holds in both grades. The layout is built to 7.50 ns, whose
budgets are also the stricter at every port, and each layout is signed off at
both grades. The functional constraints take the period from the variable
``CORE_PERIOD`` (7.50 unless set).

.. list-table::
   :header-rows: 1

   * - Grade
     - Period
     - ``in_*`` input
     - ``slot_sync`` input
     - ``queue_ready`` output
     - ``out_*`` output
   * - 133.3 MHz
     - 7.50 ns
     - 3.00 ns
     - 3.35 ns
     - 4.06 ns
     - 2.65 ns
   * - 117.5 MHz
     - 8.51 ns
     - 3.4 ns
     - 3.8 ns
     - 4.6 ns
     - 3.0 ns

Outputs hold 0.55 ns past the mean clock arrival in both grades. Workload
power at the typical corner is at most 82.45 mW at 117.5 MHz (release 2.0's
78.53 mW and 5%) and at most 93.55 mW at 133.3 MHz, the same energy per
cycle. Each grade's power is taken from the workload run at its own period.

Timing picture at 7.50 ns
-------------------------

Release 2.0's routed stepping A, built to 8.51 ns, was timed by sign-off at
7.50 ns with this grade's budgets (run 34). Setup missed at 17 of 26,523 end
points, by 1.316 ns in all and by 0.394 ns at worst. Hold does not depend on
the period and passed. The end points within 0.3 ns of the clock are sorted
below by what their worst path crosses (``make timing-paths`` on sign-off's
parasitics, whose slacks agree with sign-off's report to 12 ps). Depth counts
the cells of the worst path, wire share is the part of its delay spent
driving wire rather than pins, and length adds up the hops between its cells.

.. list-table:: Release 2.0 at 7.50 ns, end points under 0.3 ns of slack
   :header-rows: 1

   * - Class
     - End points
     - Failing
     - Worst slack
     - TNS
     - Depth
     - Wire share
     - Length
   * - table read
     - 128
     - 0
     - 0.106 ns
     - 0
     - 0
     - at the pin
     - at the pin
   * - queue macro read
     - 12
     - 3
     - -0.096 ns
     - -0.192 ns
     - 3
     - 0.97
     - 425 um
   * - queue read control (``run_head`` to ``read_active``)
     - 2
     - 2
     - -0.394 ns
     - -0.633 ns
     - 16
     - 0.75
     - 3,026 um
   * - deep logic within a unit (ingress status counters)
     - 27
     - 12
     - -0.082 ns
     - -0.523 ns
     - 55
     - 0.26
     - 1,948 um
   * - unit to unit (``queue_ready`` to the drop counter)
     - 2
     - 0
     - 0.158 ns
     - 0
     - 37
     - 0.28
     - 2,071 um
   * - output port (``queue_ready``)
     - 1
     - 0
     - 0.283 ns
     - 0
     - 12
     - 0.36
     - 509 um

No input port, copy output, clock gate enable, banyan stage, lane into the
banyan or interval of the running adder has an end point under 0.3 ns. The
worst path of each class spends the 7.50 ns cycle as follows, in ns. The
delays carry the 5% derate, whose share is given apart. The check is setup
and uncertainty less the credit of the common clock path, and the clock term
is the early arrival at the capture register less the late arrival at the
launch.

.. list-table:: Budget of the worst path of each class at 7.50 ns
   :header-rows: 1

   * - Class
     - Clock to output
     - Logic
     - Wire
     - Of which derate
     - Check
     - Clock
     - Slack
   * - table read
     - 6.765
     - 0
     - 0
     - 0.322
     - 0.407
     - -0.222
     - 0.106
   * - queue macro read
     - 5.508
     - 0.036
     - 1.128
     - 0.318
     - 0.710
     - -0.214
     - -0.096
   * - queue read control
     - 0.423
     - 1.725
     - 5.126
     - 0.346
     - 0.462
     - -0.158
     - -0.394
   * - deep logic within a unit
     - 0.367
     - 4.827
     - 1.658
     - 0.326
     - 0.437
     - -0.293
     - -0.082
   * - unit to unit
     - 0.393
     - 4.449
     - 1.761
     - 0.314
     - 0.448
     - -0.290
     - 0.158

Plan by class
-------------

Table read
   A table reads in 6.4 ns at the slow corner (6.77 ns with its load and the
   derate), and its capture registers already sit within 83 um of its pins, so
   logic, wire and placement have nothing to give. Release 2.0 clocked the
   macro 0.22 ns after its capture registers, as the path sees it, so the
   clock term is the one to move. The tables read in consecutive cycles, so no
   read schedule that keeps the pins' cycles gives a second cycle. After the
   tree is built, each table macro's clock pin therefore moves to the net of
   the free tree, nearest the pin, whose arrival leads the mean arrival of its
   32 capture registers by 0.15 to 0.28 ns on global routes, the macro's own
   new wire included. The lead is bounded above by the skew limit, since the
   table pins become the earliest sinks and the latest sinks gain about
   0.16 ns through repair and routing. The lead costs the setup of the
   macro's address, data and enables, which keep over 5 ns, and adds the same
   to their hold slack, so fewer hold cells are needed there. The capture
   registers' hold slack falls by the lead but keeps about 2 ns at the fast
   corner, because the macro's output changes no earlier than its fast
   clock-to-output of 2.3 ns. Sign-off checks the read, the macro's inputs and
   the captures at both corners, and the clock check measures the skew over
   every sink, table pins included.

Queue macro read
   The capture registers had drifted from their pins, by 112 to 405 um on
   average per macro and up to 910 um, because the placer pulled them toward
   the lanes, and the macro output crossed that wire through two buffers at a
   slew of 1.07 ns. The floorplan now puts each capture register under its pin
   before global placement (section Placement), which leaves the read about
   1 ns. The wire moves to the path from the capture register to the
   serializer, which has no logic.

Queue read control, deep logic and unit to unit
   These paths are long in wire (``read_active``) or in logic (the ingress
   counters add the accepted arrivals of a slot in one cycle), but release 2.0
   was repaired to 8.51 ns and never asked for more. Repaired to 7.50 ns, the
   first layout at this grade, with no other change, closed all three classes
   with at least 0.3 ns by sign-off's timing (run 34, layout A1), so the fix is
   the flow's repair at the new period, with the flow and its routed repair
   reading the wires as sign-off does (run 33). Moving the lane index
   compare of ``read_active`` one cycle earlier, which the read start of
   cycle 18 allows, was kept in reserve and not needed.

Ports, clock gate enables, banyan and intervals
   These keep their structure. The clock gate enables are timed as a class of
   their own at both corners.

No class needs an RTL change, so the RTL of this revision is release 2.0's.

Stepping B at 7.50 ns
---------------------

Change 1 puts a decrement of spare gates between the run count and total and
their loads. Its gates and wires took 2.4 ns on the routed database, and a
spare gate's wire on a tapped net took up to 0.2 ns from the paths already
there, so the layout holds every path from ``run_count``, ``run_total``,
``reserve_out15`` and the first prefix sums 2.6 ns inside the clock (release
2.0: 2.0 ns). This bound covers the paths from ``run_count`` into
``read_active``. Change 2's registers keep their 0.5 ns. The room for both
changes is reported after placement and on the final design.

Floorplan
=========

Outline
-------

The outline is a rectangle, taller than wide at 1:1.4, fixed at RTL freeze.
Utilization is the standard-cell area (scan flip-flops, spare and tie cells
included, fill excluded) over the core area less the macros and their
keep-out halos, and the core is sized so that it is 47% at the floorplan.
Sign-off's ``utilisation_pct`` counts the macros too and reads higher, so each
reported figure says which one it is.

With A_std the standard-cell area, w x l the size of each macro, h the halo
width and m the margin between core and die, the core area and the die width
W are

.. math::

   A_{core} = \frac{A_{std}}{0.47} + \sum_{macros} (w + 2h)(l + 2h)

   W = \frac{4.8\,m + \sqrt{0.64\,m^2 + 5.6\,A_{core}}}{2.8}, \qquad H = 1.4\,W

which solves (W - 2m)(1.4W - 2m) = A_core. The macros themselves take
8 x 784.48 x 118.78 + 4 x 416.64 x 191.34 um², that is 1,064,324 um².
A_std is taken from the first synthesis with scan replacement and spare cells
added, and h and m are the settings of the floorplan script (5 um and
10.08 um). At a window of 8, A_std is 1,162,412 um² (941,472 um² of cells,
183,806 um² for the scan twins and 37,134 um² of spares at the 3.3% that
their reach needs), which gives a core of 1602.24 x 2252.88 um and a die of
1622.40 x 2273.04 um (3,687,780 um²), at 47.3% utilization by this
definition. This outline was frozen with the RTL.

The queue column and the tables set a lower bound. The column is 4 x 317.56 =
1270.24 um tall and one table lies above and one below it (191.34 um each), so
the core must be at least 1652.92 um tall plus the gaps that hold the table
capture registers, which makes the core at least 1181 um wide at the same
aspect ratio. If the outline from the
first synthesis cannot hold this column, the floorplan is redesigned before
placement runs go on.

Placement
---------

The eight queue macros form a column in the middle of the die, in four pairs.
The two macros of a pair face an 80 um channel with their pin edges, the upper
one placed R0 and the lower one MX, and pairs meet back to back at a pitch of
317.56 um. The capture flip-flops and the SRAM input hold buffers are placed in
the channels under their pins. The capture flip-flops are put there before
global placement, in up to four rows along the pin edge with each under its
own pin, and held while the rest is placed. The ingress registers, the concentrator and the
bank writers lie west of the column in port order, and the serializers and the
broadcast banyan lie east of it. Tables T0 and T1 (outputs 0 to 7) are placed
north of the column with their pins facing south (R0), and T2 and T3 south of
it with their pins facing north (MX), all toward the east. The tables face the
column across an 80 um channel, like the queue channels, and their west edges
line up with the column's, which leaves the global route without overflow
(run 16). The translators and
output registers lie along the east edge. The plan put the running adder and the tag array
in the north-west and south-west corners beside the tables, so that the west
strip holds only the ingress path, and ``cn_config`` beside translator 0 in
the north-east. As placed, the running adder lies in the north-east beside the
translators that its intervals feed. Each zone is sized from the units it holds at the outline's
density, and the floorplan script reports the density of each zone.

The first synthesis did not fit this plan. The tag array needs about
254,000 um² against about 214,000 um² free in the south-west corner, and the
channels plan at 0.93. Fencing the units in regions did not serve either,
because flat synthesis keeps unit names only on registers, so the legaliser
pushed the unnamed logic and spares out of the regions by up to 1.9 mm and
the setup slack fell from 1.18 ns to 0.36 ns (runs 04 and 05). Placement is
therefore free, guided by the macros, the pins and the data flow, and the
zones are held by their placed density instead: the placement check fails
any zone above 0.70. At a window of 8 the placed densities are 0.57 in the
west strip, 0.67 in the channels, 0.57 in the east strip and 0.30 to 0.51 in
the corners and beside the tables (run 08). Since the capture registers of all
twelve macros were put under their pins (section Speed grades), the channels
hold about 33,000 um² of them, and their bound is 0.76: they were placed at
0.742 and routed without overflow (run 34).

Macros are placed R0 or MX only, so that their Metal4 supply pins stay
vertical and the Metal5 straps of the macro grid cross them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``in_data``, ``in_valid``, ``in_soc``, ``queue_ready`` (middle)
     - 256 + 16 + 16 + 1 = 289
   * - east
     - ``out_data``, ``out_valid``, ``out_soc``
     - 256 + 16 + 16 = 288
   * - north
     - ``clk``, ``scan_clk``, ``rst_n``, ``slot_sync``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 6 + 16 + 16 = 38

Port 0 and output 0 sit at the north end of their edges and the other ports
follow in order.

Layers and power grid
---------------------

Signals route on Metal1 to Metal5 and TopMetal1. The grid uses Metal1 rails
and vertical TopMetal1 straps, 5 um wide, VDD and VSS alternating 37.8 um
apart, which carry the block's supply pins. The rails join the straps through
via stacks where they cross. Horizontal Metal5 straps run only over the SRAMs,
across their upright Metal4 supply pins. Over the core they are left out,
because a Metal5 strap joined to the rail under it needs a via array along its
whole length, and those arrays walled off every vertical wire on Metal2 to
Metal4 (run 10: 67,954 tracks of global-route overflow). TopMetal2 belongs to
the chip. The block is fed where the chip's TopMetal2 straps cross the
TopMetal1 pins, at a pitch that the integration notes state as a requirement
on the chip. The IR-drop limit of 2% is shared with the chip, because the
drops add: the block's grid is held to 1.5% from its pins, and the chip to
0.5% up to them.

Spare cells
-----------

Spare cells are placed in compact clusters, at about 2% of the standard-cell
area. Each cluster holds all spare types (inverter, buffer, NAND2, NOR2, AND2,
OR2, NAND2B, A21OI, O21AI, XOR2, MUX2, A21O and tie cells) and one scan
flip-flop, which is placed before the clock tree, clocked by a leaf of it and
stitched into a scan chain. A cluster takes about 200 um², so 2% of the
standard-cell area allows about 120 clusters. Clusters near the translators
carry two more A21O cells for the discard change, and clusters within 150 um
of the run count registers carry two more XOR2 and one more OR2 for the
reserved-output change.

No cell centre may be farther than 120 um from a spare of each type. A cluster
spreads up to s = 12 um from its centre, so every cell must lie within
r = 108 um of a cluster centre. On a square grid of pitch p the farthest point
is p / √2 from a grid point, which needs p = 153 um and one cluster for every
23,300 um². On a staggered grid, whose rows lie p √3 / 2 apart and are offset
by half a pitch, the farthest point is p / √3 away, so p = r √3 = 187 um and
each cluster serves 30,300 um², 23% fewer than the square grid. Over the core
of 3.61 mm² that is at most 119 points, before those over the macros.

The flow lays the staggered grid from the core's corner. A grid point over a
macro moves to the nearest free place within 30 um, and a point that reaches no
logic cell is left out. The cells that the grid then leaves out of reach, along
the edges of the queue column and the tables, are covered greedily from free
places every 20 um, and a cluster whose cells are all within reach of others is
dropped. Coverage and share are measured on the routed design for every type.

Derivative outline
==================

A compact derivative of the chip gives the copy network a die of at most
3,150,000 um², a rectangle of 1:1.4, taller than wide, with the same pin edges
and pin order. The derivative is a full-mask design: the approved change 2
(invalid entry discard) is in its RTL, and change 1 (output 15 reserved) stays
a metal-only change on spare cells, the derivative's stepping B. The outline
is the derivative chip's allocation, set by its die goal. The 47% rule of
section Outline sizes the base die, which releases 1.0 to 3.1 keep; the
derivative's utilization follows from its outline and is recorded here, not
aimed at. The zone bounds of section Placement stand: 0.70, and 0.76 in the
channels. The figures below come from runs 40 and 41.

Standard-cell area
------------------

The derivative's first synthesis is release 3.1's RTL with change 2, with the
layout reserve of change 1 given to synthesis as well (below). Its cells take
857,084 um², the scan twins 183,806 um² more, and spares are planned at 2%
(20,818 um²), since the smaller core needs fewer clusters for the 120 um
reach: A_std is 1,061,708 um², against release 3.1's 1,074,376 um² (856,248 um²
of cells and spares at 3.3%).

Die and rows
------------

At 1:1.4 the goal gives W = √(3,150,000 / 1.4) = 1500.00 um and H = 2100.00
um. The die is 1500.00 x 2099.16 um (3,148,740 um²), from the origin, so that
the abstract, which the hand-off writes from the origin, is the die too. The
rows lie on the rows' 3.78 um grid from the origin: the first at 11.34 um, the
first grid line at least the 10.08 um margin inside the die, and 549 rows of
3083 sites fit below the margin at the top, a core of 1479.84 x 2075.22 um.
With the die placed 1.26 um above the origin, as the base die is, 550 rows fit,
but the abstract measured 1500.00 x 2100.42 um, 3,150,630 um², over the goal
(run 41, floorplan F9).

The queue column with its tables and table channels does not shrink: 833.28 x
1812.92 um, 1822.92 um tall with the halos, which leaves 252.30 um of the core's
height beyond it (439.96 um in release 3.1). The strips west and east of the
column are 347.68 um wide, 61.20 um less than in release 3.1.

By the definition of section Outline, the utilization is A_std over the core
less the macros and halos: 1,061,708 / (3,070,994 - 1,162,104) = 55.6%. Once
placed, with the tree, repair and tie cells, the cells fill 59.3% of the rows
(1,134,771 of 1,914,880 um², run 41), against 46.4% in release 3.1.

Zones
-----

Release 3.1's placed layout (routed DEF SHA-256 ``61eaee5f...``, run 40) holds
its zones at the densities below. The derivative's free rows per zone come
from its floorplan, the fourth column gives the density that each zone
would reach if it kept release 3.1's cells, and the last the derivative's
placement (run 41, floorplan F10).

.. list-table::
   :header-rows: 1

   * - Zone
     - Release 3.1 placed (um² of cells / free rows)
     - Derivative free rows (um²)
     - Release 3.1's cells in the derivative's rows
     - Derivative placed
   * - north-west
     - 0.500 (99,839 / 199,761)
     - 139,366
     - 0.716
     - 0.582
   * - beside T0, T1
     - 0.337 (77,569 / 230,259)
     - 157,813
     - 0.492
     - 0.587
   * - north-east
     - 0.234 (41,087 / 175,749)
     - 119,804
     - 0.343
     - 0.539
   * - west strip
     - 0.556 (285,837 / 514,207)
     - 436,164
     - 0.655
     - 0.577
   * - channels
     - 0.742 (158,375 / 213,504)
     - 213,504
     - 0.742
     - 0.746
   * - east strip
     - 0.567 (291,380 / 514,164)
     - 436,730
     - 0.667
     - 0.567
   * - south-west
     - 0.410 (81,924 / 199,825)
     - 138,107
     - 0.593
     - 0.592
   * - beside T2, T3
     - 0.169 (38,935 / 230,266)
     - 154,670
     - 0.252
     - 0.561
   * - south-east
     - 0.356 (62,655 / 175,806)
     - 118,722
     - 0.528
     - 0.584

The north-west corner, which holds the tag array's upper banks, would pass its
bound if it kept its cells. Placement stays free, as in section Placement, and
the placer's target density holds every zone: the tag array's banks spread
into the rows beside tables T0 and T1, which release 3.1 left at 0.337, and the
running adder and configuration fill the north-east corner. The strips keep
their units at 0.577 and 0.567. The channels keep the capture registers of
all twelve macros under their pins; they set the placer's density.

Band and placer density
-----------------------

The derivative's settings (``flow/derivative``), which the base die's stages
and placement check do not read, hold:

* Utilization band 0.55 to 0.63 at placement: the placed 0.59 with the
  base die's margin of 0.04 on each side.
* Placer density 0.60. The channels reach their bound first: the placer fills
  their free rows to about its target, and the spares, the ties of the macro
  pins and repair add about 0.07 after it. At 0.66 the channels were placed at
  0.791 and at 0.62 at 0.760, 0.008 per hundredth of density, so 0.60 gives
  about 0.745 (placed at 0.746, run 41). The placer's own utilization is
  0.52, which leaves it 0.08 to spread.
* The 40 um beside each east mouth of the queue channels are held to 0.85 of
  the placer's room during global placement. The narrower east strip put the
  cells there at 0.62 to 0.69 after repair, against 0.57 to 0.60 in release
  3.1, and one mouth overflowed the global route by one track (floorplan F3).
* The registers that change 1 rewrites (``run_end[0]``, ``out_active[15]``)
  and the cells that drive the data pins of these and of the run count
  registers are held within 60 um of the run count registers' centre during
  global placement, since the change's spare gates cannot drive long wires
  (floorplans F4 to F8).

Change 2's 0.5 ns layout reserve and its two extra A21O spares per translator
cluster are gone, since its logic is in the RTL. Change 1's reserve stays 2.6
ns at 7.50 ns. The derivative's synthesis is given it too
(``constraints/synth_s.sdc``): without it the admitted-cells count, which adds
the run count, was built as a ripple chain that no repair could bring inside
the reserve, and stepping B missed 7.50 ns by 0.15 to 0.38 ns in floorplans
F6 to F8. With it the room after placement is 3.55 ns (release 3.1: 2.63 ns)
and on the routed design 3.31 ns (release 3.1: 2.51 ns), and change 1's ECO on
the routed derivative uses 21 gates.

Clock tree
==========

The clock tree runs from the clock multiplexer through the root delay cells to
every sink: 12,784 flip-flops and the 12 macros, 8,403 of the flip-flops below
the 409 clock gates (section Clock gating). The free tree is the part above
the gates and the flip-flops that hang on it directly, and each gate roots a
gated subtree. The free tree switches at every edge, and a gated subtree only
in the cycles that its enable opens, about one edge in four over the workload.

The base die's tree (releases 2.0 to 3.1) is the tree builder's choice from a
leaf fanout of 8 and a skew of 0.15 ns. The derivative's tree is planned
below from the power and parasitics of sign-off's own runs at 8.51 ns: the
typical corner (1.20 V, 25 °C), the sustained workload's switching rates and
the typical extraction, grouped by ``make power-split`` (run 43).

Power by group
--------------

Release 3.1 and release 4.0 at 8.51 ns, in mW, from sign-off's per-instance
power of run 42:

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10 10

   * - Group
     - 3.1 cells
     - 3.1 internal
     - 3.1 switching
     - 4.0 cells
     - 4.0 internal
     - 4.0 switching
   * - flip-flops
     - 12,663
     - 35.92
     - 3.74
     - 12,663
     - 35.99
     - 4.00
   * - macros
     - 12
     - 14.11
     - 0.03
     - 12
     - 14.11
     - 0.03
   * - free tree, with the multiplexer and delay cells
     - 1,450
     - 5.03
     - 5.98
     - 796
     - 6.14
     - 6.10
   * - gated subtrees
     - 1,916
     - 1.58
     - 1.72
     - 2,201
     - 0.62
     - 2.32
   * - clock gates
     - 409
     - 0.37
     - 0.04
     - 409
     - 0.37
     - 0.04
   * - repair and fanout buffers
     - 9,736
     - 0.56
     - 2.51
     - 9,409
     - 0.61
     - 2.77
   * - hold cells
     - 2,740
     - 1.50
     - 0.38
     - 2,787
     - 1.51
     - 0.41
   * - logic
     - 24,869
     - 1.18
     - 3.17
     - 24,838
     - 1.14
     - 3.16
   * - spare flip-flops (their clock pins)
     - 131
     - 0.70
     - 0.00
     - 121
     - 0.64
     - 0.00
   * - total
     -
     - 78.53
     -
     -
     - 79.97
     -

Switching power is charged to the driver of each net. The differences and
their causes:

* Free tree, +1.23 mW. Its leaves (the cells that drive flip-flops) take
  8.66 mW in release 4.0 against 7.08 mW in release 3.1, for the same 4,400
  sinks, and the levels above them 3.59 against 3.93 mW. Release 4.0's
  builder filled its leaf clusters to the fanout of 8 and drove them with
  ``buf_8`` and ``buf_4`` (617 leaves, 7.5 sinks each), where release 3.1's
  leaves were mostly ``buf_2`` at 4.2 sinks (1,165 leaves). A ``buf_8`` draws
  3.6 times the internal energy of a ``buf_2`` per edge (table below), and at
  8 sinks with their wire only a ``buf_8`` meets the builder's slew aim of
  83.6 ps at the slow corner.
* Gated subtrees, -0.35 mW. Release 4.0's builder used inverters below the
  gates (internal power -0.96 mW), but with two more levels and the
  inverters' larger input capacitance (switching +0.61 mW).
* Flip-flops, repair buffers and logic, +0.60 mW, almost all switching: the
  wire within and between units is 3.88 m against 3.53 m on the base die (table below). The
  queue's nets carry 111 mm of the difference, the nets between units 63 mm,
  the ingress 36 mm, the banyan 26 mm and the concentrator 16 mm. The
  derivative's core is 15% smaller but its twelve macros are not, so the
  logic beside the queue column and the tables lies in narrower strips.
  Placement stays release 4.0's, whose zones, channels and stepping B hooks
  were judged in run 41, so this part is not recovered.

Wire by net class
-----------------

Routed wire and typical capacitance by net class, with the switching power of
the nets' drivers at 8.51 ns. A net is within a unit when the cells at both
of its ends, traced through repair buffers, lie in one unit.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - 3.1 mm
     - 3.1 pF
     - 3.1 mW
     - 4.0 mm
     - 4.0 pF
     - 4.0 mW
   * - within a unit
     - 3,165
     - 528
     - 8.59
     - 3,471
     - 587
     - 9.05
   * - unit to unit
     - 363
     - 61
     - 1.12
     - 405
     - 69
     - 1.19
   * - clock
     - 346
     - 43
     - 7.74
     - 358
     - 46
     - 8.46
   * - ``scan_en`` tree
     - 270
     - 42
     - 0.00
     - 184
     - 28
     - 0.00
   * - ties
     - 228
     - 35
     - 0.00
     - 247
     - 39
     - 0.00
   * - ports
     - 27
     - 3
     - 0.12
     - 29
     - 4
     - 0.12
   * - scan chains
     - 16
     - 2
     - 0.01
     - 10
     - 2
     - 0.00

The ``scan_en`` and tie trees never switch in the workload.

Tree by level
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Part
     - Release 3.1
     - Release 4.0
   * - root
     - multiplexer, three ``buf_2`` delay cells
     - multiplexer, ``dlygate4sd1`` and two ``buf_2``
   * - free trunk
     - levels 5 to 13: 281 buffers, ``buf_16`` and ``buf_8`` at the top; 3.93 mW with the root
     - levels 5 to 15: 165 cells, four inverters at the top, then ``buf_16`` and ``buf_8``; 3.59 mW with the root
   * - free leaves
     - levels 14 and 15: 1,165 buffers, 936 of them ``buf_2``, 4.2 sinks each, 66 mm, 7.08 mW
     - levels 16 to 18: 627 buffers, ``buf_8`` 325 and ``buf_4`` 257, 7.5 sinks each, 72 mm, 8.66 mW
   * - gated subtrees
     - levels 11 to 15 below the gates: 1,916 buffers, 207 mm, 3.30 mW
     - levels 13 to 19: 2,201 cells, 2,139 of them inverters, 226 mm, 2.94 mW
   * - sinks
     - 13 to 15 cells from the multiplexer on, the multiplexer counted
     - 15 to 19 cells

Leaf cells
----------

A leaf of 6 or 8 flip-flops with 15.5 um of wire per sink (0.128 fF/um, the
clock nets' mean) loads its driver with 0.028 or 0.038 pF at the slow
corner. Slew and delay come from the kit's slow tables at an input slew of
80 ps, energy from the typical tables, which sign-off's power uses. The
internal power counts two edges every 8.51 ns, and input capacitance is the
load that the cell puts on the level above.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 16 16 14

   * - Cell
     - Sinks
     - Slew, slow (ps)
     - Delay, slow (ps)
     - Internal, typical (uW)
     - Per sink with input (uW)
     - Input (fF)
   * - ``buf_2``
     - 6
     - 106
     - 185
     - 2.35
     - 0.46
     - 2.6
   * - ``buf_4``
     - 8
     - 85
     - 192
     - 4.35
     - 0.62
     - 3.7
   * - ``buf_8``
     - 8
     - 52
     - 147
     - 8.61
     - 1.26
     - 8.6
   * - ``inv_2``
     - 6
     - 104
     - 114
     - 0.71
     - 0.28
     - 5.7
   * - ``inv_4``
     - 6
     - 64
     - 76
     - 1.28
     - 0.53
     - 11.2
   * - ``inv_4``
     - 8
     - 77
     - 88
     - 1.33
     - 0.40
     - 11.2

An inverter draws about a third of the internal energy of a buffer of the
same drive, since it has one stage where a buffer has two, and its input
capacitance is 1.3 to 3 times the buffer's. At the leaves, where the sinks'
load is the same either way, the inverter saves more than its input costs
the level above. The slow corner draws 0.78 to 0.81 times the typical
energy, so power read from the slow tables would understate every saving by
about a fifth.

Plan
----

* Root: the multiplexer and the delay cells that the tree stage picks to
  bring the mean insertion delay over the port registers to 2.35 ns on
  global routes (2.5 ± 0.25 ns routed), as on the base die.
* Trunk and leaves: inverters alone (``inv_1`` to ``inv_16``, sized by the
  builder to its load), in both the free tree and the gated subtrees. Every
  sink sees an even number of inverters, so that it is clocked on the rising
  edge, and a table macro hangs only on a net of the root's polarity.
* Leaves of 6 sinks. Eight would be cheaper (``inv_4`` at 77 ps and 0.40 uW
  per sink), but with inverters alone the builder finds no tree at 5, 7 or 8
  sinks and stops with no tree at its root, and with any buffer allowed it
  builds the free tree of buffers (run 43).
* Depth: inverters come in pairs, so the tree is deeper than a buffer tree,
  20 to 26 cells from the multiplexer to a sink.
* Layers: the tree's nets route on Metal2 to TopMetal1 with the signal nets,
  the upper half of the levels under the builder's wider spacing rule.
* Skew over every sink at most 0.419 ns at the slow corner on sign-off's
  parasitics (release 4.0's). Routing and extraction added 0.031 and 0.035 ns
  to the tree stage's figure in release 4.0 and in the first layout of run
  43, so the tree stage holds 0.384 ns.

The base die's tree departs from the plan in its cells: it is a buffer tree
whose leaves are ``buf_2`` at 4.2 sinks. It stays as released.

Table clock leads
-----------------

The table macros are clocked early (section Speed grades) and are the
earliest sinks, so the skew over every sink is the largest lead plus the
late tail T, the time by which the latest sink follows that macro's capture
registers. In release 4.0, T was about 0.21 ns (0.419 ns of skew at a lead of
0.205 ns), so the lead must stay under 0.419 - 0.21 = 0.20 ns. The worst
table read had 0.040 ns over its setup bar of +0.10 ns at 7.50 ns with a lead
of 0.153 ns, so a lead under about 0.11 ns fails that bar. The lead window is
0.11 to 0.20 ns. The read paths of the four tables differ by about 0.12 ns at
about the same lead (run 43), so the tree stage times each macro's reads after each try
and keeps +0.10 ns, which the tree stage read 0.033 ns below sign-off in
release 4.0, rather than one lower bound for all four.

The aim of 0.359 ns (release 3.1's skew) needs T + lead of 0.359 ns routed,
that is 0.31 to 0.32 ns at the tree stage. With the planned tree's tail of
about 0.20 ns at the tree stage that leaves a lead of 0.11 ns or less, below the reads'
bar on two of the four tables, so the aim also needs a shorter tail: the
latest sinks are the bank writers' row registers, four gated levels below
the free tree.

Estimate and go or no-go
------------------------

``make tree-power`` prices a tree at the tree stage on global routes, with
the clock gates' outputs at the workload's rates from a sign-off run's
activity, so that every gated subtree counts at its own rate. On release
4.0's and release 3.1's trees it reads 16.27 and 15.33 mW against sign-off's
15.59 and 14.72 mW: about 0.6 mW high on both, the global routes' wire, so
differences between trees carry over. Trees on release 4.0's placement
(run 43), in mW:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 12

   * - Tree
     - Free tree
     - Gated
     - Gates
     - Total
   * - release 4.0: builder's choice, leaves of 8
     - 12.68
     - 3.11
     - 0.48
     - 16.27
   * - buffers alone
     - 11.24
     - 3.06
     - 0.48
     - 14.78
   * - inverters and ``buf_4`` to ``buf_16``
     - 11.69
     - 3.00
     - 0.47
     - 15.16
   * - inverters and ``buf_16``
     - 20.20
     - 3.06
     - 0.48
     - 23.73
   * - the plan: inverters alone, leaves of 6
     - 10.65
     - 2.99
     - 0.48
     - 14.11

The plan saves an estimated 2.04 mW in the free tree and 0.12 mW in the
gated subtrees at 8.51 ns. The signal wire is left as placed, so the
estimate counts no change there. At 2.15 mW the estimate clears the go
threshold of 0.8 mW, and the layout went ahead. Sign-off measured 77.71 mW
(release 4.0: 79.97 mW): 2.03 mW less in the free tree, 0.12 mW less in the
gated subtrees and 0.11 mW less elsewhere.

Stepping B
==========

Stepping B makes two changes, each a script on stepping A's routed database
that rewires spare cells only, at most 30 gates, with no cell added or moved
and the clock tree as built.

Change 1 frees output 15 for the neighbour's OAM cell insertion. While
``reserve_out15`` is set, a run whose copy total is 16 and which has at least
two cells has its count cut by one, so its last cell waits for the next slot.
For such runs this is the same as a limit of 15 copies. A lone cell of 16
copies is still admitted, with its interval cut to outputs 0 to 14, so the
queue never stalls, and a group of 16 copies loses its last copy (copy index
15) while the bit is set. The estimate is about 16 gates.

Change 2 sets the discard bit of a copy whose table entry is invalid, with one
A21O per translator on the inverted output of the valid flip-flop. It sets a
sticky status flag (``STATUS[0]``) from bit 31 of the four tables' read
captures on lookups for data copies. The flag is the kept ``status_flag``
flip-flop of stepping A, which the internal reset already clears and which
only reset clears. Idle outputs and
configuration responses load the idle entry, whose valid bit is set, so a
response is not discarded and does not set the flag. The estimate is about 24
gates.

Stepping A keeps the hooks that these changes need, through synthesis, scan
insertion and repair:

* ``reserve_out15`` in the running adder's register block, written and read
  back, with no effect.
* The run length and run copy total registers. All lanes, intervals and output
  controls of the slot are decoded from the length, and the total is read
  through ``LAST_RUN``.
* The whole table entry in each translator, the valid bit in a flip-flop with
  both outputs (sg13g2_sdfrbp_1).
* Bit 31 in the tables' read capture registers, used by the configuration
  read-back.
* The reserved bit ``STATUS[0]``, which reads 0.

``COPIES_SENT`` counts ``out_soc`` at the output registers, the copies that
actually leave, so it stays right when change 1 cuts a lone cell's interval
without changing the registered total.

In release 2.0 the run count and total keep their hold multiplexer on the free
clock, and the valid bit, the table captures, ``reserve_out15`` and
``status_flag`` keep their form. Two registers that change 1 rewrites are now
gated: ``run_end[0]`` loads behind the interval gate and ``out_active[15]``
behind the output gate, so neither has a hold multiplexer. Since a gated
register loads only in its enable's cycle, the change puts its gate in front
of the register's data pin (an AND with "not lone" for ``run_end[0]``, an AND
with "not full" for ``out_active[15]``), which gives the same function as the
multiplexer input that release 1.0's change rewired.

Both gate counts are made on stepping A's netlist before RTL freeze. On the
placed netlist at a window of 8, change 1 takes 15 gates and change 2 takes
23 (``eco/README.rst``). The RTL
changes stand as patches in ``eco/``, each written at the same register
boundary as its netlist change so that the register-by-register proof holds.
Stepping B is proved equal to the patched RTL, signed off to the same limits,
and compared with stepping A layer by layer, with no difference allowed below
Metal1.

RTL freeze
==========

Release 1.0's RTL was frozen as it stood at commit ``303a780``. Release 2.0's
RTL is that of commit ``7e383cb``, changed only for the clock gating of section
Clock gating and the fixes that its layout and review asked for, each named in
its commit message, and proved equal to release 1.0's register by register.
Release 3.0 adds the 7.50 ns grade without an RTL change (section Speed
grades), so its RTL is release 2.0's, file for file. A change to the RTL needs
a reason from a report, a review or a failing test, named in its commit
message. The outline that the 47% rule produced in release
1.0 stays frozen: a die of 1622.40 x 2273.04 um (3,687,780 um²), with the core
10.08 um inside it on every side.
