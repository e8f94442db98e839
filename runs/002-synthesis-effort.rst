002 Synthesis effort
====================

The partition placed from the first synthesis (medium effort) missed by 80 ps,
with register paths of the lanes at -52 ps: the rotation products
(``turn_*``), 16 x 18 bits, whose carry chains were built from ``FAx1``
cells. The same RTL was synthesized at high effort and placed with the same
settings.

=====================  ===========  ===========
figure                 medium       high
=====================  ===========  ===========
cells                  57,028       53,893
worst slack, placed    -79.9 ps     -26.2 ps
total negative slack   -11,787 ps   -1,928 ps
=====================  ===========  ===========

High effort was kept (``synthesize -effort high``, about 20 s for the
partition). A third build that barred ``FAx1`` came out at -97.6 ps and
62,724 cells, so the adder cells stay available. Both placements in this run
later proved to have used cells of the dont-use list (run 004), so only the
comparison between them, not the figures, carried forward.
