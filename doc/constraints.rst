Constraints
===========

Each level has one SDC for each sign-off mode and a third that the flow
reads. They are in ps and fF, the units of the ASAP7 libraries, and are read
from the project's root, so the parts that they share are sourced by paths
relative to it. Sign-off times the layout flat, so the files name ports and
leaf pins only, never the pins of a module.

======================================  =================  ================================================
file                                    read by            contents
======================================  =================  ================================================
``constraints/srsf_ru_func.sdc``        sign-off, func     partition clock, scan held at 0
``constraints/srsf_ru_shift.sdc``       sign-off, shift    partition clock at 10 ns, scan held at 1
``constraints/srsf_ru_flow.sdc``        synthesis, layout  as func, with ``scan_en`` and ``scan_mode`` free
``constraints/srsf_ru_ports.sdc``       the three above    partition drivers, loads and port budgets
``constraints/srsf_top_func.sdc``       sign-off, func     both clocks, scan held at 0
``constraints/srsf_top_shift.sdc``      sign-off, shift    both clocks at 10 ns, scan held at 1
``constraints/srsf_top_flow.sdc``       synthesis, layout  as func, with ``scan_en`` and ``scan_mode`` free
``constraints/srsf_top_ports.sdc``      the three above    top drivers, loads and port budgets
``constraints/srsf_top_crossings.sdc``  the three above    bounds between the clocks and on ``core_rst_n``
``constraints/variation.sdc``           every file         on-chip variation derates
======================================  =================  ================================================

Clocks and modes
----------------

=========  ==============  ==========  ============  ============  ================================
mode       clock           period      setup margin  hold margin   ``scan_en``, ``scan_mode``
=========  ==============  ==========  ============  ============  ================================
func       ``core_clk``    714 ps      21 ps         8 ps          0 by case analysis
func       ``fabric_clk``  1428.57 ps  40 ps         8 ps
shift      both            10 ns       40 ps         8 ps          1 by case analysis
flow       as func         as func     as func       as func       free, with an input delay
=========  ==============  ==========  ============  ============  ================================

The margins are set with ``set_clock_uncertainty``. Only the top has
``fabric_clk``. Both modes time every path, because the scan flop's setup
check on D does not depend on SE, so the functional interfaces keep their
budgets in ``shift`` as well.

The flow leaves the scan controls free so that repair sees the shift paths
and the flops behind clock gates. A clock gate whose test enable is held at 1
passes no edge in the timer, so with ``scan_en`` held the gated flops would
go untimed in the flow. The scan controls switch only between shift cycles,
so in the flow their paths are bounded by the 10 ns shift period with
``set_max_delay`` and keep their hold checks. The flow reads its SDC again
once the clock tree is built, with ``::clock_tree_built`` set to 1, because
the port budgets then count from the built tree.

Environment
-----------

Every input is driven by ``BUFx2_ASAP7_75t_L``, clocks too, and every output
carries 10 fF. Cell and net delays are derated by 5% early and late. The
``fakeram_256x64`` macro has a typical view only, so its cell delays are
derated by 10%, and every figure that rests on its timing is an estimate.

Port delays count from the mean clock arrival at the registers: the files
source ``/opt/signoff/sdc.tcl`` and take each delay's clock from
``at_mean_arrival``, which names ``-clock`` alone before the tree is built and
adds the register nearest the mean as ``-reference_pin`` after it. Every
minimum input and output delay is 0.

Port-register skew
------------------

The port budgets hold only while the registers on port paths lie near the
mean arrival of their clock. The specification allows each such register 5%
of the period or 30 ps from the mean. A register that meets either bound
passes, so the window is the larger of the two, and sign-off reads the rule
the same way. The 30 ps bound governs only clocks faster than 600 ps, which
this design does not have.

===========  ==============  ==========  ================  ==========
mode         clock           period      5% of the period  window
===========  ==============  ==========  ================  ==========
func         ``core_clk``    714 ps      35.7 ps           35.7 ps
func         ``fabric_clk``  1428.57 ps  71.4 ps           71.4 ps
shift        both            10 ns       500 ps            500 ps
===========  ==============  ==========  ================  ==========

The window of ``core_clk`` in ``func``, 35.7 ps, is the skew term of the
partition budgets below, and the limit of the project's port-skew check
(``make own-skew-ru``, ``own-skew-top``), which measures each level at SS and
FF in ``func``.

Top-level budgets
-----------------

====================  =================================  ==============  ============  =========
interface             ports                              clock           input         output
====================  =================================  ==============  ============  =========
RU ingress            ``ru0_axis_*`` to ``ru3_axis_*``   ``core_clk``    285 ps        285 ps
DU egress             ``du_axis_*``                      ``core_clk``    320 ps        320 ps
U-plane pass-through  ``upb_in_*``, ``upb_out_*``        ``core_clk``    360 ps        360 ps
AHB-Lite              ``ahb_*``, ``fabric_rst_n``        ``fabric_clk``  715 ps        715 ps
scan chains 0 to 46   ``scan_in``, ``scan_out``          ``core_clk``    see below     see below
scan chain 47         ``scan_in[47]``, ``scan_out[47]``  ``fabric_clk``  see below     see below
core reset            ``core_rst_n``                     none            bound 714 ps
====================  =================================  ==============  ============  =========

Chain 47 holds the top's ``fabric_clk`` flops, and every other chain is on
``core_clk``, so each chain port is timed against its own chain's clock. In
``shift`` a chain port takes half the period (5 ns). In ``func`` and in the
flow the chains are idle, and their ports take a tenth of their clock's
period, which leaves room for the route through the band described below.

Crossings and resets
--------------------

``core_clk`` and ``fabric_clk`` are asynchronous, and every path between them
ends in the register crossing (``srsf_cdc_handshake``). The request and
acknowledge toggles and each side's view of the other's reset pass two-stage
synchronizers, while the address, data and read data stay held until a
synchronized toggle qualifies them. Each direction is bounded with ``set_max_delay
-ignore_clock_latency`` at one ``core_clk`` period of the mode (714 ps in
``func``), well inside the two destination cycles of a synchronizer, and
hold between the clocks is cut with ``set_false_path -hold``. No clock groups
are declared, so no path between the clocks goes unbounded. The status of a
core reset rises four core cycles before the reset copies the acknowledge,
and a bound of one period on both keeps that order at the fabric side.

``fabric_rst_n`` is timed against ``fabric_clk`` like the AHB inputs. The
core sees a fabric reset only through a fabric register and a synchronizer,
so the pin needs no bound of its own.

``core_rst_n`` is asynchronous and reaches only the first stage of
``srsf_reset_sync``. It has no input delay, a ``set_max_delay`` of one core
period and no hold check.

Partition budgets
-----------------

The partition's budgets follow from the top's. The RU ingress ports pass
straight from the top's pins through a port buffer to the partition's pins,
and every other partition port is registered on the top's side of the
partition's edge (the configuration, spine and symbol signals for each
partition, its reset at the last stage of the reset tree, and its energy,
hold and symbol outputs where they arrive). The outside part of a budget is
the time that the top spends between its own register or port and the
partition's pin. The terms below are at SS (0.63 V, 100 C) with LVT cells,
from the libraries, with the 5% derate.

=========================================================  ==========
term                                                       value
=========================================================  ==========
scan flop clock to QN, light load (``SDFHx1``)             53 ps
scan flop setup                                            28 ps
repeater and up to 30 um of wire (``BUFx4``)               40 ps
skew between a top register and the partition's mean       35.7 ps
repeated wire in the band, about 1 ps/um, 300 um at most   300 ps
=========================================================  ==========

The skew term is the port-register window of ``core_clk``, by which the
registers on port paths of both levels may lie from their mean arrival.

RU ingress
  The top's own budget of 285 ps reaches the partition's pin through the
  top's port buffer and up to 30 um of wire, so the partition's input and
  output budgets are 285 + 30 = 315 ps. ``ru_axis_tready`` follows
  ``ru_axis_tlast`` through the ingress without a register, so that path has
  714 - 315 - 315 - 21 = 63 ps inside the partition, and 714 - 285 - 285 - 21
  = 123 ps at the top for both levels together.

  Flat timing of both levels holds this path to the top's budgets alone,
  from the top's ``ru*_axis_tlast`` pin to its ``ru*_axis_tready`` pin, and
  the partition's budgets do not apply. Both of the top's budgets count from
  the same mean arrival, which cancels on the path, so the flat check times
  every port-to-port path with both budgets from the clock's edge, before the
  clocks are propagated. With the tree built, both budgets would count from
  one reference register, and the router's timer would take its latency late
  at the input and early at the output without the reconvergence credit that
  sign-off's timer gives. On the build of commit c2d68de that cost 86 ps at
  SS (a reference latency of 533.7 to 619.8 ps) and turned the slack of
  +26.8 ps into -59.4 ps. Every other path of these ports keeps the reference
  register.

Registered north-edge ports
  An input spends 53 + 40 + 35.7 = 128.7 ps outside the partition, and an
  output 40 + 28 + 35.7 = 103.7 ps. Both are budgeted at 150 ps, which leaves
  the partition 543 ps of the cycle after the 21 ps setup margin.

Scan
  The top's chain ports on the north edge reach the partitions' north pins
  through the band, at most 300 um away. A partition chain port therefore
  takes the top's budget plus 300 ps, rounded up: 400 ps in ``func`` and the
  flow (71.4 + 300) and 5.5 ns in ``shift`` (5 ns + 300 ps, with 200 ps
  spare).

===============================================  ==========  ==========
partition ports                                  input       output
===============================================  ==========  ==========
``ru_axis_*``                                    315 ps      315 ps
``rst_n``, ``cfg_*``, ``seq_*``, ``hold_*``,     150 ps      150 ps
``energy_*``, ``sym_*``
``scan_in``, ``scan_out`` in ``func``, flow      400 ps      400 ps
``scan_in``, ``scan_out`` in ``shift``           5.5 ns      5.5 ns
``scan_en``, ``scan_mode`` in the flow           400 ps
===============================================  ==========  ==========

The same budgets stand in ``signoff/srsf_ru.toml``, so that sign-off holds
the partition's SDC to them.

Exceptions
----------

=================================================  ===========  ==================================================
exception                                          modes        reason
=================================================  ===========  ==================================================
``set_case_analysis`` on ``scan_en``,              func, shift  the scan controls are static in each mode
``scan_mode``
``set_max_delay``, ``set_false_path -hold``        every mode   asynchronous clocks, crossing by toggles and held
between ``core_clk`` and ``fabric_clk``                         data
``set_max_delay``, ``set_false_path -hold`` from   every mode   asynchronous reset pin, released by a
``core_rst_n``                                                  synchronizer
``set_max_delay`` from ``scan_en``, ``scan_mode``  flow         they switch only between 10 ns shift cycles
``set_false_path -hold`` from ``ru*_axis_tlast``   flow         the router's timer derates the reference register
to ``ru*_axis_tready``                                          late at the input and early at the output of this
                                                                path; sign-off and flat timing time its hold
=================================================  ===========  ==================================================

The two pass-through stages have no reset, because the U-plane bus has no
ready signal and must keep exactly two cycles of latency through a core
reset. The held address, data and read-data registers of the crossing have no
reset either, so that a reset on one side cannot change an access that the
other side is using. Neither needs a timing exception.
