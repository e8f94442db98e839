010 Partition routed
====================

``make views-ru`` takes the partition from placement through the clock
tree, global and detailed routing, the ECO stage, the final database and GDS
to its LEF and three timing views. Three faults came up on the way.

Banks that abut
---------------

The first detailed route stopped with six violations that it could not
close, all at the joints of the bank columns::

    violation type: Metal Spacing
        srcs: net:_1426_ inst:u_slice_store.gen_slice\[0\].gen_bank\[0\].u_sram.u_macro
        bbox = (17.7760, 53.6160) - (17.8000, 53.6640) on Layer M4

The wire into the upper bank's ``rd_out[0]``, 48 nm above its edge, runs
within the M4 spacing of the lower bank's obstruction. The banks of a column
now stand two rows (0.54 um) apart (``BANK_GAP``), and every route since has
closed with no violation.

Repair by the worst end
-----------------------

The repair goes by the worst end, and ``ru_axis_tready`` (run 001) misses by
far more than any register path. After the clock tree it therefore left
hundreds of register ends failing, which global routing made worse. The
router's ``set_opt_config -close_reachable 1 -area_per_period 10``
(``tools/repair_settings.tcl``) lets it close every end within reach.

================================  ===============  ===============
routed, SS, flow constraints      worst end only   every end
================================  ===============  ===============
worst slack                       -68.3 ps         -73.3 ps
total negative slack              -5,098 ps        -99.7 ps
failing register paths            hundreds         1
worst hold, over all corners      -4.4 ps          +0.9 ps
================================  ===============  ===============

Banks without supply
--------------------

The final report's drop analysis stopped on the first routed database::

    [WARNING PSM-0039] Unconnected instance u_slice_store.gen_slice\[0\].gen_bank\[0\].u_sram.u_macro/VDD at location (9.440um, 31.968um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The banks' own grid had M5 straps over each bank alone, apart from the
core's straps, so no bank had a supply. The core's straps now run on over the
banks, which block M1 to M4 only, and the banks' grid only joins them to the
M4 pins. The partition's supply pins are then the full-height straps, and
the flow's drop analysis, fed over every strap, gives 8.3 mV on VDD and
7.9 mV on VSS.

Result
------

On the committed RTL, with the per-corner views written from extracted
parasitics:

===============================================  ==========  ==========  ==========
final database                                   slow        typical     fast
===============================================  ==========  ==========  ==========
worst setup slack (``ru_axis_tready`` only)      -67.5 ps    -39.0 ps    -23.7 ps
worst hold slack (``ru_axis_tready`` only)       -0.7 ps     -1.7 ps     -3.3 ps
largest slew at a clock pin                      52.3 ps     34.9 ps     25.9 ps
===============================================  ==========  ==========  ==========

Every other end meets setup and hold at every corner. The ECO stage found
only ``ru_axis_tready`` to mend and could not: the path from
``ru_axis_tlast`` to ``ru_axis_tready`` is an input-to-output path through a
few gates of the ingress, and the 5% derates on the clock at both of its
ports take about 24 ps from it after the tree. It needs the RTL change that
is under way. Global routing ends with one or two gcell edges over their
adjusted capacity, with free tracks (GRT-9010), and the detailed route has no
violation. Stage times on 6 threads: synthesis 25 s, floorplan 11 s,
placement 120 s, clock tree 167 s, global route 91 s, detailed route 43 s,
ECO 20 s, final database and GDS 54 s, views 28 s.

Not run: sign-off, KLayout's DRC deck on the GDS, and the partition's drop
fed at the top's via stacks alone.
