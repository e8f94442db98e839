008 Both levels placed
======================

``make place-top`` (which places the partition and writes its abstract
first) on the RTL as it stood after the lanes and the ingress were
pipelined again, with the settings of runs 002 to 007.

=====================================  =============  =============
figure, func at SS                     srsf_ru        srsf_top
=====================================  =============  =============
synthesized cells (own)                51,432         44,428
scan flops                             5,805          14,355
worst slack, placed                    -35.4 ps       -33.8 ps
total negative slack                   -481 ps        -1,935 ps
worst hold slack (ideal clocks)        18.7 ps        26.4 ps
placed cells, um2                      7,588          9,148
global placement overflow              0.099          0.094
SLVT share                             21.6%          10.4%
=====================================  =============  =============

Both levels are within 36 ps of the 714 ps period. The partition's worst
path is the ingress's ``ru_axis_tlast`` to ``ru_axis_tready`` (run 001);
between runs of different RTL it has ranged from -13.7 to -35.4 ps, so it
leaves no margin. Its worst register path is -21.7 ps in a lane's rotation.
The top's worst paths are the sorter's compare-exchange cells and the
combiner's output, then the register read behind the crossing's held
address, which is bounded by one core period::

    u_sorter.best_rank[0][1]$_DFF_P_/D                 -33.83
    u_egress.u_combiner.out_data[28]$_DFFE_PP_/D       -29.64
    u_regs.rdata_q[31]$_SDFFE_PP0P_/D                  -24.03

``make check-floorplan-ru`` passes 14 of 14 checks. ``make
check-floorplan-top`` passes 16 of 17: the top's 14,355 flops need 11
``core_clk`` chains of 1,296 and 1,297 flops, over the 1,200 limit, with
chain 43 holding the 90 ``fabric_clk`` flops. The ports give the top 12
chains, so the limit can be met only with more scan ports or fewer flops.
Both ``check-vt`` targets pass.

Not run: clock tree, routing, hold repair, IR drop, and sign-off beyond the
flow's own timing. Timing uses ideal clocks and placement wire estimates,
and the partition's timing view at the top comes from its placed database.
