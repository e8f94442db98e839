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

The outline was set from the first synthesis, and the 8efc604 netlist still
fits it. After placement its cells take 7,712 um2, or 49.8% of the
15,498 um2 of core beside the banks.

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
pin, in five groups. Each north group is confined to a share of the edge
that roughly follows its pin count, and the groups run west to east in the
order of the top's units that they serve along the band (registers and
sequencer, then clock, reset and scan, the energy sum and the combiner), so
that the nets of the four partitions leave the channel above them without
crossing. The shares divide the edge between x = 2.0 and 111.886 um. All pins
are on M5, and the places are pin centres.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - share and region (x, um)
     - placed (x, um)
   * - ``ru_axis_tvalid``, ``ru_axis_tlast``, ``ru_axis_tready``
     - south
     - free
     - 27.276 to 27.468
   * - ``ru_axis_tdata[127]`` to ``ru_axis_tdata[0]``, in bus order
     - south
     - free
     - 27.564 to 39.756, pitch 0.096
   * - ``cfg_*`` and ``sym_*`` (134 pins)
     - north
     - 31%, 2.0 to 36.1
     - 23.244 to 36.012
   * - ``seq_*`` (96)
     - north
     - 22%, 36.1 to 60.2
     - 43.788 to 60.204
   * - ``core_clk``, ``rst_n`` and ``scan_*`` (20)
     - north
     - 6%, 60.2 to 66.8
     - 60.300 to 66.828
   * - ``energy_*`` (39)
     - north
     - 9%, 66.8 to 76.7
     - 66.924 to 70.572
   * - ``hold_*`` (146)
     - north
     - 32%, 76.7 to 111.9
     - 76.812 to 90.732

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
of four. A group is built of two pairs, each an MY and an R0 macro whose pins
face a 20 um channel between them (``TOP_MACRO_CHANNEL``), and the two pairs
stand back to back and abut exactly. Snapped to the site grid, abutting
obstructions had stood 20 nm apart, under the M4 spacing. A group is
106.88 um wide.

======================================  ===================  ==================================
group                                   macros               x of the four macros, um
======================================  ===================  ==================================
base-sequence table (``*bseq*``)        ``u_bseq_table``     1.080, 37.800, 54.520, 91.260
egress buffer (``*egress*``)            ``u_egress``         300.024, 336.744, 353.464, 390.204
======================================  ===================  ==================================

The base-sequence group stands at the west end of the band and the egress
group from x = 300 um, so that the 192 um between them hold the registers,
the sequencer, the sorter and the energy sum in the order of their data flow,
and the egress logic and most of its combiner lie east of their macros under
the DU pins. With the two groups 40 um apart about the centre, the sorter
(2,760 um2 of cells) had found no room in the band and was strung down the
channel between ``u_ru1`` and ``u_ru2`` to the south strip and back. That
channel still takes some of the band's logic, as it lies under the middle of
the band. In the final layout of release 1.1, 5,707 of the sorter's 16,535
cells and 364 of the energy sum's 1,258 stand there (2,310 and 889 in 1.0),
and the tightest gcell of global routing (119%) lies at the channel's mouth,
at (259.9, 194.9) um.

An exclusive region for the energy sum and the sorter over the band's full
height, ending at the first north pin of ``u_ru2`` and sized from their
3,064.7 um2 of cells at 72% (x = 201.744 to 281.394 um), empties the
channel. The band then lacks room for the threshold words of ``u_regs``, the
sequencer or the partitions' configuration stages, which move into the
strips or the egress group's pin channels. Fifteen placements with such
fences cost 39 to 165 ps of setup at global route, or overflowed 377 to
8,320 gcell edges, against -18.9 ps and 242 edges without a fence from the same netlist (run record
021), so the floorplan keeps no fence there.

The macros' row (y = 207.36 um) is the highest that puts their M4 pins on M4
tracks, since the router reaches no macro pin off its tracks. The 9.72 um
between the partitions and that row, under each group, carries the
partitions' north pins, the macros' nets and the traffic around the group. A
soft blockage keeps the placer out of it, because cells placed there left
detailed routing 2,906 violations that it could not close. An 8 um pin
channel left the macros' nets too narrow a mouth, and global routing
overflowed there. Over a macro only M6 runs east and west, so DU pins above
the egress macros drew the port nets across them, and global routing
overflowed there as well. The AHB and DU pins therefore start 4 um east of
their macro groups.

Pins of the top are on M7 (north and south) and M6 (west and east).

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - region
     - placed
   * - ``ruN_axis_*``
     - 131 each
     - south
     - under partition N's own pins, in their order, widened about their middle
     - x = 31.632 to 48.272, 157.584 to 174.224, 283.408 to 300.048 and 409.232 to 425.872 for N = 0 to 3
   * - ``upb_in_*``
     - 258
     - west
     - y = 10.48 to 193.64 (the partition row less 4 um at each end)
     - y = 160.656 to 193.552
   * - ``upb_out_*``
     - 258
     - east
     - y = 10.48 to 193.64
     - y = 160.656 to 193.552
   * - ``ahb_*``
     - 90
     - north
     - x = 111.96 to 190.21
     - x = 112.016 to 189.968
   * - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_*``
     - 4 and 98
     - north
     - x = 192.21 to 272.21
     - x = 192.272 to 272.144
   * - ``du_axis_*``
     - 132
     - north
     - x = 410.88 to 494.41
     - x = 412.944 to 436.752

The partition's pin placer packs its RU pins into about 12.5 um of its south
edge, so the top reads their places from the partition's LEF and puts its
``ruN_axis_*`` pins straight under them, in the same order, on every second
M7 track (0.128 um). That pitch is a little wider than the partition's, so
the region is widened about the middle of the partition's pins, with 1 um
spare on each side. Their wires then cross the 6.48 um strip instead of
running along it, which matters most for ``tlast`` and ``tready``.

Pass-through
------------

The first stage of ``u_passthru`` (its 258 flops whose data come from
``upb_in_*``) is fenced into the channel between ``u_ru0`` and ``u_ru1``
(x = 120.366 to 132.336 um), and the second stage into the channel between
``u_ru2`` and ``u_ru3`` (x = 372.078 to 384.048 um). The three segments of the
bus are then about 126, 252 and 126 um, and each is one cycle. Its nets are
held to M6 and M7 from global placement on (1,032 nets), so that estimates
and repairs see the wide layers that they cross the partitions on. Their
repeaters stand in the strips, the channels and the band, since the
partitions take none. The ECO sizes every repeater of the bus whose pins span
more than 40 um up to ``INVx8`` or ``BUFx12f`` (1,064 repeaters at the top).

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
above ``SLVT_SWAP_MARGIN`` (15 ps), so that the worst slack is kept. Each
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
