Run 08: admission window set to 8
=================================

The first synthesis counted 53,014 cells at a window of 16, 50,939 at 12 and
48,960 at 8 (run 01), against the specification's estimate of 31,000. The
window is set where the count comes nearest the estimate, which is 8. The
window sets only the running adder's fetch, prefix adder and owner search, so
it moves the count by 8%. The rest is registers and their hold multiplexers.

At 8 the block still meets both throughput figures, because the two-copy
backlog fills 16 outputs with 8 cells and an empty queue accepts every arrival
for 8 slots. Unicast traffic is sustained at 8 cells per slot, which the
specification accepts. The cases were regenerated with the model at 8, the
directed runs were fitted to a window of 8 (the 241-entry state of the full
run and the LAST_RUN reads of the config run), and the testbench passed all
eleven runs.

========================  ===========  ===========
figure                    window 16    window 8
========================  ===========  ===========
cells (synthesis)         53,014       48,959
registers                 12,887       12,663
die                       1638.24 x    1615.68 x
                          2295.72 um   2261.70 um
placed instances          65,089       61,079
setup WNS at placement    +1.176 ns    +1.179 ns
cells_per_slot            16.00        16.00
copies_per_slot           16.00        16.00
unicast cells per slot    16.00        8.00
mixed copies per slot     12.67        12.67
mutants caught            29 of 30     28 of 30
========================  ===========  ===========

Sign-off's function checks passed at 8 (lock, design, bench, coverage,
mutants), and so did the layout checks, the equivalence proof and the early
run of CI on the placed design (build/ci, 6 minutes 19 seconds in all).
The new survivor (29) is explained with the model's notes on mutation
survivors.

A trial with clock-gate inference in synthesis, to remove the hold
multiplexers, put in no gate: the synthesis reported every enable as late,
untimed or kept, so the count stands as above.
