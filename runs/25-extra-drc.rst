Run 25: the kit's extra DRC rules on stepping A
===============================================

The main sign-off configuration leaves the kit's extra DRC rules out, and
sign-off does the same at release for a design of over 10,000 cells. They were
run on their own with ``signoff/copynet_extra_drc.toml``, which differs from
``signoff/copynet.toml`` only in ``[decks] extra_rules = true`` and in reading
the layout from a folder given on the command line::

    signoff run signoff/copynet_extra_drc.toml --only drc -D flow=DIR --out OUT

The first run took the GDS of run 18, the layout that sign-off passed at
``970c2d5``. The second took the final stepping A of commit ``e75b4c1``, whose
DEF is the same file, byte for byte, as that of the release run (run 24). The
third and fourth took stepping B with both changes and with change 2 alone,
whose DEFs are also those of run 24.

=======================  ===========  ===========  ========  =========
Layout                   rules run    markers      result    time
=======================  ===========  ===========  ========  =========
run 18                   862          0            pass      4,616 s
final stepping A         862          0            pass      2,183 s
stepping B, both         862          0            pass      2,195 s
stepping B, change 2     862          0            pass      2,162 s
=======================  ===========  ===========  ========  =========

Excerpt of the second run::

    PASS  drc          3 of 3 items passed, 2183 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    drc deck pass ran 862 KLayout rules

No marker was found, so nothing needed fixing. The main configuration runs 590
rules, so the extra set adds 272.

Not checked: metal density, and the inside of the SRAM macros, which the deck
takes as black boxes.
