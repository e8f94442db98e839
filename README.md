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

The routed top of release 1.1 (the build of f434ff7), drawn by
`flow/scripts/picture.tcl`, has the four partitions in a row on the south
edge and the band of macros on the north. The bundle of wires in the middle
channel is that of the sorter's cells placed there (see Status).

| level | cells at synthesis | flops | macros | outline (um) | utilization, routed |
|---|---|---|---|---|---|
| partition `srsf_ru`, LANES 8 | 52,289 | 6,108 | 8 `fakeram_256x64` | 113.886 x 191.16 | 51.3% beside the macros, 64.6% of the core |
| top `srsf_top` | 45,268 | 14,992 | 8 `fakeram_256x64`, 4 `srsf_ru` | 504.414 x 252.207 | 32.7% beside the macros and partitions, 82.6% with them |
| whole design | 254,296 logic cells | 39,424 | 40 `fakeram_256x64` | | |

## Targets and results

The figures come from release 1.1: `make signoff` from a clean clone of
f434ff7 and its whole sign-off runs, with `THREADS=8` (runs/022). Its
databases equal those of the working build once its ECO stage had the slew
repair of f434ff7. runs/020 records the power step on that build.
`signoff run --record` wrote each level's figures to
runs/signoff.csv, and runs/signoff/ keeps the output of each run.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 714 ps, setup uncertainty 21 ps | partition +5.75 ps, top +7.8 ps (func SS) | sign-off `slack` |
| hold, FF | uncertainty 8 ps | partition +8.9 ps, top +9.9 ps | sign-off `slack` |
| fabric clock | 1,428.57 ps, asynchronous | constrained; the top's crossings pass | sign-off `crossings` |
| symbol cycles, full capacity | equal to the model (6,528) | 6,528 | top bench `+test=workload` (sign-off figure `bench_symbol_cycles`) |
| decision window | at most 7,000 cycles | 6,633 | top bench `+test=workload` |
| slice read path | at most 4 cycles | 4 (assertion in `srsf_read_path`) | both benches |
| withdrawn macro | in no netlist, DEF, GDS or view | none in the 894 netlist, DEF, GDS, LEF, Liberty, SPEF and SDC files under build/ of the release clone, the 24 hand-off views among them | `make check-withdrawn`, `make views` |
| cells | about 295,000 (plan) | 254,296 logic cells at synthesis (4 x 52,280 + 45,176); LANES 8 is the largest allowed | sign-off `design` |
| SLVT share | at most 25% of cells | partition 24.0%, top 18.1%, routed | `scripts/check_vt.py` |
| die area | at most 21,800 um2 partition, 127,300 um2 top | 21,770 um2 and 127,217 um2 | sign-off `goals` |
| logic power, TT | block at most 169.7 mW, 10% below 1.0's 188.6 mW | 160.7 mW: partition 32.49 mW (goal 34.6), top's own logic 30.74 mW (goal 31.1) | sign-off `goals`, figure `logic_power_mw` |
| power, TT | 5 mW a macro | partition 72.6 mW; top 361.1 mW in all, 330.3 mW of it in the four partitions and the band's eight macros | sign-off `power` |
| scan chains | at most 1,200 flops, balanced within 5% | partition 8 chains of 763 to 764; top 15 core chains of 993 to 994 and the fabric chain of 90; every chain shifted through on both routed netlists | `make own-scan-ru`, `own-scan-top` on the final netlists |
| equivalence | routed netlist equal to the RTL | partition in 50 s, top in 33 s, the partitions as black boxes | `make own-equiv-ru`, `own-equiv-top` on the final netlists |
| four-state reset | no control output unknown | partition 13 outputs, top 11 outputs known, on the RTL and the routed netlists | `make own-xcheck-*` |
| port registers | within 35.7 ps of the mean arrival on `core_clk` | sign-off: partition 10.4 ps, top 21.2 ps; own script: 10.8 ps and 23.4 ps | sign-off `clocks`, `make own-skew-ru`, `own-skew-top` |
| clock insertion, `core_clk` | | partition 191.7 ps at SS, 149.0 at TT, 126.2 at FF; top registers 338.0, 263.0 and 222.6 ps | sign-off figures `clock_arrival_*` |
| flat timing | both levels together | setup +4.2 ps at func SS, hold +9.5 ps at func FF | `make own-flat` with `FLAT_STAGE=final` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.32%; top 3.15% VDD and 3.44% VSS in sign-off (open, `tool:` row), own cells 1.94% and 1.76% in the own check | sign-off `ir`, `make own-ir-top` |
| DRC, LVS | clean | pass at both levels | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, top 99.4% / 98.0% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27/30, 19/20; top 29/30, 18/20 with its extra bench, 28/30 and 17/20 by its own bench alone | sign-off `mutants` |

## Status

Closed in 1.1:

- The partition `srsf_ru` is signed off (SIGNOFF PASS in its whole run and
  its release run), and every own check of both levels passes.
- Power. The lanes' energy stages sit behind clock gates of their own and
  load only at a window end, so the block's logic power at the workload fell
  from 188.6 to 160.7 mW, 14.8% (runs/019, runs/020). Both levels record it
  as the goal `logic_power_mw`. RTL changes after the 1.0 freeze are
  recorded in runs/; both testbenches pass unchanged.
- The static IR row now says what the sign-off solver does (below), and
  `make ir-feed-share` measures it from the solver's files.

Open:

- Top static IR drop in sign-off (`tool:` row in signoff/pending). The
  sign-off solver gives each partition's supply pin one node at the average place of its 52 M5 straps
  and joins it without resistance to each strap's midpoint, so the
  partition's whole 103.69 mA enters the top's grid on its centre line. Only
  the four partition nodes read above 2.0% (VDD 2.80 to 3.15%, VSS 3.07 to
  3.44%). Of the 1,820 via stacks over each partition, the nearest row
  carries 55 to 56% on VDD and 47 to 48% on VSS, those within 12 um 91 to
  95% (`make ir-feed-share`). The own check (`make own-ir-top`) draws each
  partition's current through its stacks, reads the top's own cells at
  1.94% VDD and 1.76% VSS against 2.0%, and stands in for that part.
- The middle channel still holds part of the band's logic: 5,707 of the
  sorter's 16,535 cells and 364 of the energy sum's 1,258 in the final
  layout, and global routing ends with 380 gcell edges over their adjusted
  capacity, the tightest (119%) at the channel's mouth, at (259.9,
  194.9) um. Detailed routing is clean. Fifteen fences that moved the sorter
  and the energy sum into the band emptied the channel, but the band then
  lacked room for the threshold words, the sequencer or the partitions'
  configuration stages, and every try lost 39 to 165 ps of setup at global
  route or overflowed 377 to 8,320 edges, so 1.1 keeps the floorplan of 1.0
  (runs/021). Making room in the band, for example by moving part of the
  egress group, is the next step.
- Mutant survivors argued equivalent, with no test that can kill them: in
  the partition the reset of `u_read_path.t_valid` and of `addr_read`, the
  `in_reset` of lane 4's clock gate and of a lane's square gate (runs/020);
  at the top the `hold_slice` bit and `sending` of the energy output,
  argued in the top testbench's notes, and a lane's square gate as in the
  partition.
- The top's setup margin at func SS is 7.8 ps, and the own IR check reads
  the top's own cells at 1.94% on VDD, 0.4 mV inside the 2.0% share (1.82%
  in 1.0), at an edge cell under the egress group. The cause was not traced.

## Releases

| release | commit | run | verdicts | databases |
|---|---|---|---|---|
| 1.0 | d442a25 | runs/017, `make signoff` from a clean clone, then `signoff run --release` at each level | `srsf_ru` SIGNOFF PASS (whole run and release run); `srsf_top` SIGNOFF OPEN in its whole run, SIGNOFF FAIL in its release run, on `ir` alone | equal, byte for byte, to the build of 8efc604 (runs/016) |
| 1.1 | f434ff7 | runs/022, `make signoff` from a clean clone, then `signoff run --release` at each level | `srsf_ru` SIGNOFF PASS (whole run and release run); `srsf_top` SIGNOFF OPEN in its whole run, SIGNOFF FAIL in its release run, on `ir` alone | equal, byte for byte, to the working build once its ECO had the slew repair of f434ff7 (runs/022) |

Neither release signs off the top, because its one miss is the sign-off
command's model of a hardened partition's current, not a drop that the own
check finds. 1.1 lowers the block's logic power by 14.8% with the same ports
and outline; the integration notes list what changed for the chip.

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
