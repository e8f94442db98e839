Rebank record
=============

The architecture was sized on the single-port ``fakeram_256x128`` macro, four
a partition and two in the egress slice buffer. The current memory release
withdraws that shape, and the setup step of the flow removes it from the
installed kit before any build (flow/setup_kit.sh). Every store is rebanked on
``fakeram_256x64`` with the same capacity and the same cycle counts, inside the
outline that the old shape's area sets.

Shapes
------

==========================  ==============  ==============  ==========
macro                       size (um)       area (um2)      state
==========================  ==============  ==============  ==========
``fakeram_256x128``         16.72 x 84.0    1,404.5         withdrawn
``fakeram_256x64``          16.72 x 42.0    702.2           in use
==========================  ==============  ==============  ==========

Two ``fakeram_256x64`` share one address and take the place of one
``fakeram_256x128``, with the same total area.

=========================================  =============  =============  =============  ====  =====
store                                      old            new            per partition  top   total
=========================================  =============  =============  =============  ====  =====
slice (816 REs, 204 words of 128 bits)     1 x 256x128    2 x 256x64     8
egress slice buffer (two slices)           2 x 256x128    4 x 256x64                    4     4
base-sequence table                        4 x 256x64     unchanged                     4     4
=========================================  =============  =============  =============  ====  =====

That is 32 macros in the four partitions and 8 in the top, 40 in all.

Bank mapping
------------

A slice word holds four REs. Bank 0 of a slice holds REs 0 and 1 of each word
in its bits 63:0, bank 1 REs 2 and 3. Both banks of a slice are written and
read together at one address, so a slice still reads one 128-bit word a
cycle. In the egress slice buffer the four macros form two banks of 256 words
of 128 bits, holding the even and the odd words of a 512-word FIFO.

Slice read path in whole cycles
-------------------------------

"Memory Timing" (section 3.6) splits an access into the controller's launch,
the device's own access and the capture, and turns them into whole cycles as
``ceil((launch + access + setup + margin) / period)``. For a clocked macro it
counts the wait from the edge at which the macro registers the request, so
the launch is not part of the access. Here the launch has a cycle of its own,
against the macro's setup time.

Figures at the 714 ps period. The macro's figures come from the kit's view,
which is typical only; they are derated by 10% and every count below that
rests on them is an estimate.

=====  ==========================================  =====================================
edge   what happens                                budget
=====  ==========================================  =====================================
0      address register launches                   launch: clock to output, wire and hold
                                                   buffers, against the macro's 50 ps
                                                   setup: 714 - 21 - 50 = 643 ps
1      macro registers the address                 access 218 ps typical, 240 ps derated
2      read data register captures                 240 + 30 (setup) + 21 (uncertainty)
                                                   + wire, well inside one period
3      bank and RE select registered               one 4:1 selection of 32 bits
4      lane input registers take the RE            ``l_y_i``, ``l_y_q`` in the read path;
                                                   the product formed after them is
                                                   broadcast to the lanes
=====  ==========================================  =====================================

With ``access_cycles = ceil((240 + 30 + 21 + wire) / 714) = 1`` the read path
is 4 cycles from the address register to the lane input, the limit of the
requirements. The kit gives the withdrawn shape the same typical view, so the
old and the new shape both give one access cycle and the same 4-cycle path.
That equality is an estimate for the same reason.

The cycle count is checked in simulation: an assertion in ``srsf_read_path``
holds the lane input valid to exactly four cycles after the address valid, and
the partition bench checks the fixed latency from a pass's last RE to its
first energy.

Measured results
----------------

Both results come from the build of 00c3b8c and will be taken again from the
release build.

Withdrawn macro
~~~~~~~~~~~~~~~

``scripts/check_withdrawn.py`` searches every netlist, DEF and GDS in the
folders that it is given for the name ``fakeram_256x128``. It reads no LEF or
Liberty, so the partition's views are searched for the name directly. The
kit itself is cleared by the setup step before any build.

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - files
     - build of 00c3b8c
     - release build
   * - ``srsf_ru``
     - netlist
     - ``synth.v``, ``synth/synth.v``, ``placed.v``, ``routed.v``, ``final.v``, and ``1_2_yosys.v``, ``6_final.v`` in the results folder
     - none in 7
     - to be filled
   * - ``srsf_ru``
     - DEF
     - ``placed.def``, ``routed.def``, ``final.def``, ``6_final.def``
     - none in 4
     - to be filled
   * - ``srsf_ru``
     - GDS
     - ``final.gds``, ``6_final.gds``, ``6_1_merged.gds``
     - none in 3
     - to be filled
   * - ``srsf_ru``
     - views
     - ``abstract/srsf_ru.lef``, ``srsf_ru_slow.lib``, ``srsf_ru_typical.lib``, ``srsf_ru_fast.lib``
     - none in 4
     - to be filled
   * - ``srsf_top``
     - netlist
     - as the partition's, 7 files
     - none in 7
     - to be filled
   * - ``srsf_top``
     - DEF
     - as the partition's, 4 files
     - none in 4
     - to be filled
   * - ``srsf_top``
     - GDS
     - as the partition's, 3 files, with the partitions' layout merged in
     - none in 3
     - to be filled
   * - ``srsf_top``
     - views
     - none are built
     -
     -

The paths are relative to ``build/srsf_ru`` and ``build/srsf_top``. The
script on those two folders of the build of 00c3b8c reads::

    check_withdrawn: PASS, fakeram_256x128 in none of 28 files (14 netlist, 8 DEF, 6 GDS)

Slice read path
~~~~~~~~~~~~~~~

"Memory Timing" (section 3.6) turns an access into whole cycles as
``access_cycles = ceil((launch + access + setup + margin) / period)`` and,
for a clocked macro, counts from the edge at which the macro registers the
request. In the read path each term has its own register stage, so each
stage must fit one period of 714 ps. The slacks below are sign-off's worst
setup slack at the stage's capture registers in ``func`` at SS (run
``srsf_ru-final``, per-endpoint report ``timing/func/SS/sta.tsv``). The
time used is the period less the slack, and holds the clock-to-output delay,
the logic, the wire, the setup time, the 21 ps margin and the skew between
the two clock pins.

.. list-table::
   :header-rows: 1

   * - edges
     - term
     - capture
     - worst path
     - slack
     - time used
   * - 0 to 1
     - launch, against the macro's setup of 50 ps (typical)
     - the banks' ``addr_in`` and ``ce_in``
     - ``u_read_path.addr_bank`` to ``gen_slice[0].gen_bank[1]`` ``addr_in[5]``
     - +87.7 ps, estimate
     - 626.3 ps, estimate
   * - 1 to 2
     - access, setup and margin
     - ``u_read_path.d_data``
     - ``gen_slice[0].gen_bank[0]`` ``rd_out[54]`` to ``d_data[54]``
     - +197.4 ps, estimate
     - 516.6 ps, estimate
   * - 2 to 3
     - bank and RE select
     - ``u_read_path.s_re``
     - ``d_pos`` to ``s_re[30]``
     - +247.6 ps
     - 466.4 ps
   * - 3 to 4
     - lane input
     - ``u_read_path.l_y_i``, ``l_y_q``
     - ``s_re[30]`` to ``l_y_q[14]``
     - +477.0 ps
     - 237.0 ps

Two other paths end at the same registers. The macros' address pins are
shared with the ingress writes, whose select ``u_ingress.wr_slice[0]``
reaches ``gen_slice[3].gen_bank[1]`` ``addr_in[5]`` with +66.5 ps. At
``d_data`` the macro select ``m_select[7]``, registered in the same cycle as
the access, reaches ``d_data[5]`` with +169.4 ps. Both stages still fit one
period.

With the access stage's time, ``access_cycles = ceil(516.6 / 714) = 1``, and
the four stages give 4 cycles from the address register to the lane input,
the limit of the specification. The first two rows rest on the macro's
typical-only view, derated by 10% (an access of 218 ps, 240 ps derated), so
they and the count are estimates.

The cycle count is also held in simulation. The assertion
``l_valid == $past(a_valid, 4)`` in ``srsf_read_path`` is compiled into the
partition testbench ``srsf_ru_tb`` and the top testbench ``srsf_tb``. In
sign-off's bench checks all 11 runs of ``srsf_ru_tb`` (run ``srsf_ru-final``)
and all 12 runs of ``srsf_tb`` (run ``srsf_top-final``) passed, and none
reported the assertion. The partition testbench also requires a fixed
15 cycles from a pass's ``seq_last`` to its first energy, a latency that
contains the read path, and every one of its runs printed
``energy latency 15``.

Full-capacity symbol
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - source
     - cycles
     - run
   * - reference model, ``symbol_cycles(816, 64, 8)``: 8 passes of 816 cycles
     - 6,528
     - ``model/srsf_model.py``
   * - top testbench ``+test=workload``, ``FIGURE symbol_cycles``, every symbol of the run
     - 6,528
     - ``srsf_top-final``, bench
   * - sign-off goal ``bench_symbol_cycles``, at most 6,528
     - 6,528, passes
     - ``srsf_top-final``, goals

The testbench's count equals the model's.
