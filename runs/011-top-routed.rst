011 Top routed
==============

``make gds-top`` takes the top from the finished partition's views through
the clock tree, routing, the ECO stage and the GDS. Each of the first five
attempts stopped at global or detailed routing, and each fault was in the
floorplan or in a repair setting.

No way into the band macros
---------------------------

::

    [ERROR DRT-0073] No access point for u_bseq_table.g_macro\[0\].u_sram.u_macro/rd_out[0] (fakeram_256x64). 1112 pins have none

The band's row (y = 208.98 um) left every macro pin off the M4 tracks
(pitch 48 nm, offset 12 nm). The row now moves down to the highest one that
puts the pins on tracks (y = 207.36 um).

Overflow at the band macros' channels
-------------------------------------

Global routing then overflowed in the band, worst under the egress macros,
where the nets out of an 8 um pin channel had to turn into the 10 um between
the macros and the partitions' north edges.

==================================================  ==================
change                                              total overflow
==================================================  ==================
8 um pin channels, M8 straps 1.6 um                 44,439
M8 straps 0.8 um                                    50,086
20 um pin channels                                  26,669
tracks taken for pin access 0.1 (was 0.25)          55,332
buffering against crosstalk off                     152
==================================================  ==================

The first route of the fourth attempt had 779, but its repair then
buffered every net over or into a partition::

    [INFO RSZ-9972] Found 10300 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 27776 buffers in 23675 nets.

No limit of the project asks for those edges. With
``set_signoff_parts -noise_cures 0`` (``tools/repair_settings.tcl``) the
same repair inserted 1,178 buffers. The overflow left is on gcell edges over
their adjusted capacity with free tracks (GRT-9010). The 0.8 um M8 straps,
the 20 um channels and the adjustment of 0.1 (``ROUTING_LAYER_ADJUSTMENT``)
stay, since each left more room.

No way into the partitions' pins
--------------------------------

::

    [ERROR DRT-0073] No access point for u_ru1/ru_axis_tdata[0] (srsf_ru). 393 pins have none

The partition's pins lie on its own M5 tracks, and ``u_ru1`` to ``u_ru3``
stood off the top's 48 nm M5 pitch. With the 6.48 um strips and channels
under 12 um, no placement on that pitch fits the old die, so the channels
are now 11.970 um and the die 504.414 x 252.207 um (``doc/floorplan.rst``).

Macros back to back
-------------------

The detailed route then converged from 30,546 violations to 0 in 13
rounds, and its last pass, which leads long wires off the partitions, left
two::

    violation type: Metal Spacing
        srcs: inst:u_bseq_table.g_macro\[1\].u_sram.u_macro inst:u_bseq_table.g_macro\[2\].u_sram.u_macro
        bbox = (178.7740, 207.3600) - (178.7940, 249.3600) on Layer M4

The second macro of each back-to-back pair was snapped to the site grid,
20 nm from the first. Such pairs now abut exactly.
