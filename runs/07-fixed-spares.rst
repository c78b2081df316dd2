Run 07: spare clusters fixed
============================

Run 06 showed 181 spare cells moved over 100 um by repair and legalisation after the
spare stage. The spare stage now legalises the whole placement once the clusters are
in, and then fixes every spare cell, so that later repair and legalisation leave the
clusters where their coverage was planned.

========================  ===============  =================
item                      run 06           run 07
========================  ===============  =================
spare cells moved later   181 over 100 um  none
spare clusters            195              191
setup WNS, TNS            1.182, 0 ns      1.176, 0 ns
hold WNS                  -0.512 ns        -0.515 ns
utilization placed        0.501            0.502
placed instances          64,861           65,089
equivalence with the RTL  equivalent       equivalent (16 s)
========================  ===============  =================

Legalising the clusters moved them by up to 146 um from their grid points. The 120 um
reach of each spare type was checked against cluster centres only before that move,
so a coverage measurement on the legal places is still open.
