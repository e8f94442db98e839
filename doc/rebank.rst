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
4      lane input registers take the RE            broadcast across the partition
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

Results
-------

==============================================================  ==============================
measured result                                                 where
==============================================================  ==============================
no withdrawn macro in any netlist, DEF or GDS                   scripts/check_withdrawn.py
slice read path at most 4 cycles                                read-path assertion, partition
                                                                bench
full-capacity symbol cycle count equals the reference model's   ``+test=workload`` of the top
                                                                bench
==============================================================  ==============================
