015 Clock insertion, band floorplan and mesh
=============================================

The top missed setup by 49.1 ps at func SS. On the worst path
(``u_ru0/hold_rsp_data[73]`` to ``u_egress.u_combiner.held[0][73]``) the
clock ran 167.6 ps beyond the common point to the partition's pin, 364 ps
inside the partition and 478.8 ps to the capture register, about 1,010 ps in
all, of which 5% of variation on each side takes about 50 ps::

    0.2568 ^ u_ru0/core_clk (srsf_ru)
    1.2691 ^ u_egress.u_combiner.held[0][73]$_DFF_P_/CLK
    0.0129   clock reconvergence pessimism
   -0.0491   slack (VIOLATED)

The partition's lane clock gates each drove 549 registers spread over up to
96 um, and the tree builder delayed every other register to match the deep
branch under each gate. Each gate is now split into copies near groups of at
most 48 registers, and the tree takes SLVT buffers.

The sorter (2,760 um2 of cells) found no room in the 40 um between the band's
macro groups and was strung down the channel between ``u_ru1`` and
``u_ru2``. The base-sequence macros now stand at the west end of the band
and the egress group at x = 300 um. The partition's north pins are spread
over its edge by the top unit that they serve, and the top's RU pins stand
under the partition's own pins.

The M6 pads of the M5-to-M8 stacks (0.756 um) broke M6.W.2; the stacks are
cut to five rows (0.366 um).

=============================================  ==========  ==========
figure                                         c2d68de     cfee030
=============================================  ==========  ==========
partition mean insertion at SS                 364.8 ps    206.6 ps
top registers' mean insertion at SS            617.4 ps    398.5 ps
global route, edges over capacity              226         10
top flow setup at SS, final                    -40.9 ps    +5.9 ps
top sign-off setup, func SS                    -49.1 ps    +9.5 ps
top sign-off hold, FF                          +3.8 ps     +9.5 ps
top DRC M6.W.2 markers                         1,982       0
partition flow setup at SS / hold at FF        +13.3/+9.4  +5.7/+10.0
=============================================  ==========  ==========

Static drop of the top's own cells in the own check, with each partition's
power drawn through its via stacks (sign-off draws it at one node):

=====================================================  =========  =========  ========
mesh                                                   VDD        VSS        overflow
=====================================================  =========  =========  ========
M8 0.8 um at 10.8, M9 1.6 um at 21.6 (c2d68de)         4.20%      4.36%      226
M8 and M9 2.0 um at 10.8 (cfee030)                     2.51%      2.52%      10
M9 at 7.2 um                                           2.41%      2.33%      10
M8 1.6 um at 5.4 um, M9 2.0 um at 7.2 um               1.88%      1.90%      242
=====================================================  =========  =========  ========

The last mesh passes the 2.0% share; its build met setup at SS by 2.3 ps in
the flow and hold at FF by 9.9 ps, and routed clean, but 7% of its power
table was matched by name from the previous netlist. The worst points are
clock buffers at the channels' north mouths and the band macros at the west
end. Not run: its whole sign-off run.
