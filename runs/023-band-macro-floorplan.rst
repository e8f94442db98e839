023 Band macro floorplan
========================

In the 1.1 layout (release build of f434ff7) the egress group stood at
x = 300.024 to 406.904 um, in front of the band's middle, and the placer
spread the sorter and the energy sum into the open channel between
``u_ru1`` and ``u_ru2``. ``make band-units`` on that layout's final DEF
counts 3,848 sorter, 312 energy-sum and 63 sequencer cells in that channel,
and global routing ended with 380 gcell edges over capacity::

    [INFO GRT-9011] Tightest area (259.9, 194.9) (262.2, 197.2) um: 119% of what
    detailed routing can fill; 3.8% of the die is above 100%.

The band has 19,168 um2 for logic beside its macros and the strips under
them, and the band's units (doc/floorplan.rst, section Band units) need
17,939 um2 of it at the placement density of 0.60. The floorplan was
redesigned in that order: the macros first, judged at placement and global
route, then the fences and blockages that the figures asked for.

Macro placements
----------------

Three placements of the egress buffer were built from the same netlist (the
1.1 top netlist against the 1.1 partition), with every pin at its 1.1 place
and the base-sequence group at the west end:

- B, the whole egress group at the band's east end (x = 396.414 um), under
  the DU pins. It leaves 284.4 um of full-height rows between the groups.
- A, the egress buffer split into its two banks, one pair at x = 353.484 um
  west of the DU pins and one at the east end (x = 449.874 um), with 43 um of
  rows under the DU pins between them and 241.5 um from the table group to
  the first pair.
- C, the 1.1 placement (x = 300 um).

Each try ran floorplan, placement, clock tree and global route in a build
folder of its own, and the chosen ones went on to GDS. Setup is the flow's
figure at ``func`` SS after the repair at global route, hold the worst of
both corners. Cells in channels are those of the sorter, energy sum,
thresholds and sequencer in the placed DEF, and edges in channels the
overflowing gcell edges there, both from ``make band-units``.

======  =====  ====================================================  ========  =====  ==============  ========  ========
try     macro  change from the try before                            setup ps  hold   edges over      cells in  edges in
                                                                                      (tightest)      channels  channels
======  =====  ====================================================  ========  =====  ==============  ========  ========
1.1     C      pass-through stages over the first and third channel  -7.9      -5.4   380 (119%)      4,223     3
B1      B      middle channel soft                                   -15.3     +3.2   27 (116%)       1         7
A1      A      middle channel soft                                   -20.2     -4.3   26 (120%)       0         3
B2      B      stages in the bus rows, every channel soft            +7.4      +9.6   18 (114%)       11        1
A2      A      as B2                                                 -25.8     +3.3   8 (115%)        17        3
B3      B      hard from the floorplan, clock leaves in the fences    -57.9     -5.6   32 (120%)       0         0
B4      B      soft in global placement, then hard                   -41.6     -1.7   25 (115%)       0         not kept
B5      B      B4 and the partitions' stage fences                   -47.8     +3.6   36 (117%)       0         not kept
A3      A      as B5                                                 -12.3     +4.7   69 (119%)       0         1
A4      A      A3, fence rows ending at 193.32 um                    -34.4     +4.4   57 (118%)       0         2
A5      A      A3 at a density of 0.70                               -66.9     +2.2   27 (117%)       0         0
C1      C      as A3                                                 -126.7    -12.0  3,622 (140%)    0         96
B6      B      hard only over the top rows after global placement    -8.2      +4.7   34 (116%)       9         1
B7      B      hard until detailed placement, then the top rows      not run                          5
B8      B      B7, chains stitched after global placement            -9.9      +10.1  78 (116%)       4         0
B9      B      B8 at a density of 0.68                               -0.9      +5.2   39 (115%)       0         0
======  =====  ====================================================  ========  =====  ==============  ========  ========

B2 and A2 kept the channels free in global placement only, and legalization
and repair put 11 and 17 cells of the four units into them. Hard blockages
(B3 on) keep every such cell out, but without a fence the partitions' spine,
symbol and configuration stages found no room in the band above their
partitions' pins, and global placement drove 152 to 294 of their cells
through the partitions into the strips. The clock tree's mean insertion then
rose to 524 to 552 ps (B3, B4), against 356 ps in 1.1, and set the worst
paths. A fence for each partition's 220 stage flops above its north pins
(B5 on) keeps them in the band. With the 1.1 placement (C1) the band between
the groups cannot hold its units once the channel is closed, and global
routing overflowed 3,622 edges, as the fence tries of run record 021 did.

A3 routed at -25.8 ps. Its ECO stage, as it then stood, repaired once and
ended worse (-34.6 ps), since routing the changed nets again moved their
neighbours' wires. Further rounds and a setup margin of 20 ps took it to
+10.5 ps in the flow's report, but sign-off read -0.5 ps on the
pass-through's middle segment and two slew misses (0.347 ns against
0.32 ns) on nets from the band down the channels to the south strip, which
the hard blockages had left without repeaters. From B6 on the hard
blockages cover only the channels' top rows once legalization has moved
the cells out, so that repair can put repeaters lower down.

The cells that still reached the channels (B6, B7) were the energy sum's
input registers and inverters, which stood in the south strip: the scan
chains, stitched after the placement without pins, had chained them along
it, 190 um from the partition pins that feed them. Stitched after the
top's global placement instead (B8), placement met setup (+4.0 ps), and
B8 routed at +6.6 ps and passed sign-off's ``slack`` (+10.8 ps setup,
+7.3 ps hold) and ``electrical`` in a run of those two checks alone. Four
energy-sum inverters still stood in the middle channel, as repeaters of the
nets to registers that had spilled into the south strip: at 0.60 the band's
units need 94% of its room. At a density of 0.68 (B9) they need 83%, no
cell of the four units stood in a channel after placement, and global
routing ended with 39 edges over capacity, none in a channel, and setup at
-0.9 ps. B9 routed at +18.2 ps setup and +0.2 ps hold with no ECO round, and
sign-off's ``slack`` and ``electrical`` passed (+22.9 ps, +1.5 ps).

In B9's final layout six copies of the threshold words' clock gates stood in
the first channel (x = 127.6 to 129.2 um, y = 120.7 to 149.6 um). The clock
tree step had placed each copy at the centre of its registers, some of which
had spilled into the south strip, and that centre lay in the channel. A copy
now starts at the register nearest that centre. The release build of 1.2
(run record 024) has no copy in a channel, but one original gate,
``u_regs.g_bank[1].g_threshold[17].u_gate.u_icg``, stands at (122.688,
93.690) um in the first channel. Of the four registers that it clocks, one
stands in the band, one in the south strip and two in the west strip (18
threshold cells stand in the strips in that layout), and legalization put
the gate between them. It is the one cell of the four units in a channel, and
the bar of none misses by it.

The split buffer (A) kept the egress scheduler under the DU pins, but every
try of it ended at -12.3 ps or worse at global route, and the threshold read
path (``u_regs.port_ue`` to ``threshold_pick``) missed sign-off by 14.3 ps
in A3's first layout. The east end (B) was chosen.

ECO rounds
----------

The ECO stage now runs further rounds while a miss is left
(``ECO_ROUNDS = 3``), and repairs setup to a margin of 20 ps, since sign-off
read the band's long-wire paths up to 16 ps worse than the flow's own
extraction. On A3::

    [INFO FLW-0970] routed: setup -25.8, hold -4.4, 0 slew violations
    [INFO FLW-0971] after ECO round 1: setup -10.7, hold 2.1, 0 slew violations
    [INFO FLW-0971] after ECO round 2: setup 10.5, hold 6.3, 0 slew violations

Own supply drop
---------------

In 1.0 and 1.1 the own IR check's worst cells stood in the rows at the
mouths of the channels, where the rows end 2 um from each partition and
three strap pairs feed them. In 1.1 the clock tree's leaves of the second
pass-through stage (51 buffers, 1,238 uA, against 30 and 621 uA in 1.0)
stood there, because the exclusive fence turned them away from their flops.
On a copy of the 1.1 layout with those leaves moved into their fence, the
solver read 1.48% on VDD and 1.39% on VSS, against 1.94% and 1.76% (an
estimate on an edited database, not a layout). Each tree buffer whose loads
all lie in one fence now joins it after the tree is built.

Congestion maps
---------------

The maps are the routing demand that OpenROAD estimates from the placed
DEF (RUDY), drawn by ``make congestion-map`` and reduced to 800 pixels and
64 colours: runs/floorplan/023-rudy-1.1.png for the placed top of the 1.1
release build and runs/floorplan/023-rudy-1.2.png for that of the 1.2
release build. In 1.1 the middle channel carries a column of demand from
the band down to the south strip. In 1.2 the channels show the demand of
the bus rows alone, and the band's demand is spread between the groups.

The routed layouts are drawn by ``flow/scripts/picture.tcl``:
runs/floorplan/023-layout-1.1.png for 1.1, with the bundle of wires down the
middle channel, and doc/images/srsf_top.png for 1.2.

Not done
--------

- Only the release build of the chosen floorplan ran the whole sign-off.
  Of the tries, A3 (after ECO rounds), B8 and B9 ran sign-off's ``slack``
  and ``electrical`` checks alone.
- The tries' congestion reports of B4 and B5 were overwritten by later tries
  in the same folder, so their edges in the channels are not known.
- The partition's pins were not moved: the stage fences stand over the
  partitions' north pins, and the band's units lie over the pins that they
  use.
