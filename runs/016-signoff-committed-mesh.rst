016 Whole sign-off of the committed mesh
========================================

Both levels were built from a clean build folder with the flow of 8efc604
(the flow of 4097f64, with the top's mesh of M8 1.6 um at 5.4 um and M9
2.0 um at 7.2 um), THREADS=8, and run through whole sign-off with
``--record``, the partition first so that the top's ``levels`` check reads
its verdict. A second build of the same commit gave the same final DEF,
netlist and database, byte for byte, at both levels.

The partition signs off (SIGNOFF PASS, 28 checks). The top passes every
check except ``ir``, which stays open under a ``tool:`` row, and
``levels``, which failed only because its pending row had nothing left
under it; the row is removed::

    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row srsf_top-final:levels: remove the row
    SIGNOFF FAIL srsf_top-final (not signed off): 27 passed; failed: levels; open: ir

The top's routed database missed setup at SS by 21.0 ps in the flow, on the
pass-through bus (``first_data[248]`` to ``out_data[248]``, an ``INVx1``
driving 23 fF over a partition with 311 ps of slew). The ECO stage upsized
1,064 of the bus's repeaters and repaired the rest, and the flow then read
+2.9 ps at SS and +9.9 ps of hold at FF. The denser M8 takes more M7 tracks
under its via stacks than the 10.8 um pitch did: global routing ends with
476 gcell edges over their adjusted capacity, all with free tracks, and
detailed routing is clean.

Static drop at the top
----------------------

Sign-off still draws each partition's 80 mW at one node at the partition's
centre, and reads its worst drop there::

    fail drop/VDD: 3.4557 % (at most 2), 24.2 mV at u_ru3 (441.48, 102.06)
    fail drop/VSS: 3.7839 % (at most 2), 26.5 mV at u_ru2 (315.432, 102.06)

The own check (``make own-ir-top``), with each partition drawing through
the 1,820 VDD and 1,820 VSS stacks where the top's M8 crosses its straps,
reads the top's own cells at 1.82% on VDD and 1.86% on VSS, against the
top's share of 2.0%. The partition's own run passes at 0.34%.

Clock latency beyond the common point
-------------------------------------

The worst path of the c2d68de build, ``u_ru0/hold_rsp_data[73]`` to
``u_egress.u_combiner.held[0][73]``, timed on this build's final database
and extracted parasitics at func SS (router's timer, one corner). The
launch and capture trees part after ``clkbuf_1_0_0_core_clk``::

    213.1 ^ u_ru0/core_clk (srsf_ru)
    664.5 ^ u_ru0/hold_rsp_data[73] (srsf_ru)
   1076.3 ^ u_egress.u_combiner.held[0][73]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
    112.9   slack (MET)

====================================================  =========  =========
clock beyond the common point                         c2d68de    8efc604
====================================================  =========  =========
top tree to the partition's clock pin                 167.6 ps   159.0 ps
partition's own insertion, mean at SS                 364 ps     204.3 ps
top tree to the capture register                      478.8 ps   315.4 ps
slack of this path (sign-off, then router's timer)    -49.1 ps   +112.9 ps
====================================================  =========  =========

Checks of the project on this build
-----------------------------------

CI's slack step timed the ``tlast``-to-``tready`` paths with both port
budgets counted from one reference register, which the router's timer
derates late at the input and early at the output, and read -32.3 ps where
sign-off passes. It now times port-to-port paths from the clock's edge, as
flat timing does (+2.3 ps setup and +9.9 ps hold at the top). The floorplan
check read the band's abutting macro pairs as overlapping by a rounding
error and now compares boxes in database units. Equivalence failed on 9 of
the top's 344 clock-gate copies, whose enables repair had rebuilt; the merge
now compares the two enables' cones for every value of the nets where they
meet, and the top passes.

======================================  ===================  =================
figure                                  cfee030              8efc604
======================================  ===================  =================
top mesh, M8 / M9 (width at pitch, um)  2.0@10.8 / 2.0@10.8  1.6@5.4 / 2.0@7.2
partition sign-off setup SS / hold FF   +5.8 / +9.6 ps       +5.8 / +9.6 ps
top sign-off setup SS / hold FF         +9.5 / +9.5 ps       +2.5 / +9.7 ps
top sign-off IR, VDD / VSS              not recorded         3.46 / 3.78%
own IR of the top's cells, VDD / VSS    2.51 / 2.52%         1.82 / 1.86%
top power at the workload, TT           not comparable       388.9 mW
flat timing setup SS / hold FF          not run              +5.7 / +9.9 ps
port registers from the mean, ru / top  not run              21.3 / 23.2 ps
======================================  ===================  =================

Not run on this build: ``make signoff`` from a clean checkout (the same
checks, run here one by one), and the release bars.
