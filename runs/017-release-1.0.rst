017 Release 1.0
===============

Release 1.0 is commit d442a25. A clean clone of it ran ``make signoff`` once,
end to end (rebuild of both levels to GDS with THREADS=8, whole sign-off of
each level with ``SIGNOFF_JOBS=6``, then every own check), from 17:36 to
19:23, beside a CI run of the same commit. Its final DEF and netlist equal,
byte for byte, those of the build of 8efc604 whose figures stand in the
README (runs/016), and the figures that it wrote equal the recorded ones.
Then ``signoff run --release`` ran at each level in the same clone.

Verdicts::

    make signoff, srsf_ru    SIGNOFF PASS srsf_ru-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff, srsf_top   SIGNOFF OPEN srsf_top-final (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    --release, srsf_ru       SIGNOFF PASS srsf_ru-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    --release, srsf_top      SIGNOFF FAIL srsf_top-final (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The top fails its release bars on ``ir`` alone, the one row of
signoff/pending (``tool:``): the command draws each partition's 80 mW at one
node at the partition's centre and reads 3.46% on VDD and 3.78% on VSS
there. The own IR check, with the partitions drawing through their via
stacks, reads the top's own cells at 1.82% and 1.86% against 2.0%.
``lock`` is not applicable in a clone that stands apart from the project's
locked limits; in the working tree it passes.

Own checks in the same run::

    scan_shift srsf_ru: PASS, 8 chains of 763 to 764 flops (6108 in all), 25 bits shifted through each
    scan_shift srsf_top: PASS, 16 chains of 90 to 994 flops (14992 in all), 32 partition chains port to port
    flat_timing srsf_top-final: PASS, worst setup 5.7 ps (func SS), hold 9.9 ps (func FF)
    port_skew srsf_ru-6_final: PASS, 21.3 ps from the mean against 35.7 ps
    port_skew srsf_top-6_final: PASS, 23.2 ps from the mean against 35.7 ps
    equivalence srsf_ru final: PASS in 111 s
    equivalence srsf_top final: PASS in 37 s
    top_ir srsf_top: PASS. own cells VDD 12.74 mV (1.82 %), VSS 13.02 mV (1.86 %) against 14.0 mV (2.0 %)

The reset X-checks passed on the RTL and on the final netlists of both
levels. The last line of ``make signoff`` at d442a25 read "every level
signed off and every own check passed", because an open verdict exits 0;
that line was wrong for the top. From 76a6e40 the target reads each level's
verdict from its report and says that the design is not signed off while a
level is open.

=====================================  ============  ============
figure                                 srsf_ru       srsf_top
=====================================  ============  ============
setup, func SS                         +5.8 ps       +2.5 ps
hold, FF                               +9.6 ps       +9.7 ps
power at the workload, TT              79.8 mW       388.9 mW
static IR drop, sign-off               0.34%         3.46% / 3.78% (open)
die area                               21,770 um2    127,217 um2
cell area                              8,016 um2     10,499 um2
=====================================  ============  ============

``make views`` then ran in the same clone on the release databases: it wrote
the hand-off views of both levels and its checks passed::

    check_withdrawn: PASS, fakeram_256x128 in none of 24 files (4 netlist, 2 GDS, 2 LEF, 6 Liberty, 6 SPEF, 4 SDC)
    check_views: srsf_ru: PASS, 16 checks, 566 ports
    check_views: srsf_top: PASS, 5 checks, 1364 ports
