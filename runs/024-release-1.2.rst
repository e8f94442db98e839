024 Release 1.2
===============

Release 1.2 is commit 7575032. A clean clone of it, beside the project's
locked limits, ran ``make signoff`` once, end to end (both levels rebuilt to
GDS with ``THREADS=8``, the whole sign-off of each level with
``SIGNOFF_JOBS=6``, then every own check), from 12:07 to 13:40. Then
``signoff run --release`` ran at each level in the same clone, each into a
folder of its own, the partition's while the top's whole run was under way,
and ``make views`` wrote the hand-off views. CI passed 15 of 15 steps in
another clean clone of the same commit, from 12:07 to 12:59.

Verdicts::

    make signoff, srsf_ru    SIGNOFF PASS srsf_ru-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, srsf_top   SIGNOFF FAIL srsf_top-final (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults
    --release, srsf_ru       SIGNOFF PASS srsf_ru-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, srsf_top      SIGNOFF FAIL srsf_top-final (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

``lock`` ran in this release, since the clone stood beside the locked
limits, and passed at both levels. The top failed ``record``, because the
new band floorplan moved its main figures by more than 2% from those that
1.1 recorded::

    fail cell_area_um2: 9871.4, recorded as 10764 (within 215)
    fail logic_power_mw: 26.52, recorded as 30.736 (within 0.615)
    fail synth_cells: 43760, recorded as 45268 (within 905)
    fail wire_length_um: 8.2951e+05, recorded as 1.0362e+06 (within 2.07e+04)

The floorplan commits had not recorded the new figures before the release
run. Two runs with ``--record`` on the same databases in the same clone then
wrote them to runs/signoff.csv: one of ``design``, ``placement``,
``routing``, ``power`` and ``goals`` (cell area, wire, power and logic
power; its ``goals`` stopped with an error, since ``bench`` was not in the
run to give the bench figures) and one of ``size`` (synthesis cells). A run
of ``size``, ``placement``, ``routing``, ``power`` and ``record`` without
``--record`` then passed ``record``, 7 of 7 items, against the new file.
A whole run of the top against it was not made. The top's release run,
which had started before the figures were recorded, read the file at its
``record`` step after they had been written into the clone's work tree, and
passed it, so that its one failing check is ``ir``, as in 1.1. The top's ``ir`` is open on its
``tool:`` row as in 1.1, with the figures that ``make ir-feed-share`` gives
from the run's files: 3.17% on VDD at ``u_ru3`` and 3.47% on VSS at
``u_ru2``, the partition nodes at which the solver injects each partition's
104.60 mA; the nearest row of via stacks carries 54.8 to 55.9% of it on VDD
and 46.8 to 47.6% on VSS, and the top's own cells read at most 1.64% and
1.47% in the solver's model.

Own checks in the same run::

    scan_shift srsf_ru: PASS, 8 chains of 763 to 764 flops (6108 in all), 25 bits shifted through each
    scan_shift srsf_top: PASS, 16 chains of 90 to 994 flops (14992 in all), 32 partition chains port to port
    reset_xcheck srsf_ru rtl, final: PASS, 13 control outputs known after a reset of 16 cycles of core_clk
    reset_xcheck srsf_top rtl, final: PASS, 11 control outputs known after a reset of 16 cycles of fabric_clk
    flat_timing srsf_top-final: PASS, worst setup 13.9 ps (func SS), hold 8.8 ps (func FF)
    port_skew srsf_ru-6_final: PASS, 18.3 ps from the mean against 35.7 ps
    port_skew srsf_top-6_final: PASS, 14.1 ps from the mean against 35.7 ps
    equivalence srsf_ru final: PASS in 53 s
    equivalence srsf_top final: PASS in 37 s
    top_ir srsf_top: PASS. own cells VDD 9.97 mV (1.42 %), VSS 10.72 mV (1.53 %) against 14.0 mV (2.0 %)

The own IR check's worst cells moved from the channels' mouths to the band
macros' supply pins, at ``u_bseq_table.g_macro[0]`` (9.440, 228.528 um) on
VDD and ``u_egress.g_macro[3]`` (494.934, 228.144 um) on VSS, and both rails
read below 1.0's 1.82%.

=====================================  ==============  ==============  ==============  ==============
figure                                 srsf_ru 1.1     srsf_ru 1.2     srsf_top 1.1    srsf_top 1.2
=====================================  ==============  ==============  ==============  ==============
setup, func SS                         +5.75 ps        +5.9 ps         +7.8 ps         +21.1 ps
hold, FF                               +8.9 ps         +8.7 ps         +9.9 ps         +10.3 ps
power at the workload, TT              72.58 mW        73.22 mW        361.06 mW       359.42 mW
logic power (goal)                     32.49 (34.6)    33.13 (34.6)    30.74 (31.1)    26.52 (31.1)
static IR drop, sign-off               0.32%           0.23%           3.15% / 3.44%   3.17% / 3.47%
own IR check, own cells                                                1.94% / 1.76%   1.42% / 1.53%
die area                               21,770 um2      21,770 um2      127,217 um2     127,217 um2
cell area                              7,957 um2       7,982 um2       10,764 um2      9,871 um2
cells at synthesis                     52,289          52,289          45,268          43,760
routed wire                                            322,458 um      1,036,200 um    829,506 um
global route, edges over capacity                                      380             27
global route, setup                                                    -7.9 ps         +5.0 ps
coverage, lines / branches             99.1 / 98.6%    99.1 / 98.6%    99.4 / 98.0%    99.3 / 98.0%
mutants, all / control                 27/30, 19/20    27/30, 19/20    29/30, 18/20    29/30, 18/20
=====================================  ==============  ==============  ==============  ==============

The block's logic power is 4 x 33.13 + 26.52 = 159.0 mW, 1.0% below 1.1 and
15.7% below 1.0. The top's own logic draws 4.2 mW less than in 1.1, because
its wires are 20% shorter and its clock tree and hold buffers fewer (951
tree and 1,997 hold buffers, against 1,977 and 5,373). The partition draws
0.64 mW more. It was laid out again with its pins fixed at their 1.1 places
and the clock-gate copies starting at a register of their group, and the
cause of the difference was not traced.

Band floorplan in the release build::

    [INFO GRT-9011] Tightest area (222.3, 194.9) (224.6, 197.2) um: 118% of what
    detailed routing can fill; 1.2% of the die is above 100%.
    overflowing gcell edges: 27 (band 24, partitions 3)
    band_units: FAIL: threshold registers: 1 cells in the channels

The one cell is the clock gate of threshold word 17 of bank 1, at (122.688,
93.690) um in the first channel (run record 023). No cell of the sorter,
the energy sum or the sequencer stands in a channel, and 18 threshold cells
stand in the strips.

Worst paths
-----------

=======================  =============================================================  ===============================================================
                         1.1                                                            1.2
=======================  =============================================================  ===============================================================
global route, setup SS   -7.9 ps (path not reported by the 1.1 flow)                    +5.0 ps, ``u_regs.request_address[9]`` to ``u_regs.rdata_q[8]``
sign-off, setup func SS  +7.8 ps, ``du_axis_tready`` into ``u_egress.out_reserved[1]``  +21.1 ps, ``ru0_axis_tlast`` into ``u_ru0``
sign-off, hold func FF   +9.9 ps                                                        +10.3 ps, into ``u_passthru.out_data[89]`` (scan input)
=======================  =============================================================  ===============================================================

The egress scheduler's paths, the worst of 1.1, now stand next to the
egress buffer, and the top's worst setup path is the RU ingress port's
budget into the partition, which the floorplan does not move.

Views
-----

``make views`` ran in the same clone on the release databases, while the
top's release run was under way. It wrote the hand-off views of both levels,
and its checks passed::

    check_withdrawn: PASS, fakeram_256x128 in none of 24 files (4 netlist, 2 GDS, 2 LEF, 6 Liberty, 6 SPEF, 4 SDC)
    pin_file: PASS: all 566 pins of build/srsf_ru/final.def as in flow/srsf_ru/pins.csv
    pin_file: PASS: all 1364 pins of build/srsf_top/final.def as in flow/srsf_top/pins.csv
    check_views: srsf_ru: PASS, 16 checks, 566 ports
    check_views: srsf_top: PASS, 5 checks, 1364 ports

``scripts/check_withdrawn.py`` on the clone's whole build/ folder then found
the withdrawn macro in none of 900 files (72 netlist, 17 DEF, 636 GDS, 12
LEF, 62 Liberty, 28 SPEF, 73 SDC).

runs/signoff/ keeps the output of the four runs. After the release the
``ir`` row of signoff/pending took the figures above.
