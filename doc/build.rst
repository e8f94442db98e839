Building and testing
====================

The design is built level by level. The partition ``srsf_ru`` is taken from
synthesis to GDS, and its abstract (a LEF and one Liberty view for each
corner) is written to ``build/srsf_ru/abstract``. The top ``srsf_top`` is then
synthesized with the partition as a black box and laid out against that
abstract. Each stage keeps a hash of its inputs in the level's ``stamps``
folder and runs again only when one of them changes. Which tool runs each
step is given in Tools, section Steps and tools.

``FLOW_HOME`` must name the flow folder of OpenROAD-flow-scripts, whose
``platforms/asap7`` holds the PDK. ``build/`` may be a link to a cache folder.

Sources
-------

============================  ====================================================
folder                        contents
============================  ====================================================
``rtl/``                      SystemVerilog of both levels, one module a file
``sim/``                      the project's simulation models of the macro and of
                              the clock-gate cell
``tb/``                       the top bench ``srsf_tb`` and the partition bench
                              ``srsf_ru_tb``
``model/``                    the bit-exact reference model and the vector
                              generators
``tests/cases/``              generated vectors and the checks' bad inputs
``constraints/``              SDC by level and mode
``flow/``                     flow settings and the floorplan, power-grid, scan
                              and clock scripts
``tools/``                    everything that names a tool
``scripts/``                  the project's own checks
``signoff/``, ``designs/``    sign-off configuration, locked limits and the
                              pending list
``doc/``                      specification, interface, floorplan, constraints,
                              integration notes, build and test, rebank record,
                              review
``runs/``                     run table and run records
============================  ====================================================

Make targets
------------

A level is named ``ru`` or ``top`` in a target.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``setup``
     - removes the withdrawn macro from the installed kit, before every synthesis stage
   * - ``all`` (plain ``make``), ``gds-top``
     - builds both levels to GDS
   * - ``synth-LEVEL``, ``floorplan-LEVEL``, ``place-LEVEL``, ``cts-LEVEL``, ``grt-LEVEL``, ``route-LEVEL``, ``eco-LEVEL``, ``gds-LEVEL``
     - builds a level up to and including that stage
   * - ``views-ru``
     - the partition's abstract for the top
   * - ``check-floorplan-LEVEL``, ``check-vt-LEVEL``
     - floorplan and SLVT share checks on the placed DEF
   * - ``feeds``, ``check-feeds``
     - copies the placed top's feed points into both sign-off configurations, or compares them
   * - ``check-withdrawn``
     - looks for the withdrawn macro in every file under ``build/``
   * - ``check-pins-LEVEL``
     - compares the level's final DEF with its pin file (``flow/LEVEL/pins.csv``) and fails on any pin that moved
   * - ``band-units``
     - the band's units by cell area and by region in the top's final DEF (``BAND_UNITS_DEF``), failing on a sorter, energy-sum, threshold or sequencer cell or an overflowing gcell edge of the final global route in a channel
   * - ``check-spares-LEVEL``
     - the level's spare cells by region and kind in its final DEF, with the farthest standard cell from a full cluster, failing on a region without a full cluster, a spare with a connected output or an untied input, a spare flop on a clock net or in a chain, or a cell farther than the level's bar (25 um partition, 40 um top)
   * - ``congestion-map``
     - estimated routing demand and cell density of the placed top, as pictures (``CONGESTION_DEF``, ``CONGESTION_OUT``)
   * - ``check-fail``
     - runs the withdrawn-macro, SLVT, floorplan, feed, band-unit, pin, spare and routing checks on their bad inputs, and the spare and ECO routing checks on their good ones
   * - ``views``, ``handoff-LEVEL``, ``check-views``, ``check-fail-views``
     - hand-off views and their checks (section Hand-off views)
   * - ``own-checks``, ``own-*``
     - the own checks (section Own checks)
   * - ``signoff``
     - rebuilds both levels to GDS and runs the sign-off command and the own checks on them
   * - ``ci``
     - the test command (section CI)
   * - ``versions``
     - prints the version of every tool

The routing stage fails on any violation in the router's report, and the
ECO stage on any in the report of its last round, once it has run one. The
GDS stage also runs the withdrawn-macro, SLVT and pin checks on the level's
final files, and the placement stage the pin check on the placed DEF. ``scripts/pin_file.py write`` wrote each level's pin file once, from the
final DEF of the 1.1 release build, and a pin moves only with a new file.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``THREADS``
     - 8
     - threads of every flow stage
   * - ``SIGNOFF_JOBS``
     - 4
     - parallel checks of each sign-off run in ``make signoff``
   * - ``CI_JOBS``
     - 8
     - parallel checks of each sign-off step in CI, and threads of its timer
   * - ``OWN_THREADS``
     - 3
     - threads of each own check
   * - ``OWN_TIMEOUT``
     - 1800 s
     - time limit of each tool run in an own check

``make signoff`` runs the sign-off command on the partition and then the top,
and every own check on the final databases. It prints each level's verdict
from its report and fails when a run or an own check fails. While a level is
OPEN it ends with "not signed off, with the open items of signoff/pending".

CI
--

``make ci`` runs 15 steps, six for each level and three for the own checks.
Every step runs even when an earlier one failed, and leaves a mark only when
it passes, so the tally at the end also counts the steps that could not run.
CI has three hours.

.. list-table::
   :header-rows: 1

   * - step
     - content
   * - ``function-LEVEL``
     - sign-off's lock, design, bench, coverage and mutant checks (coverage and mutants once no pending row holds the bench open)
   * - ``flow-LEVEL``
     - the flow at full size through detailed routing to GDS, the partition's views included
   * - ``early-LEVEL``
     - the early sign-off run on the final DEF
   * - ``layout-LEVEL``
     - sign-off's placement, macro, grid and routing checks on the final database
   * - ``timing-LEVEL``
     - slack in ``func`` and ``shift``, setup at SS and hold at FF, on the extracted parasitics
   * - ``floorplan-LEVEL``
     - the floorplan checks, and at the top the feed-point comparison
   * - ``own-srsf_ru``, ``own-srsf_top``
     - equivalence and scan shift on the level's routed netlist
   * - ``own-fail``
     - every own check, flow check and view check on its bad input

A clean clone of d442a25 passed 15 of 15 steps in 55 minutes on eight
threads, while another clone ran ``make signoff`` beside it (runs/017). Its
databases equalled those of the build of 8efc604 that the recorded figures
come from (runs/016).

=========================================  =======  ===================================================
part of the d442a25 run                    minutes  of which
=========================================  =======  ===================================================
flow                                       19       routing and the ECO stage of the top 8.5, the partition 4
sign-off runs                              25       the top's layout checks 8, its lock, design, bench,
                                                    coverage and mutant checks 7, its early run 3, the
                                                    partition's three runs 7
slack steps, floorplan and own checks      11
=========================================  =======  ===================================================

A clean clone of 671b307 passed again, 15 of 15 steps in 53 minutes, beside a
clean clone that ran ``make signoff`` (runs/018), and a clean clone of the
1.1 release commit f434ff7 passed 15 of 15 in 58 minutes, beside the release
build (runs/022). A clean clone of the 1.2 release commit 7575032 passed 15 of
15 in 52 minutes, beside the release build (runs/024), and one of the 1.3
release commit e06afbf 15 of 15 in 43 minutes, beside the release build
(runs/026). A clean clone of 78cbdc3, whose RTL, constraints and flow are
those of the build of run record 027, passed 15 of 15 in 75 minutes, at a
lower priority than that build's sign-off runs.

Own checks
----------

The own checks stand beside sign-off. ``make signoff`` runs them on the final
databases, and ``own-checks`` runs them all, one at a time, to keep to
``OWN_THREADS``.

.. list-table::
   :header-rows: 1

   * - check
     - targets
     - passes when
   * - scan shift
     - ``own-scan-ru``, ``own-scan-top``
     - a pattern shifts through every chain of the netlist in the simulator
   * - reset X-check
     - ``own-xcheck-ru``, ``own-xcheck-top``, and ``-netlist`` of each
     - no control output is unknown after the specification's shortest reset, on the RTL and on the netlist
   * - flat timing
     - ``own-flat``
     - both levels timed together, with every partition copy, meet setup and hold in ``func`` and ``shift`` at SS and FF
   * - port-register skew
     - ``own-skew-ru``, ``own-skew-top``
     - every port register lies within the specification's window of the mean arrival on ``core_clk``
   * - equivalence
     - ``own-equiv-ru``, ``own-equiv-top``
     - the netlist equals the RTL with scan held off, the top with the partitions as black boxes
   * - IR drop of the top's own cells
     - ``own-ir-top``
     - the top meets its share with each partition drawing its power through its via stacks

The scan check lists the spare flops outside the chains, with the reason,
and fails on any other flop outside a chain. Equivalence needs no setting
for the spares, since no spare drives anything.

``own-fail`` shows every own check failing on its bad input in
``tests/cases/own_checks``. ``own-ir-case`` feeds the top from one bump of
each net and stands outside ``own-fail``, because it needs the routed top and
the power tables of a whole sign-off run.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from each level's
final database into ``build/views/srsf_ru/`` and ``build/views/srsf_top/``,
and then runs ``make check-views``. ``make handoff-ru`` or ``make
handoff-top`` writes one level's views alone. The views are never committed.
The integration notes, section Views, list them and say how they are written.

``make check-views`` runs the pin and spare checks on both levels' final
DEFs and two checks on the views:

- ``scripts/check_withdrawn.py`` fails if ``fakeram_256x128`` names a
  structure in any GDS (read with KLayout's Python module at ``PYTHON_EXE``)
  or appears in any netlist, DEF, LEF, Liberty, SPEF or SDC file.
- ``scripts/check_views.py`` holds the partition's views in
  ``build/srsf_ru/abstract`` against the routed partition and the hand-off
  views. The LEF macro must have the size of the DIEAREA in ``final.def``,
  and every LEF and Liberty view must have exactly the ports of ``final.v``,
  with their directions. At each corner the abstract's Liberty and the
  hand-off Liberty must have the same set of arcs (related pin, pin and
  timing type), and every table value must agree within 1 ps
  (``VIEWS_TOLERANCE``). The top's hand-off LEF and Liberty are checked
  against its ``final.def`` and ``final.v`` in the same way.

``make check-fail-views`` shows each check failing on its bad input in
``tests/cases/view_checks``. The inputs are a GDS holding a
``fakeram_256x128`` structure (made at test time), a LEF with that macro, and
a partition whose abstract has an older outline, a port of the wrong
direction, a port and its arcs missing and a clock-to-output 30 ps off.

.. list-table::
   :header-rows: 1

   * - variable
     - use
   * - ``VIEWS_OUT``
     - writes the views elsewhere
   * - ``VIEWS_ODB_RU``, ``VIEWS_ODB_TOP``
     - another copy of the level's final database
   * - ``VIEWS_FINAL_RU``, ``VIEWS_FINAL_TOP``
     - the stem of the level's ``final.gds``, ``final.def`` and ``final.v``
