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

The ASAP7 placement site is 0.054 um wide and its rows are 0.27 um high, so
every edge below lies on that grid.

Partition outline
-----------------

The partition's core area is the synthesized cell area with scan flops, plus
the area of the four ``fakeram_256x128`` that the memory release withdrew, at
62% utilization. Taking the old macros' area keeps the outline from growing
with the rebank: the eight ``fakeram_256x64`` (16.72 x 42.0 um) cover exactly
the same 5,618 um2.

=====================================================  ==============
term                                                   value
=====================================================  ==============
synthesized cells, ``LANES`` = 8 (52,331 cells)        7,073 um2
swap of 5,520 flops to ``SDFH`` scan flops             +402 um2
cells with scan flops                                  7,476 um2
four ``fakeram_256x128`` of 16.72 x 84.0 um            5,618 um2
core area at 62%: (7,476 + 5,618) / 0.62               21,119 um2
core chosen: 2,069 sites x 700 rows                    111.726 x 189.000 um (21,116 um2, 62.0%)
die with a 1.08 um margin (four rows) on each side     113.886 x 191.160 um
=====================================================  ==============

The height of 700 rows is kept from the plan's estimate (114 x 189 um),
because it holds a column of four banks (168 um) with a full row band of
10.5 um above and below it, and the width follows from the area. The margin
keeps the M5 straps off the pin edges.

Partition macros and pins
-------------------------

The eight banks stand in two columns of four, flush with the west and the
east core edge and centred in height (the lowest bank at y = 10.800 um), with
two rows (0.54 um) between the banks of a column. Banks that abut leave the
wire into the upper bank's lowest pin (``rd_out[0]``, 48 nm above its edge)
within the M4 spacing of the lower bank's obstruction, which the router
cannot mend. The banks of a slice lie one above the other: slices 0 and 1 in
the west column, slices 2 and 3 in the east column, in the dictionary order
of the bank instance names. The banks' pins are all on their left edge on M4, so the west
column is mirrored (MY) and the east column is as drawn (R0), and both face
the lanes in the middle. Rows keep 2 um from a bank along x and 1 um along y.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``ru_axis_tdata`` in bus order, then ``ru_axis_tvalid``, ``ru_axis_tlast`` and ``ru_axis_tready`` together
     - south
     - M5
   * - ``cfg_*`` and ``sym_*``, ``seq_*``, then ``core_clk``, ``rst_n`` and ``scan_*``, ``energy_*``, ``hold_*``, west to east
     - north
     - M5

The ingress handshake pins stand together because ``ru_axis_tready``
follows ``ru_axis_tlast`` through a few gates of the ingress. The north pins
are spread over the whole edge in groups, west to east in the order of the
top's units that they serve along the band (registers, sequencer, energy
sum, combiner), so that the nets of the four partitions leave the channel
above them without crossing. Each group takes a share of the edge that
follows its pin count (31, 22, 6, 9 and 32%). The lanes fill
the middle, the ingress gathers at the south under the RU pins, and the read
path settles at the centre between the bank columns.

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
The band keeps the eight band macros along the north core
edge in two groups of four, each built as two mirrored pairs (MY, R0) whose
pins face a 20 um channel between them. The base-sequence group stands at
the west end of the band (x = 1.08 um) and the egress group at x = 300 um,
so that the 192 um between them hold the registers, the sequencer, the
sorter and the energy sum in the order of their data flow, and the egress
logic and its combiner lie east of their macros under the DU pins. With
the groups 40 um apart about the centre, the sorter (2,760 um2 of cells)
found no room in the band and was strung down the channel between
``u_ru1`` and ``u_ru2`` to the south strip and back. Their row (y = 207.36 um) is the
highest that puts their M4 pins on M4 tracks, since the router reaches no
macro pin off its tracks. An 8 um channel left the macros' nets to leave
through too narrow a mouth, and global routing overflowed there. Over a
macro only M6 runs east and west, so DU pins above the egress macros drew
the port nets across them, and global routing overflowed there. The AHB and
DU pins therefore start 4 um east of their macro groups.

==========================================  ======  ===============================
ports                                       edge    place
==========================================  ======  ===============================
``ruN_axis_*``                              south   under partition N's own pins, in their order
``upb_in_*``                                west    along the partition row
``upb_out_*``                               east    along the partition row
``ahb_*``                                   north   112 um to 190 um
clocks, resets, ``scan_*``                  north   192 um to 272 um
``du_axis_*``                               north   411 um to 494 um
==========================================  ======  ===============================

Pins of the top are on M7 (north and south) and M6 (west and east). The
partition's placer packs its RU pins into about 12 um of its south edge, so
the top reads their places from the partition's LEF and puts its
``ruN_axis_*`` pins straight under them, in the same order, on every second
M7 track. Their wires then cross the 6.48 um strip instead of running along
it, which matters most for ``tlast`` and ``tready``.

Pass-through
------------

The first stage of ``u_passthru`` (its 258 flops whose data come from
``upb_in_*``) is fenced into the channel between ``u_ru0`` and ``u_ru1``
(x = 120.366 to 132.336 um), and the second stage into the channel between
``u_ru2`` and ``u_ru3`` (x = 372.078 to 384.048 um). The three segments of the
bus are then about 126, 252 and 126 um, and each is one cycle. They cross the
partitions on M6 and M7, with repeaters in the strips and channels only.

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

The partition's grid is M1 and M2 rails on every row and M5 straps 0.12 um
wide, VDD and VSS 0.192 um apart, at a pitch of 2.16 um across the core. The
straps run on over the banks, which block M1 to M4 only, and the banks take
them on their M4 supply pins. The straps are the partition's supply pins, over
its full height. A grid of the banks' own M5 straps would stand apart from the
core's and leave the banks without supply.

The top's band, channels and strips have the same rails and M5 straps. An M8
mesh (straps 0.8 um wide, VDD and VSS 5.4 um apart, pitch 10.8 um) and an M9
mesh (1.6 um, pitch 21.6 um) cover the whole die. The via stacks from M8 down
to M5 take the M6 and M7 tracks under the whole width of an M8 strap, so the
M8 straps are kept narrow; their own drop is small beside that of the M5
straps. Via stacks from M8 land on
the partitions' M5 straps wherever an M8 strap crosses them, so each
partition strap is fed every 10.8 um along its length. The partition's own
IR-drop run is fed only at those points (``power.sources``), so that the drop
along its straps between stacks counts at that level.

The M8 pitch comes from the partition's 1.0% share of the drop. A strap with
a uniform load of i per um between feeds L apart drops i r L^2 / 8 at its
middle. A vectorless estimate of the placed partition at the typical corner
gives 0.26 W (inputs toggling at 0.1 a cycle, no clock tree yet), so about
0.37 A at 0.7 V, or 7.2 mA on each of its 52 VDD straps over 189 um. With
3.9 ohm/um for a 0.12 um M5 strap and L = 10.8 um, the drop is 2.2 mV, or 0.3%
of the supply, which leaves room for the rails and the clock tree. The figure
is an estimate until the sign-off power run.

The die is fed at a bump array on M9, with VDD and VSS bumps in a
checkerboard. Each bump is centred on an M9 strap of its own net, so the
columns stand two strap periods apart (43.2 um) and the rows 40 um apart,
which gives 12 by 6 bumps, 36 on each rail. The top's IR-drop run takes nine
points, 2 um apart, along the strap under each 16 um pad as its feed points
(``power.sources``), written by ``flow/scripts/bump_feeds.py`` from the placed
DEF.

Scan chains
-----------

Every register is an ``SDFH`` scan flop. The flow swaps each ``DFFHQN`` for
its twin after the floorplan and stitches the chains after the first global
placement. Flops are grouped by clock domain and by the net on their clock pin
(one group for each clock gate), the groups are taken in serpentine order of
their centres and the flops of a group in serpentine order of their places,
and the list of each domain is cut into equal chains. No chain ends on a flop
that samples another domain or ``core_rst_n``.

==========  ======  ====================  ===========  ===============
level       chains  ports                 scan flops   longest chain
==========  ======  ====================  ===========  ===============
partition   8       ``scan_in[7:0]``      5,805        726
top         16      ``scan_in[47:32]``    14,355       951
==========  ======  ====================  ===========  ===============

At the top, ``scan_in[8r+7:8r]`` and ``scan_out[8r+7:8r]`` connect straight to
partition r's scan ports. The larger clock domain takes the lower bits, so
chains 32 to 46 hold the ``core_clk`` flops and chain 47 the 90
``fabric_clk`` flops. A chain holds at most 1,200 flops.

Clock tree
----------

Each level builds its own tree from its clock ports with a skew bound of
25 ps, below the port-register window of 35.7 ps about the mean arrival
(Constraints, section Port-register skew). The memories' clock pins are
taken off the clock net before the tree is built, since the tree builder
would otherwise give them a macro tree of their own, far from the registers. Afterwards each
memory gets a buffer of its own at its clock pin, a copy of the nearest
ungated register leaf's driver, fed from the net that drives that leaf. A
memory then sees the registers' arrival plus little more than its own
wire, and the leaves keep their sharp edges.

At the top the partitions are sinks of the tree, and the tree builder
balances the top's registers against the latest register in each partition
(the view's ``max_clock_tree_path``). That leaves the partitions' registers
ahead of the top's on average, by about 65 ps at SS. The partition's views
stage therefore writes the mean late arrival of its registers at each corner,
and after the top's tree buffers go in front of each partition's clock pin
until the pin's arrival plus that mean meets the top registers' mean within
half a buffer's delay.

After the tree the constraints are read again, so that the port budgets
count from the mean arrival at the registers, and setup and hold are
repaired at the slow and the fast corner, with 10 ps of hold margin.

Threshold voltages
------------------

LVT is the main flavour and RVT recovers leakage where paths have room.
Synthesis mixes all three; after the setup repair of placement, SLVT cells with
the most setup slack go back to LVT until SLVT is at most 24% of the cells,
each only while its slack stays above 15 ps. ``scripts/check_vt.py`` holds a
placed level to the specification's 25%.
