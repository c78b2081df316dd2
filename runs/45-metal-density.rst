Run 45: metal density of both dies, fill's bound on timing, the derivative's bench figures
==========================================================================================

Release 4.1 (``beaabfb``) hands over both dies without fill, and its sign-off
runs no density rule. This run measured both released stepping A layouts
against the kit's density rules, bounded what the chip's fill inside the block
can cost the block's timing, and recorded the derivative's testbench figures.
It changed no RTL, constraint, layout script, sign-off level or locked file.
The layouts read are release 4.1's: release 3.1's stepping A (routed DEF
SHA-256 ``61eaee5f...``) and stepping B with both changes (``9759c35e...``),
the derivative's stepping A (``cf0f0240...``) and stepping B (``21718c28...``).
The scripts and targets are those of commit ``54b74e0``, with ``776eeaa``'s
fix of ``make density-windows`` (``make density``
and ``make s-bench-figures``), run with ``THREADS=4``.

Density rules by sign-off
-------------------------

``make density-signoff`` runs sign-off's DRC with the kit's density rules
(``signoff/copynet_density.toml`` and ``signoff/copynet_s_density.toml``,
``[decks] density = true``, ``--only drc``, each with its own ``--out``). The
two configurations are no level of ``make signoff`` and its verdict does not
read them. Both ran side by side, 1472 s and 1356 s, and again by ``make
density-signoff`` (1486 s and 1365 s) with the same markers:

.. code-block:: text

    FAIL  drc          3 of 15 items passed, 1472 s      (release 3.1, copynet-density)
    FAIL  drc          3 of 15 items passed, 1356 s      (derivative, copynet-s-density)
    SIGNOFF FAIL copynet-density (not signed off): 0 passed; failed: drc; ...
    SIGNOFF FAIL copynet-s-density (not signed off): 0 passed; failed: drc; ...

The three items that pass on each die are ``gds/wires`` and ``gds/cells`` (the
GDS is the database's) and ``deck`` (862 KLayout rules and the density
table ran). No rule of the main or extra decks marks anything. Every failed
item is a density minimum; no maximum fails. Sign-off's markers give, in %
(least and greatest over the failing windows, and the largest shortfall):

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - Rule
     - What it asks
     - Release 3.1
     - shortfall
     - Derivative
     - shortfall
   * - AFil.g
     - global Activ at least 35
     - 33.962
     - 1.038
     - 34.737
     - 0.263
   * - M1.j
     - global Metal1 at least 35
     - 29.136
     - 5.864
     - 32.019
     - 2.981
   * - M2.j
     - global Metal2 at least 35
     - 16.271
     - 18.729
     - 19.244
     - 15.756
   * - M3.j
     - global Metal3 at least 35
     - 19.096
     - 15.904
     - 22.635
     - 12.365
   * - M4.j
     - global Metal4 at least 35
     - 21.168
     - 13.832
     - 25.089
     - 9.911
   * - M5.j
     - global Metal5 at least 35
     - 11.073
     - 23.927
     - 13.418
     - 21.582
   * - M2Fil.h
     - Metal2 at least 25 in every 800 um window
     - 17 of 20 windows, 13.808 to 21.760
     - 11.192
     - 10 of 15, 18.559 to 22.543
     - 6.441
   * - M3Fil.h
     - Metal3, the same
     - 16 of 20, 16.327 to 24.808
     - 8.673
     - 8 of 15, 22.092 to 24.630
     - 2.908
   * - M4Fil.h
     - Metal4, the same
     - 8 of 20, 17.299 to 24.992
     - 7.701
     - 4 of 15, 23.614 to 24.992
     - 1.386
   * - M5Fil.h
     - Metal5, the same
     - 20 of 20, 8.791 to 24.397
     - 16.209
     - 15 of 15, 12.355 to 24.058
     - 12.645
   * - TM1.c
     - global TopMetal1 at least 25
     - 18.991
     - 6.009
     - 23.301
     - 1.699
   * - TM2.c
     - global TopMetal2 at least 25
     - 0.000
     - 25.000
     - 0.000
     - 25.000

The rules that pass on both dies: AFil.g1 (global Activ at most 55), AFil.g2
and AFil.g3 (Activ 25 to 65 in every window), GFil.g (global GatPoly at least
15), M1Fil.h (Metal1 in every window at least 25), M1.k to M5.k (global
metals at most 60), M1Fil.k to M5Fil.k (at most 75 in every window), TM1.d
and TM2.d (global at most 70) and LBE.i (no LBE is drawn). The windows are
the deck's: 800 um, stepped 400 um from the die's lower left corner, with a
last row and column that end on the top and right edges (20 windows on
release 3.1's die, 15 on the derivative's). With no prBoundary or seal ring
in the top cell the deck takes the layout's extent, which is the die.

Each layer measured
-------------------

Sign-off's markers give a figure only where a rule fails. ``make
density-windows`` measures every layer with ``scripts/density_windows.py``,
which places the windows as the deck does and judges no rule. Where sign-off
gives a figure the two agree to the printed digit (global Metal2 16.27 and
16.271, the least Metal5 window 8.79 and 8.791 on release 3.1, and so on).
Figures in % of the die or of the window; "free" is the area where fill fits:
farther than the kit's fill spacing from drawn shapes (MnFil.c 0.42 um,
TM1Fil.c 3 um; for Activ also 1.1 um from contacts and gates and 1.0 um from
N-well, AFil.c and AFil.d; for GatPoly GFil.d and GFil.e) and at least the
least fill wide (MnFil.a1 1 um, AFil.a1, GFil.b, TM1Fil.a 5 um).

Release 3.1, stepping A (3.688 mm², macros 28.9% of it):

.. code-block:: text

    layer       global  least window  (free)  greatest  over macros  beside   free (over macros, beside)
    Activ       33.96%        32.64%    3.9%    36.29%       36.40%  32.97%   3.4% (0.0%, 4.8%)
    GatPoly     22.65%        18.65%    3.5%    24.75%       19.88%  23.78%   3.5% (0.5%, 4.7%)
    Metal1      29.14%        26.09%   32.9%    36.98%       38.90%  25.16%  26.2% (2.3%, 35.9%)
    Metal2      16.27%        13.81%   50.7%    30.10%       37.20%   7.76%  40.7% (2.1%, 56.5%)
    Metal3      19.10%        16.33%   46.4%    36.11%       40.63%  10.34%  39.3% (4.6%, 53.4%)
    Metal4      21.17%        17.30%   60.8%    36.99%       47.47%  10.47%  50.6% (38.0%, 55.8%)
    Metal5      11.07%         8.79%   77.8%    24.40%       22.73%   6.33%  70.6% (60.9%, 74.5%)
    TopMetal1   18.99%        16.87%   54.1%    24.28%       24.99%  16.55%  45.1% (24.6%, 53.4%)
    TopMetal2    0.00%         0.00%  100.0%     0.00%        0.00%   0.00% 100.0% (100.0%, 100.0%)

The derivative, stepping A (3.149 mm², macros 33.9% of it):

.. code-block:: text

    layer       global  least window  (free)  greatest  over macros  beside   free (over macros, beside)
    Activ       34.74%        34.05%    4.4%    36.72%       36.40%  33.89%   4.0% (0.0%, 6.1%)
    GatPoly     20.40%        18.67%    2.9%    20.52%       19.88%  20.66%   4.1% (0.5%, 5.9%)
    Metal1      32.02%        31.59%   20.1%    36.80%       38.90%  28.50%  19.6% (2.3%, 28.4%)
    Metal2      19.24%        18.56%   33.6%    28.65%       37.20%  10.05%  30.3% (2.1%, 44.7%)
    Metal3      22.64%        22.09%   29.1%    34.14%       40.63%  13.42%  28.1% (4.6%, 40.1%)
    Metal4      25.09%        23.61%   46.0%    35.39%       47.47%  13.63%  42.5% (38.0%, 44.8%)
    Metal5      13.42%        12.35%   66.7%    24.06%       23.31%   8.35%  63.2% (58.6%, 65.5%)
    TopMetal1   23.30%        21.58%   34.9%    27.92%       30.63%  19.55%  28.8% (4.5%, 41.2%)
    TopMetal2    0.00%         0.00%  100.0%     0.00%        0.00%   0.00% 100.0% (100.0%, 100.0%)

The least windows: release 3.1's Metal2 and Metal4 at its top right corner
(822.4, 1474.3 to 1622.4, 2274.3 um), Metal3, Metal5 and TopMetal1 at its
bottom left (0, 1.3 to 800, 801.3 um); the derivative's Metal2, Metal4 and
TopMetal1 at its top left (0, 1299.2 to 800, 2099.2 um), Metal3 and Metal5 at
its bottom left. The greatest windows lie over the queue's macros in the die's
middle column. The SRAM macros draw Metal1 to Metal4 densely (37 to 47% over
their footprints) and leave Metal5 and TopMetal1 mostly free; their layouts
carry no fill-exclusion shape (no ``x/23`` nofill layer and no NoMetFiller).

Stepping B
----------

``scripts/density_windows.py --against`` reads stepping B's GDS beside
stepping A's and sums the area of each layer's shapes that lie in one and not
the other. No density of any window can move by more than that area over the
smallest window's, nor the global figure by more than it over the die's:

.. code-block:: text

                  release 3.1, both changes                 derivative, change 1
    layer      differing   global   any window        differing   global   any window
    Metal2       710.1 um2  0.019%    0.111%            331.3 um2  0.011%    0.052%
    Metal3      1051.7 um2  0.029%    0.164%            443.9 um2  0.014%    0.069%
    Metal4      1957.8 um2  0.053%    0.306%            867.9 um2  0.028%    0.136%
    Metal5      1895.9 um2  0.051%    0.296%            764.4 um2  0.024%    0.119%
    TopMetal1   3017.1 um2  0.082%    0.471%              7.5 um2  0.000%    0.001%

Activ, GatPoly, Metal1 and TopMetal2 do not differ. Stepping B therefore moves
no figure above by more than 0.5 points, and changes no rule's outcome except
release 3.1's Metal4 window at 24.992% (400, 1.3 to 1200, 801.3 um), 0.008
points under the M4Fil.h minimum, which stepping B may take to either side of
it. That minimum is one the chip's fill raises anyway.

Own measures seen to fail
-------------------------

``scripts/density_windows.py`` with the base die's GDS and the derivative's
DEF printed ``FAIL: ... top cell copynet spans [0.0, 1.26, 1622.4, 2274.3],
the DEF's die is [0.0, 0.0, 1500.0, 2099.16]``, exit 1. The other scripts of
this run are listed in Own checks seen to fail.

Fill's capacitance
------------------

``make fill-capacitance`` (``scripts/fill_capacitance.py``) solves the field
around one wire of each layer's least width in the kit's typical stack (its
ITF: thicknesses and permittivities), first alone over the substrate, then
with grounded, solid fill on both sides from a distance d outward and on the
layers just below and above. Grounded solid fill is taken as the most that fill
can add; the kit's tiles float and leave gaps, and add less. "all": the fill of
the layers below and above may lie over the wire, as the kit's rules allow
(their spacing rules, MnFil.c and TM1Fil.c, are to drawn shapes of the same
layer only); "kept": it keeps the distance d from the wire in plan view too.
Added fF per um of wire ("alone" is the wire's own):

.. code-block:: text

    layer      alone   all 0.42   kept 1.0   kept 2.0   kept 3.0   kept 5.0
    Metal1     0.0950   0.0606     0.0164     0.0045     0.0018     0.0005
    Metal2     0.0763   0.1011     0.0354     0.0129     0.0062     0.0021
    Metal3     0.0646   0.1082     0.0446     0.0196     0.0107     0.0043
    Metal4     0.0587   0.1175     0.0519     0.0253     0.0151     0.0070
    Metal5     0.0538   0.1141     0.0547     0.0299     0.0198     0.0109
    TopMetal1  0.0731   0.1498*    0.0690*    0.0690*    0.0690     0.0413

(*) at 3 um, the least distance that TM1Fil.c allows on TopMetal1, which the
timing cases below take there.

The field is 24 um wide and open at its sides and top, on a 20 nm grid; the
figures moved by up to 0.004 fF/um between a 20 um and a 24 um field
(TopMetal1 kept 5 um; 0.0012 fF/um or less on Metal1 to Metal5). With
the fill kept 2 um away the sides add little (0.003 to 0.024 fF/um on Metal1
to Metal5) and the layers above and below dominate as long as they may lie
over the wire.

Fill's bound on timing
----------------------

``make fill-timing`` takes sign-off's own extraction of each die (``signoff
run ... --only parasitics``, every corner), adds each case's capacitance to
every signal net in proportion to its length on each layer
(``scripts/fill_spef.py``; at the slow corner scaled by its 1.12 like the
rest, at the fast corner not scaled down by its 0.88), and times every end point with the flow's timer
(``scripts/fill_timing.tcl``: the kit's libraries, ``constraints/func.sdc`` at
7.50 and 8.51 ns at the slow corner, ``func.sdc`` and ``shift.sdc`` at the
fast corner for hold). ``scripts/fill_bound.py`` then takes at each end point
the worst place for fill: for setup the arrival with fill against the
required time without it (launch clock and data slowed, capture clock not),
for hold the arrival without fill against the required time with it. The
"scale" cases add a share of each net's own capacitance instead. Added
capacitance at the slow corner, of 800.0 pF (release 3.1) and 870.6 pF (the
derivative) as extracted: all 0.42 um 550.9 and 590.6 pF (69% and 68%), kept
1 um 233.8 and 251.3 pF (29%), kept 2 um 114.8 and 125.8 pF (14%), kept 3 um
71.6 and 80.1 pF (9%), kept 5 um 34.4 and 39.1 pF (4.3% and 4.5%).

Least slack in ns by this timer, with the fill on every net ("even") and the
bound (fill where it hurts most); hold is the worse of both modes:

.. code-block:: text

                     setup 7.50 ns        setup 8.51 ns        hold
    release 3.1      even      bound      even      bound      even      bound
    as extracted     +0.1235              +0.8861              +0.0840
    all 0.42 um      -1.5431   -2.2996    -0.5331   -1.2896    +0.0230   -0.2631
    kept 1.0 um      -0.3184   -0.6807    +0.6447   +0.2764    +0.0660   -0.0700
    kept 2.0 um      +0.1271   -0.1685    +0.7678   +0.4791    +0.0832   -0.0344
    kept 3.0 um      +0.1282   -0.1407    +0.7897   +0.5568    +0.0897   -0.0204
    kept 5.0 um      +0.1258   -0.0325    +0.8604   +0.7009    +0.0911   +0.0250
    scale 1%         +0.1236   +0.1161    +0.9199   +0.8709    +0.0943   +0.0914
    scale 3%         +0.1238   +0.1013    +0.8821   +0.8408    +0.0861   +0.0764
    scale 5%         +0.1240   +0.0866    +0.8656   +0.8106    +0.0875   +0.0712

    derivative       even      bound      even      bound      even      bound
    as extracted     +0.1243              +0.6647              +0.0916
    all 0.42 um      -2.8313   -3.5451    -1.8213   -2.5351    +0.0026   -0.2196
    kept 1.0 um      -1.0171   -1.3448    -0.0071   -0.3348    +0.0592   -0.0448
    kept 2.0 um      -0.5134   -0.9052    +0.4966   +0.1048    +0.0795   -0.0176
    kept 3.0 um      -0.4042   -0.7694    +0.6028   +0.2406    +0.0869   -0.0069
    kept 5.0 um      -0.0203   -0.2810    +0.6620   +0.5296    +0.0911   +0.0344
    scale 1%         +0.0909   +0.0842    +0.6581   +0.6518    +0.0920   +0.0890
    scale 3%         +0.0239   +0.0040    +0.6450   +0.6258    +0.0929   +0.0840
    scale 5%         -0.0431   -0.0763    +0.6318   +0.5999    +0.0938   +0.0789

As extracted, this timer reads sign-off's least setup slack at 7.50 ns to
within 1 ps on both dies (+0.1235 and +0.1243 against +0.124 and +0.123) and
the derivative's hold to 1 ps (+0.0916 against +0.091); it reads release
3.1's hold 10 ps lower (+0.0840 against +0.094). At 8.51 ns its least end
point on both dies is the ``queue_ready`` output (+0.8861 and +0.6647), where
sign-off reads +1.040 and +0.800 as the least of all; the two timers differ
there and the difference was not traced. The fill's cost is read as this
timer's difference, which does not depend on that offset as long as the same
end points lead.

What the figures say:

- Fill at the kit's own least distance, free to lie over the block's wires on
  the layers above and below, adds about two thirds to the block's wire
  capacitance and breaks setup at both grades and hold.
- The derivative's 7.50 ns margin holds about 3% more capacitance spread
  evenly over every net (+0.004 ns bound at 3%, -0.076 ns at 5%); release
  3.1's least paths, the table reads, gain as much on their capture clock as
  they lose, so its even figure stays at +0.124 ns to 5%, but its bound goes
  negative from about 5% of fill placed against it.
- At 8.51 ns the bound stays positive with the fill kept 1 um (release 3.1)
  or 2 um (the derivative) from the block's wires on the same layer and the
  layers above and below. At 7.50 ns no case up to 5 um keeps a positive
  bound on either die.
- Hold keeps a positive bound with the fill kept 5 um away (+0.025 and
  +0.034 ns) and goes negative nearer (-0.020 and -0.007 ns at 3 um): chip
  fill can slow a capture clock's wires more than the hold margin.

The derivative's bench figures
------------------------------

``make s-bench-figures`` runs sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks on ``signoff/copynet_s.toml`` (stepping A,
change 2 in the RTL) into ``build/s/signoff-bench-copynet_s`` and on
``signoff/copynet_s_b.toml`` (stepping B: both changes and the stepping B
bench) into ``build/s/signoff-bench-copynet_s_b``. Both: SIGNOFF PARTIAL with
5 passed.

.. code-block:: text

    copynet-s    lines 100 % (642 of 642), branches 100 % (211 of 211)
                 mutants all 93.333 % (28 of 30 caught, 1 proved equivalent), control 80 % (16 of 20, 1 proved equivalent)
    copynet-s-b  lines 100 % (644 of 644), branches 100 % (213 of 213)
                 mutants all 93.333 % (28 of 30 caught, 1 proved equivalent), control 80 % (16 of 20, 1 proved equivalent)

The survivors are mutants 4 and 29 of the first draw and 95, 102, 104 and 110
of the second, and mutants 1 and 94 are proved equivalent by sign-off's
prover, in both runs, as on release 3.1's stepping A. ``make mutant-proofs``
proves the six survivors to change no pin on release 3.1's stepping A RTL
(model notes, section Mutation survivors); it has not been run on the change 2
and both-changes sources that these two runs draw from.
