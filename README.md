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
`flow/scripts/picture.tcl` from the final DEF of the build of 8efc604.

**Not signed off.** Release 1.0 (below) is not signed off. The partition
`srsf_ru` is signed off: its whole run and its release run give SIGNOFF
PASS. The top `srsf_top` passes 28 checks of its whole run and misses only
static IR drop, which stands open under a `tool:` row in signoff/pending:
the sign-off command draws each partition's 80 mW at one node at the
partition's centre and reads 3.46% on VDD and 3.78% on VSS there, against
the top's 2.0% share, while the partition draws its power through 1,820 via
stacks on each rail. The project's own IR check, which draws it through
those stacks, reads the top's own cells at 1.82% and 1.86% (`make
own-ir-top`), and stands in for that part. Its verdict is SIGNOFF OPEN, and
its release run fails on that item alone. Every own check passes. The
integration notes (doc/integration.rst) say how to place, feed, clock, test
and time the block, and tools/README.rst names the tools and which step
each runs.

## Release 1.0

| | |
|---|---|
| commit | d442a25 |
| run | `make signoff` from a clean clone of d442a25, then `signoff run --release` at each level (runs/017) |
| verdicts | `srsf_ru` SIGNOFF PASS (whole run and release run); `srsf_top` SIGNOFF OPEN in its whole run, SIGNOFF FAIL in its release run, on `ir` alone |
| databases | equal, byte for byte, to the build of 8efc604 whose figures stand below (runs/016) |

1.0 is released from these databases without sign-off of the top, because
its one miss is the sign-off command's model of a hardened partition's
current, not a drop that the own check finds. The commits after d442a25 add
the release records and documents, and correct the last line of `make
signoff`, which at d442a25 read "every level signed off" after the top's
open verdict.

## RTL freeze

The RTL is frozen as rtl/ stands at commit ff668ad. After freeze an RTL change
needs a reason from a report, a review or a failing test. None was called
for: closure came from the clock tree, the floorplan, the power grid and the
ECO stage.

| level | cells at synthesis | flops | macros | outline (um) | utilization, routed |
|---|---|---|---|---|---|
| partition `srsf_ru`, LANES 8 | 51,295 | 6,108 | 8 `fakeram_256x64` | 113.886 x 191.16 | 51.7% beside the macros, 64.9% of the core |
| top `srsf_top` | 45,536 | 14,992 | 8 `fakeram_256x64`, 4 `srsf_ru` | 504.414 x 252.207 | 31.9% beside the macros and partitions, 82.4% with them |
| whole design | 250,587 logic cells | 39,424 | 40 `fakeram_256x64` | | |

## Targets and results

Figures come from the build of the flow of commit 8efc604, with
`THREADS=8`, and its whole sign-off runs (runs/016); the release run of
d442a25 (runs/017) and `make signoff` from a clean clone of 671b307
(runs/018), whose flow differs only in comments and in the name of one
unread file, gave the same final DEFs and netlists (their GDS files differ
only in the stream's date fields) and the same figures. `signoff run --record`
wrote each level's figures to runs/signoff.csv, and runs/signoff/ keeps the
output of each run.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 714 ps, setup uncertainty 21 ps | partition +5.8 ps, top +2.5 ps (func SS) | sign-off `slack` |
| hold, FF | uncertainty 8 ps | partition +9.6 ps, top +9.7 ps | sign-off `slack` |
| fabric clock | 1,428.57 ps, asynchronous | constrained; the top's crossings pass | sign-off `crossings` |
| symbol cycles, full capacity | equal to the model (6,528) | 6,528 | top bench `+test=workload` (sign-off figure `bench_symbol_cycles`) |
| decision window | at most 7,000 cycles | 6,633 | top bench `+test=workload` |
| slice read path | at most 4 cycles | 4 (assertion in `srsf_read_path`) | both benches |
| withdrawn macro | in no netlist, DEF, GDS or view | none in the 633 netlist, DEF, GDS, LEF, Liberty, SPEF and SDC files under build/, the 24 hand-off views among them | `make check-withdrawn`, `make views` |
| cells | about 295,000 (plan) | 250,587 logic cells at synthesis (4 x 51,286 + 45,443); LANES 8 is the largest allowed | sign-off `design` |
| SLVT share | at most 25% of cells | partition 24.0%, top 18.0%, routed | `scripts/check_vt.py` |
| die area | at most 21,800 um2 partition, 127,300 um2 top | 21,770 um2 and 127,217 um2 | sign-off `goals` |
| scan chains | at most 1,200 flops, balanced within 5% | partition 8 chains of 763 to 764; top 15 core chains of 993 to 994 and the fabric chain of 90; every chain shifted through on both routed netlists | `make own-scan-ru`, `own-scan-top` on the final netlists |
| equivalence | routed netlist equal to the RTL | partition in 104 s, top in 36 s, the partitions as black boxes | `make own-equiv-ru`, `own-equiv-top` on the final netlists |
| four-state reset | no control output unknown | partition 13 outputs, top 11 outputs known, on the RTL and the routed netlists | `make own-xcheck-*` |
| port registers | within 35.7 ps of the mean arrival on `core_clk` | sign-off: partition 21.2 ps, top 19.6 ps; own script: 21.3 ps and 23.2 ps | sign-off `clocks`, `make own-skew-ru`, `own-skew-top` |
| clock insertion, `core_clk` | | partition 204.3 ps at SS, 157.7 at TT, 132.6 at FF; top registers 397.7, 311.7 and 266.3 ps | sign-off figures `clock_arrival_*` |
| power, TT | 5 mW a macro | partition 79.8 mW; top 388.9 mW in all, 359.0 mW of it in the four partitions and the band's eight macros | sign-off `power` |
| flat timing | both levels together | setup +5.7 ps at func SS, hold +9.9 ps at func FF | `make own-flat` with `FLAT_STAGE=final` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.34%; top 3.46% VDD and 3.78% VSS in sign-off (open, `tool:` row), own cells 1.82% and 1.86% in the own check | sign-off `ir`, `make own-ir-top` |
| DRC, LVS | clean | pass at both levels | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, top 99.4% / 98.0% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30, 19/20; top 29/30, 19/20 with its extra bench, 28/30 and 18/20 by its own bench alone | sign-off `mutants` |

## Open

- Top static IR drop in sign-off (`tool:` row in signoff/pending). The
  command places each partition's current at one node at the partition's
  centre and finds its worst drop there. The own check, with the current
  drawn through the partition's via stacks, meets the top's share. Three
  meshes were tried against it (runs/015, runs/016), and the row was run
  again with sign-off 1.6d on the build of 671b307, with the same figures at
  the same nodes (runs/018).
- The four mutant survivors (the partition's `in_reset` of the clock gate
  and the reset of `u_read_path.t_valid`, the top's `hold_slice` bit and
  `sending` of the energy output) are argued equivalent in the benches'
  notes; no test kills them.
- The top's setup margin at func SS is 2.5 ps, on the pass-through bus's
  first stage; global routing ends with 242 gcell edges over their adjusted
  capacity by one track each (476 after its first pass, before repair), all
  with free tracks, under the denser M8 mesh, and detailed routing is clean
  (runs/018).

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
check on its bad input. CI has three hours. A clean clone of d442a25 passed
it with 15 of 15 steps in 55 minutes on eight threads, while another clone
ran `make signoff` beside it. Of that time the flow took 19 minutes (routing
and the ECO stage of the top 8.5 of them, the partition 4), the sign-off
runs 25 minutes (the top's layout checks 8, its lock, design, bench,
coverage and mutant checks 7, its early run 3, the partition's three runs 7),
and the slack steps, the floorplan checks and the own checks the remaining
11. Its databases equalled those of the build that the figures come from.
A clean clone of 671b307 passed it again, 15 of 15 steps in 53 minutes,
beside a clean clone that ran `make signoff` (runs/018).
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
