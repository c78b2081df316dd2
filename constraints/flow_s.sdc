# Layout constraints of the compact derivative: the base die's (constraints/flow.sdc),
# without the reserve for the invalid-entry change, whose logic is in the derivative's
# RTL. The reserved-output change stays a metal-only change, and its 2.6 ns reserve stays.
# Every tool reads the constraints from the project's root.
set change2_in_rtl 1
source constraints/flow.sdc
