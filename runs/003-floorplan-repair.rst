003 Repair at the floorplan
===========================

Placements that kept the synthesized threshold voltages
(``set_opt_config -keep_sizing_vt 1``) came out far worse than the
synthesis, -64.7 ps and -125.1 ps. The stock floorplan step runs a setup
repair before any cell is placed, and with no wire load it found slack
everywhere and gave it away::

    [INFO RSZ-0051] Resized 32437 instances: 3581 up, 0 up match, 0 down, 28856 VT

so half the cells went to RVT before placement, and a later repair that may
not change flavour could not take them back.

``REMOVE_ABC_BUFFERS = 1`` replaces that repair by a removal of the
synthesized buffer trees, which the placement repair rebuilds. With it the
same netlist placed at -12.9 ps, limited by ``ru_axis_tready``, with every
register path met. That run still had the fault of run 004, but the setting
is independent of it and stays in both levels' configuration.
