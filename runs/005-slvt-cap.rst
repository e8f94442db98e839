005 SLVT share cap
==================

After the placement repair 39.4% of the partition's cells were SLVT, over
the specification's 25%. Most of them had slack to spare:

==========  ======
slack (ps)  SLVT cells
==========  ======
below 0     143
0 to 20     4,147
20 to 50    13,934
50 to 100   3,952
above 100   290
==========  ======

``flow/scripts/vt_cap.tcl`` takes the SLVT cells in order of their worst
output slack, most first, and swaps each to its LVT twin while its slack,
read again before the swap, is above 15 ps, until the share is 24%. On the
placed database of run 004:

====================  ===========  ===========
figure                before       after
====================  ===========  ===========
SLVT share            39.4%        24.0%
cells swapped                      8,798
worst slack           -16.31 ps    -16.37 ps
total negative slack  -82.1 ps     -92.9 ps
====================  ===========  ===========

It takes 30 s and runs in the placement hook after the setup repair. The
clock tree and routing steps will need the same cap after their repairs.
