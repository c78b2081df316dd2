Run 33: the flow reads what sign-off reads
==========================================

The routed repair and the final report of the flow timed the routed design on the layout
tool's own extraction, and sign-off times it on OpenROAD's extraction with the same rules
file. Before this run the three readings of one path differed by up to 0.54 ns, and the
routed repair aimed 0.7 ns above zero to make up for it. This run measures the readings
on the worst setup end points of two layouts at the 7.50 ns grade (functional mode, slow
corner), finds the causes and changes the flow so that the repair and the report read
what sign-off reads.

Layouts and readings
--------------------

Layout R2 is release 2.0's stepping A as run 30 signed it off. Sign-off timed its DEF at
7.50 ns with a worst setup slack of -0.394 ns (``u_queue.run_head[1]`` to
``u_queue.read_active[0]``, the +0.616 ns of run 30 at 8.51 ns). Its routed database was
not at hand, so only its readings change. Layout A1 of run 34 is the same RTL laid out at the
7.50 ns grade, with 55,639 cells against R2's 55,699, whose worst path is a table SRAM
read. The flow before this change rebuilds A1's detailed routing and final stages from A1's
global route bit for bit, and these two stages were run again on a copy of that database
with the change.

``scripts/correlation.py`` takes the worst end points of a sign-off timing run, and
``scripts/correlation.tcl`` times them in the layout tool on one reading of the
parasitics, with the same Liberty views and ``constraints/func.sdc``. ``make
correlation`` runs three readings and writes the table:

repair
    the routed repair's extraction: before the change at nominal capacitance with the
    database's via resistance (``CORRELATION_REPAIR="extract nominal database"``), after
    it as the repair now extracts (``extract slow signoff``)
final
    the final report's slow-corner SPEF file, or for layout R2 the same extraction made
    afresh (``extract slow database`` before, ``extract slow signoff`` after)
signoff
    sign-off's own SPEF file read by the layout tool, which separates the timers from
    the extractions

The sign-off slack itself comes from the run's ``sta.tsv``. The decomposition below was
made with the same extractions, one setting changed at a time, in scripts kept in the
build folder.

Causes
------

Sign-off scales the capacitance of a nominal extraction by 1.12 at the slow corner and by
0.88 at the fast one and leaves resistance as extracted (``*C_UNIT 1.12 PF``, ``*R_UNIT 1
OHM``). The flow's readings differed from that in four ways of extraction and one of
the timers.

=================================  ================================  ==============  =============
cause                              measure                           R2, worst path  A1, worst 100
=================================  ================================  ==============  =============
repair at nominal capacitance      1.00 against 1.12                 +0.537 ns       +0.008 ns
via resistance                     Via1 to Via4 2 Ω against 20 Ω     +0.060 ns       +0.005 ns
default extraction engine          nets over the queue macros        -0.257 ns       -0.006 ns
                                   +12.7 % against +5.9 %
older engine, remainder            on the worst path: nets over the  -0.184 ns       +0.003 ns
                                   macros +2.9 to +4.9 %, nets
                                   under 7 fF +5 to +11 %
timer, sign-off's SPEF             SRAM output slew, port budget     +0.000 ns       -0.000 ns
=================================  ================================  ==============  =============

A positive figure reads better than sign-off. The worst-path column is the step in slack
that each change made on R2's worst path, and the last column the mean step over A1's
worst hundred end points.

The routed repair extracted at nominal capacitance, so it saw R2's worst path at -0.238
ns, and over the worst 500 end points of R2 up to 0.463 ns (mean 0.103 ns) above sign-off.
The setup margin of 0.7 ns stood in for this.

The platform's ``setRC.tcl``, which every stage sources for its estimates, sets the via
layers to a tenth of the technology LEF's resistance (2 Ω on Via1 to Via4, 0.4 and
0.22 Ω on the top vias), and the database keeps that. Sign-off extracts with the LEF's
values. The resistors of all nets of A1 added up to 2.815 MΩ in the flow's extraction and
11.091 MΩ in sign-off's, and to 11.046 MΩ with the LEF's via resistance.

The layout tool's default engine reads 744.2 pF on A1 at nominal capacitance against
sign-off's 728.4 pF, and splits it into 324 pF to ground and 420 pF of coupling where
sign-off has 460 and 268. Its older engine, which ``tools/layout_hooks.tcl`` now selects,
reads 737.9 pF, split 467 and 271. Most of the excess sits in nets over the macros, which
the layout tool's extraction loads and OpenROAD's does not (OpenROAD's option to skip the
metal over cells changed none of its figures), and the rest in short nets. On R2, by the
share of a net's length that runs over a macro (nets of 20 fF and more, median
capacitance against sign-off):

=============  ======  ===============  =============
over a macro   nets    default engine   older engine
=============  ======  ===============  =============
none           7,300   -0.2 %           +0.6 %
under 30 %     418     +1.2 %           +1.1 %
30 to 70 %     277     +8.6 %           +3.3 %
over 70 %      159     +12.7 %          +5.9 %
=============  ======  ===============  =============

Nets of 2 to 5 fF read 6.8 % high with the default engine and 2.9 % with the older one.
On A1 that still costs a deep path of short nets 0.09 ns with the older engine
(``u_running_adder.out_addr[19]``, 21 cells). The coupling reach, context depth and
coupling threshold of the extraction moved the total by under 0.4 %.

The timers agree to 1.3 ps on A1's worst hundred with sign-off's SPEF file. On R2 they
differ by up to 12.6 ps on queue SRAM reads: the SRAM views measure slew at 30 and 70 %
with a derate of 0.5, the cells at 20 and 80 %, and the layout tool gives the SRAM
output a slew of 0.147 ns where OpenSTA gives 0.112 ns. Among the worst 500 end points,
``queue_ready`` reads 0.09 to 0.15 ns lower in the layout tool, whose required time
counts from a different mean clock arrival. Both read worse than sign-off, and neither
is extraction.

Resistance is scaled at no corner, by sign-off or by the flow. The layout tool's quick
pricing of the nets far from the worst slack moved A1's worst hundred by 0.3 ps. Its aim
at a sign-off with crosstalk read A1's worst slack at -1.422 ns against sign-off's -0.024
ns, so it is not used.

Fix
---

``flow/load.tcl`` prepares every extraction of the routed stages as sign-off's: the
cut layers take the technology LEF's resistance, read from the LEF, and the layout
tool's hook selects its older engine. ``extract_corners`` does this first, so the final
report, the detailed routing stage's reports and the ECO reports read with it.

The routed repair gets a copy of the rules file with its capacitance scaled to the slow
corner for setup, slew and load, and then one scaled to the fast corner for hold, since
one extraction serves every corner of the session. The copies are written beside the
stage's database (``12_detail_route_slow.rules``, ``12_detail_route_fast.rules``). Every
net is priced exactly. The detailed routing stage reports each corner at its own
capacitance before and after the repair, as the final stage does.

Before and after
----------------

Worst hundred setup end points at the slow corner, 7.50 ns, functional mode. The
difference is the reading less sign-off's slack.

===============================  ==============  ==============  ==============  ==============
                                 A1 before       A1 after        R2 before       R2 after
===============================  ==============  ==============  ==============  ==============
repair, mean difference          +0.010 ns       +0.003 ns       +0.021 ns       -0.018 ns
repair, most above sign-off      +0.021 ns       +0.008 ns       +0.182 ns       +0.012 ns
repair, most below sign-off      -0.004 ns       -0.003 ns       -0.004 ns       -0.184 ns
final, mean difference           +0.002 ns       +0.003 ns       -0.030 ns       -0.018 ns
final, most above sign-off       +0.017 ns       +0.008 ns       +0.041 ns       +0.012 ns
final, most below sign-off       -0.007 ns       -0.003 ns       -0.381 ns       -0.184 ns
worst path: repair               -0.014 ns       -0.023 ns       -0.238 ns       -0.578 ns
worst path: final                -0.029 ns       -0.023 ns       -0.775 ns       -0.578 ns
worst path: sign-off             -0.024 ns       -0.024 ns       -0.394 ns       -0.394 ns
worst 500: repair most above     +0.352 ns       +0.013 ns       +0.463 ns       +0.014 ns
===============================  ==============  ==============  ==============  ==============

A1's worst path runs from a table SRAM's output straight into its capture register
(``g_table[2].u_table.entry[27]``), one net of 3.74 fF at sign-off, which the repair read
at 3.40 fF before and 3.83 fF after. R2's worst path crosses 17 nets, 6 of them with 34
to 72 % of their length over the queue macros.

At the fast corner the repair read hold on A1's worst hundred hold end points up to
0.075 ns above sign-off (mean 0.023 ns) before, and up to 0.016 ns (mean 0.001 ns) after.

The detailed routing stage of A1, by the flow's constraints::

    before  setup slow -0.139 ns, tns -0.485 ns; hold slow 0.241 ns
            setup fast 2.160 ns, tns 0.000 ns; hold fast 0.090 ns
    after   setup slow -0.137 ns, tns -0.511 ns; hold slow 0.258 ns
            setup fast 1.985 ns, tns 0.000 ns; hold fast 0.099 ns

and sign-off's timing of A1 before and after (``signoff run ... --only timing``)::

    fail setup/func/slow_1p08V_125C: -0.023678 ns (at least 0), g_table[2].u_table.u_sram.u_macro/A_DOUT[27] to g_table[2].u_table.entry[27]$_DFF_P_/D; 4 of 26522 endpoints miss, by 0.07463 ns in all
    figures: period_ns=7.5 setup_slack_ns=-0.023678 hold_slack_ns=0.070967 timed_endpoints=57139 exceptions=8 excepted_endpoints=4268 max_delays_ns=7.5

    fail setup/func/slow_1p08V_125C: -0.023645 ns (at least 0), g_table[2].u_table.u_sram.u_macro/A_DOUT[27] to g_table[2].u_table.entry[27]$_DFF_P_/D; 4 of 26522 endpoints miss, by 0.07428 ns in all
    figures: period_ns=7.5 setup_slack_ns=-0.023645 hold_slack_ns=0.099052 timed_endpoints=57139 exceptions=8 excepted_endpoints=4268 max_delays_ns=7.5

=============================  ==============  ==============
A1                             before          after
=============================  ==============  ==============
cells (macros included)        55,639          55,693
hold buffers of the repair     532             630
setup slack, sign-off          -0.0237 ns      -0.0236 ns
hold slack, sign-off           0.0710 ns       0.0991 ns
electrical, sign-off           19 of 19        19 of 19
router violations              0               0
=============================  ==============  ==============

The worst setup paths of A1 are SRAM reads that the repair cannot shorten, so setup did
not move. The hold repair now reads the fast corner's capacitance and placed 98 more
buffers.

Margins
-------

The routed setup margin drops from 0.7 to 0.02 ns (``flow/settings/repair.tcl``). The
repair now reads at most 0.014 ns above sign-off over the worst 500 end points of either
layout, so 0.02 ns keeps it from leaving a real violation. It reads up to 0.18 ns below
sign-off on paths whose nets run over the queue macros, where it may still spend cells
that sign-off would not ask for. No margin removes that, since it comes from one class of
nets.

The placed design's margin of 0.3 ns was kept in this run, since it covers what routing
adds to the placement estimates as well as the corner's capacitance. Run 34 then ran
from synthesis with 0.3 and with 0.1 ns (layouts A10 and A11) and got the same final
layout to three fill cells, so the margin is now 0.1 ns.

The routed hold margin of 0.05 ns stays. With 0.02 ns the detailed routing stage of A1
placed 467 hold buffers in place of 630 and read 0.071 ns of hold at the fast corner.
Sign-off did not time that layout.

Not checked
-----------

- Layout R2 was not routed again, since its global route database is not kept. Its
  figures after the change are readings of the same layout.
- Only the detailed routing and final stages ran with the change in this run. Run 34
  ran the whole flow with it (layouts A10 to A12), where the repair's and the final
  report's readings of the worst hundred end points lay within +0.023 and -0.009 ns of
  sign-off's (mean +0.003 ns).
- The timing views (``flow/views``) extracted on their own with the database's via
  resistance and the default engine. They now extract as the final report does.
- The older engine was chosen on these two layouts. On R2's worst path, nets over the
  queue macros still read 3 to 5 % and short nets up to 11 % above sign-off.
- The timers' differences on SRAM output slew and on the ``queue_ready`` budget stay.
- The script was seen to fail on a reading that lacked half the end points, on a
  corner that the sign-off run does not have and on an unknown via setting.
