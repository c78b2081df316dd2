Run 02: first placement
=======================

The whole flow ran from the netlist of run 01 to detailed placement: floorplan with
the macro column, scan swap of 12,887 flip-flops, power grid, timing-driven global
placement, 190 spare clusters, 16 chains stitched by location, repair and legal
placement. It took 45 s on 4 threads.

::

    core 1618.08 x 2271.78 um, die 1638.24 x 2291.94 um, 601 rows of 3371 sites
    utilization 0.473 (planned cells 1196148 um2 over free rows 2526187 um2)
    worst slack max 1.191
    worst slack min -0.546

The outline holds the column: the stack of queue pairs and tables is 853 x 1773 um
inside a core of 1618 x 2272 um.

Sign-off's early run could not read the placed DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the flow platform's technology LEF, whose via rules differ from the
PDK's (viagen56 in place of viaTop1Array). The flow now reads the platform's views
where the platform has them, and the PDK's otherwise (the 512x32 table macro).
