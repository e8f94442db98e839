014 Clock balance between the levels, port budgets and the bus repeaters
=======================================================================

The routed top of run 013 missed setup by 170.4 ps at SS, and sign-off put
its worst path from ``ru2_axis_tlast`` into ``u_ru2`` (-214.9 ps). After the
top's tree the clock reached the partitions' pins at 228 to 254 ps and the
top's registers at a mean of 659 ps, while a partition's own registers sit
364 ps behind its pin::

    [INFO CTS-0901]  Latency 217.4 - 677.5 ps, skew 460.1 ps
    u_ru2/core_clk arrival 228.312225

The tree builder balances the top's registers against the latest register
of each partition, the view's ``max_clock_tree_path`` (418 ps at SS), so the
partitions' registers came out about 65 ps ahead of the top's on average.
The partition's views stage now writes its registers' mean late arrival, and
after the tree buffers go in front of each partition's clock pin until the
pin plus that mean meets the top's mean within half a buffer::

    [INFO FLW-0975] top registers at a mean of 617.4 ps, partitions' own insertion 364.8 ps, so their clock pins aim at 252.6 ps
    [INFO FLW-0976] u_ru2: clock pin from 188.3 to 256.3 ps with 2 buffers

The routed top then missed at the ``ru*_axis_tready`` outputs, behind three
hold buffers on each ``ru*_axis_tlast`` input (102 ps). The flow's
constraints counted these two ports' budgets from the mean arrival as a
number, the early one from the fast corner, and with both corners loaded the
slow corner's hold checks took the fast corner's mean, about 150 ps early.
The partition had two such buffers on its path to ``u_ingress.ready_last``.
The early budgets now keep the reference register, which is right at every
corner, and the late ones stay numbers.

The ECO's new slew repair then made the top worse (-61.5 ps routed,
-130.7 ps after it): it buffered the pass-through bus, which crosses the
partitions and can take new cells only in the channels. The ECO now keeps
the bus out of the buffering, and gives each of its repeaters that drives
more than 40 um of wire the largest drive of its kind (753 of them).

==========================================  ==========  ==========  ==========  ==========
top                                         run 013     balanced    port        bus
                                                                    budgets     repeaters
==========================================  ==========  ==========  ==========  ==========
setup after the tree, flow report           -152.4 ps   -71.6 ps    -68.1 ps    -68.1 ps
setup at SS, routed, flow constraints       n/a         -61.5 ps    -49.6 ps    -49.6 ps
setup at SS, final, flow constraints        -170.4 ps   -130.7 ps   -42.6 ps    -40.9 ps
hold at FF, final, flow constraints         +6.4 ps     +6.6 ps     +7.8 ps     +7.6 ps
sign-off ``func`` SS, worst setup           -214.9 ps   not run     -52.2 ps    -49.1 ps
==========================================  ==========  ==========  ==========  ==========

The figures after the tree come from the flow's report with both corners
loaded; the others from one corner at a time. The sign-off figure of the
third column is from a whole run that was stopped after its timing checks;
that of the last column from the whole run of the final top, where 57 of
32,088 ends miss by 0.81 ns in all.

With the early budgets from the reference register the routed partition
needs no ECO: +13.3 ps of setup at SS and +9.4 ps of hold at FF, and its
whole sign-off run passes every timing check.

The partition's ``ru_axis_tlast`` has no port buffer, which sign-off's
electrical check fails. The router's setting that keeps port buffers, read
from the floorplan on, left a buffer there, and the routed partition still
met timing (+2.7 ps). But its new views changed the top's synthesis (45,317
cells against 43,641), the top's tree put its registers at a mean of 743 ps,
and the top's detailed route stopped after 14 minutes with 932 violations
and unrouted nets. The setting is read after placement again, and the port
buffer stays listed.

Not done: the top's remaining misses are in the combiner, the energy sum
and the sorter, on wires that the global route detours around the
congestion between the partitions' north edge and the band (y 200 to
204 um), and about 30 pins with slow edges on detoured nets.
