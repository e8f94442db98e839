Integration notes
=================

``srsf_top`` is delivered as one hard block of 504.414 x 252.207 um on the
ASAP7 PDK. It holds its own power mesh up to M9, the four partitions
``u_ru0`` to ``u_ru3`` and the eight band macros, and it needs from the chip
two clocks, two resets, the scan controls, a bump array on its M9 mesh and
the signal interfaces described in the interface chapter. This chapter gives
what the chip team needs to place, feed, clock, test and time the block.

Every measured figure below comes from the build of 00c3b8c and names the
run that made it. The sign-off runs are ``srsf_ru-final`` and
``srsf_top-final`` (the ``signoff`` command on each level's final
database). Figures that rest on the typical-only view of
``fakeram_256x64`` are estimates, and the tables say so.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - top ``srsf_top``
     - partition ``srsf_ru``
   * - GDS
     - ``build/srsf_top/final.gds``, with the partitions' layout merged in
     - ``build/srsf_ru/final.gds``
   * - DEF
     - ``build/srsf_top/final.def``
     - ``build/srsf_ru/final.def``
   * - netlist
     - ``build/srsf_top/final.v``, the partitions as instances of ``srsf_ru``
     - ``build/srsf_ru/final.v``
   * - SPEF
     - ``extracted_slow.spef``, ``extracted_typical.spef`` and ``extracted_fast.spef`` in ``build/srsf_top/results/asap7/srsf_top/base/``
     - the same names in ``build/srsf_ru/results/asap7/srsf_ru/base/``
   * - LEF
     - not built
     - ``build/srsf_ru/abstract/srsf_ru.lef``
   * - Liberty
     - not built
     - ``srsf_ru_slow.lib``, ``srsf_ru_typical.lib``, ``srsf_ru_fast.lib`` beside the LEF
   * - SDC
     - ``constraints/srsf_top_func.sdc``, ``constraints/srsf_top_shift.sdc``
     - ``constraints/srsf_ru_func.sdc``, ``constraints/srsf_ru_shift.sdc``

The mode files source the level's ports file, the top's crossings file and
the variation file from the project's root, as the constraints chapter
describes. A chip that needs an abstract of the top must derive it from the
final DEF and the timing from the netlist and SPEF, because the build writes
no LEF or Liberty of ``srsf_top``.

Outline and placement
---------------------

All coordinates are in um from the block's origin at the lower left corner
of its die, with the block at R0. The block was built and checked at R0
only. The placement site is 0.054 um wide and a row is 0.27 um high.

=====================  =======================  ==============================
item                   top ``srsf_top``          partition ``srsf_ru``
=====================  =======================  ==============================
die                    504.414 x 252.207         113.886 x 191.160
core                   1.080 to 503.334 in x,    1.080 to 112.806 in x,
                       1.080 to 251.127 in y     1.080 to 190.080 in y
die area               127,216.7 um2             21,770.4 um2
database units         1,000 a micron            1,000 a micron
=====================  =======================  ==============================

The partitions stand in a row on the south edge, all R0, and the band holds
the base-sequence table and the egress buffer along the north edge. The
table gives each instance's origin as the final DEF places it.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - origin (x, y)
     - orientation
   * - ``u_ru0``
     - ``srsf_ru``
     - 6.480, 6.480
     - R0
   * - ``u_ru1``
     - ``srsf_ru``
     - 132.336, 6.480
     - R0
   * - ``u_ru2``
     - ``srsf_ru``
     - 258.192, 6.480
     - R0
   * - ``u_ru3``
     - ``srsf_ru``
     - 384.048, 6.480
     - R0
   * - ``u_bseq_table.g_macro[0]`` to ``[3]``
     - ``fakeram_256x64``
     - 125.334, 162.054, 178.774, 215.514 at y = 207.360
     - MY, R0, MY, R0
   * - ``u_egress.g_macro[0]`` to ``[3]``
     - ``fakeram_256x64``
     - 272.214, 308.934, 325.654, 362.394 at y = 207.360
     - MY, R0, MY, R0
   * - slice banks of ``gen_slice[0]`` and ``[1]``, in each partition
     - ``fakeram_256x64``
     - 1.080 at y = 10.800, 53.376, 95.904, 138.432, in the partition's coordinates
     - MY
   * - slice banks of ``gen_slice[2]`` and ``[3]``, in each partition
     - ``fakeram_256x64``
     - 96.086 at the same heights
     - R0

The channels between the partitions are 11.970 um wide (x = 120.366 to
132.336, 246.222 to 258.192 and 372.078 to 384.048), and strips of 6.480 um
on the south, west and east edges hold the top's port buffers. The band
starts at y = 197.640. The floorplan chapter derives these sizes.

Keep-outs inside the block:

.. list-table::
   :header-rows: 1

   * - keep-out
     - area
     - purpose
   * - halo of every macro and partition
     - rows stop 2 um from it along x and 1 um along y
     - ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` of both levels' flow settings
   * - soft placement blockages
     - (125.327, 197.640) to (232.207, 207.360) and (272.207, 197.640) to (379.087, 207.360)
     - keep cells out of the channel under each band macro group, which carries the partitions' north pins
   * - fence ``passthru_stage1``
     - (120.366, 6.480) to (132.336, 197.640)
     - first pass-through stage only
   * - fence ``passthru_stage2``
     - (372.078, 6.480) to (384.048, 197.640)
     - second pass-through stage only

The chip places nothing inside the outline and routes nothing over it,
because every layer from M1 to M9 is in use there.

Pins
----

Every signal pin of the top lies on the die edge. Pins on the north and
south edges are M7 shapes 0.032 um wide and 0.069 um deep, and pins on the
west and east edges are M6 shapes 0.069 um deep and 0.032 um high. Positions
are the pin centres in the final DEF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - span
     - order
   * - ``ru0_axis_*``
     - south, M7
     - x = 73.744 to 90.384
     - west to east: ``tlast``, ``tready``, ``tvalid``, ``tdata[127]`` to ``tdata[0]``, at a pitch of 0.128 um
   * - ``ru1_axis_*``
     - south, M7
     - x = 199.568 to 216.208
     - as ``ru0``
   * - ``ru2_axis_*``
     - south, M7
     - x = 325.392 to 342.032
     - as ``ru0``
   * - ``ru3_axis_*``
     - south, M7
     - x = 451.344 to 467.984
     - as ``ru0``
   * - ``upb_in_*``
     - west, M6
     - y = 160.656 to 193.552
     - south to north: ``last``, ``valid``, ``data[255]`` to ``data[0]``, at a pitch of 0.128 um
   * - ``upb_out_*``
     - east, M6
     - y = 160.656 to 193.552
     - as ``upb_in_*``, at the same heights
   * - ``ahb_*``
     - north, M7
     - x = 144.656 to 156.688, and ``ahb_htrans[0]`` alone at x = 40.080
     - free
   * - ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - north, M7
     - x = 192.272, 192.400, 192.528
     -
   * - ``scan_mode``, ``scan_en``, ``core_clk``
     - north, M7
     - x = 203.792, 220.048, 256.016
     -
   * - ``scan_in``, ``scan_out``
     - north, M7
     - x = 192.656 to 272.144
     - free
   * - ``du_axis_*``
     - north, M7
     - x = 381.712 to 401.424
     - free

The supply pins are the ends of the M9 straps, 1.6 um wide, at the north
and south die edges. The block is meant to be fed through bumps on its M9
straps, as the section Power gives.

The partition's pins, for a team that places ``srsf_ru`` on its own, are M5
shapes 0.024 um wide. ``ru_axis_tdata[127]`` to ``ru_axis_tdata[0]`` run
west to east from x = 69.612 to 81.804 at a pitch of 0.096 um on its south
edge, followed by ``tvalid``, ``tlast`` and ``tready`` up to x = 82.092. All
other signal pins are on its north edge between x = 0.780 and 92.460. Its
supply pins are its 52 VDD and 52 VSS M5 straps over its full height.

Routing layers
--------------

=======  =================================  ===============================
layer    top                                partition
=======  =================================  ===============================
M1       cell pins and rails                cell pins and rails
M2, M3   signals, rails on M2               signals, rails on M2
M4       signals and clocks                 signals and clocks
M5       signals, clocks, supply straps     signals, clocks, supply pins
M6, M7   signals and clocks, over the       not used
         partitions too, and the pins
M8, M9   power mesh only                    not used
=======  =================================  ===============================

The partition obstructs M1 to M5 over its whole outline, so the top crosses
it on M6 and M7 only. No layer up to M9 is left free for the chip over the
block. The routed wire of the top is 1,077,324 um (M6 354,591 um, the largest
share) and that of a partition 326,773 um (sign-off ``routing``,
``srsf_top-final`` and ``srsf_ru-final``).

Power
-----

The grid is built level by level, and each level's static IR drop has its
own share of the 3% that the specification allows on each rail.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - where
   * - M1, M2
     - rails 0.018 um wide on every row
     - both levels
   * - M5
     - straps 0.12 um wide, VDD and VSS 0.192 um apart, pitch 2.16 um, first VSS strap 1.08 um inside the core
     - both levels; in the partition they are its supply pins
   * - M8
     - straps 0.8 um wide, horizontal, VSS at y = 3.08 + 10.8 k and VDD at y = 8.48 + 10.8 k
     - whole die
   * - M9
     - straps 1.6 um wide, vertical, VSS at x = 5.08 + 21.6 k and VDD at x = 10.48 + 21.6 k
     - whole die

Via stacks from M8 down to M5 stand wherever an M8 strap crosses an M5
strap of its net, over the partitions too, with a cut pitch of 0.078 um.
The M8 to M9 vias have a cut pitch of 0.114 um. Each partition strap is
therefore fed every 10.8 um along its length.

The top's IR-drop run assumes a bump array on M9 that the chip must provide
at least as densely. VDD and VSS bumps of 16 um alternate in a checkerboard,
and each is centred on an M9 strap of its own net.

====================  =========================================================
term                  value
====================  =========================================================
bump columns          12, every second M9 period (43.2 um), column k at
                      x = 10.48 + 43.2 k
bump rows             6, row j at y = 20 + 40 j um
checkerboard          a VDD bump on the VDD strap of column k where k + j is
                      even, otherwise a VSS bump on the VSS strap 5.4 um west
bumps                 36 on each rail
feed points           9 on the strap under each bump, 2 um apart over its
                      16 um, so 324 on each rail
partition feed        936 VDD and 884 VSS points, where the top's via stacks
                      land on its M5 straps
====================  =========================================================

``flow/scripts/bump_feeds.py`` writes the bump feed points from the top's
placed DEF, and ``flow/scripts/partition_feeds.py`` writes the partition's
from where the top's M8 straps cross it. Both lists stand as
``power.sources`` in the level's sign-off configuration.

Static IR drop at the workload, with ideal supplies at the feed points, at
0.7 V:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - partition
     - 1.0% (7 mV)
     - 0.45% (3.15 mV at ``memory_clock_buffer_2``, 20.304, 137.97)
     - 0.417% (2.92 mV at ``input212``, 64.017, 189.54)
     - ``srsf_ru-final``, ``ir``
   * - top, worst
     - 2.0% (14 mV)
     - 8.34% (58.4 mV at ``u_ru3``, 441.48, 102.06), open
     - 7.42% (52.0 mV at ``u_ru2``, 315.432, 102.06), open
     - ``srsf_top-final``, ``ir``
   * - top's own cells
     - 2.0%
     - 6.15% (43.1 mV in the east strip at 500.04, 105.57)
     - 4.71% (33.0 mV at 256.12, 100.44)
     - voltage maps of ``srsf_top-final``
   * - top's cells in the band
     - 2.0%
     - 3.26% (22.8 mV)
     - 3.26% (22.8 mV)
     - voltage maps of ``srsf_top-final``
   * - both levels flat
     - 3%
     - not measured
     - not measured
     -

The top's run draws each partition's power at one point at its centre, so
its worst figure stands on the partitions' centres. The figures rest on the
macro power from the view and the limits, so they are estimates.

Power at the workload (``+test=workload`` in function mode, TT, core clock
at 714 ps and fabric clock at 1.43 ns):

.. list-table::
   :header-rows: 1

   * - part
     - power
     - run
   * - four partitions
     - 324.7 mW (4 x 81.18 mW, each from its own workload run)
     - ``srsf_top-final``, ``power``
   * - eight band macros
     - 40.0 mW (3.90 mW each from the view and 1.1 mW each from the limits)
     - ``srsf_top-final``, ``power``
   * - top's own cells
     - 30.0 mW
     - ``srsf_top-final``, ``power``
   * - whole block
     - 394.8 mW over a run of 40,092.6 ns
     - ``srsf_top-final``, ``power``
   * - one partition
     - 81.18 mW, of it 40.09 mW in its eight macros and 5.86 mW in its clock tree
     - ``srsf_ru-final``, ``power``

Each macro is taken at 5 mW, as the specification asks: its view charges
3.90 to 3.93 mW, and the limits add 1.1 mW. The activity comes from a
simulation without cell delays, so glitch power is left out, and every
figure that contains the macros is an estimate.

Clocks
------

==============  =========  ============  ==========  ==============  =============
clock           pin        function      scan shift  setup margin    hold margin
==============  =========  ============  ==========  ==============  =============
``core_clk``    north, M7  714 ps        10 ns       21 ps           8 ps
``fabric_clk``  north, M7  1,428.57 ps   10 ns       40 ps           8 ps
==============  =========  ============  ==========  ==============  =============

The two clocks are asynchronous in function and need no relation to each
other. The SDC gives both a 50% duty cycle and a ``BUFx2_ASAP7_75t_L``
driver at the pin. The block was closed with the uncertainties above and
with no other allowance for jitter.

Insertion delay from the pin to the registers, from sign-off ``clocks`` and
the timing reports of each corner (``timing/func/<corner>/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean
     - earliest to latest register
     - skew
     - port registers from the mean (limit)
   * - top ``core_clk``
     - SS
     - 583.4 ps
     - 557.4 to 618.8 ps
     - 61.4 ps
     - 35.5 ps (35.7 ps)
   * - top ``core_clk``
     - TT
     - 425.2 ps
     - 403.2 to 458.9 ps
     - 55.7 ps
     - 33.7 ps (35.7 ps)
   * - top ``core_clk``
     - FF
     - 333.9 ps
     - 315.0 to 366.3 ps
     - 51.3 ps
     - 32.4 ps (35.7 ps)
   * - top ``fabric_clk``
     - SS
     - 159.4 ps
     - 158.0 to 160.7 ps
     - 2.7 ps
     - 1.4 ps (71.4 ps)
   * - top ``fabric_clk``
     - TT
     - 114.3 ps
     - 113.0 to 115.6 ps
     - 2.5 ps
     - 1.3 ps (71.4 ps)
   * - top ``fabric_clk``
     - FF
     - 87.9 ps
     - 86.8 to 89.1 ps
     - 2.4 ps
     - 1.2 ps (71.4 ps)
   * - partition ``core_clk``
     - SS
     - 350.6 ps
     - 343.0 to 374.7 ps
     - 31.7 ps
     - 24.1 ps (35.7 ps)
   * - partition ``core_clk``
     - TT
     - 255.2 ps
     - 249.1 to 268.3 ps
     - 19.2 ps
     - 13.0 ps (35.7 ps)
   * - partition ``core_clk``
     - FF
     - 200.2 ps
     - 193.8 to 209.8 ps
     - 16.0 ps
     - 9.6 ps (35.7 ps)

The top's rows count its own 14,902 ``core_clk`` and 90 ``fabric_clk``
registers, and the partition's rows its 6,108. The largest clock slew at a
register is 55.2 ps at TT in the top and 26.2 ps in the partition, against
60 ps. Inside the top, buffers in front of each partition's clock pin bring
the partitions' registers to the top's mean arrival (the floorplan chapter,
section Clock tree). The partitions' timing views require a period of at
least 700.7 ps at SS, so ``core_clk`` keeps 13.3 ps on that check
(``srsf_top-final``, ``min_period.rpt``).

What the chip's tree must provide:

* ``core_clk`` and ``fabric_clk`` at their pins, with the edge of the
  modelled driver or a faster one.
* A balance that takes the block as a sink whose insertion delay is the mean
  above (583.4 ps for ``core_clk`` and 159.4 ps for ``fabric_clk`` at SS).
  Every port budget counts from the block's mean register arrival, so any
  offset between the chip's interface registers and that mean comes out of
  the budgets in the section Timing.
* In scan shift, both clocks at 10 ns. The scan shift checks ran them in
  phase.

Every path between the two clocks ends in the register crossing
``u_cdc`` (two-stage synchronizers on the toggles and on each side's view of
the other's reset, held data qualified by them). The chip must add no other
path between the clock domains through the block's ports.

Resets
------

``core_rst_n`` is asynchronous at the pin. A three-stage synchronizer on
``core_clk`` and a registered tree of two stages bring it to every core
register of the top and the partitions. The registers' reset inputs follow
the pin at the fifth ``core_clk`` edge, counting the edge that samples it.
Assertion takes the same path as release, because the registers use the
reset synchronously.
``fabric_rst_n`` is used directly as the synchronous reset of the AHB side,
so the system must release it synchronously to ``fabric_clk``. It is timed
against ``fabric_clk`` with the AHB budget.

Both clocks must run while a reset is asserted. Each reset must stay
asserted for at least 16 cycles of ``core_clk`` and 16 cycles of
``fabric_clk``, which is 23 ns at the functional clocks. The two resets may
be asserted and released in any order. Power-up counts as a core reset.

.. list-table::
   :header-rows: 1

   * - ports
     - core reset alone
     - fabric reset alone
   * - ``ruN_axis_tready``
     - low while the core is in reset; afterwards each partition accepts and discards beats up to and including the first ``tlast``, so the first section after any core reset, power-up included, is lost
     - no effect
   * - ``du_axis_*``
     - ``tvalid`` low in reset; the section being sent is cut, and the first beat after the reset is the abort beat (kind 15, ``tuser`` and ``tlast`` 1)
     - no effect
   * - ``ahb_*``
     - every access to a core resource ends with ERROR and writes nothing while the fabric side sees the core in reset; ``FSTATUS`` bit 0 is 1 for that time
     - ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 in reset; an access in flight is abandoned, and the slave accepts an access in the first cycle after the reset ends
   * - ``upb_out_*``
     - no effect; the bus keeps its two cycles
     - no effect
   * - configuration
     - both banks, the boundary and the counters return to their reset values
     - the core keeps running on its committed configuration

The interface chapter gives the outcome of a reset during an AHB access in
full.

Test
----

Every register is an ``SDFH`` scan flop, and every clock gate is an
``ICGx1`` whose test enable is ``scan_en`` (204 gates in the top's netlist and
11 in the partition's). A clock gate also opens while its domain is in reset.

=========  ===========  =============  ============  ============  ====================
mode       ``scan_en``  ``scan_mode``  core_clk      fabric_clk    timed by
=========  ===========  =============  ============  ============  ====================
function   0            0              714 ps        1,428.57 ps   sign-off ``func``
shift      1            1              10 ns         10 ns         sign-off ``shift``
=========  ===========  =============  ============  ============  ====================

``scan_en`` selects the scan input of every flop and opens every clock gate,
so all flops shift. ``scan_mode`` reaches the partitions' pins and is read by
no logic in either level. A capture with ``scan_en`` at 0 is therefore the
functional logic, which both modes time (the constraints chapter, section
Clocks and modes). The resets may stay asserted while the chains shift.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - flops a chain
   * - ``8r`` to ``8r+7`` for r = 0 to 3
     - partition ``u_ru<r>``, its chains 0 to 7, connected straight to its pins
     - ``core_clk``
     - 763 (chains 0, 2, 4, 6) and 764 (chains 1, 3, 5, 7)
   * - 32 to 46
     - the top's ``core_clk`` registers
     - ``core_clk``
     - 993 (32, 33, 35, 37, 39, 41, 43, 45) and 994 (34, 36, 38, 40, 42, 44, 46)
   * - 47
     - the top's ``fabric_clk`` registers
     - ``fabric_clk``
     - 90

The chain lengths come from the scan-chain reports of the build
(``scan_chains.tsv`` of each level). The flops have an inverted output only,
so a chain of odd length returns its pattern inverted at ``scan_out``. The
own scan shift simulation passed a 25-bit pattern through every chain of
both routed netlists, with the resets asserted (400 bits checked at the top,
200 in the partition, no errors). The pass-through stages are in chains 37
and 38, so ``upb_out_*`` carries chain data while the chains shift.

Timing
------

Every budget counts from the mean clock arrival at the block's registers.
Every minimum input and output delay is 0, every input is driven by
``BUFx2_ASAP7_75t_L`` and every output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, input and output
     - ``shift``, input and output
   * - ``ruN_axis_*``
     - ``core_clk``
     - 285 ps
     - 285 ps
   * - ``du_axis_*``
     - ``core_clk``
     - 320 ps
     - 320 ps
   * - ``upb_in_*``, ``upb_out_*``
     - ``core_clk``
     - 360 ps
     - 360 ps
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 715 ps
     - 715 ps
   * - ``scan_in``, ``scan_out`` bits 0 to 46
     - ``core_clk``
     - 71.4 ps (10% of the period)
     - 5 ns
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``fabric_clk``
     - 142.9 ps (10% of the period)
     - 5 ns
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1
   * - ``core_rst_n``
     - none
     - ``set_max_delay`` of 714 ps, no hold check
     - ``set_max_delay`` of 10 ns, no hold check

Measured at the interfaces (``srsf_top-final``, worst endpoint whose worst
path starts or ends at the interface, setup in ``func`` at SS and hold in
``func`` at FF):

.. list-table::
   :header-rows: 1

   * - interface
     - setup, SS
     - hold, FF
   * - ``ruN_axis_tdata``, ``tvalid`` in
     - +15.6 ps, +6.4 ps
     - +17.6 ps, +30.0 ps
   * - ``ruN_axis_tlast`` in
     - -4.9 ps (``ru1``, open)
     - +22.3 ps
   * - ``ruN_axis_tlast`` to ``ruN_axis_tready``
     - +26.6 ps (``ru2``)
     - +35.5 ps (``ru3``)
   * - ``du_axis_tready`` in
     - +1.5 ps
     - +18.4 ps
   * - ``du_axis_*`` out
     - +99.0 ps
     - +61.9 ps
   * - ``upb_in_*`` in
     - -23.1 ps (``upb_in_data[115]``, open)
     - +3.8 ps
   * - ``upb_out_*`` out
     - +54.7 ps
     - +64.6 ps
   * - ``ahb_*`` in
     - +311.6 ps
     - +10.5 ps
   * - ``ahb_*`` out
     - +429.5 ps
     - +63.1 ps
   * - ``fabric_rst_n`` in
     - +379.0 ps
     - +20.1 ps
   * - ``core_rst_n``, bound
     - +563.9 ps
     - no check

Worst slack of each level by mode and corner (sign-off ``slack``):

=========  =====  =========  =========  =========  =======  =======  =======
level      mode   setup SS   setup TT   setup FF   hold SS  hold TT  hold FF
=========  =====  =========  =========  =========  =======  =======  =======
top        func   -49.1      +52.5      +66.7      +23.4    +15.2    +3.8
top        shift  +4,439.9   +4,604.9   +4,680.6   +23.4    +15.2    +3.8
partition  func   +14.8      +27.9      +35.0      +26.5    +14.7    +9.1
partition  shift  +4,187.3   +4,274.4   +4,323.9   +26.5    +14.7    +9.1
=========  =====  =========  =========  =========  =======  =======  =======

All figures are in ps.

Paths that touch ``fakeram_256x64`` are estimates, since its view is typical
only and is derated by 10%.

U-plane pass-through
~~~~~~~~~~~~~~~~~~~~

``upb_out_*`` is ``upb_in_*`` delayed by exactly two ``core_clk`` cycles in
every cycle. The first stage (``u_passthru.first_*``, 258 flops) stands in
the channel between ``u_ru0`` and ``u_ru1``, and the second
(``u_passthru.out_*``, 258 flops) in the channel between ``u_ru2`` and
``u_ru3``, so the three segments of about 126, 252 and 126 um are one cycle
each. Both stages have no reset, because the bus has no ready signal and
must keep its latency through a core reset. Their contents are unknown for
the first two cycles after power-up. No timing exception is needed for them.

Ingress tready
~~~~~~~~~~~~~~

``ruN_axis_tready`` follows ``ruN_axis_tlast`` through the partition's
ingress without a register, in the same cycle. The path goes from the top's
pin through a port buffer into the partition and back out. With 285 ps
outside the block at each end and the 21 ps setup margin, both levels
together have 714 - 285 - 285 - 21 = 123 ps, of which the partition has 63 ps
within its own budgets of 315 ps (the constraints chapter, section Partition
budgets). The RU side must drive ``tlast`` from a register and must not make
``tlast`` depend on ``tready``. Sign-off measures +26.6 ps of setup on this
path at the top and +14.8 ps in the partition, at SS.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - func
     - scan is off in function
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - shift
     - the tester holds both high while the chains shift
   * - ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period between ``core_clk`` and ``fabric_clk``, both ways
     - every mode
     - asynchronous clocks; every path ends at a synchronizer or at a register that a synchronized toggle qualifies, and one period is well inside the synchronizers' two cycles
   * - ``set_false_path -hold`` between the two clocks, both ways
     - every mode
     - hold between asynchronous clocks has no meaning
   * - ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period from ``core_rst_n``
     - every mode
     - the pin is asynchronous and reaches only the first stage of the reset synchronizer
   * - ``set_false_path -hold`` from ``core_rst_n``
     - every mode
     - as above
   * - ``set_max_delay`` of 10 ns from ``scan_en`` and ``scan_mode``
     - flow only
     - the controls switch only between shift cycles; the flow leaves them free so that repair sees the shift paths
   * - ``set_false_path -hold`` from ``ruN_axis_tlast`` to ``ruN_axis_tready``
     - flow only
     - the router's timer derates the reference register late at the input and early at the output of this path; sign-off times its hold

Sign-off counts 10 exceptions at the top and 4 in the partition (the case
analysis of both modes, and at the top the bounds of the crossings and of
the core reset). None is a blanket exception.

Open at release
---------------

The block is not signed off. These items stand in ``signoff/pending`` with
their figures from the sign-off runs of the build of 00c3b8c.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect on integration
   * - partition, ``ru_axis_tlast`` port buffer
     - the pin drives the ingress logic with no buffer; a build that kept one left the top unroutable
     - the partition's own run is open, which keeps the top's run open
   * - top setup at ``func`` SS
     - -49.1 ps on 57 of 32,088 ends, 0.81 ns in all, worst ``u_ru0/hold_rsp_data[73]`` into the combiner; TT, FF and the shift mode pass
     - 12 of the ends are at the interfaces: 11 from ``upb_in_data`` and one from ``ru1_axis_tlast``
   * - top slew
     - 7 pins over 0.32 ns at SS, 4 at TT and 3 at FF, worst 0.57 ns at ``u_egress.u_combiner.held[2][109]``
     - inside the block
   * - top static IR drop
     - 8.3% on VDD and 7.4% on VSS against the top's 2%
     - denser bumps or wider M8 and M9 straps are called for and not yet tried, so the bump array above may change
   * - top DRC, M6.W.2
     - 1,982 markers of the M6 width limit of 640 nm along the partitions' north edge, at the via stacks under the 0.8 um M8 straps
     - M8 straps of at most 0.64 um, or fewer cut rows, are called for, which would change the mesh above

One of the project's own checks is also open at release. Flat timing of
both levels with the router's timer reads -59.4 ps of setup on 75 ends and
-19.9 ps of hold on the four ``tlast``-to-``tready`` paths at SS. The own
port-register script puts the top's port registers 31.5 ps from the mean at
FF, within the 35.7 ps window that sign-off's ``clocks`` check also holds.
