Run 20: layer comparison of the steppings
=========================================

``scripts/compare_layers.py`` compares two merged GDS files layer by layer. It
takes the layer list from the two files, names each layer from the kit's layer
properties, and counts Metal1 and the metal and via layers above it, with all
their purposes, as metal layers. Every other layer in either file is a base
layer. Polygons are compared by XOR of the flattened top cell, and labels as
lists of text, place and layer. The comparison fails when any base layer
differs, and when it cannot read a file or the two files have different top
cells or database units.

The figures below are of the final stepping A, whose DEF is the same file as
that of run 24, and of its stepping B databases.

Self-test
---------

``make compare-layers-selftest`` writes edited copies of stepping A's GDS and
compares each with the original. ``make compare-layers-moved-b`` moves the same
cell in the GDS of stepping B with both changes. Each case must give the
outcome in the table, and the targets check the report lines as well as the
exit status.

===============================================  ===========================================  ======
Case                                             Reported                                     Result
===============================================  ===========================================  ======
stepping A against its own copy                  nothing differs                              pass
a ``sg13g2_buf_4`` moved 3 sites (1.44 um) east  Activ, GatPoly, Cont, pSD, NWell; Metal1     fail
one GatPoly square added to ``sg13g2_buf_4``     GatPoly                                      fail
one Metal2 rectangle added at the top level      Metal2 only                                  pass
one label of a macro subcell renamed             TEXT                                         fail
top cell renamed                                 cannot compare, top cells differ             fail
first megabyte of the file only                  cannot compare, unexpected end of file       fail
no such file                                     cannot compare                               fail
stepping B, both changes, with that cell moved   Activ 7, GatPoly 6, Cont 62, pSD 1, NWell 1  fail
===============================================  ===========================================  ======

The self-test took 6 minutes 54 seconds, and each comparison 63 to 94 s with 4
processes. The moved cell of stepping B was found in 2 minutes::

    moved.gds: sg13g2_buf_4 at 813.6,1009.26 moved 3 sites (1.44 um) east
    base layers differing: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0, NWell.drawing 31/0
    LAYERS FAIL

Stepping B
----------

In run 24, ``make signoff`` compared stepping A with both stepping B layouts.
Both passed, with 34 layers compared, 10 of them base layers, and no base layer
differing. The differing metal and via layers are listed in run 24.
