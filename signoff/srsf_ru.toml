include = "signoff/srsf_ru.limits.toml"
design = "designs/srsf_ru.json"
name = "srsf_ru-$stage"

# the database that is judged: final, or a stage of the flow such as placed
[vars]
stage = "final"

[files]
synth = "build/srsf_ru/synth.v"
def = "build/srsf_ru/$stage.def"
gds = "build/srsf_ru/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/srsf_ru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srsf_ru_shift.sdc"]

# port budgets, derived from the top's in the constraints chapter
[[timing.port]]
name = ["ru_axis_*"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["rst_n", "cfg_*", "seq_*", "hold_*", "energy_*", "sym_*"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
# Feed points, [layer, x, y] in um, where the top's via stacks land on the
# M5 straps. They stay empty until the top's grid is final, and are then
# copied from build/srsf_top/reports/partition_feeds.toml.
sources.VDD = []
sources.VSS = []

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition holds no test-mode logic, and keeps the pin so that all four take the top's scan_mode alike"
