027 RTL repairs and a new layout
================================

Six faults of the RTL, each shown by a testbench run, were mended, and
both levels were laid out once more in the main work tree with
``THREADS=8``, from the files of commit c68cbde (the RTL of ca83e25; later
commits change documents and records only). The whole sign-off ran at
each level on that build, the partition first. Each level's figures were
recorded with ``--record`` and the final whole runs read them. Every own
check and ``make views`` ran on the same databases.
This is not a release, and no ``--release`` run was made.

Faults and tests
----------------

Each new run fails on the RTL of 1.3 and passes on the mended RTL. The
top's main list already holds its twelve runs, so the top's new runs stand
in its extra bench, which sign-off's coverage and mutants run but a
release run does not. The partition's ``header_only`` is the twelfth run of
its main list.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - on the RTL of 1.3
   * - skip to 128 or more hangs, a skip counts 2 (``srsf_corr_seq``)
     - top ``skip_late``, seed 15
     - ``ahb read 0018: got 00000002, expected 00000001``; from 128 on, ``ahb poll of 0008 never read 00d60010``
   * - bank write racing the first header (``srsf_regs``)
     - top ``bank_race``, seed 18
     - trial 17, RU0 with offset 0 and RU1 to RU3 with 1 after an OKAY: ``du beat 659`` differs
   * - commit before any header leaves a bank free (``srsf_regs``)
     - top ``commit_early``, seed 19
     - ``ahb read 0008: got 0000000b, expected 0000000f``
   * - lagging RU and missing first symbol hang (``srsf_ru_ctrl``, ``srsf_corr_seq``)
     - top ``first_symbol``, seed 16; partition ``before_next``, seed 20
     - ``ahb poll of 0008 never read 00700010``; in the partition, ``beat of symbol 109 refused for 17 cycles though it may be accepted``
   * - header-only section hangs (``srsf_ingress``)
     - top ``header_only``, seed 17; partition ``header_only``, seed 21
     - watchdog at 20,000 cycles with RU0's tlast beat of 88 waiting; in the partition, ``beat of symbol 150 refused for 17 cycles``
   * - crossing copies the acknowledge one cycle after the status (``srsf_cdc_handshake``)
     - top ``crossing``, seed 11, with a design assertion
     - assertion of ``srsf_cdc_handshake`` at 3,473 ns
   * - ECO routing report never read (Makefile)
     - ``make check-fail``
     - not checked before; the report of the one ECO round of the 1.3 top, rebuilt from 3cf4b19, holds no violation

Every run of both benches passes on the mended RTL: 12 main and 7 extra
at the top, 12 main and 1 extra in the partition (the simulator, each run
under 8 s). The generators rewrite every committed vector file byte for
byte.

Layout
------

The partition routed at +3.0 ps setup in the flow and took no ECO round.
The first top layout failed the own flat timing check at -7.5 ps on five
first registers of the pass-through bus, fed from the west pins through
default port buffers over u_ru0 (231 ps of slew in sign-off's extraction,
12 ps slower than the flow read). Port buffers of the bus whose net spans
more than 60 um became BUFx6f after placement (235 of 258), and the top
was laid out again. It routed at -9.2 ps in the flow, on an input whose
placement repair had put a BUFx2 on the long wire, and one ECO round took
it to +29.9 ps with no violation in the router's report.

::

    [INFO FLW-0979] 235 port buffers of the pass-through bus upsized to BUFx6f_ASAP7_75t_L
    [INFO FLW-0970] routed: setup -9.2, hold 8.0, 0 slew violations
    [INFO FLW-0971] after ECO round 1: setup 29.9, hold 10.1, 0 slew violations
    check_route: PASS, no violation in build/srsf_top/reports/asap7/srsf_top/base/5_4_eco_drc.rpt
    [INFO GRT-9011] Tightest area (278.2, 194.9) (280.4, 197.2) um: 116% of what
    detailed routing can fill; 1.1% of the die is above 100%.
    overflowing gcell edges: 20 (band 15, partitions 5)
    band_units: PASS: no cell of sorter,energy sum,threshold registers,sequencer in a channel

The band-units bar passes again, with no congested gcell edge in a channel
(1.3 had one in the first channel). Setup at global route was -9.8 ps in
the flow.

Sign-off
--------

::

    srsf_ru   SIGNOFF PASS srsf_ru-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    srsf_top  SIGNOFF OPEN srsf_top-final (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    srsf_top  OPEN  ir  0 of 2 items passed
              fail drop/VDD: 3.166 % (at most 2), 22.2 mV at u_ru3 (441.48, 102.06)
              fail drop/VSS: 3.4566 % (at most 2), 24.2 mV at u_ru2 (315.432, 102.06)

The partition ran first. Its first whole run, with ``--record``, passed
every check. The GDS stage then ran again on the same routed database when
the pass-through script, an input of both levels' ECO stage, changed, which gave an equal
DEF but a new GDS, and the top's next run took the partition's report as
stale: it counted no partition power and read 1.26% and 1.22% of IR drop.
That run was stopped, the partition ran again on its final files (the run
above, ``record`` 15 of 15), and the top ran twice more: once with
``--record``, which failed ``ir`` because its pending row had been taken
out after the stale reading, and once with the row back, which is the run
above. The ``ir`` row is open as in 1.3, on the same model of the
partition's current (``make ir-feed-share``: only the four partition nodes
above 2.0%, VDD 2.81 to 3.17% and VSS 3.09 to 3.46%, the top's own cells at
most 1.64% and 1.47% in the solver).

Mutants are as in 1.3: the partition 27 of 30 (survivors 2, 21 and 30) and
19 of 20 (91), the top 29 of 30 (6) and 18 of 20 (92 and 105). An earlier
partition run, made before the header-only run gained its trials of a
header alone that ends as its symbol starts, left a survivor in the slice
store's ``end_sym`` compare, which that run now catches.

Own checks and views on the same databases::

    scan_shift srsf_ru: PASS, 8 chains of 763 to 764 flops (6110 in all), 104 spare flops outside the chains
    scan_shift srsf_top: PASS, 16 chains of 90 to 994 flops (15000 in all), 32 partition chains port to port, 192 spare flops outside the chains
    reset_xcheck srsf_ru rtl, final: PASS, 13 control outputs known
    reset_xcheck srsf_top rtl, final: PASS, 11 control outputs known
    flat_timing srsf_top-final: PASS, worst setup 2.4 ps (func SS), hold 9.6 ps (func FF)
    port_skew srsf_ru-6_final: PASS, 14.2 ps from the mean against 35.7 ps
    port_skew srsf_top-6_final: PASS, 12.3 ps from the mean against 35.7 ps
    equivalence srsf_ru final: PASS in 70 s
    equivalence srsf_top final: PASS in 49 s
    top_ir srsf_top: PASS. own cells VDD 10.11 mV (1.44 %), VSS 10.73 mV (1.53 %) against 14.0 mV (2.0 %)
    pin_file: PASS: all 566 pins of build/srsf_ru/final.def, all 1364 of build/srsf_top/final.def
    check_views: srsf_ru: PASS, 16 checks, 566 ports; srsf_top: PASS, 5 checks, 1364 ports
    check_vt: SLVT 22.8% (partition), 10.9% (top)
    check_withdrawn: PASS, fakeram_256x128 in none of 229 files

The flat check's worst setup path runs from ``ru2_axis_tlast`` to
``u_ru2/u_ingress.ready_last``, the partition's tready register, which the
ingress's new state made longer. The first run of the own checks on this
build stopped at the top's four-state check, where the crossing's new
assertion failed on unknown values before the reset had acted; the
assertion now holds off while its terms are unknown (ca83e25).

The 1.3 columns come from the release build of e06afbf (run record 026).

=================================  ============  ============  =============  =============
figure                             srsf_ru 1.3   srsf_ru       srsf_top 1.3   srsf_top
=================================  ============  ============  =============  =============
setup, func SS                     +6.1 ps       +3.0 ps       +18.9 ps       +13.1 ps
hold, FF                           +7.7 ps       +9.5 ps       +8.8 ps        +9.6 ps
power at the workload, TT          73.32 mW      73.02 mW      359.49 mW      357.23 mW
logic power (goal)                 33.23 (34.6)  32.94 (34.6)  26.20 (31.1)   25.16 (31.1)
static IR drop, sign-off           0.27%         0.37%         3.18% / 3.47%  3.17% / 3.46%
own IR check, own cells                                        1.67% / 1.54%  1.44% / 1.53%
cell area                          8,140 um2     8,004 um2     10,123 um2     9,988 um2
cells at synthesis                 52,289        51,619        43,430         44,040
flops                              6,108         6,110         14,992         15,000
routed wire                        327,650 um    321,789 um    843,239 um     817,063 um
global route, edges over capacity  0             0             8              20
coverage, lines / branches         99.1 / 98.6%  98.9 / 98.2%  99.3 / 98.0%   99.3 / 97.9%
mutants, all / control             27/30, 19/20  27/30, 19/20  29/30, 18/20   29/30, 18/20
=================================  ============  ============  =============  =============

The block's logic power is 4 x 32.94 + 25.16 = 156.9 mW.
The partition's worst setup fell by 3 ps, on paths through the ingress's
new state; the top's flat timing, which adds the partition's paths to the
top's ports, passes at +2.4 ps.

A clean clone of 78cbdc3, whose RTL, constraints and flow are those of
this build, passed CI 15 of 15 in 75 minutes, at a lower priority than the
sign-off runs. Not run: a release run, ``make signoff`` from a clean
clone, and the flow of earlier releases.

The ``ir`` check alone (``signoff run signoff/srsf_top.toml --only ir``,
output in a folder of its own, sign-off command 1.6d) ran again at 23a9d0e
on this build's files, whose later commits change documents only: VDD
3.166% at ``u_ru3`` and VSS 3.457% at ``u_ru2``, the same nodes and
figures as above, in 725 s.
