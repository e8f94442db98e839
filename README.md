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

The routed top of the build of c68cbde (runs/027), drawn by
`flow/scripts/picture.tcl`, has the four partitions in a row on the south
edge and the band on the north, with the base-sequence table at its west end
and the egress buffer at its east end. The channels between the partitions
hold the pass-through bus and none of the band's logic. Both levels carry
spare cells for metal-only fixes (floorplan chapter, section Spare cells).

| level | cells at synthesis | flops | macros | outline (um) | utilization, routed |
|---|---|---|---|---|---|
| partition `srsf_ru`, LANES 8 | 51,619 | 6,110, and 104 spare | 8 `fakeram_256x64` | 113.886 x 191.16 | 51.6% beside the macros, 64.5% of the core |
| top `srsf_top` | 44,040 | 15,000, and 192 spare | 8 `fakeram_256x64`, 4 `srsf_ru` | 504.414 x 252.207 | 30.4% beside the macros and partitions, 81.8% with them |
| whole design | 250,464 logic cells | 39,440 | 40 `fakeram_256x64` | | |

## Targets and results

The figures come from the build of c68cbde in the main work tree with
`THREADS=8`, its whole sign-off runs, each reading the figures recorded
for this build in runs/signoff.csv, the own checks and `make views` on the
same databases (runs/027). That build holds the RTL
repairs of ca83e25 and is not a release; later commits change documents
and records only.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 714 ps, setup uncertainty 21 ps | partition +3.0 ps, top +13.1 ps (func SS) | sign-off `slack` |
| hold, FF | uncertainty 8 ps | partition +9.5 ps, top +9.6 ps | sign-off `slack` |
| fabric clock | 1,428.57 ps, asynchronous | constrained; the top's crossings pass | sign-off `crossings` |
| symbol cycles, full capacity | equal to the model (6,528) | 6,528 | top bench `+test=workload` (sign-off figure `bench_symbol_cycles`) |
| decision window | at most 7,000 cycles | 6,633 | top bench `+test=workload` |
| slice read path | at most 4 cycles | 4 (assertion in `srsf_read_path`) | both benches |
| withdrawn macro | in no netlist, DEF, GDS or view | none in the 229 netlist, DEF, GDS, LEF, Liberty, SPEF and SDC files under build/, nor in the 24 hand-off views | `make check-withdrawn`, `make views` |
| cells | about 295,000 (plan) | 250,464 logic cells at synthesis (4 x 51,610 + 44,024); LANES 8 is the largest allowed | sign-off `design` |
| SLVT share | at most 25% of cells | partition 22.8%, top 10.9%, routed | `scripts/check_vt.py` |
| die area | at most 21,800 um2 partition, 127,300 um2 top | 21,770 um2 and 127,217 um2 | sign-off `goals` |
| logic power, TT | block at most 169.7 mW, 10% below 1.0's 188.6 mW | 156.9 mW: partition 32.94 mW (goal 34.6), top's own logic 25.16 mW (goal 31.1) | sign-off `goals`, figure `logic_power_mw` |
| power, TT | 5 mW a macro | partition 73.0 mW; top 357.23 mW in all | sign-off `power` |
| pins | every pin at its 1.1 place | all 1,364 of the top and 566 of the partition as in their pin files, on the placed, final and hand-off DEFs | `scripts/pin_file.py` in the flow and `make views` |
| spare cells | clusters by plan in every region that holds logic, inputs tied, outputs open, in no chain or tree | partition 52 clusters (728 cells, 1.06% of the cell area), every cell within 17.2 um of one; top 96 (1,344 cells, 1.58%), within 39.5 um | `make check-spares-ru`, `check-spares-top`, `make views` |
| band floorplan | no cell of the sorter, energy sum, thresholds or sequencer in a channel; global route no worse than 1.0's 242 edges over capacity, none in a channel | no such cell in a channel or a strip; 20 edges over capacity, none in a channel; setup -9.8 ps at global route | `make band-units` |
| scan chains | at most 1,200 flops, balanced within 5% | partition 8 chains of 763 to 764; top 15 core chains of 993 to 994 and the fabric chain of 90; every chain shifted through on both routed netlists, the spare flops outside them | `make own-scan-ru`, `own-scan-top` on the final netlists |
| equivalence | routed netlist equal to the RTL | partition in 70 s, top in 49 s, the partitions as black boxes | `make own-equiv-ru`, `own-equiv-top` on the final netlists |
| four-state reset | no control output unknown | partition 13 outputs, top 11 outputs known, on the RTL and the routed netlists | `make own-xcheck-*` |
| port registers | within 35.7 ps of the mean arrival on `core_clk` | sign-off: partition 12.2 ps, top 11.9 ps; own script: 14.2 ps and 12.3 ps | sign-off `clocks`, `make own-skew-ru`, `own-skew-top` |
| clock insertion, `core_clk` | | partition 209.6 ps at SS, 163.3 at TT, 138.8 at FF; top registers 348.7, 276.0 and 237.4 ps | sign-off figures `clock_arrival_*` |
| flat timing | both levels together | setup +2.4 ps at func SS, hold +9.6 ps at func FF | `make own-flat` with `FLAT_STAGE=final` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.37%; top 3.17% VDD and 3.46% VSS in sign-off (open, `tool:` row), own cells 1.44% and 1.53% in the own check | sign-off `ir`, `make own-ir-top` |
| DRC, LVS | clean | pass at both levels | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | partition 98.9% / 98.2%, top 99.3% / 97.9% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27/30, 19/20; top 29/30, 18/20 with its extra bench | sign-off `mutants` |

## Status

Closed in the build of c68cbde:

- Six faults of the RTL, each shown by a new testbench run that fails on
  the RTL of 1.3 and passes now (runs/027). A skip takes its target from
  the same fill state as its condition, so a skip to a symbol of 128 or
  more no longer stops the block and a skip counts once. A section before
  the next symbol is late once that symbol is known, and the first symbol
  after a reset is the earliest of the first headers, so a lagging RU or a
  missing first symbol no longer stops the block with TIMEOUT 0. A header
  beat with `tlast` is taken into a slice and its section ends short under
  the `tlast` rule. A bank write before the first header holds headers
  back as a commit does, and a pending commit puts both banks in use. In a
  core reset the crossing copies the acknowledge four core cycles after
  the status. The specification and the interface chapter state the new
  rules.
- The ECO stage fails on any violation in its router's report once it has
  run a round (`flow/scripts/check_route.py --eco-log`, with its bad and
  good cases in `make check-fail`).
- The partition `srsf_ru` is signed off (SIGNOFF PASS, 29 checks, its
  record passing), and every own check of both levels passes.
- `make band-units` passes again: no congested gcell edge in a channel.

No ECO or metal-change script was written for these repairs: both levels
were laid out again from the mended RTL.

Open:

- Top static IR drop in sign-off (`tool:` row in signoff/pending). The
  sign-off solver gives each partition's supply pin one node at the average
  place of its 52 M5 straps and joins it without resistance to each strap's
  midpoint, so the partition's whole 104.32 mA enters the top's grid on its
  centre line. Only the four partition nodes read above 2.0% (VDD 2.81 to
  3.17%, VSS 3.09 to 3.46%). Of the 1,820 via stacks over each partition,
  the nearest row carries 55 to 56% on VDD and 47 to 48% on VSS
  (`make ir-feed-share`). The own check (`make own-ir-top`) draws each
  partition's current through its stacks and stands in for that part.
  Tried again at 23a9d0e on this build's files (sign-off command 1.6d,
  runs/027), the command reads as before: VDD 3.166%, VSS 3.457%.
- The top's new tests stand in its extra bench, because its main list
  holds its maximum of twelve runs. Sign-off's coverage and mutants run
  them, but a release run does not.
- Flat setup is +2.4 ps at func SS, on the path from `ru2_axis_tlast` to
  the partition's tready register, which the ingress's new state made
  longer.
- Mutant survivors argued equivalent, with no test that can kill them: in
  the partition the reset of `u_read_path.t_valid` and of `addr_read`, the
  `in_reset` of lane 4's clock gate and of a lane's square gate (runs/020);
  at the top the `hold_slice` bit and `sending` of the energy output,
  argued in the top testbench's notes, and a lane's square gate as in the
  partition.

## Releases

| release | commit | run | verdicts | databases |
|---|---|---|---|---|
| 1.0 | d442a25 | runs/017, `make signoff` from a clean clone, then `signoff run --release` at each level | `srsf_ru` SIGNOFF PASS (whole run and release run); `srsf_top` SIGNOFF OPEN in its whole run, SIGNOFF FAIL in its release run, on `ir` alone | equal, byte for byte, to the build of 8efc604 (runs/016) |
| 1.1 | f434ff7 | runs/022, `make signoff` from a clean clone, then `signoff run --release` at each level | `srsf_ru` SIGNOFF PASS (whole run and release run); `srsf_top` SIGNOFF OPEN in its whole run, SIGNOFF FAIL in its release run, on `ir` alone | equal, byte for byte, to the working build once its ECO had the slew repair of f434ff7 (runs/022) |
| 1.2 | 7575032 | runs/024, `make signoff` from a clean clone beside the locked limits, then `signoff run --release` at each level | `srsf_ru` SIGNOFF PASS (whole run and release run); `srsf_top` SIGNOFF FAIL in its whole run on `record` (figures moved by the new floorplan, recorded after the run), with `ir` open on its `tool:` row; SIGNOFF FAIL in its release run on `ir` alone, its `record` read after the recording | the release clone's own build |
| 1.3 | e06afbf | runs/026, `make signoff` from a clean clone beside the locked limits, then `signoff run --release` at each level | `srsf_ru` SIGNOFF PASS (whole run and release run); `srsf_top` SIGNOFF OPEN in its whole run on `ir` alone, `record` passing 18 of 18; SIGNOFF FAIL in its release run on `ir` alone | final DEFs equal to those of the build of b9fe2a4 whose figures were recorded (runs/025) |

The build of c68cbde (runs/027), with the RTL repairs, is not a release:
its whole runs gave `srsf_ru` SIGNOFF PASS (29 checks, `record` passing) and
`srsf_top` SIGNOFF OPEN on `ir` alone (29 passed, `record` 18 of 18), and no
`--release` run was made.

No release signs off the top. Its lasting miss is the sign-off command's
model of a hardened partition's current, not a drop that the own check
finds. 1.3 keeps every pin and the floorplan of 1.2 and adds spare cells to
both levels; the integration notes list what changed for the chip.

## Building and testing

The project needs the machine's ASAP7 kit with OpenROAD-flow-scripts,
Verilator, Python 3, the `signoff` command (the project's sign-off) and the
tools named in tools/README.rst, which also gives the step that each runs.
`make setup` removes the withdrawn macro from the installed kit, and `make`
builds both levels as far as the flow goes.

The test command, which CI runs:

    make ci

`make signoff` rebuilds both levels to GDS and runs the sign-off command and
the own checks on them. doc/build.rst gives the make targets, CI's steps and
times, the own and view checks and the folders, and the integration notes
(doc/integration.rst) say how to place, feed, clock, test and time the block.
