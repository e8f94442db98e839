001 First synthesis of the partition
====================================

The first synthesis of ``srsf_ru`` at full size (``LANES`` = 8) ran on the
RTL as it stood when the partition first elaborated, at the slow corner with
all three flavours and registers kept as written, against
``constraints/srsf_ru_flow.sdc``.

==============================  ========  =========
figure                          measured  plan
==============================  ========  =========
cells, eight macros included    57,028    65,000
registers                       5,520
cells of one lane               6,088     6,000
cells with scan flops, um2      7,827     7,700
estimated slack (FLOW-040)      -60 ps
==============================  ========  =========

``LANES`` stays at 8, the largest value that the sizing rule allows, so the
planned size is the figure to correct. The 5,520 flops fill the eight chains
to 690 each.

The latest path ran from ``ru_axis_tlast`` to ``ru_axis_tready`` through the
ingress's state decode, a path from input to output inside the partition::

    Note: [FLOW-046] the latest path runs from ru_axis_tlast to ru_axis_tready

At placement its input arrives at 315 ps and its output is required at
353 ps, so the path has 38 ps for an inverter, a gate and the port
buffers. It stays the partition's worst path at every placement since
(run 006).
