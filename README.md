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
`flow/scripts/picture.tcl` from the final DEF of the build of 632ae52.

**Not signed off.** The partition is routed to GDS with its LEF and three
timing views, and its whole sign-off run fails only on the items that
signoff/pending lists: setup at `func` SS (-15.4 ps on paths from
`ru_axis_tlast`, a tool item: both port budgets count from one reference
register whose clock arrival is derated against itself), a missing port
buffer on `ru_axis_tlast`, and the run record. The top is routed to GDS with
no router violation, but its timing is open: -170.4 ps of setup at SS and
+6.4 ps of hold at FF in the flow's final report, because its tree does not
yet balance its registers against the partitions' 334 to 418 ps of internal
insertion (runs/013). The top's whole sign-off run is open, and the RTL is
not frozen.

## Targets and results

Figures come from the build of commit 632ae52 unless a row says otherwise; runs are in runs/.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 714 ps, setup uncertainty 21 ps | partition routed: +8.7 ps in the flow's constraints, -15.4 ps in sign-off (tool item); top placed: +21.9 ps; top routed: -170.4 ps (open) | runs/012, runs/013, `signoff run signoff/srsf_ru.toml` |
| hold, FF | uncertainty 8 ps | partition routed: +9.9 ps in sign-off | `signoff run signoff/srsf_ru.toml` |
| fabric clock | 1,428.57 ps, asynchronous | constrained; the top's crossings pass the early run | CI early step |
| symbol cycles, full capacity | equal to the model (6,528) | 6,528 | top bench `+test=workload` |
| decision window | at most 7,000 cycles | 6,633 | top bench `+test=workload` |
| slice read path | at most 4 cycles | 4 (assertion in `srsf_read_path`) | both benches |
| withdrawn macro | in no netlist, DEF or GDS | none | `make check-withdrawn` |
| cells | about 295,000 (plan) | 250,799 (4 x 51,303 + 45,587) at synthesis; LANES 8 is the largest allowed | build counts of this commit |
| SLVT share | at most 25% of cells | 24.0% (partition, routed), 13.1% (top, placed) | `scripts/check_vt.py` |
| scan chains | at most 1,200 flops, balanced within 5% | partition 8 chains of 763 to 764; top 15 core chains of up to 994 and the fabric chain of 90; every chain shifted through on both routed netlists | `make own-scan-ru`, `own-scan-top` with `OWN_STAGE=final` |
| equivalence | routed netlist equal to the RTL | partition and top: proved (91 s each) | `make own-equiv-ru`, `own-equiv-top` with `OWN_STAGE=final` |
| four-state reset | no control output unknown | partition 13 outputs, top 11 outputs known (RTL) | `make own-xcheck-ru`, `own-xcheck-top` |
| static IR drop | 1.0% partition, 2.0% top | partition: passes, fed at the top's via stacks | sign-off `ir` |
| DRC, LVS | clean | partition: pass; top: router clean, sign-off run open | sign-off `drc`, `lvs`; runs/013 |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, top 99.4% / 98.0% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30, 19/20; top 28/30, 18/20 | sign-off `mutants` |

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
| doc/ | specification, interface, floorplan, constraints, rebank record, review |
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
check on its bad input. It takes about an hour and a half on eight threads.
`make signoff` rebuilds both levels to GDS and runs the sign-off command and
the own checks on them.
