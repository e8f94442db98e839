009 Memory clocks on the register tree
======================================

The partition's tree was built with the eight banks' clock pins taken off
``core_clk`` and put back after the tree, so that the banks share the
registers' tree and not a macro tree of their own. The first try joined each
bank to the nearest register leaf. The routed partition then broke the
60 ps limit on clock-pin slew at the typical corner, on the registers of
exactly the eight leaves that had taken a bank::

    68.8 clknet_leaf_16_core_clk fanout 19 wire 64.847 driver clkbuf_leaf_16_core_clk BUFx10_ASAP7_75t_L
    64.9 clknet_leaf_44_core_clk fanout 20 wire 46.859 driver clkbuf_leaf_44_core_clk BUFx6f_ASAP7_75t_L
    40.3 clknet_leaf_58_core_clk fanout 19 wire 31.292 driver clkbuf_leaf_58_core_clk BUFx10_ASAP7_75t_L

Every other leaf stayed under 27 ps. A bank's clock pin and the 30 to 80 um
of wire out to the bank column loaded its leaf too much.

Each bank now gets a buffer of its own, a copy of the leaf's driver fed from
the net that drives that leaf, so that it starts at the same point of the
tree. A first version put the buffer beside the leaf's driver, which left
the long wire at the bank's pin (59.4 ps there). The buffer now stands at the
bank's clock pin (``flow/scripts/memory_clocks.tcl``). The tree itself is
bounded by ``-max_skew 25``.

==========================================  =========  ==========  ==========
routed partition, typical corner            on leaf    buffer at   buffer at
                                                       leaf        bank pin
==========================================  =========  ==========  ==========
largest slew at a register clock pin        68.8 ps    26 ps       28.8 ps
largest slew at a bank clock pin            68.8 ps    59.4 ps     under 29 ps
==========================================  =========  ==========  ==========

Figures are from ``build/srsf_ru/reports/5_route_timing_typical.txt`` and a
list of the slowest clock pins in the same session. The placement of the
three runs differed a little (the repair settings of run 010 came with the
third), so only the slews compare.
