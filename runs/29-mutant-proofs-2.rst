Run 29: survivor proofs on the clock-gated RTL
==============================================

Sign-off's mutation check was run on its own on release 2.0's RTL::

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
---------------------------------------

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

Results
-------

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

Not proved or not checked
-------------------------

Mutant 107 stays a miss. It is proved equal in functional mode only. With
``test_mode`` free, 107t finds queue macro 4 written in cycle 45 while the
original's macro is disabled, against the interface's rule that the SRAMs are
disabled while ``test_mode`` is 1. The testbench's test mode run compares no
copy data and sees no macro pin, and the scan shift simulation does not watch
the macro enables, so no test catches it.

The proofs hold ``scan_en`` at 0, so the RTL with ``scan_en`` at 1 is not
compared. They run the block on one clock, so test mode is checked with the
core clock's timing and not with ``scan_clk`` as a second clock. The SRAM
macros are modelled at their pins, with free read data that agrees between
the two designs only for the same read in the same cycle. A clock gate is
taken as the load enable that its latch gives, so glitches and the timing of
the enable are not checked here. Sign-off's mutant check ran once, above,
since neither the testbench nor the RTL changed.
