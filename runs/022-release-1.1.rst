022 Release 1.1
===============

Release 1.1 is commit f434ff7. A clean clone of it ran ``make signoff`` once,
end to end (both levels rebuilt to GDS with ``THREADS=8``, the whole sign-off
of each level with ``SIGNOFF_JOBS=6``, then every own check), from 05:49 to
07:29, beside a CI run of the same commit in another clean clone. Its final
DEFs, netlists, partition LEF and timing views are equal, byte for byte, to
those of the working build whose figures runs/020 records, once its ECO had
the change below. Then ``signoff run --release`` ran at each level in the same
clone, each into a folder of its own, and ``make views`` wrote the hand-off
views.

Two builds before this one were stopped. A clean clone of 627f952 failed the
partition's ``record`` check, because the new goal figure ``logic_power_mw``
was missing from runs/signoff.csv, and its top run failed ``electrical``: two
hold buffers that the ECO stage's timing repair had inserted (``hold28374``,
``hold28378``) drove write data of the egress macros at 360.4 and 360.3 ps
against the 320 ps slew limit at SS. The flow's own report after the ECO had
listed both. The ECO stage now runs the slew repair once more after the
timing repair, which resized the two buffers, and it fails if a slew
violation is left. d91ca11 recorded the figure, f434ff7 changed the ECO.

Verdicts::

    make signoff, srsf_ru    SIGNOFF PASS srsf_ru-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff, srsf_top   SIGNOFF OPEN srsf_top-final (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    --release, srsf_ru       SIGNOFF PASS srsf_ru-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    --release, srsf_top      SIGNOFF FAIL srsf_top-final (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The top's one open item, and the one item that fails its release bars, is ``ir``, the ``tool:`` row of signoff/pending:
3.15% on VDD at ``u_ru3`` and 3.44% on VSS at ``u_ru2``, the partition nodes
at which the solver injects each partition's 103.69 mA. ``make
ir-feed-share`` on the run's files gives the nearest row of via stacks
54.8 to 55.9% of it on VDD and 46.8 to 47.6% on VSS, and the top's own cells
at most 1.63% and 1.46%. ``lock`` is not applicable in a clone that stands
apart from the project's locked limits. CI passed 15 of 15 steps in a clean
clone of f434ff7, from 05:49 to 06:47.

Own checks in the same run::

    scan_shift srsf_ru: PASS, 8 chains of 763 to 764 flops (6108 in all), 25 bits shifted through each
    scan_shift srsf_top: PASS, 16 chains of 90 to 994 flops (14992 in all), 32 partition chains port to port
    reset_xcheck srsf_ru rtl, final: PASS, 13 control outputs known after a reset of 16 cycles of core_clk
    reset_xcheck srsf_top rtl, final: PASS, 11 control outputs known after a reset of 16 cycles of fabric_clk
    flat_timing srsf_top-final: PASS, worst setup 4.2 ps (func SS), hold 9.5 ps (func FF)
    port_skew srsf_ru-6_final: PASS, 10.8 ps from the mean against 35.7 ps
    port_skew srsf_top-6_final: PASS, 23.4 ps from the mean against 35.7 ps
    equivalence srsf_ru final: PASS in 50 s
    equivalence srsf_top final: PASS in 33 s
    top_ir srsf_top: PASS. own cells VDD 13.59 mV (1.94 %), VSS 12.34 mV (1.76 %) against 14.0 mV (2.0 %)

The own IR check's VDD figure rose from 1.82% in 1.0 to 1.94%, at an edge
cell under the egress group (374.166, 198.450 um), although the partitions
draw less power; its margin to the 2.0% share is 0.4 mV. The cause was not
traced.

=====================================  ==============  ==============  ==============  ==============
figure                                 srsf_ru 1.0     srsf_ru 1.1     srsf_top 1.0    srsf_top 1.1
=====================================  ==============  ==============  ==============  ==============
setup, func SS                         +5.8 ps         +5.75 ps        +2.5 ps         +7.8 ps
hold, FF                               +9.6 ps         +8.9 ps         +9.7 ps         +9.9 ps
power at the workload, TT              79.76 mW        72.58 mW        388.93 mW       361.06 mW
logic power (goal)                     39.68 mW        32.49 (34.6)    29.88 mW        30.74 (31.1)
static IR drop, sign-off               0.34%           0.32%           3.46% / 3.78%   3.15% / 3.44%
die area                               21,770 um2      21,770 um2      127,217 um2     127,217 um2
cell area                              8,016 um2       7,957 um2       10,499 um2      10,764 um2
cells at synthesis                     51,295          52,289          45,536          45,268
global route, edges over capacity                                      242             380
coverage, lines / branches             99.1 / 98.6%    99.1 / 98.6%    99.4 / 98.0%    99.4 / 98.0%
mutants, all / control                 29/30, 19/20    27/30, 19/20    29/30, 19/20    29/30, 18/20
=====================================  ==============  ==============  ==============  ==============

The block's logic power is 4 x 32.49 + 30.74 = 160.7 mW, 14.8% below the
188.6 mW of 1.0. The top's mutant survivors are the two of 1.0 argued in its
testbench's notes (``hold_slice``, ``sending``) and the square gate's
``in_reset`` of a lane, equivalent as in the partition (runs/020). By its own
testbench alone the top catches 28 of 30 and 17 of 20, over the bars of 26
and 14.

Views
-----

``make views`` then ran in the same clone on the release databases, while the
top's release run was under way. It wrote the hand-off views of both levels,
and its checks passed::

    check_withdrawn: PASS, fakeram_256x128 in none of 24 files (4 netlist, 2 GDS, 2 LEF, 6 Liberty, 6 SPEF, 4 SDC)
    check_views: srsf_ru: PASS, 16 checks, 566 ports
    check_views: srsf_top: PASS, 5 checks, 1364 ports

``scripts/check_withdrawn.py`` on the clone's whole build/ folder then found
the withdrawn macro in none of 894 files (70 netlist, 16 DEF, 636 GDS, 12
LEF, 59 Liberty, 28 SPEF, 73 SDC).

