Floorplan
=========

The four partitions ``u_ru0`` to ``u_ru3`` stand in a row along the south
edge of the die, west to east, each R0. The top's band runs along the north
edge above them and holds the base-sequence table, the sequencer, the energy
sum, the sorter, the registers, the combiner and the egress with its buffer.
Strips of 6.48 um on the south, west and east edges hold the top's port
buffers, and the channels between partitions hold the two pass-through
stages. The flow's scripts place every macro and pin by query (master name,
instance pattern or port name) from the settings in ``flow/srsf_ru/config.mk``
and ``flow/srsf_top/config.mk``, and ``scripts/check_floorplan.py`` holds each
placed level to this chapter.

The ASAP7 placement site is 0.054 um wide and its rows are 0.27 um high. The
outlines, the strips and the band macros' row lie on that grid. The
partitions at the top start on the 48 nm pitch of the M5 tracks instead, and
the slice banks on that of the M4 tracks, as the sections below explain.

Measured figures in this chapter come from the layouts of the 8efc604 build
unless another build is named.

Partition outline
-----------------

The partition's core area is the synthesized cell area with scan flops, plus
the area of the four ``fakeram_256x128`` that the memory release withdrew, at
62% utilization. Taking the old macros' area keeps the outline from growing
with the rebank, because the eight ``fakeram_256x64`` (16.72 x 42.0 um) cover
exactly the same 5,618 um2.

=====================================================  =========================================
term                                                   value
=====================================================  =========================================
synthesized cells, ``LANES`` = 8 (51,303 cells)        6,989.5 um2
swap of 6,108 flops to ``SDFH`` scan flops             +445.3 um2
cells with scan flops                                  7,434.8 um2
four ``fakeram_256x128`` of 16.72 x 84.0 um            5,618 um2
core area at 62%: (7,434.8 + 5,618) / 0.62             21,053 um2
core chosen: 2,069 sites x 700 rows                    111.726 x 189.000 um (21,116 um2, 61.8%)
die with a 1.08 um margin (four rows) on each side     113.886 x 191.160 um
=====================================================  =========================================

The outline was set from the first synthesis, and the netlist of the RTL
frozen at ca83e25 still fits it: 6,977.0 um2 of cells (51,627) and 7,422.4 um2
with scan flops need 21,033 um2 at 62%. After placement its cells take
7,770 um2, or 50.1% of the 15,498 um2 of core beside the banks.

The height of 700 rows is kept from the plan's estimate (114 x 189 um),
because it holds a column of four banks (168 um) with their gaps and about
9.7 um of rows above and below, and the width follows from the area. The
margin keeps the M5 straps off the pin edges.

Partition macros and pins
-------------------------

The eight banks stand in two columns of four, flush with the west and the
east core edge and centred in height. The banks of a slice lie one above the
other: slices 0 and 1 in the west column, slices 2 and 3 in the east column,
in the dictionary order of the bank instance names. The banks' pins are all
on their left edge on M4, so the west column is mirrored (MY) and the east
column is as drawn (R0), and both face the lanes in the middle. Rows keep
2 um from a bank along x and 1 um along y.

Banks that abut leave the wire into the upper bank's lowest pin
(``rd_out[0]``, 48 nm above its edge) within the M4 spacing of the lower
bank's obstruction, which the router cannot mend. ``BANK_GAP`` therefore
asks for two rows (0.54 um) between the banks of a column. The macro
placement then moves each bank up onto the 48 nm grid of the M4 tracks, so
the banks stand at y = 10.800, 53.376, 95.904 and 138.432 um, with gaps of
0.576, 0.528 and 0.528 um.

The south edge holds the RU ingress, and the north edge every other signal
pin, in five groups that run west to east in the order of the top's units
that they serve along the band (registers and sequencer, then clock, reset
and scan, the energy sum and the combiner), so that the nets of the four
partitions leave the band's edge above them without crossing. All pins are
on M5. The floorplan places each from ``flow/srsf_ru/pins.csv``, which
``scripts/pin_file.py`` wrote from the final DEF of the 1.1 release build of
f434ff7, and the placed and final DEFs are checked against it, so that a
netlist change moves no pin. Release 1.2 keeps them all: with the stage
fences above each partition's pins and the egress buffer split about the DU
pins, the band's units stand over the pins that they use. The places are pin
centres.

============================================================  =====  ===========================
ports                                                         edge   place (x, um)
============================================================  =====  ===========================
``ru_axis_tvalid``, ``ru_axis_tlast``, ``ru_axis_tready``     south  39.564 to 39.756
``ru_axis_tdata[*]``                                          south  27.276 to 39.468
``cfg_*`` and ``sym_*`` (134 pins)                            north  23.244 to 36.012
``seq_*`` (96)                                                north  37.548 to 60.204
``core_clk``, ``rst_n`` and ``scan_*`` (20)                   north  60.300 to 66.828
``energy_*`` (39)                                             north  66.924 to 70.572
``hold_*`` (146)                                              north  76.812 to 90.732
============================================================  =====  ===========================

The ingress handshake pins stand together because ``ru_axis_tready``
follows ``ru_axis_tlast`` through a few gates of the ingress.

Sign-off requires a buffer on every input that switches, and the placer's
own port buffering passes ``ru_axis_tlast`` by. The placement repair therefore
inserts a ``BUFx2_ASAP7_75t_L`` on the net of each port in
``PORT_BUFFER_INPUTS`` (only ``ru_axis_tlast``) after its setup repair, and
repairs setup again. In the final layout the pin drives that buffer alone,
which repair has since sized up to ``BUFx6f_ASAP7_75t_SL``, at x = 26.73 um
next to the pin.

In the final layout the lanes fill the middle, the ingress lies in a narrow
column above the RU pins (x = 28 to 34 um for eight in ten of its cells), and
the read path settles at the centre between the bank columns.

Top outline
-----------

================================================  ============================
term                                              value
================================================  ============================
partition                                         113.886 x 191.160 um
strips south, west and east (120 sites, 24 rows)  6.480 um
channels between partitions                       11.970 um, under the 12 um limit
width: 2 x 6.480 + 4 x 113.886 + 3 x 11.970       504.414 um
height at 2:1                                     252.207 um
band above the partitions                         54.567 um
core                                              1.08 um inside the die
================================================  ============================

The partitions stand at x = 6.480, 132.336, 258.192 and 384.048 um, all at
y = 6.480 um. Each partition's pins lie on its own M5 tracks (pitch 48 nm), so
the partitions must start on that pitch at the top too, or the router finds
no way into their pins. The pitch from one partition to the next (125.856 um)
is therefore a multiple of 48 nm, which sets the channel, and the die follows
from the strips and the channels.

The band keeps the eight band macros along the north core edge in two groups
of two pairs. A pair is an MY and an R0 macro whose pins face a 20 um pin
channel between them (``TOP_MACRO_CHANNEL``), and two pairs that stand back
to back abut exactly. Snapped to the site grid, abutting obstructions had
stood 20 nm apart, under the M4 spacing. A pair is 53.44 um wide.

Band units
~~~~~~~~~~

The band's room was sized from the units' cell areas in the 1.1 layout
(final DEF of the release build of f434ff7, ``make band-units`` with
``BAND_UNITS_DEF`` set to it). A unit's region is its cell area at the
placement density of 60%, and its width is that region over the band's
53.487 um of rows.

==========================  ======  ========  ==========  ========
unit                        cells   um2       region um2  width um
==========================  ======  ========  ==========  ========
sorter                      16,535  2,889.4   4,815.7     90.0
energy sum                  1,258   235.9     393.1       7.4
threshold registers         4,446   1,565.1   2,608.5     48.8
register bank               4,838   798.4     1,330.6     24.9
sequencer                   2,292   418.3     697.2       13.0
base-sequence logic         802     136.0     226.7       4.2
combiner                    2,256   435.0     725.1       13.6
egress scheduler            6,870   1,251.4   2,085.7     39.0
configuration stages        108     39.6      66.0        1.2
spine stages                576     213.9     356.5       6.7
partition output stages     228     87.7      146.2       2.7
pass-through stages         744     234.6     391.1       7.3
AHB slave and crossing      335     68.5      114.2       2.1
repeaters, hold buffers,    20,476  2,384.2   3,973.7     74.3
clock tree and other cells
all                         63,779  10,763.5  17,939.2
==========================  ======  ========  ==========  ========

The band has 26,864 um2 of core, of which the macros take 5,618 um2 and the
strips under the pairs 2,078 um2, so 19,168 um2 are left for logic,
3,360 um2 of them in the pin channels. The units fill that room to 94% at
60%, so the floorplan can keep the channels closed only where the logic has
room beside the partitions' north pins that it serves. In 1.1 the egress
group stood at x = 300.024 to 406.904 um, in front of the sorter, and the
band's logic between the groups (the registers, the sequencer, the sorter
and the energy sum, 9,845 um2 of region) had 188 um of full-height rows
(10,056 um2) with the thresholds in the table group's pin channels. The
sorter spread into the open channel between ``u_ru1`` and ``u_ru2``.

Band macro floorplan
~~~~~~~~~~~~~~~~~~~~

The base-sequence group stays at the west end (x = 1.080 to 107.960 um),
where the spine starts towards the partitions' north pins. The egress
buffer's group stands at the band's east end (x = 396.414 to 503.294 um),
under the DU pins (x = 410.9 to 427.7 um, 18 of them over its first macro's
east edge, the rest over its first pin channel). Between the groups the band
has 284.4 um of full-height rows (15,212 um2), and its units lie there in the
order of their data flow: the registers and the sequencer in the west, then
the energy sum, the thresholds and the sorter, and the egress scheduler and
the combiner next to the egress buffer, with the pass-through bus in the
partition row below.

==========================  ===================  ==================================
group                       macros               x of the four macros, um
==========================  ===================  ==================================
base-sequence table         ``u_bseq_table``     1.080, 37.800, 54.520, 91.240
egress buffer               ``u_egress``         396.414, 433.134, 449.854, 486.574
==========================  ===================  ==================================

Three macro placements were tried from the same netlist (run record "023
Band macro floorplan"): this one, the egress buffer split into its two
banks about the DU pins (x = 353.484 and 449.874 um), and the 1.1 placement
(x = 300 um). The 1.1 placement could not hold the band's units with the
channels closed (3,622 edges over capacity at global route). The split
buffer and the east end both routed with few edges over capacity, and the
east end came out better in setup once the scan chains were stitched after
global placement.

The band's units fill 94% of its room at a density of 0.60, and at that
density global placement spilled threshold registers, energy-sum registers
and their repeaters through the channels into the south strip. The top
places at 0.68 (``PLACE_DENSITY``), at which the units need 83% of the room.

The channels hold no logic of the band. Global placement sees soft
blockages over them, between the tap columns that the tap step puts in each
channel, and legalization sees hard ones over the same boxes, which move
out the cells that global placement had left there. After detailed
placement the hard blockages keep only the channels' top rows, above the
bus rows, so that repair can put repeaters lower in the channels for the
pass-through bus and for the nets to the south strip. Each partition's
spine, symbol, configuration and output stage flops (220 a partition) are
fenced into x = 20 to 64 um of the partition and 8.64 um above its north
edge, over its own pins. Without the fence they found no room there, global
placement drove up to 294 of their cells through the partitions into the
strips, and the clock tree's mean insertion rose by about 170 ps.

The top's scan chains are stitched by location after its global placement.
Stitched after the placement without pins, as at the partition, they had
chained the energy sum's input registers along the south strip, 190 um from
the partitions' pins that feed them.

The macros' row (y = 207.36 um) is the highest that puts their M4 pins on M4
tracks, since the router reaches no macro pin off its tracks. The 9.72 um
between the partitions and that row, under each pair, carries the
partitions' north pins, the macros' nets and the traffic around the pair. A
soft blockage keeps the placer out of it, but for the stage fences, because
cells placed there left detailed routing 2,906 violations that it could not
close. An 8 um pin channel left the macros' nets too narrow a mouth, and
global routing overflowed there. Over a macro only M6 runs east and west, so
DU pins above the egress macros drew the port nets across them, and global
routing overflowed there as well.

Pins of the top are on M7 (north and south) and M6 (west and east). Their
places are part of the block's interface, so the floorplan places every
signal pin from ``flow/srsf_top/pins.csv`` (layer and corners in database
units), and the pin placer chooses none. ``scripts/pin_file.py`` wrote the
file once from the final DEF of the 1.1 release build of f434ff7, and
checks the placed and the final DEF of every build against it. Release 1.2
keeps every one of the 1,364 pins at its 1.1 place. A pin moves only with a
stated reason in the integration notes and a new file.

================================================================  =====  =====  ==============================================
ports                                                             pins   edge   place (centres, um)
================================================================  =====  =====  ==============================================
``ruN_axis_*``                                                    131 N  south  x = 31.632 to 48.272, 157.584 to 174.224,
                                                                                283.408 to 300.048 and 409.232 to 425.872
``upb_in_*``                                                      258    west   y = 160.656 to 193.552
``upb_out_*``                                                     258    east   y = 160.656 to 193.552
``ahb_*``                                                         90     north  x = 112.016 to 189.968
``fabric_clk``, ``fabric_rst_n``, ``core_rst_n``, ``scan_*``      101    north  x = 192.272 to 272.144
``core_clk``                                                      1      north  x = 253.328
``du_axis_*``                                                     132    north  x = 410.896 to 427.664
================================================================  =====  =====  ==============================================

The ``ruN_axis_*`` pins stand straight under partition N's own RU pins, in
the same order, on every second M7 track (0.128 um), so that their wires
cross the 6.48 um strip instead of running along it, which matters most for
``tlast`` and ``tready``.

Pass-through
------------

The first stage of ``u_passthru`` (its 258 flops whose data come from
``upb_in_*``) is fenced into the channel between ``u_ru0`` and ``u_ru1``
(x = 120.366 to 132.336 um), and the second stage into the channel between
``u_ru2`` and ``u_ru3`` (x = 372.078 to 384.048 um), each in the rows of the
bus (``TOP_PASSTHRU_ROWS``, y = 150.12 to 195.48 um), since the bus pins
stand at y = 160.7 to 193.6 um. The inverters between the stages join the
second fence, and every clock tree buffer whose loads all lie in one fence
joins it after the tree is built. Standing in the first free rows past the
fence, those leaves had drawn the top's worst supply drop at the channel
mouths, where the rows are fed by three strap pairs only. The three
segments of the bus are about 126, 252 and 126 um, and each is one cycle.
Its nets are held to M6 and M7 from global placement on (1,032 nets), so
that estimates and repairs see the wide layers that they cross the
partitions on. Their repeaters stand in the strips and the band, since the
partitions take none. The ECO sizes every repeater of the bus whose pins span
more than 40 um up to ``INVx8`` or ``BUFx12f``.

Layers
------

=======  =====================================================
layers   use
=======  =====================================================
M1, M2   rails, and signals of both levels
M3-M5    signals of both levels; M5 straps are the partition's supply pins
M6, M7   top signals, over the partitions too
M8, M9   the top's power mesh only
=======  =====================================================

Power grid
----------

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
     - both levels, and in the partition they are its supply pins, over its full height
   * - M8
     - horizontal straps 1.6 um wide, pitch 5.4 um, VSS at y = 3.08 + 5.4 k and VDD at y = 5.78 + 5.4 k (46 of each)
     - top, whole die
   * - M9
     - vertical straps 2.0 um wide, pitch 7.2 um, VSS at x = 5.08 + 7.2 k (70) and VDD at x = 8.68 + 7.2 k (69)
     - top, whole die

In the partition the straps run on over the banks, which block M1 to M4
only, and the banks take them on their M4 supply pins. A grid of the banks'
own M5 straps would stand apart from the core's and leave the banks without
supply. The top's band, channels and strips have the same rails and M5
straps, and the band macros take M5 straps of their own on their M4 supply
pins.

Via stacks from M8 down to M5 stand wherever an M8 strap crosses an M5 strap
of its net: in the band, channels and strips, on the band macros' straps and
on the partitions' straps. Each partition strap is therefore fed every
5.4 um along its length, 35 times on each of its 52 straps of each rail. The
stacks have a cut pitch of 0.078 um and the M8 to M9 vias one of 0.114 um,
because cut arrays at the grid's default pitch break the via spacing (45 nm
between the 32 nm cuts of V6 and V7, 57 nm between the 40 nm cuts of V8).

Each stack is cut to ``TOP_STACK_ROWS`` = 5 rows of cuts. Its M6 and M7 pads
grow with the cut array, and rule M6.W.2 allows M6 at most 0.640 um wide. The
full stacks under the 0.8 um M8 straps of the c2d68de build had M6 pads of
0.756 um (ten rows), while five rows give 0.366 um whatever the M8 width
(run record "015 Clock insertion, band floorplan and mesh"). The M8 width is
then free of that rule.

The top's mesh is sized for the top's 2.0% share of the static drop (14 mV
at 0.7 V). The whole block's current passes through it, 394.8 mW at the
workload in the sign-off power run of the c2d68de build, or 0.564 A on each
rail and J = 4.43 uA/um2 over the 127,217 um2 die. The bumps of one rail
stand 80 um apart along each bump column and the columns 43.2 um apart
(below), so M9 carries the current along y over spans of L = 80 um, and M8
spreads it along x over spans of L = 43.2 um. Straps of width w at pitch p on
each rail act as a sheet of R p / w, with R = 0.401 ohm/sq on M8 and M9 (the
kit's value, which the own IR check takes), and a sheet with a uniform load J
fed along lines L apart drops J R L^2 / 8 midway.

The design rules bound the straps. M8 and M9 may be at most 2.0 um wide
(M8.W.5, M9.W.5), and a strap 1 um wide or more keeps 1.0 um from the next
(M8.S.8, M9.S.8). M9 carries the longer span, so it takes the full 2.0 um,
at a pitch of 7.2 um, which divides the bump column pitch six times. M8 takes
5.4 um, half the earlier pitch, so that the five-row stacks land twice as
often, and a width of 1.6 um, which leaves 1.1 um to the strap of the other
rail 2.7 um away.

The own IR check (``make own-ir-top``) measures the static drop at the top's
own cells with each partition drawing its power through its via stacks. Its
figures for each mesh tried are those of the run record "015 Clock
insertion, band floorplan and mesh". The sheets are in ohm/sq, and the
estimate and the own check in percent of the supply.

==============================================  ========  ========  ===================  =======  =======
mesh                                            M8 sheet  M9 sheet  estimate, M8 + M9    own VDD  own VSS
==============================================  ========  ========  ===================  =======  =======
M8 0.8 um at 10.8, M9 1.6 um at 21.6 (c2d68de)  5.41      5.41      0.80 + 2.74 = 3.54%  4.20%    4.36%
M8 and M9 2.0 um at 10.8 (cfee030)              2.17      2.17      0.32 + 1.10 = 1.42%  2.51%    2.52%
M9 at 7.2 um                                    2.17      1.44      0.32 + 0.73 = 1.05%  2.41%    2.33%
M8 1.6 um at 5.4, M9 2.0 um at 7.2 (committed)  1.35      1.44      0.20 + 0.73 = 0.93%  1.88%    1.90%
==============================================  ========  ========  ===================  =======  =======

The estimate leaves out the stacks, the M5 straps and rails below M8, and the
spreading of the current about each bump, and the own check reads 0.7 to
1.4% above it. That part was largest with five-row stacks at a 10.8 um pitch,
which have half the cuts per area of both the ten-row stacks before them and
the five-row stacks at 5.4 um. The last step, which halved the M8 pitch, took
0.53% off the own check, where the M8 sheet accounts for 0.12% of the
estimate. The committed mesh meets the 2.0% share in the own check. The
sign-off IR run draws each partition's power at one node, and the run record
lists no sign-off run of this mesh.

The partition's own share is 1.0% (7 mV). A strap with a uniform load of i
per um between feeds L apart drops i r L^2 / 8 at its middle. A vectorless
estimate of the first placed partition (flow of d5a2744) at the typical
corner gives 0.26 W (inputs toggling at 0.1 a cycle, no clock tree yet), so
about 0.37 A at 0.7 V, or 7.1 mA on each of its 52 VDD straps over 189 um.
With 3.86 ohm/um for a 0.12 um M5 strap (0.463 ohm/sq) and L = 5.4 um, the
drop is 0.54 mV, or 0.08% of the supply, which leaves most of the share to
the rails and the clock tree. At the earlier pitch of 10.8 um it was 2.1 mV.
The figure is an estimate until the sign-off power run. The partition's own
IR-drop run is fed only at the stacks' landing points (``power.sources``), so
that the drop along its straps between stacks counts at that level.

The die is fed at a bump array on M9, with VDD and VSS bumps of 16 um in a
checkerboard, each centred on an M9 strap of its own net.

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
                      stacks land on ``u_ru0``'s M5 straps
====================  =========================================================

``flow/scripts/bump_feeds.py`` writes the bump feed points from the top's
placed DEF, and ``flow/scripts/partition_feeds.py`` writes the partition's
from where the top's M8 straps cross ``u_ru0``. Both lists stand as
``power.sources`` in the level's sign-off configuration. ``make feeds``
copies them there from the placed top, and ``make check-feeds`` fails when
the configuration lists other points than the placed top gives.

Scan chains
-----------

Every register is an ``SDFH`` scan flop. The flow swaps each ``DFFHQN`` for
its twin of the same size and flavour after the floorplan, and stitches the
chains after the first global placement. Flops are grouped by clock domain
and by the net on their clock pin (one group for each clock gate). The
groups are taken in serpentine order of their centres, in strips of 5.4 um
from south to north, and the flops of a group in serpentine order of their
places. Each domain gets chains in proportion to its flops, the larger
domain the lower bits, and its list is cut into equal chains. No chain ends
on a flop that samples another domain or ``core_rst_n``.

The counts below come from the stitching record of each level
(``scan_chains.tsv``) in the 8efc604 build.

==========  ======  ====================  ===========  ===============
level       chains  ports                 scan flops   longest chain
==========  ======  ====================  ===========  ===============
partition   8       ``scan_in[7:0]``      6,108        764
top         16      ``scan_in[47:32]``    14,992       994
==========  ======  ====================  ===========  ===============

The partition's chains hold 763 or 764 flops. At the top,
``scan_in[8r+7:8r]`` and ``scan_out[8r+7:8r]`` connect to partition r's scan
ports through the top's port buffers. Chains 32 to 46 hold the 14,902
``core_clk`` flops (993 or 994 each) and chain 47 the 90 ``fabric_clk``
flops. A chain holds at most 1,200 flops.

Clock tree
----------

Each level builds its own tree from its clock ports. Before the tree is
built, two changes are made to the placed netlist:

* The memories' clock pins (``MEMORY_CLOCK_PINS``) are taken off the clock
  net, since the tree builder would otherwise give them a macro tree of
  their own, far from the registers.
* Every clock gate is split into copies near groups of its registers. A
  gate whose registers exceed ``CLOCK_GATE_MAX_SINKS`` (48), or whose
  registers span more than ``CLOCK_GATE_MAX_SPAN`` (40 um, width plus height
  of their box) with eight or more of them, is halved across the longer side
  of the box, again and again. Each group gets a copy of the gate at its
  centre, fed from the gate's clock, enable and test-enable nets, and the
  netlist is then repaired and legalized.

The gate copies keep each gate's branch short. Before them the partition's
lane clock gates each drove 549 registers spread over up to 96 um, and the
tree builder delayed every other register to match the deep branch under
each gate. In the 8efc604 build the partition splits 11 gates into 143 more
copies and the top 86 gates into 344.

The tree builder runs with ``-max_skew 25``, below the port-register window
of 35.7 ps about the mean arrival (Constraints, section Port-register skew),
and with SLVT buffers only (``CTS_BUFFERS``, ``BUFx4f`` to ``BUFx24``). The
shorter insertion narrows the 5% of variation on each side of a path between
the levels. With both changes the partition's mean insertion at SS came down
from 364.8 ps (c2d68de) to 206.6 ps, the figure of the 8efc604 views.

After the tree each memory gets a buffer of its own at its clock pin, a copy
of the driver of the nearest register leaf, fed from the net that drives
that leaf. Only leaves that drive scan flops directly and reach the
memory's old clock net through buffers and inverters alone are taken, so
the memory sees no clock gate. A memory then sees the registers' arrival
plus little more than its own wire, and the leaves keep their sharp edges.
Joined to the leaf itself, the memory's pin and its long wire had slowed the
edges at the leaf's registers.

At the top the partitions are sinks of the tree, and the tree builder
balances the top's registers against the latest register in each partition
(the view's ``max_clock_tree_path``). That leaves the partitions' registers
ahead of the top's on average. The partition's views stage therefore writes
the mean late arrival of its registers at each corner (206.6, 159.2 and
134.1 ps at SS, TT and FF), and the top reads the SS figure
(``PARTITION_INSERTION``). After the top's tree, the pin's target is the top
registers' mean late arrival less that figure. A ``BUFx4f_ASAP7_75t_SL``
(``PARTITION_CLOCK_BUFFER``) goes in front of a partition's clock pin while
the pin is early by more than half a buffer's delay, with 30 ps taken for
the first and the measured step of the last one after it, and 12 buffers at
most.

==============  ===========================  ========  ==========
partition pin   late arrival at SS, before   buffers   after
==============  ===========================  ========  ==========
``u_ru0``       154.6 ps                     3         199.0 ps
``u_ru1``       150.9 ps                     3         195.2 ps
``u_ru2``       149.4 ps                     3         195.2 ps
``u_ru3``       151.3 ps                     3         195.6 ps
==============  ===========================  ========  ==========

In the 8efc604 build the top's registers arrive at a mean of 401.6 ps at SS,
so the pins aim at 195.0 ps.

The stock timing repair after the tree is skipped. Instead the
constraints are read again with propagated clocks, so that the port budgets
count from the mean arrival at the registers, and setup and hold are
repaired at the slow and the fast corner, with 10 ps of hold margin
(``HOLD_SLACK_MARGIN``), after the memory buffers and the partition buffers
are in.

Threshold voltages
------------------

Synthesis mixes all three flavours and weighs leakage, so that RVT takes the
paths with room and SLVT stays near a fifth of the cells. The flow then caps
SLVT at ``SLVT_SHARE`` (24%) of the standard cells, counted without taps,
fill, decaps, macros and partitions. The SLVT cells with the most setup slack
go back to their LVT twins, one at a time and only while their slack stays
above ``SLVT_SWAP_MARGIN`` (15 ps), so that the worst slack is kept. Cells
that drive a clock net are never swapped, since the tree is built of SLVT
buffers and balanced with them. Each
repair may take SLVT over its share again, so the cap runs after the setup
repair of placement, after the repair that follows the clock tree, after the
repair at global routing and in the ECO. ``scripts/check_vt.py`` holds each
final DEF to the specification's 25%.

==========  ===============  ===============  ===============  ======
level       LVT              RVT              SLVT             cells
==========  ===============  ===============  ===============  ======
partition   20,274 (35.7%)   22,910 (40.3%)   13,636 (24.0%)   56,820
top         6,474 (10.6%)    43,741 (71.4%)   11,027 (18.0%)   61,242
==========  ===============  ===============  ===============  ======

The shares are those of the final DEFs. In the partition the cap swapped
3,218 cells back to LVT after global routing.

Spare cells
-----------

Both levels carry spare cells, placed by plan so that a fix after the base
layers are made can be wired in the metal layers alone. The spares serve no
function: every input is tied low, every output is open, and no spare
stands in a scan chain or on the clock tree until a metal change wires it
in.

Cell mix
~~~~~~~~

The mix follows the fixes that a block of this kind needs after tape-out. A
control path needs a gate or two (a state machine's next-state term, the
sense of a compare, an extra enable). A register may need a mux in front of
it, or a new register may be needed with its clock and reset. A long net may
need an inverter or a buffer. One cluster holds one set of the following
cells (``flow/spare_mix.csv``) and the tie cell that holds its inputs low:

=========  ========================  =====  ================================================
kind       cell                      count  builds
=========  ========================  =====  ================================================
inv        ``INVx1_ASAP7_75t_R``     2      a changed sense, an inverted select or net
nand2      ``NAND2x1_ASAP7_75t_R``   2      a gate in a control path, with the inverters
nor2       ``NOR2x1_ASAP7_75t_R``    2      a gate in a control path, a reset term
ao21       ``AO21x1_ASAP7_75t_R``    1      a mux into a register, with a NOR2 and an INV
oa21       ``OA21x2_ASAP7_75t_R``    1      an enable or a hold term ahead of a register
buf        ``BUFx2_ASAP7_75t_R``     1      a repeater on a short net
buf4       ``BUFx4_ASAP7_75t_R``     1      a repeater on a long net or a larger load
dff        ``SDFHx1_ASAP7_75t_R``    2      a new register, or a retimed one
tiehi      ``TIEHIx1_ASAP7_75t_R``   1      a constant one for a metal change
tie        ``TIELOx1_ASAP7_75t_R``   1      holds every input of the cluster low
=========  ========================  =====  ================================================

A 2:1 mux takes one INV, one NOR2 and the AO21: (s & a) | (!s & b) is
AO21(s, a, NOR2(s, !b)). ``SDFHx1`` is the one flop kind of both levels,
and all registers of the design reset synchronously through their data
logic, so a new register takes its reset through a spare NOR2 or AO21 ahead
of its D pin. Every spare is RVT, the most used flavour of both levels and
the one that leaks least. The SLVT cap counts the spares as cells, so they
lower the SLVT share a little. A cluster is 14 cells, 5.994 um of row and
1.618 um2.

Clusters
~~~~~~~~

Clusters stand on a grid over each region of a level that holds logic
(``SPARE_REGIONS``). A grid point inside a macro, its halo or a fence of
another unit is skipped. A cluster is placed at its point in two rows, the
gates and the tie cell in the row at the point and the flops in the row
above, or in three rows where the region is narrower than the gate row (the
west and east strips). Each row of a cluster takes the free sites nearest
its point, clear of taps, halos and fences, and may move up to 10 um along
the row to find them. With a grid pitch of p by q, a cell stands at most
(p + q) / 2 from the nearest grid point, which sets the pitches below. The
bar that ``make check-spares-LEVEL`` holds is the largest Manhattan distance
from a standard cell's centre to the centroid of its nearest full cluster:
25 um at the partition and 40 um at the top.

==========================  ==========================  ===========  ========  ==========
level, region               box, um                     grid         pitch um  clusters
==========================  ==========================  ===========  ========  ==========
partition core              1.08 to 112.806 x 1.08      6 x 12       18.6 x    52
                            to 190.08                                15.75
top band                    1.08 to 503.334 x 197.64    21 x 4       23.9 x    53
                            to 251.127                                13.4
top band, pin channels of   17.80 to 37.80 and 466.574  1 x 3 each   20 x 14   6
two macro pairs             to 486.574 x 207.36 to
                            249.36
top south strip             y = 1.08 to 6.48            13 x 1       38.6      13
top west and east strips    x = 1.08 to 6.48 and        1 x 5 each   38.2      10
                            497.934 to 503.334
top channels, below the     y = 6.48 to 150.12          1 x 4 each   35.9      12
bus rows
top pass-through fences     y = 150.12 to 195.48        1 x 1 each   45.4      2
==========================  ==========================  ===========  ========  ==========

In the partition the points over the two bank columns are skipped, which
leaves four columns between the banks and a cluster at each corner above
and below them. At the top the band's grid skips the macros and the
partitions' stage fences, and two of the four pin channels of the macro
pairs got no grid point, so each of those has a column of three clusters.
The channels get their clusters below the bus rows, and each pass-through
stage gets one in its fence, which the cluster joins. The middle channel's
bus rows hold only repeaters of the pass-through bus and no cluster. Those
repeaters are the cells farthest from a cluster at the top.

The band is short of room. At a placement density of 0.68 its units need
83% of it (run record "023 Band macro floorplan"). Its 59 clusters take
95.5 um2 of cells, or 140 um2 of the band's 19,168 um2 of logic room at
that density, so the band's units and spares together need 83.7% of it.

How the spares stand
~~~~~~~~~~~~~~~~~~~~

The flow (``flow/scripts/spare_cells.tcl``) makes the spares after global
placement, places them on free sites at their grid points and fixes them
(FIRM in the database, FIXED in the DEF). The channels' clusters are made
after detailed placement instead, once the channels' hard blockages have
been opened, since legalization takes no fixed cell under a hard blockage.
The gates, the tie cells and the tie nets are ``dont_touch`` from the
start. The spare flops get ``dont_touch`` after the clock tree, because the
tree builder stops on a ``dont_touch`` flop. The scan chains are stitched
before the spares exist, so no spare joins a chain.

Each spare flop has CLK, D, SE and SI on its cluster's tie-low net and QN
open, so it never toggles and takes no clock from the tree. A metal change
that uses one cuts CLK from the tie net and joins it to the nearest leaf net
of the tree, a clock buffer's output that drives registers of the same
clock gate, or to the output of the clock gate that the new register
belongs with. The leaf gains one clock pin (about 0.6 fF), a skew change of
a few picoseconds. The reset comes from the level's synchronized reset net
through a spare gate ahead of D, since no register of the design has a
reset pin.

Figures
~~~~~~~

The spares cost little beyond their area. Their leakage is that of sign-off's
``power`` at TT, from its per-instance table, and it is part of each level's
power and logic power figures. The SLVT shares are those of
``scripts/check_vt.py``, with the spares and without them. The figures
come from the final layouts and the sign-off runs of the build of b9fe2a4,
whose final DEFs the release build of 1.3 (e06afbf) equals.

==================================  =================  =================
figure                              partition          top
==================================  =================  =================
clusters                            52                 96
spare cells, tie cells included     728                1,344
spare cell area                     84.16 um2          155.36 um2
share of the standard-cell area     1.04%              1.56%
leakage at TT                       0.08 uW            0.16 uW
SLVT share with, without spares     24.4%, 24.7%       12.9%, 13.2%
farthest cell from a full cluster   17.18 um           39.49 um
==================================  =================  =================

``scripts/spare_report.py`` reports the spares of a final DEF by region
and kind, and the farthest standard cell from its nearest full cluster. It
fails on a region without a full cluster, a spare with a connected output,
an input that is not on a tie net, a spare flop on a clock net or in a scan
chain, and a cell farther than the level's bar. The own scan check lists
the spare flops as outside the chains, with the reason, and still fails on
any other flop outside a chain. Equivalence of the routed netlists with the
RTL passes with the spares in and no setting for them, since no spare
drives anything.
