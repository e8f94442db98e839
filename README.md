# laumontite-srsf

laumontite-srsf is the shared-cell SRS selective forwarder of an O-RAN
fronthaul multiplexer, on ASAP7 at 1.40 GHz. Four identical per-RU partitions
(`srsf_ru`) decimate their RU's SRS sections to the comb, keep symbol slices
in SRAM and correlate them against the cell's base sequence in eight lanes.
The top (`srsf_top`) sums the four RUs' energies per UE, ranks up to 64 UEs
against per-UE thresholds and sends the DU either the combined section or the
sections of the RUs that serve detected UEs. The design uses 40
`fakeram_256x64` macros and none of the withdrawn `fakeram_256x128`.

![srsf_top](doc/images/srsf_top.png)

The picture is the routed top (four partitions in a row on the south edge,
the band with the base-sequence and egress-buffer macros on the north, the
pass-through stages in the first and third channels), drawn by
`flow/scripts/picture.tcl` from the final DEF of the build of c2d68de.

**Not signed off.** Both levels are routed to GDS, and each has had a whole
sign-off run in both modes at every corner, from the build of c2d68de. The
RTL is frozen (see below). The partition's run is open only on the missing
port buffer of `ru_axis_tlast`; all its timing, power, IR, DRC and LVS
checks pass. The top's run misses static IR drop (8.3% against the top's 2%
share), the M6 width rule in DRC, setup at `func` SS (-49.1 ps on 57 ends)
and slew on seven pins of detoured nets, and the partition's open item keeps
it open too. Its verdict was FAIL, because the rows for the IR drop and the
DRC markers went into signoff/pending after it ran. signoff/pending lists
each miss with its figure, runs/014 gives the causes, and the section Open
below says what is left.

## Status at this commit

The layouts of this commit's flow differ from those of the tables below
(build of c2d68de). Whole sign-off runs of the build of this commit's flow
(commit cfee030 with the top's mesh of runs/015):

- Partition: every check passes except `record` (cell area 8,016 um2 against
  the recorded 8,242 um2, from the smaller clock tree); setup +5.8 ps at
  func SS, hold +9.6 ps at FF, IR drop passes, the port buffer of
  `ru_axis_tlast` is in and its pending row is gone.
- Top, with M8 and M9 2.0 um at 10.8 um: setup +9.5 ps and hold +9.5 ps, DRC,
  slew, LVS, routing and gate-level simulation pass. Open: `ir` (see
  signoff/pending, a `tool:` row), `levels` and `record`.
- Own checks: equivalence passes at both levels (clock gate copies merged
  back after a structural check), flat timing passes the feedthroughs, and
  the port-register window is the specification's 35.7 ps.
- The mesh of this commit (M8 1.6 um at 5.4 um, M9 2.0 um at 7.2 um) reads
  1.88% on VDD and 1.90% on VSS in the own IR check of the top's own cells
  with the partitions drawing through their via stacks; its whole sign-off
  run and `make signoff` from a clean checkout have not been run.

## RTL freeze

The RTL is frozen as rtl/ stands at commit ff668ad. After freeze an RTL change
needs a reason from a report, a review or a failing test. The first full pass
through routing and sign-off called for none: its one functional failure, an
assertion in the top's netlist simulation from random starts, came from the
bench judging the design before its reset had acted, and was mended in the
bench.

| level | cells at synthesis | flops | macros | outline (um) | utilization, routed |
|---|---|---|---|---|---|
| partition `srsf_ru`, LANES 8 | 51,303 | 6,108 | 8 `fakeram_256x64` | 113.886 x 191.16 | 53.2% beside the macros, 65.6% of the core |
| top `srsf_top` | 43,641 | 14,992 | 8 `fakeram_256x64`, 4 `srsf_ru` | 504.414 x 252.207 | 32.8% beside the macros and partitions, 82.4% with them |
| whole design | 248,853 | 39,424 | 40 `fakeram_256x64` | | |

## Targets and results

Figures come from the build of commit c2d68de, with `THREADS=8`; runs are in
runs/. `signoff run --record` wrote each level's sign-off figures to
runs/signoff.csv, and runs/signoff/ keeps the verdict lines of each whole
run, copied from its output.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 714 ps, setup uncertainty 21 ps | partition: +13.3 ps in the flow, every setup check passes in sign-off; top: -40.9 ps in the flow, -49.1 ps on 57 of 32,088 ends in sign-off (open) | runs/014, `signoff run` at both levels |
| hold, FF | uncertainty 8 ps | partition: +9.4 ps in the flow, passes in sign-off; top: +7.6 ps in the flow, +3.8 ps in sign-off | runs/014, `signoff run` |
| fabric clock | 1,428.57 ps, asynchronous | constrained; the top's crossings pass sign-off | `signoff run signoff/srsf_top.toml` |
| symbol cycles, full capacity | equal to the model (6,528) | 6,528 | top bench `+test=workload` |
| decision window | at most 7,000 cycles | 6,633 | top bench `+test=workload` |
| slice read path | at most 4 cycles | 4 (assertion in `srsf_read_path`) | both benches |
| withdrawn macro | in no netlist, DEF or GDS | none | `make check-withdrawn` |
| cells | about 295,000 (plan) | 248,853 (4 x 51,303 + 43,641) at synthesis; LANES 8 is the largest allowed | build counts |
| SLVT share | at most 25% of cells | 24.0% (partition), 16.3% (top), routed | `scripts/check_vt.py` |
| utilization | | partition 53.2% beside the macros; top 32.8% beside the macros and partitions | `scripts/check_floorplan.py` on the final DEFs |
| scan chains | at most 1,200 flops, balanced within 5% | partition 8 chains of 763 to 764; top 15 core chains of up to 994 and the fabric chain of 90; every chain shifted through on both routed netlists, 25 bits each, with the partitions' 32 chains port to port at the top | `make own-scan-ru`, `own-scan-top` with `OWN_STAGE=final` |
| equivalence | routed netlist equal to the RTL | partition proved in 64 s; top proved in 40 s, the partitions as black boxes | `make own-equiv-ru`, `own-equiv-top` with `OWN_STAGE=final` |
| four-state reset | no control output unknown | partition 13 outputs, top 11 outputs known, on the RTL and on the routed netlists | `make own-xcheck-*` |
| port registers | within 35.7 ps of the mean arrival on `core_clk`, the larger of 5% of the period and 30 ps | partition: 22.5 ps from the mean at func SS; top: 31.5 ps at func FF in the own script, and 35.5 ps at func SS in sign-off's `clocks` | `make own-skew-ru`, `own-skew-top` on the final databases |
| power, TT | 5 mW a macro | partition: 81.2 mW, each macro 3.9 mW from its view and 1.1 mW from the limits (power/instances.tsv); top: 394.8 mW in all, 324.7 mW of it in the four partitions and 40.1 mW in the band's eight macros | sign-off `power` |
| flat timing | both levels together | func SS: -59.4 ps of setup on 75 ends, and -19.9 ps of hold on the four tlast-to-tready paths, whose reference register the router's timer derates apart at their two ends; func FF: +19.0 ps setup, -12.2 ps hold on the same four paths (open) | `make own-flat` with `FLAT_STAGE=final` |
| static IR drop | 1.0% partition, 2.0% top | partition: passes, fed at the top's via stacks; top: 8.3% on VDD and 7.4% on VSS (open), fed at the bump array | sign-off `ir` |
| DRC, LVS | clean | partition: pass; top: LVS passes; DRC fails M6.W.2 (1,982 markers of the M6 width limit by the partitions' north edge, open) | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, top 99.4% / 98.0% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30, 19/20; top 28/30, 18/20 | sign-off `mutants` |

## Open

- Top setup at `func` SS: the misses lie in the combiner, the energy sum
  and the sorter, on wires that the global route detours around the
  congestion between the partitions' north edge and the band (y 200 to
  204 um), and in the clock wires there. TT, FF and the shift mode pass.
- Top slew: seven pins at SS, worst on a combiner register's data input.
- Top static IR drop: 8.3% on VDD and 7.4% on VSS at the bump array. The run
  draws each partition's power at one point at its centre, and the top's
  own cells in the band still see 3.3%. Denser bumps or wider M8 and M9
  straps are called for and not yet tried.
- The partition's `ru_axis_tlast` has no port buffer. A build that kept one
  met the partition's timing but left the top unroutable (runs/014).
- Flat timing of both levels with the router's timer reads -59.4 ps of setup
  and -19.9 ps of hold at SS. The hold misses and the worst setup ends are
  the four `tlast`-to-`tready` paths, whose reference register that timer
  derates apart at the two ends; sign-off's own timer passes them at each
  level.
- Top DRC: 1,982 markers of M6.W.2 (M6 at most 640 nm wide) in the windows
  that sign-off judged, 2.16 um apart along the partitions' north edge. The
  via stacks from M5 to M8 under the 0.8 um M8 straps have ten cut rows and
  M6 pads 0.756 um tall. M8 straps of at most 0.64 um, or fewer cut rows,
  are called for and not yet tried.
- Mutant survivors without a better test yet: in the partition,
  `srsf_clock_gate` with `in_reset` inverted and the reset of
  `u_read_path.t_valid` stuck at 1; at the top, `alloc_killed` in the slice
  store, a bit of `hold_slice`, the saturation of `ru_count` and `sending`
  of the energy output stuck at 1.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module a file |
| sim/ | the project's simulation models of the macro and of the clock-gate cell |
| tb/ | the top bench `srsf_tb` and the partition bench `srsf_ru_tb` |
| model/ | the bit-exact reference model and the vector generators |
| tests/cases/ | generated vectors and the checks' bad inputs |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and the floorplan, power-grid, scan and clock scripts |
| tools/ | everything that names a tool: see tools/README.rst |
| scripts/ | the project's own checks |
| signoff/, designs/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, floorplan, constraints, integration notes, rebank record, review |
| runs/ | run table and run records |

## Building and testing

The project needs the machine's ASAP7 kit with OpenROAD-flow-scripts, the
tools named in tools/README.rst, Verilator, Python 3 and the `signoff`
command, which is the project's sign-off. `make setup` removes the withdrawn
macro from the installed kit. `make` builds both levels as far as the flow
goes. `build/` may be a link to a cache folder.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both
levels, the flow at full size through detailed routing to GDS at both levels
(the partition's views included), the early sign-off run and the layout and
slack checks on each level's final database, the floorplan checks,
equivalence and scan shift on both levels' routed netlists, and every own
check on its bad input. A clean clone of cc49891 passed it with 15 of 15
steps in 75 minutes on eight threads, and its databases equalled those of
the build that the figures come from; the later commits change only
documents, signoff/pending and a comment.
`make signoff` rebuilds both levels to GDS and runs the sign-off command and
the own checks on them.

### Hand-off views

`make views` writes the hand-off views of both levels from each level's final
database (`6_final.odb`, with `final.gds`) into build/views/srsf_ru/ and
build/views/srsf_top/, and then runs `make check-views`. The views are never
committed. `make handoff-ru` or `make handoff-top` writes one level's alone.

| view | file in build/views/LEVEL/ | target |
|---|---|---|
| GDS, merged with the macros' layouts (and the partitions' at the top) | `LEVEL.gds` | `handoff-ru`, `handoff-top` |
| LEF abstract | `LEVEL.lef` | `handoff-ru`, `handoff-top` |
| Liberty at SS, TT and FF | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | `handoff-ru`, `handoff-top` |
| netlist | `LEVEL.v` | `handoff-ru`, `handoff-top` |
| netlist with supply connections | `LEVEL_pg.v` | `handoff-ru`, `handoff-top` |
| SPEF at SS, TT and FF | `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | `handoff-ru`, `handoff-top` |
| SDC of each sign-off mode | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | `handoff-ru`, `handoff-top` |

Each corner is written in a session of its own with only that corner's
libraries loaded, and the flow constraints are read without
set_driving_cell, so that no port driver is counted into the arcs. The
partition's Liberty views are written in the same way as the views that the
top is built with (build/srsf_ru/abstract, made by `make views-ru`).
The netlist with supply connections also holds the taps, fill cells and
decaps, which the plain netlist leaves out as `final.v` does. The kit has one
set of extraction rules, so the three SPEF files come from the same
extraction. The SDC views are the files that each level's sign-off
configuration lists for a mode, joined in the order given. They source the
port constraints and the sign-off helper as those files do, so they are read
from the repository's root.

`make check-views` runs two checks on the views:

- `scripts/check_withdrawn.py` fails if `fakeram_256x128` names a structure
  in any GDS (read with KLayout's Python module at `PYTHON_EXE`) or appears
  in any netlist, DEF, LEF, Liberty, SPEF or SDC file.
- `scripts/check_views.py` holds the partition's views in
  build/srsf_ru/abstract against the routed partition and the hand-off
  views. The LEF macro must have the size of the DIEAREA in `final.def`, and
  every LEF and Liberty view must have exactly the ports of `final.v`, with
  their directions. At each corner the abstract's Liberty and the hand-off
  Liberty must have the same set of arcs (related pin, pin and timing type),
  and every table value must agree within 1 ps (`VIEWS_TOLERANCE`). The top's
  hand-off LEF and Liberty are checked against its `final.def` and `final.v`
  in the same way.

`make check-fail-views` shows each check failing on its bad input in
tests/cases/view_checks: a GDS holding a `fakeram_256x128` structure, made at
test time, a LEF with that macro, and a partition whose abstract has an older
outline, a port of the wrong direction, a port and its arcs missing and a
clock-to-output 30 ps off. `VIEWS_OUT` writes the views elsewhere.
`VIEWS_ODB_RU` names another copy of the partition's final database, and
`VIEWS_FINAL_RU` the stem of its `final.gds`, `final.def` and `final.v`
(`VIEWS_ODB_TOP` and `VIEWS_FINAL_TOP` for the top).
