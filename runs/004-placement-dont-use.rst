004 Dont-use list in the placement repair
=========================================

The placed partitions of runs 002 and 003 held 15,083 cells that the
dont-use list bars (``*xp*``, ``*x1p*``). The stock flow sets the list in the
steps that repair, but the detailed placement step, whose hook runs the
project's setup repair (``flow/scripts/place_repair.tcl``), does not, and each
step is a session of its own. The hook now sets ``DONT_USE_CELLS`` before it
repairs.

================================================  ==========  ===========  =====
run                                               WNS         TNS          SLVT
================================================  ==========  ===========  =====
list missing in the hook                          -12.2 ps    -12.2 ps     40.6%
list set, all flavours                            -16.3 ps    -82.1 ps     39.4%
list set, SLVT barred in placement and after      -89.5 ps    -20,275 ps   1.9%
================================================  ==========  ===========  =====

With SLVT barred the repair swapped the synthesized SLVT cells to LVT and RVT
and could not win the time back, so SLVT stays available to the repair and
its share is capped afterwards (run 005).
