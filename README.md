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

The picture is the placed top (four partitions in a row on the south edge,
the band with the base-sequence and egress-buffer macros on the north), drawn
by `flow/scripts/picture.tcl` from the placed DEF.

**Not signed off.** Both levels are synthesized at full size and placed on
their designed floorplans, and both benches pass with their mutant and
coverage bars. Open: the top's placed slack (-51.4 ps against the -36 ps
target), the partition macros' supply pins, which the placed grid does not
reach yet, the top's early constraint checks, which need the partition's
typical timing view, and everything from the clock tree on (clock trees,
routing, GDS, views and the sign-off runs of the layout). signoff/pending
lists each item with its figure.

## Targets and results

Figures come from commit 9314f4b unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 714 ps, setup uncertainty 21 ps | placed WNS -35.4 ps (partition, met), -51.4 ps (top, open: crossing read path), ideal clocks | CI slack step, `make ci` |
| fabric clock | 1,428.57 ps, asynchronous | constrained; not yet timed on a layout | |
| symbol cycles, full capacity | equal to the model (6,528) | 6,528 | top bench `+test=workload` |
| decision window | at most 7,000 cycles | 6,632 | top bench `+test=workload` |
| slice read path | at most 4 cycles | 4 (assertion in `srsf_read_path`) | both benches |
| withdrawn macro | in no netlist, DEF or GDS | none in the netlists and DEFs | `make check-withdrawn` |
| cells | about 295,000 (plan) | 250,156 (4 x 51,432 + 44,428); LANES 8 is the largest allowed | runs/008 |
| partition utilization | 62% at start | 62.0% of the core from the first synthesis | doc/floorplan.rst |
| SLVT share | at most 25% of cells | 21.6% (partition), 10.4% (top), placed | `make check-vt-ru`, `check-vt-top` |
| scan chains | at most 1,200 flops, balanced within 5% | partition 8 chains of 726; top 15 core chains of 951 and one fabric chain of 90 | `make check-floorplan-*` |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not measured | |
| DRC, LVS, antennas | clean | not run | |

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

It runs sign-off's lock, design, bench and mutant checks at both levels, the
flow at full size as far as it goes, the early sign-off run on each placed
DEF and the floorplan checks.
