019 Power by unit at 1.0
========================

Power recovery for 1.1 starts from the sign-off power runs of the 1.0
databases (the clean build of 671b307, runs/018), at TT on the locked
workload. ``scripts/power_units.py`` (``make power-units``) splits each
level's power by unit and measures, from the gate-level activity of the same
run, the share of cycles in which each unit's flops load and each clock gate
is open. Its full output for both levels is kept in runs/power/ as
``019-srsf_ru-1.0.txt`` and ``019-srsf_top-1.0.txt``.

=====================  ========  =======  ========  =======  ======  =======
level                  power mW  macros   logic     seq      clock   leakage
=====================  ========  =======  ========  =======  ======  =======
``srsf_ru``            79.76     40.08    39.68     14.96    4.96    1.22
``srsf_top``           388.93    359.05   29.88     8.68     9.48    1.28
=====================  ========  =======  ========  =======  ======  =======

The block's logic power is 4 x 39.68 + 29.88 = 188.6 mW. Every 1 mW saved in
the partition counts four times.

Partition
---------

The eight lanes take 24.3 mW of the 39.68 mW (11.5 mW in flops, 11.0 mW
combinational), the read path 4.45 mW, the clock tree 4.43 mW and the data
repeaters 3.71 mW. Each lane sits behind one clock gate, open whenever the
read path is busy, which is 96.0% of the workload's cycles. Inside the lane
every stage loads on each open cycle, but the energy stages (window sum
copy, shift and saturation, squares, energy accumulator and result) are read
only at the end of a window. The window end (``r_end`` of the read path) is
high in 8.0% of cycles, and the energy strobe of the read path in 8.0%, so
these stages and the squarers and adders behind them switch in about 92% of
cycles for nothing::

    gen_lane[0] flops        flops  uW      Q toggles a clock edge
    win_i, win_q             56     138     0.165
    sat_i, sat_q             32     97      0.14
    square_*                 90     197     0.006 to 0.196
    energy_acc, energy       64     102     0.010, 0.000

Per lane these are 242 of 549 flops. The flops that hold (``energy``,
``square_*_high``) cost about 1.5 uW each for their clock pin alone.

Other partition registers that clock while holding are small:
``u_slice_store`` has 220 enable flops on an ungated clock that load in
12.8% of cycles (0.37 mW), ``u_hold_port.hold_rsp_data`` 128 flops that
load every cycle and toggle in 0.8% of them (0.22 mW), and
``u_energy_out`` 38 enable flops (0.08 mW).

Top
---

The top's own logic is dominated by wire: 10.21 mW of data repeaters, of
which 9.27 mW sit on the pass-through bus (first stage 5.31, second stage
2.86, input ports 1.10), and 8.87 mW of clock tree. The pass-through data
cannot be held while valid is low, because the bus has no ready and the
testbench checks all 258 bits every cycle. Its repeaters stand only in the
channels and strips, so each crosses a partition's width of unbuffered M6
and is sized for the slew limit there (the ECO stage's x8 and x12 drives).
The sorter, registers and egress are gated already (loads of 4.9%, 6.4% and
13.7%). 1,229 enable flops sit on ungated clocks, mostly copies of
configuration and sequence words (``u_regs.ru_count``, ``ru_ready_tag``,
``u_corr_seq.ctx_tag``, ``to_seq_ncs``), about 2 mW in all.

Order of work
-------------

The lanes' energy stages are the largest figure with a clear cause, and the
partition counts four times, so they come first (runs/020).
