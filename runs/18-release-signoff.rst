Run 18: sign-off from a clean clone of the frozen design
========================================================

A fresh clone of commit ``970c2d5``, with an empty home folder, ran ``make
signoff``: every stage from synthesis to GDS, the whole sign-off and the own
checks, in 29 minutes. The routed DEF is the same file, byte for byte, as that
of run 17, and the figures equal those recorded in ``runs/signoff.csv``, so
the record check now passes as well::

    SIGNOFF PASS copynet: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks printed::

    insertion delay, mean over port registers: 2.616 ns
    insertion delay, latest sink: 2.833 ns at u_queue.g_macro[7].u_reader.capture[2]$_DFF_P_/CLK
    check_clock_tree slow PASS
    check_clock_tree fast PASS
    xprop_tb netlist PASS

    check_spares PASS
    16 chains of 803 to 804 registers, 12849 in all, 0 inverting, traced from build/flow/final.v
    scan_shift_tb: 16 chains, longest 804, patterns of 820 bits and their complement at 40.0 ns
    SCAN PASS

The lock check has no locked copy to compare in a clone and reads not
applicable; in the repository it passes, and CI runs it at every landing.
Not checked, as in run 17: the kit's extra DRC rules, metal density and the
inside of the SRAM macros.
