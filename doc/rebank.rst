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

Two ``fakeram_256x64``, one for each half of a 128-bit word, take the place
of one ``fakeram_256x128``, with the same total area.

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
in its bits 63:0, bank 1 REs 2 and 3, so bits 9:2 of an RE's index give the
word, bit 1 the bank and bit 0 the half of the 64 bits. Each bank has its
own enable. The ingress writes one bank a cycle, the read path reads one bank
a cycle, and the hold port reads both banks of a slice at one address to
return a 128-bit word. An assertion in ``srsf_slice_store`` holds each macro
to one access a cycle. In the egress slice buffer the four macros form two
banks of 256 words of 128 bits, holding the even and the odd words of a
512-word FIFO.

Slice read path in whole cycles
-------------------------------

"Memory Timing" (section 3.6) splits an access into the controller's launch,
the device's own access and the capture, and turns them into whole cycles as
``access_cycles = ceil((launch + access + setup + margin) / period)``. For a
clocked macro it counts the wait from the edge at which the macro registers
the request, so the launch is not part of the access. Here the launch has a
cycle of its own, against the macro's setup time.

The figures below are at the 714 ps period. The macro's figures come from
the kit's view, which is typical only (access 218 ps, setup 50 ps). The
constraints derate it by 10%, and every count below that rests on it is an
estimate.

=====  ==============================================  =====================================
edge   what happens                                    budget
=====  ==============================================  =====================================
0      address register launches (``addr_read``,       launch: clock to output, select and
       ``addr_slice``, ``addr_bank``, ``addr_word``)   wire, against the macro's 50 ps
                                                       setup: 714 - 21 - 50 = 643 ps
1      macro registers the address, ``m_select``       access 218 ps typical, 239.8 ps
       registers which bank was read                   derated
2      read data register ``d_data`` captures the      239.8 + wire + one AND-OR of eight
       selected bank's 64 bits                         banks + setup + 21 (uncertainty),
                                                       inside one period
3      RE select registered (``s_re``)                 one 2:1 selection of 32 bits
4      lane input registers take the RE                ``l_y_i``, ``l_y_q`` in the read path,
                                                       and the product formed after them
                                                       is broadcast to the lanes
=====  ==============================================  =====================================

With one access cycle the read path is 4 cycles from the address register
to the lane input, the limit of the specification. The kit gave the
withdrawn shape the same typical view, so the old and the new shape both
give one access cycle and the same 4-cycle path. That equality is an
estimate for the same reason.

Measured results
----------------

Both results come from the whole sign-off runs of the release build of 1.3
(commit e06afbf, ``make signoff`` from a clean clone, run record 026), and
the checks of the two levels and of the hand-off views from ``make views``
and the script in the same clone.

Withdrawn macro
~~~~~~~~~~~~~~~

``scripts/check_withdrawn.py`` searches every netlist, DEF, GDS, LEF,
Liberty, SPEF and SDC file below the folders that it is given for the name
``fakeram_256x128``. It reads a GDS's structure names through KLayout and
every other file as text. The kit itself is cleared by the setup step before
any build, and the installed ASAP7 platform holds no file of that name.

``make check-withdrawn`` runs it on the whole build tree, which holds both
levels' layouts, the hand-off views, the sign-off runs' copies and the
project's own checks. In the release clone of 1.3, after ``make views`` and
with the release runs' copies, it printed::

    check_withdrawn: PASS, fakeram_256x128 in none of 894 files (70 netlist, 16 DEF, 636 GDS, 12 LEF, 59 Liberty, 28 SPEF, 73 SDC)

In the release clone of 1.3 the script, run on the two levels' folders
(``build/srsf_ru`` and ``build/srsf_top``), printed::

    check_withdrawn: PASS, fakeram_256x128 in none of 65 files (14 netlist, 8 DEF, 6 GDS, 3 LEF, 3 Liberty, 10 SPEF, 21 SDC)

``make views`` ends with the view check, which runs the same script on the
hand-off views alone. In the release clone of 1.3 it printed::

    check_withdrawn: PASS, fakeram_256x128 in none of 24 files (4 netlist, 2 GDS, 2 LEF, 6 Liberty, 6 SPEF, 4 SDC)

The files of the two levels and their views, all without the name, are
these. The paths are relative to the folder in the first column.

.. list-table::
   :header-rows: 1

   * - folder
     - kind
     - files
     - count
   * - ``build/srsf_ru``
     - netlist
     - ``synth.v``, ``synth/synth.v``, ``placed.v``, ``routed.v``, ``final.v``, and ``1_2_yosys.v``, ``6_final.v`` in the results folder
     - 7
   * - ``build/srsf_ru``
     - DEF
     - ``placed.def``, ``routed.def``, ``final.def``, ``6_final.def``
     - 4
   * - ``build/srsf_ru``
     - GDS
     - ``final.gds``, ``6_final.gds``, ``6_1_merged.gds``
     - 3
   * - ``build/srsf_ru``
     - LEF and Liberty
     - the abstract's ``srsf_ru.lef`` and its Liberty files at three corners, and the technology LEF
     - 5
   * - ``build/srsf_ru``
     - SPEF and SDC
     - the extracted parasitics and the flow's stage constraints
     - 16
   * - ``build/srsf_top``
     - netlist, DEF, GDS
     - as the partition's, the GDS with the partitions' layout merged in
     - 14
   * - ``build/srsf_top``
     - LEF, SPEF and SDC
     - the technology LEF, the extracted parasitics and the flow's stage constraints
     - 16
   * - ``build/views``
     - every kind
     - for each level the GDS, the LEF, the netlists with and without supply pins, Liberty and SPEF at SS, TT and FF, and the SDC of both modes
     - 24

Slice read path
~~~~~~~~~~~~~~~

In the read path each term of the formula has its own register stage, so
each stage must fit one period of 714 ps. The slacks below are sign-off's
worst setup slack of the term's paths into the stage's capture registers in
``func`` at SS (run ``srsf_ru-final`` of the release build of 1.3,
per-endpoint report ``timing/func/SS/sta.tsv``). The time used is the
period less the slack. It holds the clock-to-output delay, the logic, the
wire, the setup time, the 21 ps margin and the skew between the two clock
pins.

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
     - ``u_read_path.addr_read`` to ``gen_slice[3].gen_bank[1]`` ``addr_in[7]``
     - +111.2 ps, estimate
     - 602.8 ps, estimate
   * - 1 to 2
     - access, setup and margin
     - ``u_read_path.d_data``
     - ``gen_slice[0].gen_bank[0]`` ``rd_out[59]`` to ``d_data[59]``
     - +86.2 ps, estimate
     - 627.8 ps, estimate
   * - 2 to 3
     - RE select
     - ``u_read_path.s_re``
     - ``d_pos`` to ``s_re[19]``
     - +205.6 ps
     - 508.4 ps
   * - 3 to 4
     - lane input
     - ``u_read_path.l_y_i``, ``l_y_q``
     - ``s_re[1]`` to ``l_y_i[1]``
     - +484.5 ps
     - 229.5 ps

Other paths end at the same registers. The macros' address and enable pins
are shared with the ingress writes, whose write valid ``u_ingress.wr_valid``
reaches the ``ce_in`` of ``gen_slice[1].gen_bank[0]`` with +82.6 ps, the
worst slack at the macros' pins, and ``addr_in[4]`` of
``gen_slice[1].gen_bank[1]`` with +90.8 ps, both estimates on the macro's
setup. At ``d_data`` the macro select ``m_select[2]``, registered in the
same cycle as the access, reaches ``d_data[34]`` with +139.0 ps, and at the
lane input ``scan_in[3]`` reaches the scan input of ``l_y_q[1]`` with
+116.6 ps. Every stage fits one period.

With the access stage's time, ``access_cycles = ceil(627.8 / 714) = 1``, and
the four stages give 4 cycles from the address register to the lane input,
the limit of the specification. The first two rows rest on the macro's
typical-only view, derated by 10% (an access of 218 ps, 239.8 ps derated),
so they and the count are estimates.

The cycle count is also held in simulation. The assertion
``l_valid == $past(a_valid, 4)`` in ``srsf_read_path`` is compiled into the
partition testbench ``srsf_ru_tb`` and the top testbench ``srsf_tb``, which
sign-off builds with Verilator, and Verilator evaluates concurrent
assertions without further options. In sign-off's bench checks on the
release build of 1.3 all 11 runs of ``srsf_ru_tb`` (run ``srsf_ru-final``)
and all 12 runs of ``srsf_tb`` (run ``srsf_top-final``) passed, and none
reported the assertion. The partition testbench also requires a fixed 15
cycles from a pass's ``seq_last`` to its first energy, a latency that
contains the read path, and each of its 11 runs printed
``energy latency 15``.

Full-capacity symbol
~~~~~~~~~~~~~~~~~~~~

The top testbench's workload run measures the interval between the first
egress headers of successive symbols, leaving out the first interval, and
fails unless every interval equals the model's count. Its log
(``bench/run.test=workload.log`` of ``srsf_top-final``) reads::

    FIGURE symbol_cycles 6528
    FIGURE decision_cycles 6633
    symbols 5, du beats 1846, ahb accesses 1051, longest decision window 6633 (symbol 1)
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - source
     - cycles
     - run
   * - reference model, ``symbol_cycles(816, 64, 8)``: 8 passes of 816 cycles
     - 6,528
     - ``model/srsf_model.py``
   * - top testbench ``+test=workload``, shortest and longest interval of the run
     - 6,528 and 6,528
     - ``srsf_top-final``, bench
   * - sign-off goal ``bench_symbol_cycles``, at most 6,528
     - 6,528, passes
     - ``srsf_top-final``, goals

The testbench's count equals the model's.
