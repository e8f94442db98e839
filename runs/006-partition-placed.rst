006 Partition placed
====================

``make place-ru`` on the current RTL, with the settings of runs 002 to 005,
first on the plan's outline and then on the outline derived from this
synthesis (``doc/floorplan.rst``).

====================  =================  =================
figure                114.048 x 189 um   111.726 x 189 um
====================  =================  =================
start utilization     60.7%              62.0%
worst slack, flow     -17.3 ps           -13.7 ps
worst slack, func     -17.3 ps           -13.7 ps
total negative, func  -66.2 ps           -30.3 ps
worst hold (ideal)    19.0 ps            18.8 ps
SLVT share            24.0%              24.0%
placed utilization                       64.6%
====================  =================  =================

The worst path is still ``ru_axis_tlast`` to ``ru_axis_tready`` (run 001);
the worst register path is -3.5 ps in a lane's rotation product::

    ru_axis_tready (output)   353.00  366.69  -13.69 (VIOLATED)
    gen_lane[3].u_lane.turn_qs[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  650.74  654.21  -3.47 (VIOLATED)

``make check-floorplan-ru`` passes all 14 checks (eight chains of 690 flops,
no cell inside a halo, banks MY west and R0 east) and ``make check-vt-ru``
passes. Timing is at SS with ideal clocks, 5% derates and 21 ps of setup
uncertainty, on wires estimated from placement. The clock tree, routing and
hold have not been run.
