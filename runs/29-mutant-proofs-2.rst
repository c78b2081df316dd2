Run 29: survivor proofs on the clock-gated RTL
==============================================

The survivor proofs were first ported to release 2.0's clock-gated RTL as it
stood before the tag array rows became registers of their own, and run on the
survivors of that RTL's draw (the earlier draw). Two RTL changes followed, the
tag array rows as registers (``g_bank[b].g_row[r].entry``) and the bank writer
holding its tag and row data at zero between loads, which changed the draw.
The proofs were then run again on the final RTL's draw, in the last section
but one.

Earlier draw
------------

Sign-off's mutation check was run on its own on the earlier RTL::

    signoff run signoff/copynet.toml --only mutants -j 4 --out /var/cache/whitecap/h-mut-run

    PASS  mutants      2 of 2 items passed, 43 s
        note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model; see .../mutants/proofs/proof_model.log
        note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2
        note: survivor 1 (all): rtl/cn_queue.sv:212: u_queue.run_index[56] inverted in 'run_head + {4'd0, run_index[b]}', in the logic of u_queue.read_row (Yosys's $add, pin B, bit 0 of 4)
        note: survivor 4 (all): rtl/cn_bank_writer.sv:72: bit 3 of the value after 'end else if (slot_aligned && slot_cycle == CYCLE_WRITE_LOAD) begin' inverted, in the logic of u_queue.g_writer[5].u_writer.write_row (Yosys's $mux, pin Y, bit 3 of 4)
        note: survivor 94 (control): rtl/cn_bank_reader.sv:55: u_queue.g_macro[0].u_reader.lane_valid[1] stuck at 1 in 'read_active[i] | lane_valid[i]', in the logic of u_queue.g_macro[0].u_reader.g_lane[1].u_gate.enable
        note: survivor 95 (control): rtl/cn_bank_reader.sv:23: u_queue.g_macro[5].u_reader.capture_enable is never reset
        note: survivor 102 (control): rtl/cn_config.sv:123: 'busy && word == 4'd4 && op[1]' stuck at 1, in the logic of u_config.reg_valid
        note: survivor 104 (control): rtl/cn_queue.sv:280: 'slot_aligned && enable_next' stuck at 1 in 'slot_aligned && enable_next && !write_next', in the logic of u_queue.g_macro[0].read
        note: survivor 107 (control): rtl/cn_sram_queue.sv:15: u_queue.g_macro[4].u_sram.macro_enable stuck at 1

The check passes its bars with 28 of 30 and 15 of 20 caught. Bit 56 of
``run_index`` in the check's flattened netlist is bit 0 of ``run_index[14]``. The check's own prover
stops on the tag array (``Cannot find the model for subcircuit $mem_v2``).
The mutated netlist places mutant 22, used below as a control, on
``read_row[0]``, the read row of queue macro 0's even bank.

Faults of the proof flow on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tag array bank writes its 16 rows on 16 gated clocks, and each row gate
sits behind the bank gate. Yosys's ``memory_map`` left all 16 banks as
memories (``Not mapping memory \u_queue.u_tag_array.g_bank[0].entry ...
(write clock 1 is incompatible with other clocks)``), and the cut then
stopped on the first row gate, which is not on the core clock. The gates are
now turned into load enables on the flattened design before the memories are
mapped: a flip-flop on a gated clock gets a hold multiplexer, a memory write
port has the gate's enable added to its own, and a row gate takes the AND of
its own and its bank gate's enable. The 409 gates become enables of 203
flip-flop cells and 328 write ports, all 16 banks are then mapped, and a
memory left unmapped now stops the script.

With ``scan_en`` free and static as before, mutants 95, 102 and 104 were
undecided after 1,200 s of ``pdr``, although signal correspondence kept about
5,040 registers for 95 and 104, as in release 1.0. The test enable of every
gate is ``scan_en``, so at 1 it opens all 409 gates and every gated register
loads at every edge. The RTL has no scan chains, so no netlist has that mode.
``scan_en`` is now held at 0 and mode shift is left to the scan shift
simulation. ``test_mode`` stays free and static. Mutant 102 also got two
lemmas, that ``reg_write`` is set only with ``reg_valid`` in the original and
that ``reserve_out15`` agrees.

Signal correspondence merges every register of mutant 1's miter, and ``pdr``
then reports a miter without flip-flops as undecided. Such a miter is now
closed by a SAT check of its output. The bounded check uses the conflict limit
of 1,000 of the unbounded one.

Results on the earlier draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j8 -k mutant-proofs`` at commit ``c9d50b0``, 8 runs side by side, and
``make mutant-proof-101x`` alone at ``cdb6783``. Times are those of ABC,
signal correspondence included. Each run adds about 90 s of elaboration and
miter building.

=======  ==============================================  ==============  =======
mutant   method                                          result          seconds
=======  ==============================================  ==============  =======
1        signal correspondence (0 registers left), SAT   proved          93
4        ``pdr``, 3 lemmas                               proved          46
94       ``pdr``, frontier of 320 bits, 2 lemmas         proved          48
95       ``pdr``, frontier of 320 bits, 8 lemmas         proved          76
102      ``pdr``, 8 lemmas                               proved          49
104      ``pdr``, frontier of 320 bits, 9 lemmas         proved          63
107      ``pdr``, ``test_mode`` held at 0                proved          46
=======  ==============================================  ==============  =======

The controls change a pin and must be found unequal. Control 101x first held
the bank gate of tag array bank 0 always open, which rewrites the row of the
bank's last write with every later word of the cell. Signal correspondence
kept 24,587 registers, and ``bmc3`` found it equal in the first 48 cycles in
1,217 s, so the run failed as a control. The control now holds that gate closed and compares the window
registers of the tag array as a frontier, so the first window that reads an
unwritten row of bank 0 shows the difference.

=======  ==============================================  ==========================
run      change                                          found
=======  ==============================================  ==========================
22       bit 3 of ``read_row[0]`` stuck at 1             cycle 53, ``bmc3``
4x       mutant 4 without the inverted load              cycle 48, ``bmc3``
101x     bank gate of tag array bank 0 never open        cycle 43, ``bmc3``
94x      lane 1 of macro 0 gated by ``lane_valid`` only  cycle 60, ``bmc3``
107t     mutant 107 with ``test_mode`` free              cycle 45, ``bmc3``
=======  ==============================================  ==========================

Before and after:

=======  ======================================  ======================  ==========
mutant   release 1.0's flow                      ``scan_en`` free        final
=======  ======================================  ======================  ==========
1        no miter (row gate behind a bank gate,  proved, 56 s            proved
         16 memories unmapped)
4        no miter                                proved, 29 s            proved
94       no miter                                proved, 32 s            proved
95       no miter                                undecided at 1,200 s    proved
102      no miter                                undecided at 1,200 s    proved
104      no miter                                undecided at 1,200 s    proved
107      no miter                                proved, 34 s            proved
=======  ======================================  ======================  ==========

Final draw
----------

Sign-off's mutation check on the final RTL (``signoff run
signoff/copynet.toml --only mutants -j 4 --out /var/cache/whitecap/mut_final``)
reports, as read from its ``report.json`` and ``mutants.csv``::

    mutants  pass, 185.6 s
        all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
        control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
        survivor 4 (all): rtl/cn_bank_writer.sv:78: bit 3 of the value after 'end else if (slot_aligned && slot_cycle == CYCLE_WRITE_LOAD) begin' inverted, in the logic of u_queue.g_writer[5].u_writer.write_row (Yosys's $mux, pin Y, bit 3 of 4)
        survivor 29 (all): rtl/cn_running_adder.sv:310: the value after 'if (owner[o][j]) begin' stuck at 1 in 'if (owner[o][j]) begin', in the logic of u_running_adder.owner_active
        survivor 95 (control): rtl/cn_bank_reader.sv:23: u_queue.g_macro[5].u_reader.capture_enable is never reset
        survivor 102 (control): rtl/cn_config.sv:123: 'busy && word == 4'd4 && op[1]' stuck at 1, in the logic of u_config.reg_valid
        survivor 104 (control): rtl/cn_queue.sv:280: 'slot_aligned && enable_next' stuck at 1 in 'slot_aligned && enable_next && !write_next', in the logic of u_queue.g_macro[0].read
        survivor 107 (control): rtl/cn_sram_queue.sv:15: u_queue.g_macro[4].u_sram.macro_enable stuck at 1
        survivor 110 (control): rtl/cn_running_adder.sv:43: u_running_adder.window_event is never reset

``mutants.csv`` gives mutants 1 and 94 as ``equivalent``. With the tag array
rows as registers the check's prover models the design, and it proves the two
changes that the earlier draw left as survivors. The record of mutant 29 names
neither the output nor the window position. In the check's mutated netlist the
forced 1 is ORed into the output of the multiplexer of window position 2
(``_06317_ = _05238_ | on[29]``), in the chain whose owner test compares the
prefix sums with 3, so mutant 29 holds ``owner_active[3]`` at 1 after
position 2, the edit of release 1.0. Mutant 110 removes the reset of the one
register ``window_event`` (``on[110]`` ORed into its reset net), and mutant 21,
used below as a control, sets bit 3 of ``read_row[0]`` (bit 7 of the sum for
bank 0), the same change as the earlier draw's control 22.

The scripts follow the new draw. Survivors 1 and 94 and control 94x were
dropped, control 22 became 21, 101x moved to bank 4, where mutant 101's row
gate now lies, and 29x (mutant 29 stuck at 0) and 110x (``window_event``
never set, as the caught mutant 105 does to ``output_event``) were added. No
edit of the earlier draw needed a change for the new RTL. The 409 gates now
become enables of 459 flip-flop cells and 72 memory write ports, since the
tag array rows are flip-flops.

``make -j8 -k mutant-proofs`` at commit ``da65b4e`` ran 13 proofs, at most 8
side by side. Mutant 110 had no frontier there. Signal correspondence kept
24,605 of its 25,145 registers, because ``window_event`` differs at power-up
and in the first cycle of a reset, so that no register loaded by the admit,
interval and output events could be merged, and ``pdr`` had no result after
650 s, when the run was stopped. The registers behind
``window_event`` (``admit_event``, the window registers and ``out_addr``, 201
bits) became a frontier, with two lemmas: ``window_event`` agrees outside
reset, and ``group`` agrees whenever an event is pending. ``make
mutant-proof-110`` at commit ``fa727a0`` then kept 5,068 registers and proved
it in 22 s. Control 110x, compared at the pins alone, was found equal in the
first 50 cycles by ``bmc3`` in 1,217 s, so it failed as a control, since the
first missing queue read comes later. Compared at the same frontier as mutant
110, ``make mutant-proof-110x`` at commit ``6c94bd3`` found the missing
admission in cycle 14.
The make run ended with status 2 for these two targets alone, and both
results below come from their own runs.

=======  ==============================================  ====================  =======
mutant   method                                          result                seconds
=======  ==============================================  ====================  =======
4        ``pdr``, 3 lemmas                               proved                23
29       ``pdr`` 300 s, then ``bmc3`` without lemmas,    equal in the first    1,820
         macro writes compared                           95 cycles
95       ``pdr``, frontier of 320 bits, 8 lemmas         proved                29
102      ``pdr``, 8 lemmas                               proved                26
104      ``pdr``, frontier of 320 bits, 9 lemmas         proved                37
107      ``pdr``, ``test_mode`` held at 0                proved                28
110      ``pdr``, frontier of 201 bits, 2 lemmas         proved                22
=======  ==============================================  ====================  =======

=======  ==============================================  ==========================
run      change                                          found
=======  ==============================================  ==========================
21       bit 3 of ``read_row[0]`` stuck at 1             cycle 53, ``bmc3``
4x       mutant 4 without the inverted load              cycle 48, ``pdr``
29x      mutant 29 stuck at 0                            cycle 60, ``bmc3``
101x     bank gate of tag array bank 4 never open        cycle 43, ``bmc3``
107t     mutant 107 with ``test_mode`` free              cycle 46, ``pdr``
110x     ``window_event`` never set, at the frontier     cycle 14, ``pdr``
=======  ==============================================  ==========================

Earlier draw against the final draw:

=======  ===============================  ====================================
mutant   earlier draw                     final draw
=======  ===============================  ====================================
1        proved, 93 s                     proved equivalent by sign-off's check
4        proved, 46 s                     proved, 23 s
29       not drawn                        equal in the first 95 cycles
94       proved, 48 s                     proved equivalent by sign-off's check
95       proved, 76 s                     proved, 29 s
102      proved, 49 s                     proved, 26 s
104      proved, 63 s                     proved, 37 s
107      proved in functional mode, 46 s  proved in functional mode, 28 s
110      not drawn                        proved, 22 s
=======  ===============================  ====================================

Not proved or not checked
-------------------------

Mutant 29 has a bound and no inductive proof. The proof needs the fact that
the broadcast banyan sends no copy to an output that no interval covers, which
``pdr`` did not find in 300 s, as in release 1.0. Its bound of 95 cycles
covers a difference that a lookup carries into the next slot (about cycle 92,
32 cycles after control 29x shows).

Mutant 107 stays a miss in both draws. It is proved equal in functional mode
only. With ``test_mode`` free, 107t finds queue macro 4 written in cycle 46
(cycle 45 on the earlier RTL) while the original's macro is disabled, against
the interface's rule that the SRAMs are disabled while ``test_mode`` is 1. The
testbench's test mode run compares no copy data and sees no macro pin, and the
scan shift simulation does not watch the macro enables, so no test catches it.

The proof of mutant 110 samples ``rst_n`` once a cycle. A reset pulse in test
mode, where the synchroniser is bypassed, that holds no clock edge is not
covered, and is argued in the reference model's notes.

The proofs hold ``scan_en`` at 0, so the RTL with ``scan_en`` at 1 is not
compared. They run the block on one clock, so test mode is checked with the
core clock's timing and not with ``scan_clk`` as a second clock. The SRAM
macros are modelled at their pins, with free read data that agrees between
the two designs only for the same read in the same cycle. A clock gate is
taken as the load enable that its latch gives, so glitches and the timing of
the enable are not checked here. Sign-off's mutant check was not run again for
the final draw. Its result was read from the report of the run above.
