025 Spare cells
===============

Both levels gained spare clusters (floorplan chapter, section Spare cells).
Three builds in the main work tree took them to their final form, each from
the same RTL and pin files as release 1.2:

* A, commit a96bab3: the first layout with spares.
* B, a96bab3 with a column of clusters in each of two pin channels of the
  band's macro pairs (the settings of ``SPARE_REGIONS`` that bc15c4a
  commits).
* C, commit bc15c4a: B, with each cluster's rows taking the nearest free
  sites clear of halos and fences, and the SLVT cap leaving the clock
  network alone.
* D, commit b9fe2a4 (the top only, from C's partition): C, with a
  repeater halfway on each pass-through bus net longer than 200 um.

Each build laid the partition out again from its own synthesized netlist,
and the top from a new synthesis against the rebuilt partition's views. The
figures compare them with the release build of 1.2 (7575032, run record
024), at detailed placement, at global routing and after routing, from the
flow's logs and reports and from ``make check-spares-LEVEL`` and
``make band-units``.

Partition
---------

==================================  ============  ============  ============
figure                              1.2           A             C
==================================  ============  ============  ============
spare clusters, cells               none          52, 728       52, 728
spare cell area                     0             84.16 um2     84.16 um2
                                                  (1.04%)       (1.04%)
utilization after placement         63.4%         63.9%         63.9%
global route, edges over capacity   1             0             0
global route, wire                  426,329 um    433,528 um    433,603 um
setup at global route, ``func`` SS  +5.32 ps      +5.53 ps      +5.54 ps
hold at global route                +9.70 ps      +8.94 ps      +8.95 ps
setup after routing (flow)          +5.8 ps       +2.6 ps       +6.0 ps
clock buffers in LVT, final         91 of 252     79 of 235     0 of 235
mean register insertion, view SS    195.0 ps      n/a           217.6 ps
farthest cell from a full cluster   n/a           17.18 um      17.18 um
==================================  ============  ============  ============

The 52 clusters stand in four columns between the bank columns and at the
four corners above and below them. Keeping the tree in SLVT (C) took the
flow's setup after routing from +2.6 to +6.0 ps, and the spread of the
registers' clock arrivals about their mean from 17.0 ps (1.2) to 13.4 ps at
SS. The mean insertion of the view rose by 22.6 ps. The tree builder laid a
different tree for the new placement, and this build was not analysed
further.

Top
---

==================================  ============  ============  ============  ============  ============
figure                              1.2           A             B             C             D
==================================  ============  ============  ============  ============  ============
spare clusters, cells               none          89, 1,246     95, 1,330     96, 1,344     96, 1,344
spare cell area, share              0             144.0 um2     153.8 um2     155.4 um2     155.4 um2
                                                  (1.45%)       (1.55%)       (1.58%)       (1.56%)
band cells moved off partitions     none          4             4             28            28
global route, edges over capacity   27            23            31            11            8
edges over capacity in a channel    0             1             1             0             1
setup at global route, ``func`` SS  +4.99 ps      -22.57 ps     -28.23 ps     -10.24 ps     -3.73 ps
hold at global route                -2.86 ps      +9.45 ps      +9.92 ps      +9.74 ps      +9.95 ps
setup after routing (flow)          +11.2 ps      -3.4 ps       +9.8 ps       -7.2 ps       -4.9 ps
ECO rounds, setup after them        1, +23.0 ps   1, +18.0 ps   none          1, +17.8 ps   1, +15.4 ps
threshold cells in the strips       18            0             0             0             0
farthest cell from a full cluster   n/a           60.82 um      39.67 um      39.52 um      39.49 um
mean register arrival, SS (flow)    377.9 ps      n/a           362.9 ps      335.4 ps      n/a
==================================  ============  ============  ============  ============  ============

In A the spare report put the farthest cell 60.82 um from a full cluster, a
cell of ``u_bseq_table.g_macro[0]`` in the pin channel between the first
pair of base-sequence macros. The band's grid had no point in that pin
channel nor in the matching one of the egress group, so in B each got a
column of three clusters. The farthest cell is then a repeater of the
pass-through bus in the middle channel's bus rows, where no cluster stands.
One grid point of the band, at (276.1, 204.3) um next to a stage fence,
found no room in A and B, since a cluster's rows then kept to the sites
nearest the point and gave up on a halo or a fence. In C the rows search
the free sites clear of them within 10 um, and the point has its cluster.

Bank 1's threshold registers no longer reach the strips in any of these
builds. In the 1.2 netlist, global placement had left 15 of them 70 to
140 um below the band over ``u_ru0`` (x = 89 to 111 um, y = 57 to 105 um),
where the band's west end was full, and legalization took them to the west
and south strips. Their data, clock and loads all lie in the band. The
band's units' cells that global placement leaves over a partition now go
straight up into the band before legalization. A first version, tried on
the 1.2 netlist, moved every cell over a partition to its nearer edge (389
cells, the pass-through repeaters among them), and setup at global route
fell to -28.2 ps on the pass-through's input paths, so only the band's
units are moved.

Global routing of A and B ended with one congested gcell edge in the first
channel, in the pass-through fence at (128.8, 153.9) um among the first
stage's flops, their hold buffers and the bus repeaters (the router's
report gives capacity 18 and usage 2 for it), and ``make band-units``
failed on it. C has none in a channel and 11 in all. D has 8 in all and
again one in the first channel, at (129.4, 194.4) um, just below the
channel's blocked top rows, and ``make band-units`` fails on it. Detailed
routing left no violation at either place.

C's top failed sign-off's ``electrical`` on one pin: the end of a 245 um
net of the pass-through bus, from the second stage's inverter in the third
channel to a repeater in the first, read 349 ps of slew at SS against the
limit of 320 ps. The flow's own extraction read 12 ps there, so neither
the flow's repair nor its ECO saw it. Three bus nets spanned more than
200 um in C's final layout, each with no repeater in the middle channel. In
D the placement stage puts a ``BUFx12f`` halfway on every bus net longer
than 200 um (14 nets), which lands in the middle channel, and sign-off's
``electrical`` and ``slack`` passed on D (+18.9 ps setup, +8.8 ps hold). At
D's ECO one bus net longer than 200 um was left, made by a later repair,
and it did not break the slew limit. A try that split the long nets in
the ECO instead took three rounds and ended with a slew miss elsewhere.

The top registers' mean arrival at SS fell by 42.5 ps in the flow's report
of C. The top's tree was already all SLVT in 1.2, so the cap was not the
cause there. The tree builder made 1,387 buffers with 1,168 leaves for
``core_clk`` in D, against 933 and 821 in 1.2, and aimed its leaves at a
slew of 37.5 ps against 33.1 ps. The sign-off figures of D are in the
integration notes (section Changes from 1.2).
