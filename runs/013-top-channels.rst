013 Top routing under the band macros
=====================================

With the partition's finished views and the RTL timing fixes, the top's
global route overflowed and stopped (GRT-0232)::

    [WARNING GRT-1285] 3031 nets must cross the edge of the area from (312.4, 196.7)
    to (365.9, 252.2) um, but at these settings the router counts 2953 tracks across it

The area is the egress buffer's macro group. The DU pins stood above it, on
the north edge from 272 um to 464 um, while the egress logic lies east of
the macros, so the 131 port nets crossed the group on M6, the only layer
that runs east and west over a macro. The DU pins now stand over the egress
logic (377 um to 484 um), and global routing passed.

The detailed route then stopped at 2,906 violations after 30 minutes, with
the count falling from 3,174 to 3,111 in 16 passes. Binned by 24 x 12 um,
the violations sat under the egress group (x 312 to 384 um, y 180 to 216 um),
where the 9.7 um channel between the group and the partitions' north edge
holds the partitions' north pins, the macros' nets and the traffic around
the group, and the placer had filled it with cells. Soft placement blockages
now keep the placer out of the channel under both groups.

==========================================  ==============  ==============
top                                         DU pins moved   and channel
                                                            blocked
==========================================  ==============  ==============
global route, first pass, total overflow    2,174           161
detailed route, violations left             2,906           0
detailed route, wall time (8 threads)       30 min          35 min
==========================================  ==============  ==============

The timing of this top is far from closed. After the clock tree its worst
path ran from ``ru2_axis_tlast`` into ``u_ru2`` (-152.4 ps), and after global
routing setup was -199.4 ps and hold -31.9 ps. The partitions' views give
334 to 418 ps of clock insertion inside each partition at SS, and the top's
tree does not balance its own registers against it. Placed with ideal
clocks, the top reads +21.9 ps in the flow's report, and -204.9 ps on the
placed DEF's estimate in CI, where the pass-through's M6 and M7 layer rule
is not known.
