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

The routed top of release 1.2 (the release build of 7575032), drawn by
`flow/scripts/picture.tcl`, has the four partitions in a row on the south
edge and the band on the north, with the base-sequence table at its west end
and the egress buffer at its east end. The channels between the partitions
hold the pass-through bus and none of the band's logic.

| level | cells at synthesis | flops | macros | outline (um) | utilization, routed |
|---|---|---|---|---|---|
| partition `srsf_ru`, LANES 8 | 52,289 | 6,108 | 8 `fakeram_256x64` | 113.886 x 191.16 | 51.5% beside the macros, 64.7% of the core |
| top `srsf_top` | 43,760 | 14,992 | 8 `fakeram_256x64`, 4 `srsf_ru` | 504.414 x 252.207 | 30.0% beside the macros and partitions, 81.9% with them |
| whole design | 252,864 logic cells | 39,424 | 40 `fakeram_256x64` | | |

## Targets and results

The figures come from release 1.2: `make signoff` from a clean clone of
7575032 beside the project's locked limits, and its whole sign-off runs, with
`THREADS=8` (runs/024). runs/023 records how the band's floorplan was chosen.
`signoff run --record` wrote each level's figures to runs/signoff.csv, and
runs/signoff/ keeps the output of each run.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 714 ps, setup uncertainty 21 ps | partition +5.9 ps, top +21.1 ps (func SS) | sign-off `slack` |
| hold, FF | uncertainty 8 ps | partition +8.7 ps, top +10.3 ps | sign-off `slack` |
| fabric clock | 1,428.57 ps, asynchronous | constrained; the top's crossings pass | sign-off `crossings` |
| symbol cycles, full capacity | equal to the model (6,528) | 6,528 | top bench `+test=workload` (sign-off figure `bench_symbol_cycles`) |
| decision window | at most 7,000 cycles | 6,633 | top bench `+test=workload` |
| slice read path | at most 4 cycles | 4 (assertion in `srsf_read_path`) | both benches |
| withdrawn macro | in no netlist, DEF, GDS or view | none in the 900 netlist, DEF, GDS, LEF, Liberty, SPEF and SDC files under build/ of the release clone, the 24 hand-off views among them | `make check-withdrawn`, `make views` |
| cells | about 295,000 (plan) | 252,864 logic cells at synthesis (4 x 52,280 + 43,744); LANES 8 is the largest allowed | sign-off `design` |
| SLVT share | at most 25% of cells | partition 24.0%, top 11.8%, routed | `scripts/check_vt.py` |
| die area | at most 21,800 um2 partition, 127,300 um2 top | 21,770 um2 and 127,217 um2 | sign-off `goals` |
| logic power, TT | block at most 169.7 mW, 10% below 1.0's 188.6 mW | 159.0 mW: partition 33.13 mW (goal 34.6), top's own logic 26.52 mW (goal 31.1) | sign-off `goals`, figure `logic_power_mw` |
| power, TT | 5 mW a macro | partition 73.2 mW; top 359.4 mW in all, 332.9 mW of it in the four partitions and the band's eight macros | sign-off `power` |
| pins | every pin at its 1.1 place | all 1,364 of the top and 566 of the partition as in their pin files, on the placed, final and hand-off DEFs | `scripts/pin_file.py` in the flow and `make views` |
| band floorplan | no cell of the sorter, energy sum, thresholds or sequencer in a channel; global route no worse than 1.0's 242 edges over capacity, none in a channel | one clock gate of a threshold word in the first channel (miss); 27 edges over capacity, none in a channel; setup +5.0 ps at global route | `make band-units` |
| scan chains | at most 1,200 flops, balanced within 5% | partition 8 chains of 763 to 764; top 15 core chains of 993 to 994 and the fabric chain of 90; every chain shifted through on both routed netlists | `make own-scan-ru`, `own-scan-top` on the final netlists |
| equivalence | routed netlist equal to the RTL | partition in 53 s, top in 37 s, the partitions as black boxes | `make own-equiv-ru`, `own-equiv-top` on the final netlists |
| four-state reset | no control output unknown | partition 13 outputs, top 11 outputs known, on the RTL and the routed netlists | `make own-xcheck-*` |
| port registers | within 35.7 ps of the mean arrival on `core_clk` | sign-off: partition 17.5 ps, top 12.9 ps; own script: 18.3 ps and 14.1 ps | sign-off `clocks`, `make own-skew-ru`, `own-skew-top` |
| clock insertion, `core_clk` | | partition 191.2 ps at SS, 148.6 at TT, 125.8 at FF; top registers 379.5, 299.5 and 257.0 ps | sign-off figures `clock_arrival_*` |
| flat timing | both levels together | setup +13.9 ps at func SS, hold +8.8 ps at func FF | `make own-flat` with `FLAT_STAGE=final` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.23%; top 3.17% VDD and 3.47% VSS in sign-off (open, `tool:` row), own cells 1.42% and 1.53% in the own check | sign-off `ir`, `make own-ir-top` |
| DRC, LVS | clean | pass at both levels | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, top 99.3% / 98.0% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27/30, 19/20; top 29/30, 18/20 with its extra bench, 28/30 and 17/20 by its own bench alone | sign-off `mutants` |

## Status

Closed in 1.2:

- The partition `srsf_ru` is signed off (SIGNOFF PASS in its whole run and
  its release run, with the locked limits compared), and every own check of
  both levels passes.
- Pins. Every pin of both levels is placed from a pin file written from the
  1.1 release layout and checked on every build, and 1.2 moved none.
- The band's floorplan. The egress buffer moved to the band's east end, the
  channels are closed to the band's logic, each partition's stage flops are
  fenced above its pins, the top places at a density of 0.68 and stitches its
  chains after global placement (runs/023). Global routing ended with 27
  gcell edges over capacity, none in a channel (380 in 1.1), and the middle
  channel holds no cell of the sorter or the energy sum (3,848 and 312 in
  1.1). The top's setup margin rose from 7.8 to 21.1 ps, and its own logic
  power fell from 30.74 to 26.52 mW.
- The own IR check's margin. Its worst cells stood at the channels' mouths,
  among the clock leaves of the pass-through fences. Those leaves now join
  their fence, and the check reads 1.42% on VDD and 1.53% on VSS (1.94% and
  1.76% in 1.1, 1.82% and 1.86% in 1.0).

Open:

- The top's whole run failed `record`, because the band floorplan moved its
  main figures by more than 2% from the 1.1 record
  (cell area 9,871 against 10,764 um2, logic power 26.52 against 30.74 mW,
  synthesis cells 43,760 against 45,268, wire 829,506 against 1,036,200 um).
  The 1.2 figures were recorded after that run, from the same databases,
  and a run of the checks that give them passed `record`; a whole run of
  the top against the new record was not made (runs/024).
- Top static IR drop in sign-off (`tool:` row in signoff/pending). The
  sign-off solver gives each partition's supply pin one node at the average
  place of its 52 M5 straps and joins it without resistance to each strap's
  midpoint, so the partition's whole 104.60 mA enters the top's grid on its
  centre line. Only the four partition nodes read above 2.0% (VDD 2.82 to
  3.17%, VSS 3.09 to 3.47%). Of the 1,820 via stacks over each partition, the
  nearest row carries 55 to 56% on VDD and 47 to 48% on VSS, those within
  12 um 91 to 95% (`make ir-feed-share`). The own check (`make own-ir-top`)
  draws each partition's current through its stacks and stands in for that
  part.
- One cell of the threshold registers stands in a channel: the clock gate
  of threshold word 17 of bank 1 (`u_regs.g_bank[1].g_threshold[17].u_gate.u_icg`)
  at (122.688, 93.690) um in the first channel. Of the four registers that
  it clocks, one stands in the band, one in the south strip and two in the
  west strip (18 threshold cells stand in the strips), and legalization put
  the gate between them. Three macro placements were tried (runs/023), and
  this is the best of them.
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

No release signs off the top. Its lasting miss is the sign-off command's
model of a hardened partition's current, not a drop that the own check
finds. 1.2 keeps every pin of 1.1, moves the egress buffer to the band's east
end and empties the channels of the band's logic, with the same ports and
outline; the integration notes list what changed for the chip.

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
