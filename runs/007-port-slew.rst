007 Slew at the partition's pins
================================

The first top placement missed by 113 ps, and 216 pins broke the 320 ps slew
limit, most at the partitions' ``sym_ready_tag`` outputs::

    u_ru1/sym_ready_tag[24]               320.00  426.44 -106.44 (VIOLATED)

In the partition, each such output's port buffer stood next to its driver
near the south edge, 150 um from its pin on the north edge, so the
partition's timing view gives a slow edge that the top cannot mend. The
same placement also showed scan flops that repair could not size, because
the platform's list bars ``SDF*``, and a pass-through bus timed as if it ran
on the lower layers.

Three changes followed:

- The placement hook runs ``repair_design -max_wire_length`` before the setup
  repair (``MAX_WIRE_LENGTH``). At 80 um it slowed the read path's broadcast
  to the lanes (the partition's worst slack went from -13.7 to -25.9 ps), and
  the router warned that the best repeater distance is 174 um, so both levels
  use 150 um.
- Layout may size scan flops (``PNR_DONT_USE`` drops ``SDF*``); clock gates
  stay barred, so that every gate remains an ``ICGx1``.
- The pass-through nets are kept to M6 and M7 (``tools/passthru_routing.tcl``),
  as the floorplan plans them.

==========================  ============  ============
top, func, SS               before        after
==========================  ============  ============
worst slack                 -113.4 ps     -81.4 ps
total negative slack        -14,339 ps    -6,105 ps
slew violations             216           0
worst pass-through stage 2  -106.0 ps     +13.6 ps
==========================  ============  ============

These two top runs used partitions of different RTL (the lanes were
pipelined again in between), so only the slew and pass-through figures
compare directly.
