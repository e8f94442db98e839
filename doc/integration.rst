Integration notes
=================

``srsf_top`` is delivered as one hard block of 504.414 x 252.207 um on the
ASAP7 PDK. It holds its own power mesh up to M9, the four partitions
``u_ru0`` to ``u_ru3`` and the eight band macros, and it needs from the chip
two clocks, two resets, the scan controls, a bump array on its M9 mesh and
the signal interfaces described in the interface chapter. This chapter gives
what the chip team needs to place, feed, clock, test and time the block.

The section Changes from 1.3 and the list of open items at the end of
this chapter give the figures of the build of c68cbde (run record 027),
which mends six faults of the RTL and is not a release. Every other
measured figure below comes from the whole sign-off runs and the own
checks of the release build of 1.3 (commit e06afbf, ``make signoff`` from a
clean clone, run record 026) and names the run that made it. ``make views``
ran in the same clone on the release databases. The sign-off runs are
``srsf_ru-final`` and ``srsf_top-final``, the ``signoff`` command on each
level's final layout, the partition first. Figures of 1.2 come from the
release build of 7575032 (run record 024). Figures of 1.1 come from the
release build of f434ff7 (run record 022). Figures of 1.0 come from the
clean build of 671b307, which equals 1.0, or from the build of 8efc604
where the text names it. Figures that rest on the typical-only view of
``fakeram_256x64`` are estimates, and the tables say so.

Changes from 1.3
----------------

The build of c68cbde (run record 027) mends six faults of the RTL that
failing testbench runs showed, and lays both levels out again. It is not a
release. The pins, the floorplan, the power grid and the constraints are
those of 1.3. The chip sees these changes in the block's behaviour:

* A section before the symbol that starts next is late once that symbol is
  known, also before the first start after a reset. Such a section ends at
  its ``tlast`` and is counted in LATE, where in 1.3 its RU could stall.
* After a reset the first symbol to start is the earliest of the headers
  accepted in the first cycle that has any, not the lowest-numbered RU's.
* A skip goes to the earliest of the symbols in fill and counts once in
  SKIPPED, whatever its number.
* A header beat with ``tlast`` is taken into a slice as any header is, and
  its section ends short once the ``tlast`` rule allows.
* A write of the bank that new headers take, made before the first header
  after a reset, holds headers back for about eight core cycles, as a
  commit does. A pending commit puts both banks in use from its write on.
* In a core reset the crossing copies the acknowledge four core cycles
  after the status rises, so the fabric side always answers an access that
  the reset cut with ERROR.

Besides the new netlists, the layout differs from 1.3 in one way. The
pass-through bus's port buffers whose net spans more than 60 um are BUFx6f
(235 of 258), because the first registers stand in the first channel,
about 120 um from the west pins. The flow's ECO stage also fails now on
any violation in its router's report.

The 1.3 column comes from the release build of e06afbf (run record 026)
and the other from the build of c68cbde (run record 027). The top's clock
insertion moved by at most 1.6 ps, so a chip balanced against 1.3 stays
balanced.

============================================  =============  =====================  =================================
figure                                        1.3            c68cbde                run
============================================  =============  =====================  =================================
partition power at the workload, TT           73.32 mW       73.02 mW               ``srsf_ru-final``, ``power``
partition logic power, macros aside           33.23 mW       32.94 mW               ``srsf_ru-final``, ``goals``
top's own logic power                         26.20 mW       25.16 mW               ``srsf_top-final``, ``goals``
block logic power (4 x partition + top)       159.1 mW       156.9 mW               both runs
block power at the workload, TT               359.49 mW      357.23 mW              ``srsf_top-final``, ``power``
partition worst setup, ``func`` SS            +6.08 ps       +3.04 ps               ``srsf_ru-final``, ``slack``
partition worst hold, ``func`` FF             +7.7 ps        +9.5 ps                ``srsf_ru-final``, ``slack``
top worst setup, ``func`` SS                  +18.9 ps       +13.1 ps               ``srsf_top-final``, ``slack``
top worst hold, ``func`` FF                   +8.8 ps        +9.6 ps                ``srsf_top-final``, ``slack``
flat worst setup and hold, ``func``           +7.7, +7.8 ps  +2.4, +9.6 ps          own flat timing
insertion delay of the partition's slow view  217.6 ps       220.2 ps               partition abstract
partition ``core_clk`` mean insertion, SS     213.6 ps       209.6 ps               ``srsf_ru-final``, ``clocks``
top ``core_clk`` mean insertion, SS           348.5 ps       348.7 ps               ``srsf_top-final``, ``clocks``
top ``core_clk`` mean insertion, TT           274.6 ps       276.0 ps               ``srsf_top-final``, ``clocks``
top ``core_clk`` mean insertion, FF           235.8 ps       237.4 ps               ``srsf_top-final``, ``clocks``
top global route, gcell edges over capacity   8              20, none in a channel  flow's global route
top cell area                                 10,123 um2     9,988 um2              ``srsf_top-final``, ``placement``
own IR check, top's own cells, VDD and VSS    1.67%, 1.54%   1.44%, 1.53%           own IR check
============================================  =============  =====================  =================================

Changes from 1.2
----------------

Release 1.3 adds spare cells to both levels, so that a later fix can be made
in the metal layers alone. The RTL, the constraints, the power grid and the
pins of both levels are those of 1.2. Both levels were laid out again, the
partition from the same synthesized netlist as in 1.2. The top's synthesis
reads the rebuilt partition's slow view, and it gave 43,430 cells against
43,760. No pin moved at either level (the pin checks on the placed, final
and hand-off DEFs).

The spares stand in clusters of two INV, two NAND2, two NOR2, an AO21, an
OA21, a BUFx2, a BUFx4, two ``SDFHx1`` flops and a TIEHI, all RVT, with a
tie cell that holds every input low. The floorplan chapter (section Spare
cells) gives the plan. They serve no function, take no clock and join no
scan chain. The chip needs nothing for them.

==============  ========  =====  ==========
level, region   clusters  cells  area, um2
==============  ========  =====  ==========
partition core  52        728    84.16
top band        59        826    95.48
top south       13        182    21.04
top west        5         70     8.09
top east        5         70     8.09
top channels    14        196    22.66
==============  ========  =====  ==========

Every standard cell of the partition stands within 17.2 um of a full
cluster, and every one of the top within 39.5 um (the pass-through bus
repeaters in the middle channel's bus rows are the farthest). The spares
leak 0.08 uW in each partition and 0.16 uW at the top at TT.

Three other changes came with the new layout:

* The cap on SLVT cells leaves every cell that drives a clock net alone. In
  1.2 it had sent 99 of the partition's SLVT tree buffers back to LVT after
  the tree was built.
* Cells of the band's units that global placement leaves over a partition
  go up into the band above it before legalization. In 1.2 bank 1's
  threshold registers had been taken from there to the west and south
  strips, and the clock gate of threshold word 17 stood in the first
  channel between them. No cell of the sorter, the energy sum, the
  threshold registers or the sequencer now stands in a channel or a strip.
* A pass-through bus net longer than 200 um gets a repeater halfway after
  placement, which lands in the middle channel. A 245 um net from the
  third channel to the first had read 349 ps of slew in sign-off against
  the limit of 320 ps.

The 1.2 column comes from the release build of 7575032 (run record 024)
and the 1.3 column from the build of b9fe2a4, whose figures were recorded
for the release (run record 025). The last column names the run or report.

=============================================  ============  ============  ==================================
figure                                         1.2           1.3           run
=============================================  ============  ============  ==================================
partition power at the workload, TT            73.22 mW      73.32 mW      ``srsf_ru-final``, ``power``
partition logic power, macros aside            33.13 mW      33.23 mW      ``srsf_ru-final``, ``goals``
partition clock network power                  4.35 mW       4.19 mW       ``srsf_ru-final``, ``power``
top's own logic power                          26.52 mW      26.20 mW      ``srsf_top-final``, ``goals``
block logic power (4 x partition + top)        159.0 mW      159.1 mW      both runs
block power at the workload, TT                359.42 mW     359.49 mW     ``srsf_top-final``, ``power``
partition worst setup, ``func`` SS             +5.89 ps      +6.08 ps      ``srsf_ru-final``, ``slack``
partition worst hold, ``func`` FF              +8.7 ps       +7.7 ps       ``srsf_ru-final``, ``slack``
top worst setup, ``func`` SS                   +21.1 ps      +18.9 ps      ``srsf_top-final``, ``slack``
top worst hold, ``func`` FF                    +10.3 ps      +8.8 ps       ``srsf_top-final``, ``slack``
partition clock skew                           27.2 ps       21.5 ps       ``srsf_ru-final``, ``clocks``
insertion delay of the partition's slow view   195.0 ps      217.6 ps      partition abstract
partition ``core_clk`` mean insertion, SS      191.2 ps      213.6 ps      ``srsf_ru-final``, ``clocks``
top ``core_clk`` mean insertion, SS            379.5 ps      348.5 ps      ``srsf_top-final``, ``clocks``
top ``core_clk`` mean insertion, TT            299.5 ps      274.6 ps      ``srsf_top-final``, ``clocks``
top ``core_clk`` mean insertion, FF            257.0 ps      235.8 ps      ``srsf_top-final``, ``clocks``
top ``fabric_clk`` mean insertion, SS          78.5 ps       79.9 ps       ``srsf_top-final``, ``clocks``
top global route, gcell edges over capacity    27            8             flow's global route
top cell area                                  9,871 um2     10,123 um2    ``srsf_top-final``, ``placement``
=============================================  ============  ============  ==================================

The top's mean ``core_clk`` insertion fell by 31.0 ps at SS, 24.9 ps at TT
and 21.2 ps at FF, more than the 10 ps that a chip's tree could absorb
unchanged, so the chip must balance its tree against the new figures of
the section Clocks. The top's tree was all SLVT in 1.2 too, so the SLVT cap
is not the cause at the top. For the new placement the tree builder made
1,387 buffers with 1,168 leaves for ``core_clk``, against 933 and 821, and
aimed its leaves at a slew of 37.5 ps against 33.1 ps. The partition's
mean insertion rose by 22.4 ps at SS with its tree kept in SLVT, which the
top's balance takes in through the view (fewer buffers at the partitions'
clock pins). Its skew fell from 27.2 to 21.5 ps. The causes of both
insertion changes were not traced further than the trees' buffer counts.

Changes from 1.1
----------------

Release 1.2 changes the top's floorplan. The RTL, the constraints, the
power grid and the ports of both levels are those of 1.1. Both levels were
laid out again, and the partition from the same synthesized netlist as in
1.1. The top's synthesis reads the partition's slow view, and it gave
43,760 cells against 45,268.

Every signal pin of both levels is placed from a pin file that was written
from the 1.1 release DEF (``flow/srsf_top/pins.csv`` with 1,364 pins and
``flow/srsf_ru/pins.csv`` with 566), and each build checks its placed and
final DEF against that file. Release 1.2 moved no pin at either level, so
the chip keeps the pin assignment of 1.1.

The egress buffer's group moved from x = 300.024 um to the band's east end
(x = 396.414 to 503.294 um, macros at 396.414, 433.134, 449.854 and
486.574 um). The channels are closed to the band's logic. Global placement
sees soft blockages over them and legalization hard ones, and after
detailed placement only the channels' top rows, from y = 195.48 um, stay
blocked. Each partition's 220 stage flops are fenced above its north pins.
The pass-through fences take the bus rows (y = 150.12 to 195.48 um), and
the inverters before the second stage and the clock buffers that feed only
the stages join them. The top places at a density of 0.68 and stitches its
scan chains after global placement, and each clock gate copy starts at the
register nearest its group's centre. The ECO stage repairs in up to three
rounds, at the top with a setup margin of 20 ps. The floorplan chapter
(section Band macro floorplan) and the run record "023 Band macro
floorplan" give the tries behind these choices.

In the final layout no cell of the sorter, the energy sum or the sequencer
stands in a channel (``scripts/band_units.py`` on the final DEF). One clock
gate of a threshold word, ``u_regs.g_bank[1].g_threshold[17].u_gate.u_icg``,
stands in the first channel at (122.688, 93.690) um. Three of the four
registers that it clocks stand in the west and south strips, among the 18
cells of the threshold words that spilled there. Global routing of the top ended with 27
gcell edges over capacity, none of them in a channel, against 380 in 1.1.

The 1.1 column comes from the release build of f434ff7 (run record 022)
and the 1.2 column from that of 7575032. The last column names the run or
report that gave both figures.

=============================================  ============  ============  ==================================
figure                                         1.1           1.2           run
=============================================  ============  ============  ==================================
clock gates in the partition (from the RTL)    141 (43)      151 (43)      final netlist
partition power at the workload, TT            72.58 mW      73.22 mW      ``srsf_ru-final``, ``power``
partition logic power, macros aside            32.49 mW      33.13 mW      ``srsf_ru-final``, ``goals``
top's own logic power                          30.74 mW      26.52 mW      ``srsf_top-final``, ``goals``
block logic power (4 x partition + top)        160.7 mW      159.0 mW      both runs
block power at the workload, TT                361.06 mW     359.42 mW     ``srsf_top-final``, ``power``
partition worst setup, ``func`` SS             +5.75 ps      +5.89 ps      ``srsf_ru-final``, ``slack``
partition worst hold, ``func`` FF              +8.9 ps       +8.7 ps       ``srsf_ru-final``, ``slack``
top worst setup, ``func`` SS                   +7.8 ps       +21.1 ps      ``srsf_top-final``, ``slack``
top worst hold, ``func`` FF                    +9.9 ps       +10.3 ps      ``srsf_top-final``, ``slack``
insertion delay of the partition's slow view   195.3 ps      195.0 ps      partition abstract
top ``core_clk`` mean insertion, SS            338.0 ps      379.5 ps      ``srsf_top-final``, ``clocks``
top ``fabric_clk`` mean insertion, SS          104.9 ps      78.5 ps       ``srsf_top-final``, ``clocks``
top global route, gcell edges over capacity    380           27            flow's global route
top's own cells, own IR check, VDD / VSS       1.94 / 1.76%  1.42 / 1.53%  ``make own-ir-top``
=============================================  ============  ============  ==================================

The top's own logic power fell by 4.22 mW. Its layout holds 55,725 cells
against 63,779, its routed wire is 829,506 um against 1,036,159 um, and its
clock network draws 7.02 mW against 10.09 mW. The top's worst setup path
now runs from ``ru0_axis_tlast`` into ``u_ru0``, and its ECO stage needed
one round. The mean ``core_clk`` insertion rose by 41.5 ps and that of
``fabric_clk`` fell by 26.4 ps, so the chip must balance its tree against
the new figures of the section Clocks. The partition draws 0.64 mW more,
0.16 mW of it in its clock tree (4.35 mW against 4.19 mW).

Partition power from 1.1 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition draws 73.22 mW at the workload (TT) in the release build of
7575032 against 72.58 mW in the release build of f434ff7, from the same
synthesized netlist. The 0.64 mW lies in the cells that the clock tree and
the timing repair chose for the new placement, not in longer wires. The
routed wire of 7575032 is 1,628 um shorter (322,458 um) and its capacitance
0.78 pF lower. Of the rise, 0.45 mW is internal power, 0.19 mW switching
power and 0.005 mW leakage. The table gives the per-instance power of the
power check, with the 1.1 columns from the release build of f434ff7 and the
1.2 columns from the release build of 7575032. Its first five rows make up
the clock power of the report (4.19 mW and 4.35 mW). The memories draw a
further 8.80 mW in both builds that is not listed by instance. When each
cell that the flow added is counted with the unit whose cells share its
nets, the slice store gains 0.25 mW (0.20 mW of it in clock buffers), lane 6
gains 0.21 mW (0.11 mW in repeaters) and the read path 0.19 mW, while lanes
3 and 0 lose 0.10 mW and 0.08 mW.

The 1,189 registers on the ungated clock (read path, slice store, hold port,
control, energy output and ingress) are clocked from 58 leaf buffers in
7575032 against 47 in f434ff7, and 29 of these leaves are BUFx12f, BUFx16f
or BUFx24 where f434ff7 had one. Twelve BUFx24 leaves drive 21 registers
each on average, mostly those of the slice store and the read path between y
= 93 and 110 um, where f434ff7 drove 26 on average from each BUFx6f. The
leaves draw 0.23 mW more for the same clock pins, and the levels above them
draw 0.08 mW more switching power for 36 fF more wire and the larger leaf
inputs. The tree builder's own report shows 70 tree nets of fanout 24 or
less against 22, and the BUFx24 leaves are present at the end of the clock
tree stage. Each memory clock buffer is created with the cell of the nearest
register leaf, so five of the eight became BUFx24 and two BUFx12f (0.06 mW
more), although each drives one macro clock pin through less than 1 fF of
wire. The buffers below the copies of the lanes' and the read path's main
clock gates went the other way (73 BUFx8 and 15 BUFx12f against 89 BUFx12f),
which together with the gates gives back 0.24 mW. Outside the clock network
the layout holds 90 more repeaters, and larger ones (307 BUFx6f against 136,
800 BUFx3 against 919). Their 0.24 mW is spread over the lanes' datapath and
the read path's product registers, and no single driver gains more than 0.03
mW of repeater power. The setup repair after the clock tree met 161 failing
endpoints (worst -18.2 ps) against 120 (worst -16.4 ps) and inserted 500
buffers where that of f434ff7 inserted none. Registers and the remaining
logic (0.20 mW, mostly from resizing) and 114 more hold buffers (0.04 mW)
make up the rest.

==================================  ==========  ==========  ======  ======  =======
cells                               count 1.1   count 1.2   mW 1.1  mW 1.2  change
==================================  ==========  ==========  ======  ======  =======
``core_clk`` leaves to registers    47          58          0.746   0.974   +0.228
``core_clk`` upper levels           37          38          0.878   0.981   +0.103
memory clock buffers                8           8           0.182   0.245   +0.063
buffers below clock gates           150         156         2.074   1.883   -0.191
clock gates                         141         151         0.314   0.268   -0.046
repeaters                           3,569       3,659       2.994   3.237   +0.243
hold buffers                        1,340       1,454       0.281   0.323   +0.042
registers                           6,108       6,108       11.010  11.123  +0.113
other logic                         45,900      45,732      14.013  14.097  +0.083
memories                            8           8           31.290  31.291  +0.001
all listed instances                57,308      57,372      63.781  64.422  +0.640
==================================  ==========  ==========  ======  ======  =======

The cap on SLVT cells (floorplan chapter, section Threshold voltages) also
sent 99 of the 1.2 partition's clock buffers back to LVT after the tree was
built, where it had sent none in 1.1 (91 of the final layout's 252 tree
buffers are LVT), and the partition's clock skew in sign-off rose from 18.0
to 27.2 ps. From 1.3 on the cap leaves every cell
that drives a clock net alone.

The own IR check's worst points on the top's own cells are no longer in the
rows at the channel mouths but in the band macros at the two ends
(``u_bseq_table.g_macro[0]`` on VDD and ``u_egress.g_macro[3]`` on VSS).

Changes from 1.0
----------------

Release 1.1 lowers the partition's power. Each of its eight lanes has four
more clock gates (window copy, shift and saturation, squares, energy), so
that its energy stages load only at a window end, and the read path gives
the lanes three more strobes (``sum_end``, ``shift_valid``, ``square_valid``)
to open them (runs/020). No port of either level changed its name or width,
and the floorplan, the power grid and the constraints are those of 1.0.
The partition was laid out again, its timing views and LEF were written
again, and the top was built again against them.

=================================================  ===============  ===============
figure                                             1.0              1.1
=================================================  ===============  ===============
clock gates in the partition (from the RTL)        154 (11)         141 (43)
partition power at the workload, TT                79.76 mW         72.58 mW
partition logic power, macros aside                39.68 mW         32.49 mW
top's own logic power                              29.88 mW         30.74 mW
block logic power (4 x partition + top)            188.6 mW         160.7 mW
block power at the workload, TT                    388.93 mW        361.06 mW
partition worst setup, ``func`` SS                 +5.8 ps          +5.75 ps
partition worst hold, ``func`` FF                  +9.6 ps          +8.9 ps
top worst setup, ``func`` SS                       +2.5 ps          +7.8 ps
top worst hold, ``func`` FF                        +9.7 ps          +9.9 ps
insertion delay of the partition's slow view       206.6 ps         195.3 ps
top ``core_clk`` mean insertion, SS                397.7 ps         338.0 ps
top ``fabric_clk`` mean insertion, SS              93.5 ps          104.9 ps
=================================================  ===============  ===============

The top's own logic draws 0.86 mW more, because its clock tree and hold
buffers were built again against the new partition. The top's worst setup
path now runs from ``du_axis_tready`` into ``u_egress.out_reserved[1]``.
After its timing repair the ECO stage runs the slew repair once more and
fails if a slew violation is left, because two hold buffers of the top
(``hold28374`` and ``hold28378``) had driven write data of
``u_egress.g_macro[0]`` and ``[2]`` at 360 ps against the 320 ps limit at SS.

The pin placer put the pins of both levels again. In the partition 512 of
the 566 pins moved, every one on the south edge and 381 of the 435 on the
north edge, where ``hold_req_*``, ``scan_en``, ``scan_out`` and a few others
kept their places. The largest move is 15.648 um (``seq_ncs[21]``). At the
top 802 of the 1,364 pins moved: every ``ruN_axis_*`` and ``du_axis_*`` pin,
``core_rst_n``, and most ``ahb_*``, ``scan_in`` and ``scan_out`` pins within
their spans (``scan_in[36]`` by 76.416 um, the largest move). The
``ruN_axis_*`` controls now stand east of ``tdata``, and ``du_axis_*`` spans
x = 410.896 to 427.664 instead of 412.944 to 436.752. The U-plane pins, both
clocks, ``fabric_rst_n``, ``scan_en`` and ``scan_mode`` stayed. The chip must
take its pin assignment from the 1.1 DEF (the section Pins) and balance its
tree against the insertion delays of the section Clocks.

Views
-----

``make views`` writes the hand-off views of both levels from their final
databases (``6_final.odb``, with ``final.gds``) into ``build/views/srsf_top/``
and ``build/views/srsf_ru/``.

.. list-table::
   :header-rows: 1

   * - view
     - top ``srsf_top``
     - partition ``srsf_ru``
   * - GDS
     - ``srsf_top.gds``, with the macros' and the partitions' layouts merged in
     - ``srsf_ru.gds``, with the macros' layouts merged in
   * - DEF
     - ``build/srsf_top/final.def``
     - ``build/srsf_ru/final.def``
   * - netlist
     - ``srsf_top.v``, the partitions as instances of ``srsf_ru``
     - ``srsf_ru.v``
   * - netlist with supply pins
     - ``srsf_top_pg.v``
     - ``srsf_ru_pg.v``
   * - SPEF
     - ``srsf_top_SS.spef``, ``srsf_top_TT.spef``, ``srsf_top_FF.spef``
     - ``srsf_ru_SS.spef``, ``srsf_ru_TT.spef``, ``srsf_ru_FF.spef``
   * - LEF
     - ``srsf_top.lef``
     - ``srsf_ru.lef``
   * - Liberty
     - ``srsf_top_SS.lib``, ``srsf_top_TT.lib``, ``srsf_top_FF.lib``
     - ``srsf_ru_SS.lib``, ``srsf_ru_TT.lib``, ``srsf_ru_FF.lib``
   * - SDC
     - ``srsf_top_func.sdc``, ``srsf_top_shift.sdc``
     - ``srsf_ru_func.sdc``, ``srsf_ru_shift.sdc``

The SDC views are the sign-off modes' files, joined in the order that the
level's sign-off configuration lists them. They source the level's ports
file, the top's crossings file and the variation file from the project's
root, as the constraints chapter describes, and the ports files count every
budget from the mean register arrival through the ``at_mean_arrival`` helper
of the sign-off command. The top's SPEF holds the top's own nets only, so a
flat timing run reads the partition's SPEF once for each of the four
instances.

Each corner is written in a session of its own with only that corner's
libraries loaded, and the flow constraints are read without
``set_driving_cell``, so that no port driver is counted into the arcs. The
partition's Liberty views are written in the same way as the abstract that
the top is built with (``build/srsf_ru/abstract``). The netlist with supply
pins also holds the taps, fill cells and decaps, which the plain netlist
leaves out, as the final netlist does. The PDK has one set of extraction
rules, so the three SPEF files come from the same extraction.

In the release clone of 1.3 ``make views`` ended with ``exit 0``. Its view
check held the views to the routed levels and each level's final DEF to its
pin file::

    check_withdrawn: PASS, fakeram_256x128 in none of 24 files (4 netlist, 2 GDS, 2 LEF, 6 Liberty, 6 SPEF, 4 SDC)
    pin_file: PASS: all 566 pins of build/srsf_ru/final.def as in flow/srsf_ru/pins.csv
    pin_file: PASS: all 1364 pins of build/srsf_top/final.def as in flow/srsf_top/pins.csv
    check_views: srsf_ru: PASS, 16 checks, 566 ports
    check_views: srsf_top: PASS, 5 checks, 1364 ports

Outline and placement
---------------------

All coordinates are in um from the block's origin at the lower left corner
of its die, with the block at R0. The block was built and checked at R0
only. The placement site is 0.054 um wide and a row is 0.27 um high.

=====================  =======================  ==============================
item                   top ``srsf_top``          partition ``srsf_ru``
=====================  =======================  ==============================
die                    504.414 x 252.207         113.886 x 191.160
core rows              1.080 to 503.334 in x,    1.080 to 112.806 in x,
                       1.080 to 251.100 in y     1.080 to 190.080 in y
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
     - 1.080, 37.800, 54.520, 91.240 at y = 207.360
     - MY, R0, MY, R0
   * - ``u_egress.g_macro[0]`` to ``[3]``
     - ``fakeram_256x64``
     - 396.414, 433.134, 449.854, 486.574 at y = 207.360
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
     - (1.080, 197.640) to (107.960, 207.360) and (396.414, 197.640) to (503.294, 207.360), less the stage fences
     - keep cells out of the rows under each band macro group, which carry the partitions' north pins
   * - channel blockages
     - in each channel between the tap columns, soft below the band and hard from y = 195.480 up after placement
     - keep the band's logic out of the channels
   * - fences ``partition_stages0`` to ``3``
     - x = 20 to 64 um of each partition, from y = 197.640 to 206.280
     - the partition's spine, symbol, configuration and output stage flops (220 each)
   * - fence ``passthru_stage1``
     - (120.366, 150.120) to (132.336, 195.480)
     - first pass-through stage, the clock buffers that feed only it and one spare cluster
   * - fence ``passthru_stage2``
     - (372.078, 150.120) to (384.048, 195.480)
     - second pass-through stage, the inverters before it, the clock buffers that feed only it and one spare cluster

The chip places nothing inside the outline and routes nothing over it,
because every layer from M1 to M9 is in use there.

Pins
----

Every signal pin of the top lies on the die edge. Pins on the north and
south edges are M7 shapes 0.032 um wide and 0.069 um deep, and pins on the
west and east edges are M6 shapes 0.069 um deep and 0.032 um high. Positions
are the pin centres in the final DEF. Every pin stands where the block's
pin file (``flow/srsf_top/pins.csv``) puts it, and each build checks its
placed and final DEF against that file, so that a pin moves only in a
release that says so. Release 1.3 moved none.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - span
     - order
   * - ``ru0_axis_*``
     - south, M7
     - x = 31.632 to 48.272
     - west to east: ``tdata[127]`` to ``tdata[0]``, ``tvalid``, ``tlast``, ``tready``, at a pitch of 0.128 um
   * - ``ru1_axis_*``
     - south, M7
     - x = 157.584 to 174.224
     - as ``ru0``
   * - ``ru2_axis_*``
     - south, M7
     - x = 283.408 to 300.048
     - as ``ru0``
   * - ``ru3_axis_*``
     - south, M7
     - x = 409.232 to 425.872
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
     - x = 112.016 to 189.968
     - free
   * - ``fabric_clk``, ``fabric_rst_n``
     - north, M7
     - x = 192.272, 192.400
     -
   * - ``core_rst_n``, ``scan_mode``, ``scan_en``, ``core_clk``
     - north, M7
     - x = 207.376, 219.920, 220.048, 253.328
     -
   * - ``scan_in``, ``scan_out``
     - north, M7
     - x = 192.528 to 272.144
     - free
   * - ``du_axis_*``
     - north, M7
     - x = 410.896 to 427.664
     - free

The supply pins are the ends of the M9 straps (2.0 um wide) at the north and
south die edges and of the M8 straps (1.6 um wide) at the west and east
edges. The block is meant to be fed through bumps on its M9 straps, as the
section Power gives.

The partition's pins, for a team that places ``srsf_ru`` on its own, are M5
shapes 0.024 um wide and 0.084 um deep. On its south edge
``ru_axis_tdata[127]`` to ``ru_axis_tdata[0]`` stand from x = 27.276 to
39.468 at a pitch of 0.096 um, followed by ``ru_axis_tvalid``,
``ru_axis_tlast`` and ``ru_axis_tready`` at x = 39.564, 39.660 and 39.756.
All other signal pins are on its north edge between x = 23.244 and 90.732,
and the partition's LEF and pin file (``flow/srsf_ru/pins.csv``) give each
one's place. Its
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
block. The routed wire of the top is 843,239 um (M6 313,211 um, the largest
share) and that of a partition 327,650 um (sign-off ``routing``,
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
     - straps 0.12 um wide, VDD and VSS 0.192 um apart, pitch 2.16 um, first strap 1.08 um inside the core
     - both levels, and in the partition they are its supply pins
   * - M8
     - straps 1.6 um wide, horizontal, pitch 5.4 um, VSS at y = 3.08 + 5.4 k and VDD at y = 5.78 + 5.4 k (46 of each)
     - whole die
   * - M9
     - straps 2.0 um wide, vertical, pitch 7.2 um, VSS at x = 5.08 + 7.2 k (70) and VDD at x = 8.68 + 7.2 k (69)
     - whole die

Via stacks from M8 down to M5 stand wherever an M8 strap crosses an M5
strap of its net, over the partitions too. Each stack is cut to five rows of
cuts (``TOP_STACK_ROWS``) at a cut pitch of 0.078 um, and the M8 to M9 vias
have a cut pitch of 0.114 um. Each partition strap is therefore fed every
5.4 um along its length, 35 times on each of its 52 straps of each rail.

The top's IR-drop run assumes a bump array on M9 that the chip must provide
at least as densely. VDD and VSS bumps of 16 um alternate in a checkerboard,
and each is centred on an M9 strap of its own net.

====================  =========================================================
term                  value
====================  =========================================================
bump columns          12, on every sixth M9 VDD strap (43.2 um), column k at
                      x = 8.68 + 43.2 k
bump rows             6, row j at y = 20 + 40 j um
checkerboard          a VDD bump on the VDD strap of column k where k + j is
                      even, otherwise a VSS bump on a VSS strap 3.6 um beside
                      the column
bumps                 36 on each rail
feed points           9 on the strap under each bump, 2 um apart over its
                      16 um, so 324 on each rail
partition feed        1,820 VDD and 1,820 VSS points, where the top's via
                      stacks land on the partition's M5 straps
====================  =========================================================

``flow/scripts/bump_feeds.py`` writes the bump feed points from the top's
placed DEF, and ``flow/scripts/partition_feeds.py`` writes the partition's
from where the top's M8 straps cross ``u_ru0``. Both lists stand as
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
     - 0.270% (1.89 mV at ``memory_clock_buffer_2``, 20.25, 137.97)
     - 0.249% (1.74 mV at ``clkbuf_leaf_11_core_clk``, 65.988, 86.94)
     - ``srsf_ru-final``, ``ir``
   * - top, worst, each partition fed on its centre line
     - 2.0% (14 mV)
     - 3.18% (22.3 mV at the node of ``u_ru3``, 441.48, 102.06), open
     - 3.47% (24.3 mV at the node of ``u_ru2``, 315.432, 102.06), open
     - ``srsf_top-final``, ``ir``
   * - top's own cells, each partition fed on its centre line
     - 2.0%
     - 1.65% (11.5 mV in the east strip at 502.956, 102.87)
     - 1.47% (10.3 mV in the west strip at 4.374, 100.44)
     - voltage files of ``srsf_top-final``, ``ir``
   * - top's own cells, partitions drawn through their via stacks
     - 2.0%
     - 1.67% (11.70 mV in the west strip at 4.374, 191.43)
     - 1.54% (10.75 mV in ``u_egress.g_macro[3]`` at 494.934, 228.144)
     - own check ``make own-ir-top``
   * - top at the partitions' via stacks
     -
     - 0.74% (5.21 mV)
     - 0.76% (5.32 mV)
     - own check ``make own-ir-top``
   * - both levels
     - 3%
     - 1.01%, estimate
     - 1.01%, estimate
     - partition's worst plus the top's at the stacks

The sign-off run sets each partition's power on the partition instance. Its
solver gives the instance's supply pin a single node on M1, placed at the
average of the pin's shapes, and that node is the one listed in the voltage
file. The node is joined without resistance to the midpoint of each shape of
the pin, and the pin's shapes are the partition's 52 M5 straps of the rail,
each one shape 189 um long. The whole partition current (104.75 mA, from
73.32 mW at 0.7 V) therefore enters the top's grid at the straps' midpoints
on the partition's centre line (y = 102.06) and flows along M5 to the
nearest via stacks. The current file lists no resistor at the node, and on
every partition and rail the current that enters at the 52 midpoints adds up to
the partition current within 0.01%. The top's worst figures in the table
are the drops at these nodes, and no other node of either rail reads above
2.0%.

``make ir-feed-share`` reads the sign-off run's current and voltage files
and gives the share of each partition's current that passes through the
stacks near its centre line. The nearest row of stacks lies 0.92 um from
the line on VDD (y = 102.98) and 1.78 um on VSS (y = 100.28). Within 6 um
there are two rows on each rail, and within 12 um there are five on VDD and
four on VSS. The even share of the 1,820 stacks is 57.6 uA.

.. list-table::
   :header-rows: 1

   * - partition, rail
     - nearest row
     - within 6 um
     - within 12 um
     - median stack
     - node drop
   * - ``u_ru0``, VDD
     - 55.3%
     - 76.4%
     - 94.2%
     - 4.3 uA
     - 2.95%
   * - ``u_ru1``, VDD
     - 55.0%
     - 75.7%
     - 92.9%
     - 4.2 uA
     - 3.09%
   * - ``u_ru2``, VDD
     - 55.9%
     - 77.1%
     - 95.0%
     - 3.5 uA
     - 2.83%
   * - ``u_ru3``, VDD
     - 54.8%
     - 75.5%
     - 92.6%
     - 5.0 uA
     - 3.18%
   * - ``u_ru0``, VSS
     - 46.9%
     - 75.9%
     - 91.0%
     - 5.1 uA
     - 3.43%
   * - ``u_ru1``, VSS
     - 47.3%
     - 76.8%
     - 92.2%
     - 4.0 uA
     - 3.29%
   * - ``u_ru2``, VSS
     - 46.8%
     - 75.8%
     - 90.7%
     - 4.4 uA
     - 3.47%
   * - ``u_ru3``, VSS
     - 47.6%
     - 77.5%
     - 93.2%
     - 4.1 uA
     - 3.10%

From 287 to 386 stacks of each partition and rail carry some of the top's
own current through the partition's straps, against the feed (1.19 to
1.82 mA), so the stack currents add up to 107.13 to 108.39 mA and not to
the partition current. The shares above count that current with its sign.

A partition draws its current through all of its stacks, not at its centre
line, so the sign-off figure for the top is open under a ``tool:`` row. The
own check spreads each partition's current over its 1,820 stacks of each
rail and stands in for it. No run solves both levels flat, so the last row
adds the top's drop at the stacks to the partition's own worst drop. Every
figure rests on the macro power from the view and the limits, so all of
them are estimates.

Power at the workload (``+test=workload`` in function mode, TT, core clock
at 714 ps and fabric clock at 1.43 ns):

.. list-table::
   :header-rows: 1

   * - part
     - power
     - run
   * - four partitions
     - 293.3 mW (4 x 73.32 mW, each from the partition's own workload run)
     - ``srsf_top-final``, ``power``
   * - eight band macros
     - 40.0 mW (3.90 to 3.92 mW each from the view and 1.1 mW each from the limits)
     - ``srsf_top-final``, ``power``
   * - top's own cells
     - 26.2 mW
     - ``srsf_top-final``, ``power``
   * - whole block
     - 359.5 mW over a run of 40,092.6 ns
     - ``srsf_top-final``, ``power``
   * - one partition
     - 73.32 mW over a run of 19,428.3 ns, of it 40.09 mW in its eight macros and 4.19 mW in its clock tree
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

The margins are those of function. In scan shift ``core_clk`` takes 40 ps of
setup margin. The two clocks are asynchronous in function and need no
relation to each other. The SDC gives both a 50% duty cycle and a
``BUFx2_ASAP7_75t_L`` driver at the pin. The block was closed with the
uncertainties above and with no other allowance for jitter.

Insertion delay from the pin to the registers, from sign-off ``clocks`` and
the timing reports of each corner (``timing/func/<corner>/sta.tsv``) of
``srsf_top-final`` and ``srsf_ru-final``:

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
     - 348.5 ps
     - 331.2 to 366.2 ps
     - 35.0 ps
     - 15.9 ps (35.7 ps)
   * - top ``core_clk``
     - TT
     - 274.6 ps
     - 262.3 to 288.2 ps
     - 25.9 ps
     - 12.0 ps (35.7 ps)
   * - top ``core_clk``
     - FF
     - 235.8 ps
     - 223.3 to 249.5 ps
     - 26.2 ps
     - 13.1 ps (35.7 ps)
   * - top ``fabric_clk``
     - SS
     - 79.9 ps
     - 79.0 to 80.6 ps
     - 1.6 ps
     - 0.9 ps (71.4 ps)
   * - top ``fabric_clk``
     - TT
     - 59.2 ps
     - 58.4 to 59.9 ps
     - 1.5 ps
     - 0.9 ps (71.4 ps)
   * - top ``fabric_clk``
     - FF
     - 48.1 ps
     - 47.2 to 48.7 ps
     - 1.5 ps
     - 0.9 ps (71.4 ps)
   * - partition ``core_clk``
     - SS
     - 213.6 ps
     - 205.6 to 227.1 ps
     - 21.5 ps
     - 13.5 ps (35.7 ps)
   * - partition ``core_clk``
     - TT
     - 167.3 ps
     - 159.5 to 177.6 ps
     - 18.1 ps
     - 10.3 ps (35.7 ps)
   * - partition ``core_clk``
     - FF
     - 142.7 ps
     - 135.0 to 154.7 ps
     - 19.7 ps
     - 12.0 ps (35.7 ps)

The top's rows count its own 14,902 ``core_clk`` and 90 ``fabric_clk``
registers, and the partition's rows its 6,108. The spare flops (192 at the
top and 104 in each partition) take no clock and are not counted. The
largest clock slew at a register is 29.4 ps at TT in the top and 32.9 ps in
the partition, against 60 ps. Inside the top, buffers in front of each
partition's clock pin bring the partitions' registers to the top's mean
arrival (the floorplan chapter, section Clock tree). The partitions' timing views require a period of at
least 696.4 ps at SS, so ``core_clk`` keeps 17.6 ps on that check
(``srsf_top-final``, ``min_period.rpt``).

What the chip's tree must provide:

* ``core_clk`` and ``fabric_clk`` at their pins, with the edge of the
  modelled driver or a faster one.
* A balance that takes the block as a sink whose insertion delay is the mean
  above (348.5 ps for ``core_clk`` and 79.9 ps for ``fabric_clk`` at SS).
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
``ICGx1`` whose test enable is ``scan_en``. The top's final netlist holds
493 gates (204 from the RTL and 289 copies placed near their registers) and
the partition's 149 (43 and 106). A clock gate also opens while its domain
is in reset.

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
     - partition ``u_ru<r>``, its chains 0 to 7, connected to its pins through the top's port buffers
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
516 flops of the pass-through stages are in chains 33 (144 flops) and 34
(372), as traced in the final netlist, so ``upb_out_*`` carries chain data
while the chains shift. The spare flops, 192 at the top and 104 in each
partition, stand outside the chains by design (floorplan chapter, section
Spare cells).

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
   * - ``ruN_axis_tdata`` in
     - +84.4 ps
     - +19.7 ps
   * - ``ruN_axis_tvalid`` in
     - +67.6 ps
     - +29.7 ps
   * - ``ruN_axis_tlast`` in
     - +45.6 ps
     - +37.4 ps
   * - ``ruN_axis_tlast`` to ``ruN_axis_tready``
     - +33.4 ps (``ru1``)
     - +36.4 ps (``ru0``)
   * - ``du_axis_tready`` in
     - +39.4 ps
     - +28.1 ps
   * - ``du_axis_*`` out
     - +157.3 ps
     - +52.3 ps
   * - ``upb_in_*`` in
     - +18.9 ps (``upb_in_data[82]``)
     - +22.9 ps
   * - ``upb_out_*`` out
     - +73.9 ps
     - +72.8 ps
   * - ``ahb_*`` in
     - +322.9 ps
     - +10.1 ps
   * - ``ahb_*`` out
     - +432.5 ps
     - +61.7 ps
   * - ``fabric_rst_n`` in
     - +344.0 ps
     - +9.7 ps
   * - ``core_rst_n``, bound
     - +644.9 ps
     - no check

Worst slack of each level by mode and corner (sign-off ``slack``):

=========  =====  =========  =========  =========  =======  =======  =======
level      mode   setup SS   setup TT   setup FF   hold SS  hold TT  hold FF
=========  =====  =========  =========  =========  =======  =======  =======
top        func   +18.9      +57.5      +70.6      +27.2    +16.1    +8.8
top        shift  +4,503.0   +4,636.0   +4,701.3   +27.2    +16.1    +8.8
partition  func   +6.08      +21.8      +30.3      +20.3    +12.9    +7.7
partition  shift  +4,244.7   +4,301.7   +4,330.1   +20.3    +12.9    +7.7
=========  =====  =========  =========  =========  =======  =======  =======

All figures are in ps. The top times the partitions through their Liberty
views, not flat.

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
The input segment keeps +18.9 ps of setup at SS (into
``u_passthru.first_data[82]``), the top's worst setup path.

Ingress tready
~~~~~~~~~~~~~~

``ruN_axis_tready`` follows ``ruN_axis_tlast`` through the partition's
ingress without a register, in the same cycle. The path goes from the top's
pin through a port buffer into the partition and back out. With 285 ps
outside the block at each end and the 21 ps setup margin, both levels
together have 714 - 285 - 285 - 21 = 123 ps, of which the partition has 63 ps
within its own budgets of 315 ps (the constraints chapter, section Partition
budgets). The RU side must drive ``tlast`` from a register and must not make
``tlast`` depend on ``tready``. Sign-off measures +33.4 ps of setup on this
path at the top and +6.08 ps in the partition at SS, and +36.4 ps and
+19.3 ps of hold at FF.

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

Sign-off counts 10 exceptions at the top, covering 348 endpoints, and 4 in
the partition (the case analysis of both modes, and at the top the bounds of
the crossings and of the core reset). None is a blanket exception.

Sign-off and open items
-----------------------

The partition signs off, with SIGNOFF PASS on 29 checks in
``srsf_ru-final``. The top's run ended as follows::

    OPEN  ir           0 of 2 items passed, 1358 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN srsf_top-final (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check holds each run's figures to those recorded in
``runs/signoff.csv`` from the build of b9fe2a4, whose final DEFs the release
build repeats byte for byte, and it passed at both levels. Every check of
the top but ``ir`` passed, and its ``levels`` check read the partition's
report as PASS. The top's ECO stage repaired in one round, from setup
-4.9 ps and hold +9.1 ps after routing, and its report ends with setup
+15.4 ps, hold +9.8 ps and no slew violation.

.. list-table::
   :header-rows: 1

   * - check of ``srsf_top-final``
     - figure
     - limit
   * - electrical, slew
     - 0 pins over, worst 250.0 ps at ``hold16106/A`` at SS
     - 320 ps
   * - electrical, capacitance
     - 0 pins over, worst 12.29 fF at ``u_regs._05781_/Y`` at FF
     - 23.04 fF
   * - drc
     - 0 violations of the deck's 258 rules on 266 of the die's 1,326 windows
     - 0
   * - coverage, lines
     - 99.35% (1,834 of 1,846)
     - at least 90%
   * - coverage, branches
     - 98.0% (587 of 599)
     - at least 90%
   * - mutants, all
     - 96.7% (29 of 30 caught, 2 others proved equivalent)
     - at least 85%
   * - mutants, control
     - 90% (18 of 20 caught)
     - at least 70%
   * - goal ``die_area_um2``
     - 127,217 um2
     - at most 127,300 um2
   * - goal ``logic_power_mw``
     - 26.20 mW
     - at most 31.1 mW
   * - goal ``bench_symbol_cycles``
     - 6,528
     - at most 6,528
   * - goal ``bench_decision_cycles``
     - 6,633
     - at most 7,000

The items below are those of the build of run record 027. The block is
not signed off while the ``ir`` row stands in ``signoff/pending``. The
other items have no row there and do not hold up sign-off.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect on integration
   * - top static IR drop (``srsf_top-final:ir``, a ``tool:`` row)
     - 3.17% on VDD and 3.46% on VSS against the top's 2.0%, with each partition's 73.02 mW drawn at one node at its centre
     - none expected. The own check, which draws each partition through its 1,820 via stacks of each rail, reads the top's own cells at 1.44% and 1.53%, and the bump array above is the one to provide.
   * - top tests in the extra bench
     - the seven runs of the top's extra bench, five of them the tests of the six RTL repairs, count in sign-off's coverage and mutants but not in a release run, since the top's main list holds its maximum of twelve runs
     - none on the design. A release run does not run them. Of the repairs, the main runs check the crossing's, through its design assertion, and the partition's main list checks the header-only section.
   * - flat setup margin
     - +2.4 ps at ``func`` SS, from ``ru2_axis_tlast`` to the partition's tready register ``u_ingress.ready_last``
     - the chip's own flat timing should read this path with its real RU drivers.
   * - surviving mutants
     - partition, all kinds: 3 of 30 (2, 21 and 30, the reset net ``gen_lane[0].u_lane.rst_n`` stuck at 1 where it resets ``u_read_path.t_valid``, ``u_read_path.addr_read`` and the square gate of lane 7). Partition, control: 1 of 20 (91, ``in_reset`` of ``gen_lane[4].u_lane.u_clock_gate`` inverted). Top, all kinds: 1 of 30 (6, a constant bit inverted in ``u_ru0.u_hold_port.hold_slice``). Top, control: 2 of 20 (92, ``in_reset`` of ``u_ru3.gen_lane[0].u_lane.u_square_gate`` stuck at 0, and 105, ``u_ru0.u_energy_out.sending`` stuck at 1).
     - none. Both levels are above the limits of 85% and 70%.

Sign-off leaves some ground unchecked, and these limits hold for both runs.
DRC ran its deck on a sample of windows (266 of the top's 1,326 and 48 of
the partition's 240) and does not judge the markers of rules that stock
blocks also break (228,722 in 12 rules at the top and 26,510 in 10 rules in
the partition). ASAP7 has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins without device extraction, and the top traces the
partitions to their pins only. Equivalence compares the functional outputs
with ``scan_en`` and ``scan_mode`` at 0, and leaves the scan outputs out.
One set of RC rules serves the slow and the fast corner.

The project's own checks on the same build all pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlists
     - 8 partition chains of 763 to 764 flops, and at the top 16 chains of 90 to 994 flops plus the 32 partition chains port to port, 25 bits through each. The 104 spare flops of the partition and the 192 of the top are listed outside the chains.
   * - reset X-check, RTL and final netlists
     - control outputs known after a reset of 16 cycles at both levels
   * - flat timing of both levels, router's timer
     - worst setup +7.7 ps (``func`` SS), worst hold +7.8 ps (``func`` FF)
   * - port-register skew, ``func`` at SS and FF
     - partition 13.9 ps and top 17.3 ps from the mean, both at SS, against 35.7 ps
   * - equivalence of the final netlists to the RTL
     - pass, the partition in 43 s and the top in 27 s. The clock-gate copies (106 in the partition, 289 at the top) were first merged into their originals.
   * - IR drop of the top's own cells, partitions drawn through their via stacks
     - 1.67% on VDD and 1.54% on VSS, against 2.0%
