Run 01: first synthesis
=======================

The RTL was synthesized at the slow corner with the functional constraints, with
registers kept by name and polarity for the stepping B hooks. The cell count is far
above the plan's estimate of 31,000, so the window sizes 8 and 12 were synthesized
for comparison.

============  ======  =========  ===================  ====================
ADMIT_WINDOW  cells   registers  area with macros     estimated slack
============  ======  =========  ===================  ====================
16            53014   12887      2049510 um2          0.37 ns
12            50939   12775      2027117 um2          0.26 ns
8             48960   12663      2004897 um2          0.27 ns
============  ======  =========  ===================  ====================

The window moves the count by 8% only. Registers and their hold multiplexers make up
most of the cells, because the kit has no flip-flop with an enable pin: every enabled
register costs a flip-flop, an AND-OR-invert gate and an inverter (11,924
sg13g2_a22oi_1 and 11,134 sg13g2_inv_1 at window 16). The registers by unit:

=========================  =========
unit                       registers
=========================  =========
tag array                  2736
queue macro capture        2184
bank writers               1920
broadcast banyan           1280
concentrator               1216
ingress                    1053
translators                1040
running adder              650
tables                     304
configuration              164
=========================  =========

53,014 cells lie under the size ceiling (1.5 times the specification's 62,000), but
the zones of the floorplan were sized for 31,000. Standard-cell area is 985,744 um2
before the scan swap.

Unchecked: the synthesis estimate only; layout follows in run 02.
