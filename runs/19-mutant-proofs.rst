Run 19: proofs of the mutation survivors
========================================

Sign-off's mutation check was run on its own to read its records::

    signoff run signoff/copynet.toml --only mutants --out build/mutants_records

    PASS  mutants      2 of 2 items passed, 153 s
        note: survivor 5 (all): rtl/cn_bank_writer.sv:65: bit 3 of the value after 'end else if (slot_aligned && slot_cycle == CYCLE_WRITE_LOAD) begin' inverted, in the logic of u_queue.g_writer[5].u_writer.write_row (Yosys's $mux, pin Y, bit 3 of 4)
        note: survivor 29 (all): rtl/cn_running_adder.sv:269: the value after 'if (owner[o][j]) begin' stuck at 1 in 'if (owner[o][j]) begin', in the logic of u_running_adder.owner_active
        note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 96 (control): rtl/cn_bank_reader.sv:23: u_queue.g_macro[5].u_reader.capture_enable is never reset
        note: survivor 104 (control): rtl/cn_config.sv:104: 'busy && word == 4'd4 && op[1]' stuck at 1, in the logic of u_config.reg_valid
        note: survivor 109 (control): rtl/cn_queue.sv:246: 'slot_aligned && enable_next' stuck at 1 in 'slot_aligned && enable_next && !write_next', in the logic of u_queue.g_macro[0].read

The record of mutant 29 names neither the output nor the window position. The
check's mutated netlist places the forced 1 after the multiplexer of window
position 2 in the chain whose owner test compares the prefix sums with 3, so
mutant 29 holds ``owner_active[3]`` at 1 after position 2. The edits in
``scripts/mutant_proofs/mutations.py`` agree with all five records and with
the record of mutant 100.

The equivalence checker could not prove mutant 104 equal to the original (see
the tool notes in ``tools/``), so the proofs run on Yosys and ABC with
``make mutant-proofs``, at most four side by side.

Faults in the proof scripts
---------------------------

The miter started every register of both designs at zero. That is one
power-up out of many, since most registers have no reset. Registers without an
asynchronous reset and the macro outputs now start at a free value that both
designs share, and a macro output keeps it until the macro is first read.
Registers whose names the elaboration numbers
(``$memory\u_ingress.rank[0]$8923``) are matched without the number, so that
all 10,817 such bits pair up.

``test_mode`` and ``scan_en`` were free in every cycle, and mutant 29 then
differed from the original::

    mutant 29: differ, pins and macro writes: differ in cycle 59 (bounded model checking)

A replay of the counterexample in Icarus Verilog showed bit 3 of the start
word of the copies on outputs 0 to 2 set in the mutant only. ``test_mode`` was
high in slot cycles 18 to 22, which disabled table 0 during the lookups of
outputs 0 to 2. Those translators therefore loaded the entry that the mutant's
extra lookup had left in the previous slot. The interface gives both pins as
static, so the miter now holds them at the value of the first cycle, and
``rst_n`` is low in the first cycle.

Mutant 5 had no lemmas, and ``pdr`` was still undecided after 15 minutes.
Three lemmas now state that bit 3 of the two ``write_row`` values differs
exactly in odd slot cycles once ``write_active`` is set, and that
``write_active`` is set only while the slot counter is aligned. The proof then
takes 34 s.

Once the macro outputs held their power-up value, signal correspondence with
ABC's default limit of 100 conflicts per node kept 23,448 of the 25,146 registers of
mutant 109's miter, and ``pdr`` was undecided after 1,200 s. With a limit of
1,000 it keeps 5,042 registers, as before, and the proof takes 47 s.

Results
-------

Times are those of ABC, signal correspondence included. Each run adds about
a minute of elaboration and miter building.

=======  ======================================  ==================================  =======
mutant   method                                  result                              seconds
=======  ======================================  ==================================  =======
5        ``pdr``, 3 lemmas                       proved                              34
29       ``pdr`` 300 s, then ``bmc3``            equal in the first 95 cycles        3,024
96       ``pdr``, frontier of 320 bits,          proved                              54
         8 lemmas
100      ``pdr``, frontier of 1,024 bits,        proved                              70
         6 lemmas
104      ``pdr``, 6 lemmas                       proved                              33
109      ``pdr``, frontier of 320 bits,          proved                              47
         9 lemmas
=======  ======================================  ==================================  =======

The controls change a pin, and each was found unequal, so the script fails on
a bad input.

=======  =========================================  =============================
control  change                                     found
=======  =========================================  =============================
30       ``bn_soc`` of translator 4 inverted        cycle 61, ``bmc3``
5x       mutant 5 without the inverted load         cycle 48, ``pdr``
29x      mutant 29 stuck at 0                       cycle 60, ``bmc3``
=======  =========================================  =============================

Before and after:

=======  ===================================  ==================================
mutant   before                               after
=======  ===================================  ==================================
5        reasoned, ``pdr`` undecided          proved
29       reasoned, output and position        equal in the first 95 cycles
         unknown
96       proved from the all-zero start       proved from any power-up
100      proved from the all-zero start       proved from any power-up
104      proved from the all-zero start       proved from any power-up
109      proved from the all-zero start       proved from any power-up
=======  ===================================  ==================================

Not proved or not checked
-------------------------

Mutant 29 has a bound and no inductive proof. An inductive proof needs the
fact that the broadcast banyan sends no copy to an output that no interval
covers, and ``pdr`` did not find it in 300 s. A trial added 139 lemmas that
carry this from the rising prefix sums through the run intervals, the lanes
and the start words of the four banyan stages to translator 3 and table 0.
``bmc3`` found no failing lemma in 60 cycles, but ``pdr`` did not finish its
first frame in 30 minutes, so the lemmas were not kept. The argument in the
reference model's notes covers every cycle.

The bound of mutant 29 is 95 cycles, where ``bmc3`` stopped at its limit of
3,000 s. Control 29x, whose missing lookup shows in the copy of the same slot,
differs from cycle 60. A difference that a lookup of one slot carries into the
next would show 32 cycles later, at about cycle 92, which the bound covers.
The run that gave the bound still had the trial lemmas and the default
conflict limit in its 300 s ``pdr`` step. Its bounded check takes no lemmas
and is the one of the scripts as committed.

The proofs run the block on one clock, so test mode is checked with the core
clock's timing and not with ``scan_clk`` as a second clock. The SRAM macros are
modelled at their pins, with free read data that agrees between the two
designs only for the same read in the same cycle. Sign-off's mutant check was
not run again, because the testbench did not change.
