laumontite-srsf specification
=============================

laumontite-srsf is the shared-cell SRS selective forwarder of an O-RAN
fronthaul multiplexer, built on ASAP7 for a 1.40 GHz core clock. It joins four
radio units (RUs) that serve one cell. Each RU delivers its decompressed SRS
sections to its own partition, which decimates them to the comb, keeps symbol
slices in SRAM and correlates every slice against the cell's base sequence in
``LANES`` correlator lanes, one UE a lane and pass. The top sums the four RUs'
energies for each UE, ranks the UEs and forwards to the DU either the combined
section or the sections of the RUs that serve detected UEs. Ports, formats and
registers are in the interface chapter (doc/interface.rst).

Levels and units
----------------

=========  =============  ================================  ============================================
level      module         instances                         contents
=========  =============  ================================  ============================================
partition  ``srsf_ru``    ``u_ru0`` to ``u_ru3``, all R0    ingress, slice store, read path, lanes,
                                                            energy out, hold port, control
top        ``srsf_top``   one                               AHB slave, register crossing, registers,
                                                            base-sequence table, sequencer, energy sum,
                                                            sorter, combiner, egress, pass-through
=========  =============  ================================  ============================================

Partition units:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``srsf_ingress``
     - AXI4-Stream slave, header capture, comb decimation, packing of four REs a word, short and long section handling
   * - slice store
     - ``srsf_slice_store``
     - four slices, each two ``fakeram_256x64`` banks behind ``srsf_sram_256x64``, with the slice states and descriptors
   * - read path
     - ``srsf_read_path``
     - reads the slice in correlation one RE a cycle, forms its product with the conjugate base sequence and broadcasts the product to every lane
   * - lane
     - ``srsf_lane``
     - rotation of the product by the UE's cyclic shift, coherent window sum, energy (``LANES`` copies)
   * - energy out
     - ``srsf_energy_out``
     - the lanes' energies to the top, one a cycle
   * - hold port
     - ``srsf_hold_port``
     - egress reads of held slices for the top
   * - control
     - ``srsf_ru_ctrl``
     - symbol handshake with the sequencer, bank selection, events

Top units:

====================  ======================  ==========================================================
unit                  module                  function
====================  ======================  ==========================================================
AHB slave             ``srsf_ahb_slave``      32-bit AHB-Lite slave on ``fabric_clk``, wait states while
                                              an access crosses
register crossing     ``srsf_cdc_handshake``  request and acknowledge toggles with held address, data and
                                              read data
registers             ``srsf_regs``           two configuration banks, commit boundary, status, counters,
                                              rank read-back
base-sequence table   ``srsf_bseq_table``     four ``fakeram_256x64``, two sets of 1,024 entries
sequencer             ``srsf_corr_seq``       pairs the RUs' slices by symbol, runs the passes back to
                                              back, drives the spine
energy sum            ``srsf_energy_sum``     sums the four RUs' energies of each UE, finds its serving RU,
                                              compares with the threshold
sorter                ``srsf_sorter``         64-entry insertion array of compare-exchange cells
combiner              ``srsf_combiner``       sums the four held slices RE by RE
egress                ``srsf_egress``         scheduler, egress slice buffer of four ``fakeram_256x64``,
                                              AXI4-Stream master
pass-through          ``srsf_passthru``       two register stages on the 256-bit U-plane bus
====================  ======================  ==========================================================

Wrappers: ``srsf_sram_256x64`` (every macro), ``srsf_clock_gate`` (every
clock gate, an ICGx1 cell), ``srsf_sync`` (two-stage synchronizer) and
``srsf_reset_sync`` (three-stage reset synchronizer).

Sizing
------

``LANES`` is a constant of ``srsf_pkg``. The RTL elaborates and passes its
benches for every value from 3 to 10. The sorter and the per-UE tables always
hold 64 UEs, so the UE count ``U`` is at most ``min(8 x LANES, 64)``, and the
value chosen for the product lies between 3 and 8.

The first synthesis at the slow corner gave 57,028 cells for a partition at 8
lanes, about 6,090 for each lane, and 55,629 cells for the top's own logic.
A partition of 65,000 cells, and 295,000 in all, would need more than 8
lanes, which the rule above forbids, so ``LANES`` is 8 and the planned size is
corrected rather than the design padded. With the product formed once in the
read path and registers kept as written, a later synthesis gave 51,432 cells a
partition and 44,428 for the top, about 250,000 in all (the synthesis record
in runs/). The top is larger than its planned 35,000 cells mainly through the
sorter (13,800 cells) and the two register banks (11,900).

Data path
---------

An RE is a complex number with 16-bit two's-complement I and Q. Below,
``a >>> k`` is an arithmetic shift right (rounding towards minus infinity),
``sat_w(v)`` clamps ``v`` to the range of a ``w``-bit signed number, and all
other arithmetic is exact.

Decimation
~~~~~~~~~~

The REs of a section are numbered ``i`` from 0 in arrival order. RE ``i`` is
kept when ``i mod comb = offset mod comb``. Kept REs are numbered ``n`` from 0.
The first ``N`` kept REs form the slice, where ``N`` is the RE count of the
section's bank. A section with fewer than ``N`` kept REs is short: the missing
REs are zero and the short counter of its RU is incremented. A section with
more than ``N`` kept REs is long: the extra REs are dropped and the long
counter is incremented. Kept RE ``n`` is stored in word ``n / 4``, position
``n mod 4``, and bank 0 of the slice holds positions 0 and 1, bank 1
positions 2 and 3.

Lane
~~~~

In pass ``p``, lane ``j`` serves UE ``u = p x LANES + j``. For every RE ``n``
of the slice (``y``) and base-sequence entry ``x = BSEQ[bank][n]`` the lane
input carries the rounded product ``p``, and the lane forms ``r`` and the
energy:

.. code-block:: text

   P_i = y_i x_i + y_q x_q
   P_q = y_q x_i - y_i x_q
   p_i = (P_i + 2^14) >>> 15                  (18 bits, never saturates)
   p_q = (P_q + 2^14) >>> 15

   n_cs_max = 8 at comb 2, 12 at comb 4
   k = (NCS[u] x n x (24 / n_cs_max)) mod 24
   C = floor(16384 cos(2 pi k / 24) + 0.5)     (phase table, 16-bit)
   S = floor(16384 sin(2 pi k / 24) + 0.5)
   r_i = (p_i C + p_q S + 2^13) >>> 14         (20 bits, never saturates)
   r_q = (p_q C - p_i S + 2^13) >>> 14

so the product is rotated by ``exp(-j 2 pi n_cs n / n_cs_max)``. The
product ``p`` is the same for every lane, so the read path forms it once,
after the lane input register, and broadcasts it. Each lane keeps its own
phase, rotation, window sum and energy. This undoes
the cyclic shift of 3GPP TS 38.211, section 6.4.1.4.2, where UE ``u``'s
sequence is ``exp(+j 2 pi n_cs n / n_cs_max)`` times the base sequence, so a
UE sent with shift ``n_cs`` collects its energy in the lane configured with
the same shift.

The rotated products are summed coherently over windows of ``W`` REs. Window
``m`` holds REs ``m W`` to ``min((m + 1) W, N) - 1``, so the last window of a
slice may be shorter. Each window's sum ``c`` (28 bits, never saturates) gives

.. code-block:: text

   c_i' = sat_16(c_i >>> ENERGY_SHIFT)
   c_q' = sat_16(c_q >>> ENERGY_SHIFT)
   e    = c_i'^2 + c_q'^2                      (at most 2^31)
   E    = min(E + e, 2^32 - 1)                 (E is 0 at the start of a pass)

``E`` after the last window of the pass is the lane's energy for UE ``u``,
32 bits unsigned.

Energy sum and detection
~~~~~~~~~~~~~~~~~~~~~~~~

For each UE ``u < U`` the top forms ``E_u = sum over r of (E_{r,u} >> 2)``,
which fits 32 bits. The serving RU of ``u`` is the RU with the largest
``E_{r,u}``, the lowest RU number on a tie. UE ``u`` is detected when
``E_u >= THRESHOLD[bank][u]``. An RU that takes part as zeros has energy 0.

Ranking
~~~~~~~

The sorter ranks the UEs ``0`` to ``U - 1`` of a symbol by ``E_u``, the
largest first, and a lower UE number first on equal energy. RANK[k] reads
back rank ``k`` of the last symbol whose selection has completed.

Combiner
~~~~~~~~

The combined RE ``n`` of a symbol is, for I and Q alike,

.. code-block:: text

   s = a + b + c + d                           (the four RUs' REs, 18 bits)
   combined = sat_16((s + 1) >>> 1)

with zeros for an RU that takes part as zeros.

Selection and egress
~~~~~~~~~~~~~~~~~~~~

The sections of a symbol follow its bank's MODE:

==========  ====================================================================
mode        sections sent, in order
==========  ====================================================================
merged      the combined section
selective   the unmerged section of every RU that serves at least one detected
            UE, ordered by the rank of the best-ranked detected UE that each
            serves; the combined section when no UE is detected
unmerged    the unmerged sections of RU 0, 1, 2 and 3
==========  ====================================================================

Every section is a header beat and ``N / 4`` RE beats (interface chapter).
Symbols leave in the order in which they started. Every beat passes through
the egress slice buffer.

Slices and symbols
------------------

Each partition has four slices. A slice is free, in fill, ready (complete and
waiting to start), in correlation or held (waiting for egress). A slice is
tagged at its header with its symbol number, timing tag and configuration
bank, and at its end with its short and long flags.

An ingress section needs a free slice for its header beat. Its beats are then
accepted one a cycle until the beat with ``tlast``. That beat is accepted only
when

* the section is late: the symbol that starts next is known and the
  section's symbol is before it, or a symbol has started since reset and the
  section's symbol is at or before the last started one; its slice is freed,
  it is counted once as late (never as short or long) and it takes no further
  part; or
* the section's symbol is the one that starts next (``sym_next``) and the start
  window is open.

Otherwise ``tready`` stays low on that beat. A header beat is not accepted
while ``cfg_hold`` is high. The symbol that starts next is unknown after a
core reset until the first header is accepted by any partition. It then
becomes the earliest of the symbols whose headers are accepted in that cycle.
After a symbol ``s`` starts, ``s + 1`` starts next.

The ``tlast`` rule above has one exception. A header beat with ``tlast`` (a
section with no RE) is accepted like any other header beat, and its slice
stays in fill with its symbol until the rule lets the section end. The section
then ends as it would at an accepted ``tlast`` beat, and ``tready`` stays low
in between.

The sequencer starts the next symbol ``s`` when every RU either holds a ready
slice of ``s`` or is missing, at least one RU holds a ready slice, and the
correlator can take it. RU ``r`` is missing when its slice in fill carries a
later symbol than ``s``, or when the bank's TIMEOUT (not 0) has run out since
the first RU's slice of ``s`` became ready. An RU that is missing takes part
as zeros, its missing counter is incremented and its missing bit is set in the
symbol's egress headers. If it is part way through a section of ``s``, that
slice is freed, and the rest of the section is accepted through its ``tlast``
and discarded as late. When every RU's slice in fill carries a symbol later
than ``s`` and none holds ``s``, ``s`` is skipped: the lowest of those symbols
starts next, and SKIPPED is incremented.

The correlator can take a symbol when it is idle, or in the cycle after the
last RE of the running symbol's last pass, so passes of successive symbols
follow with no gap. The start window is open when no symbol satisfies the
start condition while waiting for the correlator, and the correlator is idle
or the running symbol has at most 64 cycles of passes left.

Schedule
~~~~~~~~

A symbol with ``N`` REs and ``U`` UEs takes ``ceil(U / LANES)`` passes of
``max(N, LANES + 8)`` cycles each. In a pass longer than ``N`` the idle cycles
come first, so every pass ends on its last RE. A full-capacity symbol (816 REs,
``8 x LANES`` UEs) therefore takes 6,528 cycles at 8 lanes. The pass length
floor keeps energy out and the sorter ahead of very short symbols. A pass's
energies leave the partition in the ``LANES`` cycles after its last RE has
crossed the lane pipeline, and the sorter takes one UE a cycle. The first
insertion of a symbol waits until the selection of the previous symbol has
copied the array.

A slice moves to held after its symbol's last pass, and all four partitions'
slices of the symbol are freed when its last section has been read into the
egress buffer.

Decision window
~~~~~~~~~~~~~~~

The decision window of a symbol runs from the last of its accepted ingress
beats to the first of its egress beats accepted by the DU. The requirement is
at most 7,000 cycles. The tlast of symbol ``s + 1`` is accepted at the
earliest 64 cycles before ``s + 1`` starts. The tail after its passes is the
read path (4), the lane (12), energy out (8 for 8 lanes), spine and return
stages (6), the energy sum (2), the sorter's compare and last insertion (2),
the selection (4) and the header through the egress buffer (4), about 42
cycles. The bound is then 64 + 6,528 + 42 = 6,634 cycles at full capacity,
with the DU ready and every RU delivering the symbol; a missing RU adds the
wait until it is found missing. The top bench measures 6,633.

Slice read path
~~~~~~~~~~~~~~~

The read path is exactly 4 cycles from the address register to the lane
input register: the address register launches at edge 0, the macro registers
the address at edge 1, its read data is captured at edge 2, the bank and RE
selection is registered at edge 3 and the lane input registers take the RE at
edge 4. The rebank record (doc/rebank.rst) gives the terms of each cycle.

Configuration
-------------

Software writes the bank that is not in use and commits it with a symbol
number. The bank rules, and the outcome of every conflicting access, are in
the interface chapter. The top raises ``cfg_hold`` to all partitions for the
eight cycles in which it checks the partitions' latest headers and sets the
boundary, so that all four RUs' headers of one symbol take the same bank.

Clocks, modes and resets
------------------------

==============  ==============  ======================  ==========  =========================
clock           port            function                scan shift  uncertainty (hold, setup)
==============  ==============  ======================  ==========  =========================
``core_clk``    ``core_clk``    714 ps (1.40 GHz)       10 ns       8 ps, 21 ps
``fabric_clk``  ``fabric_clk``  1,428.57 ps (700 MHz)   10 ns       8 ps, 40 ps
==============  ==============  ======================  ==========  =========================

The two clocks are asynchronous, at any phase, and may run at any periods no
shorter than their function periods in the table. There are two modes, ``func`` and ``shift``.
In ``func`` ``scan_en`` and ``scan_mode`` are 0, and in ``shift`` both are 1
with both clocks at 100 MHz. Timing is signed off at SS (0.63 V, 100 C) and
FF with 5% on-chip variation.

Every register uses its domain's reset synchronously, so every register can be
an ASAP7 scan flop. ``core_rst_n`` is sampled by ``srsf_reset_sync`` on
``core_clk`` and reaches every core register, in the top and in the
partitions, over a registered tree of equal depth. ``fabric_rst_n`` is the AHB
reset, which the system releases synchronously to ``fabric_clk``, so the
fabric logic takes it directly. A clock gate's enable is ORed with its
domain's reset, so gated registers are reset too. The pass-through stages and
some registers of the crossing have no reset (listed exceptions, below).

Each reset must stay asserted for at least 16 cycles of ``core_clk`` and 16
cycles of ``fabric_clk`` (23 ns at the functional clocks), which covers the
synchronizer, the reset tree and the crossing's synchronizers in both
directions.

================  =================================================================================
reset             effect
================  =================================================================================
core alone        Stops all symbol processing, frees every slice, returns both banks, the boundary,
                  the counters and the sequence to their reset values. The RU ports hold ``tready``
                  low while the core is in reset, and afterwards each partition accepts and discards
                  beats up to and including the first ``tlast``, so it restarts on a section
                  boundary. The DU port sends the abort beat first. Power-up
                  counts as a core reset, so the first section after it is
                  discarded too. The fabric side answers every
                  core access with ERROR while it sees the core in reset.
fabric alone      The core keeps running on its committed configuration. An access in flight is
                  abandoned as the interface chapter says, and the slave accepts an access in the
                  first cycle after the reset ends. A core access in the first cycle after the
                  reset is served as usual; FSTATUS reads 1 in the first two cycles.
both              As a core reset; the crossing starts idle.
================  =================================================================================

The crossing carries one access at a time. The fabric side holds a request
toggle and the core side an acknowledge toggle. The fabric issues a request
only when its synchronized copy of the acknowledge equals its request, and the
core executes a request when its synchronized copy of the request differs
from its acknowledge, then sets the acknowledge equal to it. The fabric
clears its request toggle in reset. During a core reset, from four cycles
after the core's reset status has risen, and whenever the core sees the
fabric in reset through a synchronizer, the core copies the synchronized
request to its acknowledge without executing. The toggles therefore agree after any
combination of resets, and an access is never repeated. The held address,
data and read-data registers have no reset, so a reset can neither start nor
corrupt an access.

Listed exceptions
~~~~~~~~~~~~~~~~~

==================================  ==================================================================
registers                           reason
==================================  ==================================================================
``u_passthru`` stages               no reset, because the U-plane bus has no ready signal and must keep
                                    its two-cycle latency through a core reset
crossing's held address, data and   no reset, so that a reset on one side cannot change an access that
read data                           the other side is using
core side of the crossing: request  no reset: the core follows the live request during its own reset
and fabric-reset synchronizers,     and loads the acknowledge with it, so that the toggles agree when
and acknowledge                     the reset ends; and the core keeps its view of the fabric reset
                                    through its own reset, so that a core reset copies the
                                    acknowledge only after its status
==================================  ==================================================================

Floorplan
---------

The die is a 2:1 rectangle. The four partitions stand in a row along the
south edge, ru0 to ru3 from west to east, each R0, behind a 6 um strip for the
top's port buffers on the south, west and east. The channels between
partitions are 12 um. The top's band runs along the north edge. The derivation
of the outlines from the first synthesis is in doc/floorplan.rst.

Power
-----

The 3% static IR-drop limit per rail is shared out as 1.0% for the partition
and 2.0% for the top, since the drops of the two levels add. Each SRAM macro
is taken at 5 mW.

RTL freeze
----------

The RTL is frozen as ``rtl/`` stands at commit ca83e25. After freeze an RTL
change needs a reason from a report, a review or a failing test. The RTL
changed after its first freeze (ff668ad) only for faults that failing
testbench runs showed.

=====================  =============  ======  =================  ===================  ==============================
level                  cells at       flops   macros             outline (um)         utilization, routed
                       synthesis
=====================  =============  ======  =================  ===================  ==============================
``srsf_ru``, LANES 8   51,627         6,110   8 SRAM             113.886 x 191.16     51.6% beside the macros,
                                                                                      64.5% of the core with them
``srsf_top``           44,052         15,000  8 SRAM,            504.414 x 252.207    30.4% beside the macros and
                                              4 ``srsf_ru``                           partitions, 81.8% with them
whole design           250,560        39,440  40 SRAM
=====================  =============  ======  =================  ===================  ==============================

The cell counts are those of synthesis, before scan, the clock trees and
repair. The utilization is the routed cells' area over the core, measured by
``scripts/check_floorplan.py`` on each level's final DEF.
