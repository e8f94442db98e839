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

The routed top of release 1.3 (the release build of e06afbf), drawn by
`flow/scripts/picture.tcl`, has the four partitions in a row on the south
edge and the band on the north, with the base-sequence table at its west end
and the egress buffer at its east end. The channels between the partitions
hold the pass-through bus and none of the band's logic. Both levels carry
spare cells for metal-only fixes (floorplan chapter, section Spare cells).

| level | cells at synthesis | flops | macros | outline (um) | utilization, routed |
|---|---|---|---|---|---|
| partition `srsf_ru`, LANES 8 | 52,289 | 6,108, and 104 spare | 8 `fakeram_256x64` | 113.886 x 191.16 | 52.5% beside the macros, 65.5% of the core |
| top `srsf_top` | 43,430 | 14,992, and 192 spare | 8 `fakeram_256x64`, 4 `srsf_ru` | 504.414 x 252.207 | 30.8% beside the macros and partitions, 82.1% with them |
| whole design | 252,534 logic cells | 39,424 | 40 `fakeram_256x64` | | |

## Targets and results

The figures come from release 1.3: `make signoff` from a clean clone of
e06afbf beside the project's locked limits, and its whole sign-off runs,
with `THREADS=8` (runs/026). Each level's figures were recorded in
runs/signoff.csv from a build of the same layouts before the release commit
(runs/025), and runs/signoff/ keeps the output of each release run.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 714 ps, setup uncertainty 21 ps | partition +6.1 ps, top +18.9 ps (func SS) | sign-off `slack` |
| hold, FF | uncertainty 8 ps | partition +7.7 ps, top +8.8 ps | sign-off `slack` |
| fabric clock | 1,428.57 ps, asynchronous | constrained; the top's crossings pass | sign-off `crossings` |
| symbol cycles, full capacity | equal to the model (6,528) | 6,528 | top bench `+test=workload` (sign-off figure `bench_symbol_cycles`) |
| decision window | at most 7,000 cycles | 6,633 | top bench `+test=workload` |
| slice read path | at most 4 cycles | 4 (assertion in `srsf_read_path`) | both benches |
| withdrawn macro | in no netlist, DEF, GDS or view | none in the 894 netlist, DEF, GDS, LEF, Liberty, SPEF and SDC files under build/ of the release clone, the 24 hand-off views among them | `make check-withdrawn`, `make views` |
| cells | about 295,000 (plan) | 252,534 logic cells at synthesis (4 x 52,280 + 43,414); LANES 8 is the largest allowed | sign-off `design` |
| SLVT share | at most 25% of cells | partition 24.4%, top 12.9%, routed | `scripts/check_vt.py` |
| die area | at most 21,800 um2 partition, 127,300 um2 top | 21,770 um2 and 127,217 um2 | sign-off `goals` |
| logic power, TT | block at most 169.7 mW, 10% below 1.0's 188.6 mW | 159.1 mW: partition 33.23 mW (goal 34.6), top's own logic 26.20 mW (goal 31.1) | sign-off `goals`, figure `logic_power_mw` |
| power, TT | 5 mW a macro | partition 73.3 mW; top 359.5 mW in all, 333.3 mW of it in the four partitions and the band's eight macros | sign-off `power` |
| pins | every pin at its 1.1 place | all 1,364 of the top and 566 of the partition as in their pin files, on the placed, final and hand-off DEFs | `scripts/pin_file.py` in the flow and `make views` |
| spare cells | clusters by plan in every region that holds logic, inputs tied, outputs open, in no chain or tree | partition 52 clusters (728 cells, 1.04% of the cell area), every cell within 17.2 um of one; top 96 (1,344 cells, 1.56%), within 39.5 um; 0.08 and 0.16 uW of leakage | `make check-spares-ru`, `check-spares-top`, `make views` |
| band floorplan | no cell of the sorter, energy sum, thresholds or sequencer in a channel; global route no worse than 1.0's 242 edges over capacity, none in a channel | no such cell in a channel or a strip; 8 edges over capacity, one of them in the first channel (miss); setup -3.7 ps at global route | `make band-units` |
| scan chains | at most 1,200 flops, balanced within 5% | partition 8 chains of 763 to 764; top 15 core chains of 993 to 994 and the fabric chain of 90; every chain shifted through on both routed netlists, the spare flops outside them | `make own-scan-ru`, `own-scan-top` on the final netlists |
| equivalence | routed netlist equal to the RTL | partition in 43 s, top in 27 s, the partitions as black boxes | `make own-equiv-ru`, `own-equiv-top` on the final netlists |
| four-state reset | no control output unknown | partition 13 outputs, top 11 outputs known, on the RTL and the routed netlists | `make own-xcheck-*` |
| port registers | within 35.7 ps of the mean arrival on `core_clk` | sign-off: partition 13.5 ps, top 15.9 ps; own script: 13.9 ps and 17.3 ps | sign-off `clocks`, `make own-skew-ru`, `own-skew-top` |
| clock insertion, `core_clk` | | partition 213.6 ps at SS, 167.3 at TT, 142.7 at FF; top registers 348.5, 274.6 and 235.8 ps | sign-off figures `clock_arrival_*` |
| flat timing | both levels together | setup +7.7 ps at func SS, hold +7.8 ps at func FF | `make own-flat` with `FLAT_STAGE=final` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.27%; top 3.18% VDD and 3.47% VSS in sign-off (open, `tool:` row), own cells 1.67% and 1.54% in the own check | sign-off `ir`, `make own-ir-top` |
| DRC, LVS | clean | pass at both levels | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, top 99.3% / 98.0% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27/30, 19/20; top 29/30, 18/20 with its extra bench, 28/30 and 17/20 by its own bench alone | sign-off `mutants` |

## Status

Closed in 1.3:

- The partition `srsf_ru` is signed off (SIGNOFF PASS in its whole run and
  its release run, with the locked limits compared), and every own check of
  both levels passes.
- Spare cells. Both levels carry clusters of two INV, two NAND2, two NOR2,
  an AO21, an OA21, a BUFx2, a BUFx4, two `SDFHx1` and a TIEHI, all RVT,
  inputs on a tie-low cell and outputs open, placed and fixed after global
  placement: 52 in each partition and 96 at the top, in the band, the three
  strips, the channels below the bus rows and the two pass-through fences.
  `scripts/spare_report.py` checks them on every final DEF, the scan check
  lists the spare flops outside the chains, and equivalence needs no
  setting for them.
- The band's threshold registers. Cells of the band's units that global
  placement leaves over a partition now go up into the band before
  legalization. No threshold register or clock gate stands in a strip or a
  channel (18 cells and one gate in 1.2).
- The partition's 0.64 mW rise of 1.2 was traced to larger clock buffers and
  more and larger repeaters for the new placement (integration notes,
  section Changes from 1.1). The SLVT cap had also sent 99 of the
  partition's tree buffers back to LVT, and it now leaves the clock network
  alone, so the partition's clock power is back to 4.19 mW.
- Records. Each level's figures were recorded before the release commit, so
  the release's whole runs read only their own commit's files, and the top's
  `record` passed.

Open:

- Top static IR drop in sign-off (`tool:` row in signoff/pending). The
  sign-off solver gives each partition's supply pin one node at the average
  place of its 52 M5 straps and joins it without resistance to each strap's
  midpoint, so the partition's whole 104.75 mA enters the top's grid on its
  centre line. Only the four partition nodes read above 2.0% (VDD 2.83 to
  3.18%, VSS 3.10 to 3.47%). Of the 1,820 via stacks over each partition, the
  nearest row carries 55 to 56% on VDD and 47 to 48% on VSS, those within
  12 um 91 to 95% (`make ir-feed-share`). The own check (`make own-ir-top`)
  draws each partition's current through its stacks and stands in for that
  part. Tried again on 1.3, the command reads as before.
- `make band-units` fails on one congested gcell edge of the top's final
  global route in the first channel, at (129.4, 194.4) um just below the
  channel's blocked top rows (capacity 19 and usage 7 in the router's own
  report). No cell of the four units stands in a channel, and detailed
  routing left no violation there. Earlier layouts of the same commits had
  such an edge elsewhere or none (runs/025).
- The top's mean `core_clk` insertion fell by 31.0 ps at SS (21.2 to 24.9 ps
  at TT and FF), and the partition's rose by 22.4 ps. The chip must balance
  its tree against the new figures. The trees differ in their buffer counts,
  and the cause was not traced further (integration notes, section Changes
  from 1.2).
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
