026 Release 1.3
===============

Release 1.3 is commit e06afbf. Both levels' figures were recorded in
runs/signoff.csv from the build of b9fe2a4 in the main work tree, whose
layouts are those of the release (run record 025), and committed with the
release commit. A clean clone of e06afbf, beside the project's locked
limits, then ran ``make signoff`` once, end to end (both levels rebuilt to
GDS with ``THREADS=8``, the whole sign-off of each level with
``SIGNOFF_JOBS=6``, then every own check), from 17:30 to 18:58. Then
``make views`` wrote the hand-off views and ran their checks, and ``signoff
run --release`` ran at each level in the same clone, each into a folder of
its own under build/, the partition's while the top's whole run was under
way. CI passed 15 of 15 steps in another clean clone of the same commit,
from 17:30 to 18:13.

The release build's final DEFs equal those of the recorded build of
b9fe2a4 at both levels, once the header lines are left out. The clone's
work tree stayed clean through every run; ``git status --short`` printed
nothing at the end.

Verdicts::

    make signoff, srsf_ru    SIGNOFF PASS srsf_ru-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, srsf_top   SIGNOFF OPEN srsf_top-final (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    --release, srsf_ru       SIGNOFF PASS srsf_ru-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, srsf_top      SIGNOFF FAIL srsf_top-final (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

``lock`` ran and passed at both levels. ``record`` passed at both levels
in both kinds of run (18 of 18 figures at the top), since the figures had
been recorded before the release commit. As in 1.1 and 1.2, the top's
release run fails on ``ir`` alone. By the top's own bench alone, which the
release run counts, the mutants are 28 of 30 and 17 of 20 in control, the
slice store's ``alloc_killed`` and the registers' ``ru_count`` surviving
there besides the three of the whole run. The top's ``ir`` is open on its ``tool:`` row, tried
again on this release with the same result. ``make ir-feed-share`` on the
run's files gives 3.18% on VDD at ``u_ru3`` and 3.47% on VSS at ``u_ru2``,
the partition nodes at which the solver injects each partition's
104.75 mA. The nearest row of via stacks carries 54.8 to 55.9% of it on VDD
and 46.8 to 47.6% on VSS, and the top's own cells read at most 1.65% and
1.47% in the solver's model.

Own checks in the same run::

    scan_shift srsf_ru: PASS, 8 chains of 763 to 764 flops (6108 in all), 104 spare flops outside the chains
    scan_shift srsf_top: PASS, 16 chains of 90 to 994 flops (14992 in all), 32 partition chains port to port, 192 spare flops outside the chains
    reset_xcheck srsf_ru rtl, final: PASS, 13 control outputs known after a reset of 16 cycles of core_clk
    reset_xcheck srsf_top rtl, final: PASS, 11 control outputs known after a reset of 16 cycles of fabric_clk
    flat_timing srsf_top-final: PASS, worst setup 7.7 ps (func SS), hold 7.8 ps (func FF)
    port_skew srsf_ru-6_final: PASS, 13.9 ps from the mean against 35.7 ps
    port_skew srsf_top-6_final: PASS, 17.3 ps from the mean against 35.7 ps
    equivalence srsf_ru final: PASS in 43 s
    equivalence srsf_top final: PASS in 27 s
    top_ir srsf_top: PASS. own cells VDD 11.70 mV (1.67 %), VSS 10.75 mV (1.54 %) against 14.0 mV (2.0 %)

Views and spares in the same clone::

    pin_file: PASS: all 566 pins of build/srsf_ru/final.def as in flow/srsf_ru/pins.csv
    pin_file: PASS: all 1364 pins of build/srsf_top/final.def as in flow/srsf_top/pins.csv
    spare_report srsf_ru: PASS: every region of core holds a full cluster, every spare input tied, every output open
    spare_report srsf_top: PASS: every region of band,south,west,east,channel holds a full cluster, every spare input tied, every output open
    check_withdrawn: PASS, fakeram_256x128 in none of 894 files (70 netlist, 16 DEF, 636 GDS, 12 LEF, 59 Liberty, 28 SPEF, 73 SDC)

=====================================  ==============  ==============  ==============  ==============
figure                                 srsf_ru 1.2     srsf_ru 1.3     srsf_top 1.2    srsf_top 1.3
=====================================  ==============  ==============  ==============  ==============
setup, func SS                         +5.9 ps         +6.1 ps         +21.1 ps        +18.9 ps
hold, FF                               +8.7 ps         +7.7 ps         +10.3 ps        +8.8 ps
power at the workload, TT              73.22 mW        73.32 mW        359.42 mW       359.49 mW
logic power (goal)                     33.13 (34.6)    33.23 (34.6)    26.52 (31.1)    26.20 (31.1)
static IR drop, sign-off               0.23%           0.27%           3.17% / 3.47%   3.18% / 3.47%
own IR check, own cells                                                1.42% / 1.53%   1.67% / 1.54%
die area                               21,770 um2      21,770 um2      127,217 um2     127,217 um2
cell area                              7,982 um2       8,140 um2       9,871 um2       10,123 um2
cells at synthesis                     52,289          52,289          43,760          43,430
spare clusters, cells                                  52, 728                         96, 1,344
routed wire                            322,458 um      327,650 um      829,506 um      843,239 um
global route, edges over capacity      1               0               27              8
global route, setup                    +5.3 ps         +5.5 ps         +5.0 ps         -3.7 ps
coverage, lines / branches             99.1 / 98.6%    99.1 / 98.6%    99.3 / 98.0%    99.3 / 98.0%
mutants, all / control                 27/30, 19/20    27/30, 19/20    29/30, 18/20    29/30, 18/20
=====================================  ==============  ==============  ==============  ==============

The block's logic power is 4 x 33.23 + 26.20 = 159.1 mW, 0.1 mW above 1.2
and 15.6% below 1.0. The spares add 0.08 uW of leakage to each partition
and 0.16 uW to the top. The own IR check's worst VDD point is now a tap
cell at the north end of the west strip (4.374, 191.430 um) at 1.67%,
against 1.42% at ``u_bseq_table.g_macro[0]`` in 1.2, and its worst VSS
point is still ``u_egress.g_macro[3]`` (1.54%). Both stay within the
1.82% of 1.0 that this release keeps. The cause of the VDD rise was not
traced.

Band floorplan in the release build::

    [INFO GRT-9011] Tightest area (403.6, 194.9) (405.8, 197.2) um: 115% of what
    detailed routing can fill; 1.2% of the die is above 100%.
    overflowing gcell edges: 8 (band 5, channel 1 1, partitions 2)
    band_units: FAIL: 1 overflowing gcell edges in the channels

No cell of the sorter, the energy sum, the threshold registers or the
sequencer stands in a channel or a strip. The one congested edge in the
first channel lies at (129.4, 194.4) um, just below the channel's blocked
top rows, and detailed routing left no violation there. It is a miss of the
band-units bar that 1.2 met, and it stays open.

Not run: the flow of 1.0, 1.1 and 1.2 from their commits in this session.
Each release's commit is unchanged, and its release record gives the run
that built it.
