020 Lane energy stages behind their own clock gates
===================================================

Cause
-----

Each lane of the partition has one clock gate, open while the read path is
busy (96.0% of the workload's cycles, runs/019). The lane's energy stages sit
behind it with the rest: the copy of the window sum (``win_i``, ``win_q``),
the shift and saturation (``sat_i``, ``sat_q``), the squares by bytes
(``square_*``) and the energy accumulator and result (``energy_acc``,
``energy``), 242 of the lane's 549 flops. They loaded in every open cycle, and
the squarers and the 33-bit adders behind them switched with every new window
sum, though the energy path reads them only at a window end: ``r_end`` of
the read path is high in 8.0% of cycles.

Change
------

Four gates per lane, each opened by the strobe of the stage that it feeds and,
as every gate of the design, during reset:

=================  =======================================  =====  ============
gate               enable                                   flops  open, workload
=================  =======================================  =====  ============
``u_window_gate``  ``sum_valid & sum_end`` (window end)     56     8.1%
``u_shift_gate``   ``shift_valid`` (``w_valid``)            32     8.1%
``u_square_gate``  ``square_valid`` (``q_valid``)           90     8.1%
``u_energy_gate``  ``energy_valid``                         64     8.1%
=================  =======================================  =====  ============

The read path gives the lanes its existing ``r_end``, ``w_valid`` and
``q_valid`` as ``sum_end``, ``shift_valid`` and ``square_valid``. Each stage
still loads in the cycle whose value the next stage reads, so the ports of the
lane and of the partition carry the same values in every cycle. Both locked
testbenches pass unchanged, the top's with 6,528 symbol cycles and a
6,633-cycle decision window, as in 1.0.

Result
------

Sign-off power at TT on the locked workload, partition from its whole run,
top from ``--only power,slack`` on a top rebuilt with the new partition and
the 1.0 floorplan (both in the working build at f019354)::

    partition, SIGNOFF FAIL on record alone (power_mw 72.581, recorded as 79.764)
    top, power 4 of 4 items passed, slack 36 of 36 items passed

=======================================  ============  ============
figure                                   1.0           020
=======================================  ============  ============
partition power                          79.76         72.58
partition logic power                    39.68         32.49
partition flops, mW                      14.96         11.01
partition clock tree, mW                 4.43          3.70
partition data repeaters, mW             3.71          2.99
lane, mean of eight, mW                  3.03          2.32
top power                                388.93        361.06
top's own logic power                    29.88         30.74
block logic power (4 x partition + top)  188.6         160.7
partition setup / hold, ps               +5.8 / +9.6   +5.75 / +8.9
top setup / hold, ps                     +2.5 / +9.7   +7.8 / +9.9
=======================================  ============  ============

The block's logic power is 14.8% below 1.0, against a goal of 10%. The
top's own logic moved by +0.86 mW with no change of its RTL: its clock tree
and hold buffers were built again against the partition's new timing view
(clock tree 8.87 -> 9.58 mW, hold buffers 3,465 -> 5,373 cells).

The partition's whole run passed every check but ``record``, which compares
the power with the figure recorded for 1.0. Its mutant draw moved with the
new expressions (27 of 30 and 19 of 20 caught, bars 26 and 14). Of the
survivors, two are new and both change no port in any legal run:

- ``rtl/srsf_lane.sv``, lane 7's square gate without its opening in reset.
  The square registers have no reset; they are read only by the energy
  stage, one cycle after ``q_valid`` loads them, and ``q_valid`` is held low
  by reset, so their contents from reset are never read.
- ``rtl/srsf_read_path.sv``, ``addr_read`` without its reset. In reset it
  takes ``in_valid & ...``, which the first reset edge clears, so from the
  second reset cycle on it is 0 as in the design. The specification's
  shortest core reset is 16 cycles.

No test can tell either from the design, so neither has one. The other two
survivors (the reset of ``t_valid`` and lane 4's gate opening on ``rst_n``)
are those argued in the partition testbench's notes for 1.0.

Not taken
---------

The other registers that clock while holding were left as they are, since
the goal is met with margin and each gate adds an enable path to time:
``u_slice_store``'s descriptors (220 flops, 0.37 mW a partition, loads in
18.7%), ``u_hold_port.hold_rsp_data`` (128 flops, 0.22 mW; holding it would
change a partition output while its valid is low), and the top's 1,229 enable
flops on ungated clocks (about 2 mW). The pass-through bus's 9.3 mW of
repeaters at the top are set by the slew limit over the partitions and by
the testbench's check of the bus in every cycle (runs/019).
