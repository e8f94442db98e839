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
output_ns = [0.0, 0.315]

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
# M5 straps. The two lines below are generated: flow/scripts/partition_feeds.py
# writes them from the top's placed DEF to build/srsf_top/reports/partition_feeds.toml.
sources.VDD = [["M5", 2.352, 2.0], ["M5", 2.352, 12.8], ["M5", 2.352, 23.6], ["M5", 2.352, 34.4], ["M5", 2.352, 45.2], ["M5", 2.352, 56.0], ["M5", 2.352, 66.8], ["M5", 2.352, 77.6], ["M5", 2.352, 88.4], ["M5", 2.352, 99.2], ["M5", 2.352, 110.0], ["M5", 2.352, 120.8], ["M5", 2.352, 131.6], ["M5", 2.352, 142.4], ["M5", 2.352, 153.2], ["M5", 2.352, 164.0], ["M5", 2.352, 174.8], ["M5", 2.352, 185.6], ["M5", 4.512, 2.0], ["M5", 4.512, 12.8], ["M5", 4.512, 23.6], ["M5", 4.512, 34.4], ["M5", 4.512, 45.2], ["M5", 4.512, 56.0], ["M5", 4.512, 66.8], ["M5", 4.512, 77.6], ["M5", 4.512, 88.4], ["M5", 4.512, 99.2], ["M5", 4.512, 110.0], ["M5", 4.512, 120.8], ["M5", 4.512, 131.6], ["M5", 4.512, 142.4], ["M5", 4.512, 153.2], ["M5", 4.512, 164.0], ["M5", 4.512, 174.8], ["M5", 4.512, 185.6], ["M5", 6.672, 2.0], ["M5", 6.672, 12.8], ["M5", 6.672, 23.6], ["M5", 6.672, 34.4], ["M5", 6.672, 45.2], ["M5", 6.672, 56.0], ["M5", 6.672, 66.8], ["M5", 6.672, 77.6], ["M5", 6.672, 88.4], ["M5", 6.672, 99.2], ["M5", 6.672, 110.0], ["M5", 6.672, 120.8], ["M5", 6.672, 131.6], ["M5", 6.672, 142.4], ["M5", 6.672, 153.2], ["M5", 6.672, 164.0], ["M5", 6.672, 174.8], ["M5", 6.672, 185.6], ["M5", 8.832, 2.0], ["M5", 8.832, 12.8], ["M5", 8.832, 23.6], ["M5", 8.832, 34.4], ["M5", 8.832, 45.2], ["M5", 8.832, 56.0], ["M5", 8.832, 66.8], ["M5", 8.832, 77.6], ["M5", 8.832, 88.4], ["M5", 8.832, 99.2], ["M5", 8.832, 110.0], ["M5", 8.832, 120.8], ["M5", 8.832, 131.6], ["M5", 8.832, 142.4], ["M5", 8.832, 153.2], ["M5", 8.832, 164.0], ["M5", 8.832, 174.8], ["M5", 8.832, 185.6], ["M5", 10.992, 2.0], ["M5", 10.992, 12.8], ["M5", 10.992, 23.6], ["M5", 10.992, 34.4], ["M5", 10.992, 45.2], ["M5", 10.992, 56.0], ["M5", 10.992, 66.8], ["M5", 10.992, 77.6], ["M5", 10.992, 88.4], ["M5", 10.992, 99.2], ["M5", 10.992, 110.0], ["M5", 10.992, 120.8], ["M5", 10.992, 131.6], ["M5", 10.992, 142.4], ["M5", 10.992, 153.2], ["M5", 10.992, 164.0], ["M5", 10.992, 174.8], ["M5", 10.992, 185.6], ["M5", 13.152, 2.0], ["M5", 13.152, 12.8], ["M5", 13.152, 23.6], ["M5", 13.152, 34.4], ["M5", 13.152, 45.2], ["M5", 13.152, 56.0], ["M5", 13.152, 66.8], ["M5", 13.152, 77.6], ["M5", 13.152, 88.4], ["M5", 13.152, 99.2], ["M5", 13.152, 110.0], ["M5", 13.152, 120.8], ["M5", 13.152, 131.6], ["M5", 13.152, 142.4], ["M5", 13.152, 153.2], ["M5", 13.152, 164.0], ["M5", 13.152, 174.8], ["M5", 13.152, 185.6], ["M5", 15.312, 2.0], ["M5", 15.312, 12.8], ["M5", 15.312, 23.6], ["M5", 15.312, 34.4], ["M5", 15.312, 45.2], ["M5", 15.312, 56.0], ["M5", 15.312, 66.8], ["M5", 15.312, 77.6], ["M5", 15.312, 88.4], ["M5", 15.312, 99.2], ["M5", 15.312, 110.0], ["M5", 15.312, 120.8], ["M5", 15.312, 131.6], ["M5", 15.312, 142.4], ["M5", 15.312, 153.2], ["M5", 15.312, 164.0], ["M5", 15.312, 174.8], ["M5", 15.312, 185.6], ["M5", 17.472, 2.0], ["M5", 17.472, 12.8], ["M5", 17.472, 23.6], ["M5", 17.472, 34.4], ["M5", 17.472, 45.2], ["M5", 17.472, 56.0], ["M5", 17.472, 66.8], ["M5", 17.472, 77.6], ["M5", 17.472, 88.4], ["M5", 17.472, 99.2], ["M5", 17.472, 110.0], ["M5", 17.472, 120.8], ["M5", 17.472, 131.6], ["M5", 17.472, 142.4], ["M5", 17.472, 153.2], ["M5", 17.472, 164.0], ["M5", 17.472, 174.8], ["M5", 17.472, 185.6], ["M5", 19.632, 2.0], ["M5", 19.632, 12.8], ["M5", 19.632, 23.6], ["M5", 19.632, 34.4], ["M5", 19.632, 45.2], ["M5", 19.632, 56.0], ["M5", 19.632, 66.8], ["M5", 19.632, 77.6], ["M5", 19.632, 88.4], ["M5", 19.632, 99.2], ["M5", 19.632, 110.0], ["M5", 19.632, 120.8], ["M5", 19.632, 131.6], ["M5", 19.632, 142.4], ["M5", 19.632, 153.2], ["M5", 19.632, 164.0], ["M5", 19.632, 174.8], ["M5", 19.632, 185.6], ["M5", 21.792, 2.0], ["M5", 21.792, 12.8], ["M5", 21.792, 23.6], ["M5", 21.792, 34.4], ["M5", 21.792, 45.2], ["M5", 21.792, 56.0], ["M5", 21.792, 66.8], ["M5", 21.792, 77.6], ["M5", 21.792, 88.4], ["M5", 21.792, 99.2], ["M5", 21.792, 110.0], ["M5", 21.792, 120.8], ["M5", 21.792, 131.6], ["M5", 21.792, 142.4], ["M5", 21.792, 153.2], ["M5", 21.792, 164.0], ["M5", 21.792, 174.8], ["M5", 21.792, 185.6], ["M5", 23.952, 2.0], ["M5", 23.952, 12.8], ["M5", 23.952, 23.6], ["M5", 23.952, 34.4], ["M5", 23.952, 45.2], ["M5", 23.952, 56.0], ["M5", 23.952, 66.8], ["M5", 23.952, 77.6], ["M5", 23.952, 88.4], ["M5", 23.952, 99.2], ["M5", 23.952, 110.0], ["M5", 23.952, 120.8], ["M5", 23.952, 131.6], ["M5", 23.952, 142.4], ["M5", 23.952, 153.2], ["M5", 23.952, 164.0], ["M5", 23.952, 174.8], ["M5", 23.952, 185.6], ["M5", 26.112, 2.0], ["M5", 26.112, 12.8], ["M5", 26.112, 23.6], ["M5", 26.112, 34.4], ["M5", 26.112, 45.2], ["M5", 26.112, 56.0], ["M5", 26.112, 66.8], ["M5", 26.112, 77.6], ["M5", 26.112, 88.4], ["M5", 26.112, 99.2], ["M5", 26.112, 110.0], ["M5", 26.112, 120.8], ["M5", 26.112, 131.6], ["M5", 26.112, 142.4], ["M5", 26.112, 153.2], ["M5", 26.112, 164.0], ["M5", 26.112, 174.8], ["M5", 26.112, 185.6], ["M5", 28.272, 2.0], ["M5", 28.272, 12.8], ["M5", 28.272, 23.6], ["M5", 28.272, 34.4], ["M5", 28.272, 45.2], ["M5", 28.272, 56.0], ["M5", 28.272, 66.8], ["M5", 28.272, 77.6], ["M5", 28.272, 88.4], ["M5", 28.272, 99.2], ["M5", 28.272, 110.0], ["M5", 28.272, 120.8], ["M5", 28.272, 131.6], ["M5", 28.272, 142.4], ["M5", 28.272, 153.2], ["M5", 28.272, 164.0], ["M5", 28.272, 174.8], ["M5", 28.272, 185.6], ["M5", 30.432, 2.0], ["M5", 30.432, 12.8], ["M5", 30.432, 23.6], ["M5", 30.432, 34.4], ["M5", 30.432, 45.2], ["M5", 30.432, 56.0], ["M5", 30.432, 66.8], ["M5", 30.432, 77.6], ["M5", 30.432, 88.4], ["M5", 30.432, 99.2], ["M5", 30.432, 110.0], ["M5", 30.432, 120.8], ["M5", 30.432, 131.6], ["M5", 30.432, 142.4], ["M5", 30.432, 153.2], ["M5", 30.432, 164.0], ["M5", 30.432, 174.8], ["M5", 30.432, 185.6], ["M5", 32.592, 2.0], ["M5", 32.592, 12.8], ["M5", 32.592, 23.6], ["M5", 32.592, 34.4], ["M5", 32.592, 45.2], ["M5", 32.592, 56.0], ["M5", 32.592, 66.8], ["M5", 32.592, 77.6], ["M5", 32.592, 88.4], ["M5", 32.592, 99.2], ["M5", 32.592, 110.0], ["M5", 32.592, 120.8], ["M5", 32.592, 131.6], ["M5", 32.592, 142.4], ["M5", 32.592, 153.2], ["M5", 32.592, 164.0], ["M5", 32.592, 174.8], ["M5", 32.592, 185.6], ["M5", 34.752, 2.0], ["M5", 34.752, 12.8], ["M5", 34.752, 23.6], ["M5", 34.752, 34.4], ["M5", 34.752, 45.2], ["M5", 34.752, 56.0], ["M5", 34.752, 66.8], ["M5", 34.752, 77.6], ["M5", 34.752, 88.4], ["M5", 34.752, 99.2], ["M5", 34.752, 110.0], ["M5", 34.752, 120.8], ["M5", 34.752, 131.6], ["M5", 34.752, 142.4], ["M5", 34.752, 153.2], ["M5", 34.752, 164.0], ["M5", 34.752, 174.8], ["M5", 34.752, 185.6], ["M5", 36.912, 2.0], ["M5", 36.912, 12.8], ["M5", 36.912, 23.6], ["M5", 36.912, 34.4], ["M5", 36.912, 45.2], ["M5", 36.912, 56.0], ["M5", 36.912, 66.8], ["M5", 36.912, 77.6], ["M5", 36.912, 88.4], ["M5", 36.912, 99.2], ["M5", 36.912, 110.0], ["M5", 36.912, 120.8], ["M5", 36.912, 131.6], ["M5", 36.912, 142.4], ["M5", 36.912, 153.2], ["M5", 36.912, 164.0], ["M5", 36.912, 174.8], ["M5", 36.912, 185.6], ["M5", 39.072, 2.0], ["M5", 39.072, 12.8], ["M5", 39.072, 23.6], ["M5", 39.072, 34.4], ["M5", 39.072, 45.2], ["M5", 39.072, 56.0], ["M5", 39.072, 66.8], ["M5", 39.072, 77.6], ["M5", 39.072, 88.4], ["M5", 39.072, 99.2], ["M5", 39.072, 110.0], ["M5", 39.072, 120.8], ["M5", 39.072, 131.6], ["M5", 39.072, 142.4], ["M5", 39.072, 153.2], ["M5", 39.072, 164.0], ["M5", 39.072, 174.8], ["M5", 39.072, 185.6], ["M5", 41.232, 2.0], ["M5", 41.232, 12.8], ["M5", 41.232, 23.6], ["M5", 41.232, 34.4], ["M5", 41.232, 45.2], ["M5", 41.232, 56.0], ["M5", 41.232, 66.8], ["M5", 41.232, 77.6], ["M5", 41.232, 88.4], ["M5", 41.232, 99.2], ["M5", 41.232, 110.0], ["M5", 41.232, 120.8], ["M5", 41.232, 131.6], ["M5", 41.232, 142.4], ["M5", 41.232, 153.2], ["M5", 41.232, 164.0], ["M5", 41.232, 174.8], ["M5", 41.232, 185.6], ["M5", 43.392, 2.0], ["M5", 43.392, 12.8], ["M5", 43.392, 23.6], ["M5", 43.392, 34.4], ["M5", 43.392, 45.2], ["M5", 43.392, 56.0], ["M5", 43.392, 66.8], ["M5", 43.392, 77.6], ["M5", 43.392, 88.4], ["M5", 43.392, 99.2], ["M5", 43.392, 110.0], ["M5", 43.392, 120.8], ["M5", 43.392, 131.6], ["M5", 43.392, 142.4], ["M5", 43.392, 153.2], ["M5", 43.392, 164.0], ["M5", 43.392, 174.8], ["M5", 43.392, 185.6], ["M5", 45.552, 2.0], ["M5", 45.552, 12.8], ["M5", 45.552, 23.6], ["M5", 45.552, 34.4], ["M5", 45.552, 45.2], ["M5", 45.552, 56.0], ["M5", 45.552, 66.8], ["M5", 45.552, 77.6], ["M5", 45.552, 88.4], ["M5", 45.552, 99.2], ["M5", 45.552, 110.0], ["M5", 45.552, 120.8], ["M5", 45.552, 131.6], ["M5", 45.552, 142.4], ["M5", 45.552, 153.2], ["M5", 45.552, 164.0], ["M5", 45.552, 174.8], ["M5", 45.552, 185.6], ["M5", 47.712, 2.0], ["M5", 47.712, 12.8], ["M5", 47.712, 23.6], ["M5", 47.712, 34.4], ["M5", 47.712, 45.2], ["M5", 47.712, 56.0], ["M5", 47.712, 66.8], ["M5", 47.712, 77.6], ["M5", 47.712, 88.4], ["M5", 47.712, 99.2], ["M5", 47.712, 110.0], ["M5", 47.712, 120.8], ["M5", 47.712, 131.6], ["M5", 47.712, 142.4], ["M5", 47.712, 153.2], ["M5", 47.712, 164.0], ["M5", 47.712, 174.8], ["M5", 47.712, 185.6], ["M5", 49.872, 2.0], ["M5", 49.872, 12.8], ["M5", 49.872, 23.6], ["M5", 49.872, 34.4], ["M5", 49.872, 45.2], ["M5", 49.872, 56.0], ["M5", 49.872, 66.8], ["M5", 49.872, 77.6], ["M5", 49.872, 88.4], ["M5", 49.872, 99.2], ["M5", 49.872, 110.0], ["M5", 49.872, 120.8], ["M5", 49.872, 131.6], ["M5", 49.872, 142.4], ["M5", 49.872, 153.2], ["M5", 49.872, 164.0], ["M5", 49.872, 174.8], ["M5", 49.872, 185.6], ["M5", 52.032, 2.0], ["M5", 52.032, 12.8], ["M5", 52.032, 23.6], ["M5", 52.032, 34.4], ["M5", 52.032, 45.2], ["M5", 52.032, 56.0], ["M5", 52.032, 66.8], ["M5", 52.032, 77.6], ["M5", 52.032, 88.4], ["M5", 52.032, 99.2], ["M5", 52.032, 110.0], ["M5", 52.032, 120.8], ["M5", 52.032, 131.6], ["M5", 52.032, 142.4], ["M5", 52.032, 153.2], ["M5", 52.032, 164.0], ["M5", 52.032, 174.8], ["M5", 52.032, 185.6], ["M5", 54.192, 2.0], ["M5", 54.192, 12.8], ["M5", 54.192, 23.6], ["M5", 54.192, 34.4], ["M5", 54.192, 45.2], ["M5", 54.192, 56.0], ["M5", 54.192, 66.8], ["M5", 54.192, 77.6], ["M5", 54.192, 88.4], ["M5", 54.192, 99.2], ["M5", 54.192, 110.0], ["M5", 54.192, 120.8], ["M5", 54.192, 131.6], ["M5", 54.192, 142.4], ["M5", 54.192, 153.2], ["M5", 54.192, 164.0], ["M5", 54.192, 174.8], ["M5", 54.192, 185.6], ["M5", 56.352, 2.0], ["M5", 56.352, 12.8], ["M5", 56.352, 23.6], ["M5", 56.352, 34.4], ["M5", 56.352, 45.2], ["M5", 56.352, 56.0], ["M5", 56.352, 66.8], ["M5", 56.352, 77.6], ["M5", 56.352, 88.4], ["M5", 56.352, 99.2], ["M5", 56.352, 110.0], ["M5", 56.352, 120.8], ["M5", 56.352, 131.6], ["M5", 56.352, 142.4], ["M5", 56.352, 153.2], ["M5", 56.352, 164.0], ["M5", 56.352, 174.8], ["M5", 56.352, 185.6], ["M5", 58.512, 2.0], ["M5", 58.512, 12.8], ["M5", 58.512, 23.6], ["M5", 58.512, 34.4], ["M5", 58.512, 45.2], ["M5", 58.512, 56.0], ["M5", 58.512, 66.8], ["M5", 58.512, 77.6], ["M5", 58.512, 88.4], ["M5", 58.512, 99.2], ["M5", 58.512, 110.0], ["M5", 58.512, 120.8], ["M5", 58.512, 131.6], ["M5", 58.512, 142.4], ["M5", 58.512, 153.2], ["M5", 58.512, 164.0], ["M5", 58.512, 174.8], ["M5", 58.512, 185.6], ["M5", 60.672, 2.0], ["M5", 60.672, 12.8], ["M5", 60.672, 23.6], ["M5", 60.672, 34.4], ["M5", 60.672, 45.2], ["M5", 60.672, 56.0], ["M5", 60.672, 66.8], ["M5", 60.672, 77.6], ["M5", 60.672, 88.4], ["M5", 60.672, 99.2], ["M5", 60.672, 110.0], ["M5", 60.672, 120.8], ["M5", 60.672, 131.6], ["M5", 60.672, 142.4], ["M5", 60.672, 153.2], ["M5", 60.672, 164.0], ["M5", 60.672, 174.8], ["M5", 60.672, 185.6], ["M5", 62.832, 2.0], ["M5", 62.832, 12.8], ["M5", 62.832, 23.6], ["M5", 62.832, 34.4], ["M5", 62.832, 45.2], ["M5", 62.832, 56.0], ["M5", 62.832, 66.8], ["M5", 62.832, 77.6], ["M5", 62.832, 88.4], ["M5", 62.832, 99.2], ["M5", 62.832, 110.0], ["M5", 62.832, 120.8], ["M5", 62.832, 131.6], ["M5", 62.832, 142.4], ["M5", 62.832, 153.2], ["M5", 62.832, 164.0], ["M5", 62.832, 174.8], ["M5", 62.832, 185.6], ["M5", 64.992, 2.0], ["M5", 64.992, 12.8], ["M5", 64.992, 23.6], ["M5", 64.992, 34.4], ["M5", 64.992, 45.2], ["M5", 64.992, 56.0], ["M5", 64.992, 66.8], ["M5", 64.992, 77.6], ["M5", 64.992, 88.4], ["M5", 64.992, 99.2], ["M5", 64.992, 110.0], ["M5", 64.992, 120.8], ["M5", 64.992, 131.6], ["M5", 64.992, 142.4], ["M5", 64.992, 153.2], ["M5", 64.992, 164.0], ["M5", 64.992, 174.8], ["M5", 64.992, 185.6], ["M5", 67.152, 2.0], ["M5", 67.152, 12.8], ["M5", 67.152, 23.6], ["M5", 67.152, 34.4], ["M5", 67.152, 45.2], ["M5", 67.152, 56.0], ["M5", 67.152, 66.8], ["M5", 67.152, 77.6], ["M5", 67.152, 88.4], ["M5", 67.152, 99.2], ["M5", 67.152, 110.0], ["M5", 67.152, 120.8], ["M5", 67.152, 131.6], ["M5", 67.152, 142.4], ["M5", 67.152, 153.2], ["M5", 67.152, 164.0], ["M5", 67.152, 174.8], ["M5", 67.152, 185.6], ["M5", 69.312, 2.0], ["M5", 69.312, 12.8], ["M5", 69.312, 23.6], ["M5", 69.312, 34.4], ["M5", 69.312, 45.2], ["M5", 69.312, 56.0], ["M5", 69.312, 66.8], ["M5", 69.312, 77.6], ["M5", 69.312, 88.4], ["M5", 69.312, 99.2], ["M5", 69.312, 110.0], ["M5", 69.312, 120.8], ["M5", 69.312, 131.6], ["M5", 69.312, 142.4], ["M5", 69.312, 153.2], ["M5", 69.312, 164.0], ["M5", 69.312, 174.8], ["M5", 69.312, 185.6], ["M5", 71.472, 2.0], ["M5", 71.472, 12.8], ["M5", 71.472, 23.6], ["M5", 71.472, 34.4], ["M5", 71.472, 45.2], ["M5", 71.472, 56.0], ["M5", 71.472, 66.8], ["M5", 71.472, 77.6], ["M5", 71.472, 88.4], ["M5", 71.472, 99.2], ["M5", 71.472, 110.0], ["M5", 71.472, 120.8], ["M5", 71.472, 131.6], ["M5", 71.472, 142.4], ["M5", 71.472, 153.2], ["M5", 71.472, 164.0], ["M5", 71.472, 174.8], ["M5", 71.472, 185.6], ["M5", 73.632, 2.0], ["M5", 73.632, 12.8], ["M5", 73.632, 23.6], ["M5", 73.632, 34.4], ["M5", 73.632, 45.2], ["M5", 73.632, 56.0], ["M5", 73.632, 66.8], ["M5", 73.632, 77.6], ["M5", 73.632, 88.4], ["M5", 73.632, 99.2], ["M5", 73.632, 110.0], ["M5", 73.632, 120.8], ["M5", 73.632, 131.6], ["M5", 73.632, 142.4], ["M5", 73.632, 153.2], ["M5", 73.632, 164.0], ["M5", 73.632, 174.8], ["M5", 73.632, 185.6], ["M5", 75.792, 2.0], ["M5", 75.792, 12.8], ["M5", 75.792, 23.6], ["M5", 75.792, 34.4], ["M5", 75.792, 45.2], ["M5", 75.792, 56.0], ["M5", 75.792, 66.8], ["M5", 75.792, 77.6], ["M5", 75.792, 88.4], ["M5", 75.792, 99.2], ["M5", 75.792, 110.0], ["M5", 75.792, 120.8], ["M5", 75.792, 131.6], ["M5", 75.792, 142.4], ["M5", 75.792, 153.2], ["M5", 75.792, 164.0], ["M5", 75.792, 174.8], ["M5", 75.792, 185.6], ["M5", 77.952, 2.0], ["M5", 77.952, 12.8], ["M5", 77.952, 23.6], ["M5", 77.952, 34.4], ["M5", 77.952, 45.2], ["M5", 77.952, 56.0], ["M5", 77.952, 66.8], ["M5", 77.952, 77.6], ["M5", 77.952, 88.4], ["M5", 77.952, 99.2], ["M5", 77.952, 110.0], ["M5", 77.952, 120.8], ["M5", 77.952, 131.6], ["M5", 77.952, 142.4], ["M5", 77.952, 153.2], ["M5", 77.952, 164.0], ["M5", 77.952, 174.8], ["M5", 77.952, 185.6], ["M5", 80.112, 2.0], ["M5", 80.112, 12.8], ["M5", 80.112, 23.6], ["M5", 80.112, 34.4], ["M5", 80.112, 45.2], ["M5", 80.112, 56.0], ["M5", 80.112, 66.8], ["M5", 80.112, 77.6], ["M5", 80.112, 88.4], ["M5", 80.112, 99.2], ["M5", 80.112, 110.0], ["M5", 80.112, 120.8], ["M5", 80.112, 131.6], ["M5", 80.112, 142.4], ["M5", 80.112, 153.2], ["M5", 80.112, 164.0], ["M5", 80.112, 174.8], ["M5", 80.112, 185.6], ["M5", 82.272, 2.0], ["M5", 82.272, 12.8], ["M5", 82.272, 23.6], ["M5", 82.272, 34.4], ["M5", 82.272, 45.2], ["M5", 82.272, 56.0], ["M5", 82.272, 66.8], ["M5", 82.272, 77.6], ["M5", 82.272, 88.4], ["M5", 82.272, 99.2], ["M5", 82.272, 110.0], ["M5", 82.272, 120.8], ["M5", 82.272, 131.6], ["M5", 82.272, 142.4], ["M5", 82.272, 153.2], ["M5", 82.272, 164.0], ["M5", 82.272, 174.8], ["M5", 82.272, 185.6], ["M5", 84.432, 2.0], ["M5", 84.432, 12.8], ["M5", 84.432, 23.6], ["M5", 84.432, 34.4], ["M5", 84.432, 45.2], ["M5", 84.432, 56.0], ["M5", 84.432, 66.8], ["M5", 84.432, 77.6], ["M5", 84.432, 88.4], ["M5", 84.432, 99.2], ["M5", 84.432, 110.0], ["M5", 84.432, 120.8], ["M5", 84.432, 131.6], ["M5", 84.432, 142.4], ["M5", 84.432, 153.2], ["M5", 84.432, 164.0], ["M5", 84.432, 174.8], ["M5", 84.432, 185.6], ["M5", 86.592, 2.0], ["M5", 86.592, 12.8], ["M5", 86.592, 23.6], ["M5", 86.592, 34.4], ["M5", 86.592, 45.2], ["M5", 86.592, 56.0], ["M5", 86.592, 66.8], ["M5", 86.592, 77.6], ["M5", 86.592, 88.4], ["M5", 86.592, 99.2], ["M5", 86.592, 110.0], ["M5", 86.592, 120.8], ["M5", 86.592, 131.6], ["M5", 86.592, 142.4], ["M5", 86.592, 153.2], ["M5", 86.592, 164.0], ["M5", 86.592, 174.8], ["M5", 86.592, 185.6], ["M5", 88.752, 2.0], ["M5", 88.752, 12.8], ["M5", 88.752, 23.6], ["M5", 88.752, 34.4], ["M5", 88.752, 45.2], ["M5", 88.752, 56.0], ["M5", 88.752, 66.8], ["M5", 88.752, 77.6], ["M5", 88.752, 88.4], ["M5", 88.752, 99.2], ["M5", 88.752, 110.0], ["M5", 88.752, 120.8], ["M5", 88.752, 131.6], ["M5", 88.752, 142.4], ["M5", 88.752, 153.2], ["M5", 88.752, 164.0], ["M5", 88.752, 174.8], ["M5", 88.752, 185.6], ["M5", 90.912, 2.0], ["M5", 90.912, 12.8], ["M5", 90.912, 23.6], ["M5", 90.912, 34.4], ["M5", 90.912, 45.2], ["M5", 90.912, 56.0], ["M5", 90.912, 66.8], ["M5", 90.912, 77.6], ["M5", 90.912, 88.4], ["M5", 90.912, 99.2], ["M5", 90.912, 110.0], ["M5", 90.912, 120.8], ["M5", 90.912, 131.6], ["M5", 90.912, 142.4], ["M5", 90.912, 153.2], ["M5", 90.912, 164.0], ["M5", 90.912, 174.8], ["M5", 90.912, 185.6], ["M5", 93.072, 2.0], ["M5", 93.072, 12.8], ["M5", 93.072, 23.6], ["M5", 93.072, 34.4], ["M5", 93.072, 45.2], ["M5", 93.072, 56.0], ["M5", 93.072, 66.8], ["M5", 93.072, 77.6], ["M5", 93.072, 88.4], ["M5", 93.072, 99.2], ["M5", 93.072, 110.0], ["M5", 93.072, 120.8], ["M5", 93.072, 131.6], ["M5", 93.072, 142.4], ["M5", 93.072, 153.2], ["M5", 93.072, 164.0], ["M5", 93.072, 174.8], ["M5", 93.072, 185.6], ["M5", 95.232, 2.0], ["M5", 95.232, 12.8], ["M5", 95.232, 23.6], ["M5", 95.232, 34.4], ["M5", 95.232, 45.2], ["M5", 95.232, 56.0], ["M5", 95.232, 66.8], ["M5", 95.232, 77.6], ["M5", 95.232, 88.4], ["M5", 95.232, 99.2], ["M5", 95.232, 110.0], ["M5", 95.232, 120.8], ["M5", 95.232, 131.6], ["M5", 95.232, 142.4], ["M5", 95.232, 153.2], ["M5", 95.232, 164.0], ["M5", 95.232, 174.8], ["M5", 95.232, 185.6], ["M5", 97.392, 2.0], ["M5", 97.392, 12.8], ["M5", 97.392, 23.6], ["M5", 97.392, 34.4], ["M5", 97.392, 45.2], ["M5", 97.392, 56.0], ["M5", 97.392, 66.8], ["M5", 97.392, 77.6], ["M5", 97.392, 88.4], ["M5", 97.392, 99.2], ["M5", 97.392, 110.0], ["M5", 97.392, 120.8], ["M5", 97.392, 131.6], ["M5", 97.392, 142.4], ["M5", 97.392, 153.2], ["M5", 97.392, 164.0], ["M5", 97.392, 174.8], ["M5", 97.392, 185.6], ["M5", 99.552, 2.0], ["M5", 99.552, 12.8], ["M5", 99.552, 23.6], ["M5", 99.552, 34.4], ["M5", 99.552, 45.2], ["M5", 99.552, 56.0], ["M5", 99.552, 66.8], ["M5", 99.552, 77.6], ["M5", 99.552, 88.4], ["M5", 99.552, 99.2], ["M5", 99.552, 110.0], ["M5", 99.552, 120.8], ["M5", 99.552, 131.6], ["M5", 99.552, 142.4], ["M5", 99.552, 153.2], ["M5", 99.552, 164.0], ["M5", 99.552, 174.8], ["M5", 99.552, 185.6], ["M5", 101.712, 2.0], ["M5", 101.712, 12.8], ["M5", 101.712, 23.6], ["M5", 101.712, 34.4], ["M5", 101.712, 45.2], ["M5", 101.712, 56.0], ["M5", 101.712, 66.8], ["M5", 101.712, 77.6], ["M5", 101.712, 88.4], ["M5", 101.712, 99.2], ["M5", 101.712, 110.0], ["M5", 101.712, 120.8], ["M5", 101.712, 131.6], ["M5", 101.712, 142.4], ["M5", 101.712, 153.2], ["M5", 101.712, 164.0], ["M5", 101.712, 174.8], ["M5", 101.712, 185.6], ["M5", 103.872, 2.0], ["M5", 103.872, 12.8], ["M5", 103.872, 23.6], ["M5", 103.872, 34.4], ["M5", 103.872, 45.2], ["M5", 103.872, 56.0], ["M5", 103.872, 66.8], ["M5", 103.872, 77.6], ["M5", 103.872, 88.4], ["M5", 103.872, 99.2], ["M5", 103.872, 110.0], ["M5", 103.872, 120.8], ["M5", 103.872, 131.6], ["M5", 103.872, 142.4], ["M5", 103.872, 153.2], ["M5", 103.872, 164.0], ["M5", 103.872, 174.8], ["M5", 103.872, 185.6], ["M5", 106.032, 2.0], ["M5", 106.032, 12.8], ["M5", 106.032, 23.6], ["M5", 106.032, 34.4], ["M5", 106.032, 45.2], ["M5", 106.032, 56.0], ["M5", 106.032, 66.8], ["M5", 106.032, 77.6], ["M5", 106.032, 88.4], ["M5", 106.032, 99.2], ["M5", 106.032, 110.0], ["M5", 106.032, 120.8], ["M5", 106.032, 131.6], ["M5", 106.032, 142.4], ["M5", 106.032, 153.2], ["M5", 106.032, 164.0], ["M5", 106.032, 174.8], ["M5", 106.032, 185.6], ["M5", 108.192, 2.0], ["M5", 108.192, 12.8], ["M5", 108.192, 23.6], ["M5", 108.192, 34.4], ["M5", 108.192, 45.2], ["M5", 108.192, 56.0], ["M5", 108.192, 66.8], ["M5", 108.192, 77.6], ["M5", 108.192, 88.4], ["M5", 108.192, 99.2], ["M5", 108.192, 110.0], ["M5", 108.192, 120.8], ["M5", 108.192, 131.6], ["M5", 108.192, 142.4], ["M5", 108.192, 153.2], ["M5", 108.192, 164.0], ["M5", 108.192, 174.8], ["M5", 108.192, 185.6], ["M5", 110.352, 2.0], ["M5", 110.352, 12.8], ["M5", 110.352, 23.6], ["M5", 110.352, 34.4], ["M5", 110.352, 45.2], ["M5", 110.352, 56.0], ["M5", 110.352, 66.8], ["M5", 110.352, 77.6], ["M5", 110.352, 88.4], ["M5", 110.352, 99.2], ["M5", 110.352, 110.0], ["M5", 110.352, 120.8], ["M5", 110.352, 131.6], ["M5", 110.352, 142.4], ["M5", 110.352, 153.2], ["M5", 110.352, 164.0], ["M5", 110.352, 174.8], ["M5", 110.352, 185.6], ["M5", 112.512, 2.0], ["M5", 112.512, 12.8], ["M5", 112.512, 23.6], ["M5", 112.512, 34.4], ["M5", 112.512, 45.2], ["M5", 112.512, 56.0], ["M5", 112.512, 66.8], ["M5", 112.512, 77.6], ["M5", 112.512, 88.4], ["M5", 112.512, 99.2], ["M5", 112.512, 110.0], ["M5", 112.512, 120.8], ["M5", 112.512, 131.6], ["M5", 112.512, 142.4], ["M5", 112.512, 153.2], ["M5", 112.512, 164.0], ["M5", 112.512, 174.8], ["M5", 112.512, 185.6]]
sources.VSS = [["M5", 2.16, 7.4], ["M5", 2.16, 18.2], ["M5", 2.16, 29.0], ["M5", 2.16, 39.8], ["M5", 2.16, 50.6], ["M5", 2.16, 61.4], ["M5", 2.16, 72.2], ["M5", 2.16, 83.0], ["M5", 2.16, 93.8], ["M5", 2.16, 104.6], ["M5", 2.16, 115.4], ["M5", 2.16, 126.2], ["M5", 2.16, 137.0], ["M5", 2.16, 147.8], ["M5", 2.16, 158.6], ["M5", 2.16, 169.4], ["M5", 2.16, 180.2], ["M5", 4.32, 7.4], ["M5", 4.32, 18.2], ["M5", 4.32, 29.0], ["M5", 4.32, 39.8], ["M5", 4.32, 50.6], ["M5", 4.32, 61.4], ["M5", 4.32, 72.2], ["M5", 4.32, 83.0], ["M5", 4.32, 93.8], ["M5", 4.32, 104.6], ["M5", 4.32, 115.4], ["M5", 4.32, 126.2], ["M5", 4.32, 137.0], ["M5", 4.32, 147.8], ["M5", 4.32, 158.6], ["M5", 4.32, 169.4], ["M5", 4.32, 180.2], ["M5", 6.48, 7.4], ["M5", 6.48, 18.2], ["M5", 6.48, 29.0], ["M5", 6.48, 39.8], ["M5", 6.48, 50.6], ["M5", 6.48, 61.4], ["M5", 6.48, 72.2], ["M5", 6.48, 83.0], ["M5", 6.48, 93.8], ["M5", 6.48, 104.6], ["M5", 6.48, 115.4], ["M5", 6.48, 126.2], ["M5", 6.48, 137.0], ["M5", 6.48, 147.8], ["M5", 6.48, 158.6], ["M5", 6.48, 169.4], ["M5", 6.48, 180.2], ["M5", 8.64, 7.4], ["M5", 8.64, 18.2], ["M5", 8.64, 29.0], ["M5", 8.64, 39.8], ["M5", 8.64, 50.6], ["M5", 8.64, 61.4], ["M5", 8.64, 72.2], ["M5", 8.64, 83.0], ["M5", 8.64, 93.8], ["M5", 8.64, 104.6], ["M5", 8.64, 115.4], ["M5", 8.64, 126.2], ["M5", 8.64, 137.0], ["M5", 8.64, 147.8], ["M5", 8.64, 158.6], ["M5", 8.64, 169.4], ["M5", 8.64, 180.2], ["M5", 10.8, 7.4], ["M5", 10.8, 18.2], ["M5", 10.8, 29.0], ["M5", 10.8, 39.8], ["M5", 10.8, 50.6], ["M5", 10.8, 61.4], ["M5", 10.8, 72.2], ["M5", 10.8, 83.0], ["M5", 10.8, 93.8], ["M5", 10.8, 104.6], ["M5", 10.8, 115.4], ["M5", 10.8, 126.2], ["M5", 10.8, 137.0], ["M5", 10.8, 147.8], ["M5", 10.8, 158.6], ["M5", 10.8, 169.4], ["M5", 10.8, 180.2], ["M5", 12.96, 7.4], ["M5", 12.96, 18.2], ["M5", 12.96, 29.0], ["M5", 12.96, 39.8], ["M5", 12.96, 50.6], ["M5", 12.96, 61.4], ["M5", 12.96, 72.2], ["M5", 12.96, 83.0], ["M5", 12.96, 93.8], ["M5", 12.96, 104.6], ["M5", 12.96, 115.4], ["M5", 12.96, 126.2], ["M5", 12.96, 137.0], ["M5", 12.96, 147.8], ["M5", 12.96, 158.6], ["M5", 12.96, 169.4], ["M5", 12.96, 180.2], ["M5", 15.12, 7.4], ["M5", 15.12, 18.2], ["M5", 15.12, 29.0], ["M5", 15.12, 39.8], ["M5", 15.12, 50.6], ["M5", 15.12, 61.4], ["M5", 15.12, 72.2], ["M5", 15.12, 83.0], ["M5", 15.12, 93.8], ["M5", 15.12, 104.6], ["M5", 15.12, 115.4], ["M5", 15.12, 126.2], ["M5", 15.12, 137.0], ["M5", 15.12, 147.8], ["M5", 15.12, 158.6], ["M5", 15.12, 169.4], ["M5", 15.12, 180.2], ["M5", 17.28, 7.4], ["M5", 17.28, 18.2], ["M5", 17.28, 29.0], ["M5", 17.28, 39.8], ["M5", 17.28, 50.6], ["M5", 17.28, 61.4], ["M5", 17.28, 72.2], ["M5", 17.28, 83.0], ["M5", 17.28, 93.8], ["M5", 17.28, 104.6], ["M5", 17.28, 115.4], ["M5", 17.28, 126.2], ["M5", 17.28, 137.0], ["M5", 17.28, 147.8], ["M5", 17.28, 158.6], ["M5", 17.28, 169.4], ["M5", 17.28, 180.2], ["M5", 19.44, 7.4], ["M5", 19.44, 18.2], ["M5", 19.44, 29.0], ["M5", 19.44, 39.8], ["M5", 19.44, 50.6], ["M5", 19.44, 61.4], ["M5", 19.44, 72.2], ["M5", 19.44, 83.0], ["M5", 19.44, 93.8], ["M5", 19.44, 104.6], ["M5", 19.44, 115.4], ["M5", 19.44, 126.2], ["M5", 19.44, 137.0], ["M5", 19.44, 147.8], ["M5", 19.44, 158.6], ["M5", 19.44, 169.4], ["M5", 19.44, 180.2], ["M5", 21.6, 7.4], ["M5", 21.6, 18.2], ["M5", 21.6, 29.0], ["M5", 21.6, 39.8], ["M5", 21.6, 50.6], ["M5", 21.6, 61.4], ["M5", 21.6, 72.2], ["M5", 21.6, 83.0], ["M5", 21.6, 93.8], ["M5", 21.6, 104.6], ["M5", 21.6, 115.4], ["M5", 21.6, 126.2], ["M5", 21.6, 137.0], ["M5", 21.6, 147.8], ["M5", 21.6, 158.6], ["M5", 21.6, 169.4], ["M5", 21.6, 180.2], ["M5", 23.76, 7.4], ["M5", 23.76, 18.2], ["M5", 23.76, 29.0], ["M5", 23.76, 39.8], ["M5", 23.76, 50.6], ["M5", 23.76, 61.4], ["M5", 23.76, 72.2], ["M5", 23.76, 83.0], ["M5", 23.76, 93.8], ["M5", 23.76, 104.6], ["M5", 23.76, 115.4], ["M5", 23.76, 126.2], ["M5", 23.76, 137.0], ["M5", 23.76, 147.8], ["M5", 23.76, 158.6], ["M5", 23.76, 169.4], ["M5", 23.76, 180.2], ["M5", 25.92, 7.4], ["M5", 25.92, 18.2], ["M5", 25.92, 29.0], ["M5", 25.92, 39.8], ["M5", 25.92, 50.6], ["M5", 25.92, 61.4], ["M5", 25.92, 72.2], ["M5", 25.92, 83.0], ["M5", 25.92, 93.8], ["M5", 25.92, 104.6], ["M5", 25.92, 115.4], ["M5", 25.92, 126.2], ["M5", 25.92, 137.0], ["M5", 25.92, 147.8], ["M5", 25.92, 158.6], ["M5", 25.92, 169.4], ["M5", 25.92, 180.2], ["M5", 28.08, 7.4], ["M5", 28.08, 18.2], ["M5", 28.08, 29.0], ["M5", 28.08, 39.8], ["M5", 28.08, 50.6], ["M5", 28.08, 61.4], ["M5", 28.08, 72.2], ["M5", 28.08, 83.0], ["M5", 28.08, 93.8], ["M5", 28.08, 104.6], ["M5", 28.08, 115.4], ["M5", 28.08, 126.2], ["M5", 28.08, 137.0], ["M5", 28.08, 147.8], ["M5", 28.08, 158.6], ["M5", 28.08, 169.4], ["M5", 28.08, 180.2], ["M5", 30.24, 7.4], ["M5", 30.24, 18.2], ["M5", 30.24, 29.0], ["M5", 30.24, 39.8], ["M5", 30.24, 50.6], ["M5", 30.24, 61.4], ["M5", 30.24, 72.2], ["M5", 30.24, 83.0], ["M5", 30.24, 93.8], ["M5", 30.24, 104.6], ["M5", 30.24, 115.4], ["M5", 30.24, 126.2], ["M5", 30.24, 137.0], ["M5", 30.24, 147.8], ["M5", 30.24, 158.6], ["M5", 30.24, 169.4], ["M5", 30.24, 180.2], ["M5", 32.4, 7.4], ["M5", 32.4, 18.2], ["M5", 32.4, 29.0], ["M5", 32.4, 39.8], ["M5", 32.4, 50.6], ["M5", 32.4, 61.4], ["M5", 32.4, 72.2], ["M5", 32.4, 83.0], ["M5", 32.4, 93.8], ["M5", 32.4, 104.6], ["M5", 32.4, 115.4], ["M5", 32.4, 126.2], ["M5", 32.4, 137.0], ["M5", 32.4, 147.8], ["M5", 32.4, 158.6], ["M5", 32.4, 169.4], ["M5", 32.4, 180.2], ["M5", 34.56, 7.4], ["M5", 34.56, 18.2], ["M5", 34.56, 29.0], ["M5", 34.56, 39.8], ["M5", 34.56, 50.6], ["M5", 34.56, 61.4], ["M5", 34.56, 72.2], ["M5", 34.56, 83.0], ["M5", 34.56, 93.8], ["M5", 34.56, 104.6], ["M5", 34.56, 115.4], ["M5", 34.56, 126.2], ["M5", 34.56, 137.0], ["M5", 34.56, 147.8], ["M5", 34.56, 158.6], ["M5", 34.56, 169.4], ["M5", 34.56, 180.2], ["M5", 36.72, 7.4], ["M5", 36.72, 18.2], ["M5", 36.72, 29.0], ["M5", 36.72, 39.8], ["M5", 36.72, 50.6], ["M5", 36.72, 61.4], ["M5", 36.72, 72.2], ["M5", 36.72, 83.0], ["M5", 36.72, 93.8], ["M5", 36.72, 104.6], ["M5", 36.72, 115.4], ["M5", 36.72, 126.2], ["M5", 36.72, 137.0], ["M5", 36.72, 147.8], ["M5", 36.72, 158.6], ["M5", 36.72, 169.4], ["M5", 36.72, 180.2], ["M5", 38.88, 7.4], ["M5", 38.88, 18.2], ["M5", 38.88, 29.0], ["M5", 38.88, 39.8], ["M5", 38.88, 50.6], ["M5", 38.88, 61.4], ["M5", 38.88, 72.2], ["M5", 38.88, 83.0], ["M5", 38.88, 93.8], ["M5", 38.88, 104.6], ["M5", 38.88, 115.4], ["M5", 38.88, 126.2], ["M5", 38.88, 137.0], ["M5", 38.88, 147.8], ["M5", 38.88, 158.6], ["M5", 38.88, 169.4], ["M5", 38.88, 180.2], ["M5", 41.04, 7.4], ["M5", 41.04, 18.2], ["M5", 41.04, 29.0], ["M5", 41.04, 39.8], ["M5", 41.04, 50.6], ["M5", 41.04, 61.4], ["M5", 41.04, 72.2], ["M5", 41.04, 83.0], ["M5", 41.04, 93.8], ["M5", 41.04, 104.6], ["M5", 41.04, 115.4], ["M5", 41.04, 126.2], ["M5", 41.04, 137.0], ["M5", 41.04, 147.8], ["M5", 41.04, 158.6], ["M5", 41.04, 169.4], ["M5", 41.04, 180.2], ["M5", 43.2, 7.4], ["M5", 43.2, 18.2], ["M5", 43.2, 29.0], ["M5", 43.2, 39.8], ["M5", 43.2, 50.6], ["M5", 43.2, 61.4], ["M5", 43.2, 72.2], ["M5", 43.2, 83.0], ["M5", 43.2, 93.8], ["M5", 43.2, 104.6], ["M5", 43.2, 115.4], ["M5", 43.2, 126.2], ["M5", 43.2, 137.0], ["M5", 43.2, 147.8], ["M5", 43.2, 158.6], ["M5", 43.2, 169.4], ["M5", 43.2, 180.2], ["M5", 45.36, 7.4], ["M5", 45.36, 18.2], ["M5", 45.36, 29.0], ["M5", 45.36, 39.8], ["M5", 45.36, 50.6], ["M5", 45.36, 61.4], ["M5", 45.36, 72.2], ["M5", 45.36, 83.0], ["M5", 45.36, 93.8], ["M5", 45.36, 104.6], ["M5", 45.36, 115.4], ["M5", 45.36, 126.2], ["M5", 45.36, 137.0], ["M5", 45.36, 147.8], ["M5", 45.36, 158.6], ["M5", 45.36, 169.4], ["M5", 45.36, 180.2], ["M5", 47.52, 7.4], ["M5", 47.52, 18.2], ["M5", 47.52, 29.0], ["M5", 47.52, 39.8], ["M5", 47.52, 50.6], ["M5", 47.52, 61.4], ["M5", 47.52, 72.2], ["M5", 47.52, 83.0], ["M5", 47.52, 93.8], ["M5", 47.52, 104.6], ["M5", 47.52, 115.4], ["M5", 47.52, 126.2], ["M5", 47.52, 137.0], ["M5", 47.52, 147.8], ["M5", 47.52, 158.6], ["M5", 47.52, 169.4], ["M5", 47.52, 180.2], ["M5", 49.68, 7.4], ["M5", 49.68, 18.2], ["M5", 49.68, 29.0], ["M5", 49.68, 39.8], ["M5", 49.68, 50.6], ["M5", 49.68, 61.4], ["M5", 49.68, 72.2], ["M5", 49.68, 83.0], ["M5", 49.68, 93.8], ["M5", 49.68, 104.6], ["M5", 49.68, 115.4], ["M5", 49.68, 126.2], ["M5", 49.68, 137.0], ["M5", 49.68, 147.8], ["M5", 49.68, 158.6], ["M5", 49.68, 169.4], ["M5", 49.68, 180.2], ["M5", 51.84, 7.4], ["M5", 51.84, 18.2], ["M5", 51.84, 29.0], ["M5", 51.84, 39.8], ["M5", 51.84, 50.6], ["M5", 51.84, 61.4], ["M5", 51.84, 72.2], ["M5", 51.84, 83.0], ["M5", 51.84, 93.8], ["M5", 51.84, 104.6], ["M5", 51.84, 115.4], ["M5", 51.84, 126.2], ["M5", 51.84, 137.0], ["M5", 51.84, 147.8], ["M5", 51.84, 158.6], ["M5", 51.84, 169.4], ["M5", 51.84, 180.2], ["M5", 54.0, 7.4], ["M5", 54.0, 18.2], ["M5", 54.0, 29.0], ["M5", 54.0, 39.8], ["M5", 54.0, 50.6], ["M5", 54.0, 61.4], ["M5", 54.0, 72.2], ["M5", 54.0, 83.0], ["M5", 54.0, 93.8], ["M5", 54.0, 104.6], ["M5", 54.0, 115.4], ["M5", 54.0, 126.2], ["M5", 54.0, 137.0], ["M5", 54.0, 147.8], ["M5", 54.0, 158.6], ["M5", 54.0, 169.4], ["M5", 54.0, 180.2], ["M5", 56.16, 7.4], ["M5", 56.16, 18.2], ["M5", 56.16, 29.0], ["M5", 56.16, 39.8], ["M5", 56.16, 50.6], ["M5", 56.16, 61.4], ["M5", 56.16, 72.2], ["M5", 56.16, 83.0], ["M5", 56.16, 93.8], ["M5", 56.16, 104.6], ["M5", 56.16, 115.4], ["M5", 56.16, 126.2], ["M5", 56.16, 137.0], ["M5", 56.16, 147.8], ["M5", 56.16, 158.6], ["M5", 56.16, 169.4], ["M5", 56.16, 180.2], ["M5", 58.32, 7.4], ["M5", 58.32, 18.2], ["M5", 58.32, 29.0], ["M5", 58.32, 39.8], ["M5", 58.32, 50.6], ["M5", 58.32, 61.4], ["M5", 58.32, 72.2], ["M5", 58.32, 83.0], ["M5", 58.32, 93.8], ["M5", 58.32, 104.6], ["M5", 58.32, 115.4], ["M5", 58.32, 126.2], ["M5", 58.32, 137.0], ["M5", 58.32, 147.8], ["M5", 58.32, 158.6], ["M5", 58.32, 169.4], ["M5", 58.32, 180.2], ["M5", 60.48, 7.4], ["M5", 60.48, 18.2], ["M5", 60.48, 29.0], ["M5", 60.48, 39.8], ["M5", 60.48, 50.6], ["M5", 60.48, 61.4], ["M5", 60.48, 72.2], ["M5", 60.48, 83.0], ["M5", 60.48, 93.8], ["M5", 60.48, 104.6], ["M5", 60.48, 115.4], ["M5", 60.48, 126.2], ["M5", 60.48, 137.0], ["M5", 60.48, 147.8], ["M5", 60.48, 158.6], ["M5", 60.48, 169.4], ["M5", 60.48, 180.2], ["M5", 62.64, 7.4], ["M5", 62.64, 18.2], ["M5", 62.64, 29.0], ["M5", 62.64, 39.8], ["M5", 62.64, 50.6], ["M5", 62.64, 61.4], ["M5", 62.64, 72.2], ["M5", 62.64, 83.0], ["M5", 62.64, 93.8], ["M5", 62.64, 104.6], ["M5", 62.64, 115.4], ["M5", 62.64, 126.2], ["M5", 62.64, 137.0], ["M5", 62.64, 147.8], ["M5", 62.64, 158.6], ["M5", 62.64, 169.4], ["M5", 62.64, 180.2], ["M5", 64.8, 7.4], ["M5", 64.8, 18.2], ["M5", 64.8, 29.0], ["M5", 64.8, 39.8], ["M5", 64.8, 50.6], ["M5", 64.8, 61.4], ["M5", 64.8, 72.2], ["M5", 64.8, 83.0], ["M5", 64.8, 93.8], ["M5", 64.8, 104.6], ["M5", 64.8, 115.4], ["M5", 64.8, 126.2], ["M5", 64.8, 137.0], ["M5", 64.8, 147.8], ["M5", 64.8, 158.6], ["M5", 64.8, 169.4], ["M5", 64.8, 180.2], ["M5", 66.96, 7.4], ["M5", 66.96, 18.2], ["M5", 66.96, 29.0], ["M5", 66.96, 39.8], ["M5", 66.96, 50.6], ["M5", 66.96, 61.4], ["M5", 66.96, 72.2], ["M5", 66.96, 83.0], ["M5", 66.96, 93.8], ["M5", 66.96, 104.6], ["M5", 66.96, 115.4], ["M5", 66.96, 126.2], ["M5", 66.96, 137.0], ["M5", 66.96, 147.8], ["M5", 66.96, 158.6], ["M5", 66.96, 169.4], ["M5", 66.96, 180.2], ["M5", 69.12, 7.4], ["M5", 69.12, 18.2], ["M5", 69.12, 29.0], ["M5", 69.12, 39.8], ["M5", 69.12, 50.6], ["M5", 69.12, 61.4], ["M5", 69.12, 72.2], ["M5", 69.12, 83.0], ["M5", 69.12, 93.8], ["M5", 69.12, 104.6], ["M5", 69.12, 115.4], ["M5", 69.12, 126.2], ["M5", 69.12, 137.0], ["M5", 69.12, 147.8], ["M5", 69.12, 158.6], ["M5", 69.12, 169.4], ["M5", 69.12, 180.2], ["M5", 71.28, 7.4], ["M5", 71.28, 18.2], ["M5", 71.28, 29.0], ["M5", 71.28, 39.8], ["M5", 71.28, 50.6], ["M5", 71.28, 61.4], ["M5", 71.28, 72.2], ["M5", 71.28, 83.0], ["M5", 71.28, 93.8], ["M5", 71.28, 104.6], ["M5", 71.28, 115.4], ["M5", 71.28, 126.2], ["M5", 71.28, 137.0], ["M5", 71.28, 147.8], ["M5", 71.28, 158.6], ["M5", 71.28, 169.4], ["M5", 71.28, 180.2], ["M5", 73.44, 7.4], ["M5", 73.44, 18.2], ["M5", 73.44, 29.0], ["M5", 73.44, 39.8], ["M5", 73.44, 50.6], ["M5", 73.44, 61.4], ["M5", 73.44, 72.2], ["M5", 73.44, 83.0], ["M5", 73.44, 93.8], ["M5", 73.44, 104.6], ["M5", 73.44, 115.4], ["M5", 73.44, 126.2], ["M5", 73.44, 137.0], ["M5", 73.44, 147.8], ["M5", 73.44, 158.6], ["M5", 73.44, 169.4], ["M5", 73.44, 180.2], ["M5", 75.6, 7.4], ["M5", 75.6, 18.2], ["M5", 75.6, 29.0], ["M5", 75.6, 39.8], ["M5", 75.6, 50.6], ["M5", 75.6, 61.4], ["M5", 75.6, 72.2], ["M5", 75.6, 83.0], ["M5", 75.6, 93.8], ["M5", 75.6, 104.6], ["M5", 75.6, 115.4], ["M5", 75.6, 126.2], ["M5", 75.6, 137.0], ["M5", 75.6, 147.8], ["M5", 75.6, 158.6], ["M5", 75.6, 169.4], ["M5", 75.6, 180.2], ["M5", 77.76, 7.4], ["M5", 77.76, 18.2], ["M5", 77.76, 29.0], ["M5", 77.76, 39.8], ["M5", 77.76, 50.6], ["M5", 77.76, 61.4], ["M5", 77.76, 72.2], ["M5", 77.76, 83.0], ["M5", 77.76, 93.8], ["M5", 77.76, 104.6], ["M5", 77.76, 115.4], ["M5", 77.76, 126.2], ["M5", 77.76, 137.0], ["M5", 77.76, 147.8], ["M5", 77.76, 158.6], ["M5", 77.76, 169.4], ["M5", 77.76, 180.2], ["M5", 79.92, 7.4], ["M5", 79.92, 18.2], ["M5", 79.92, 29.0], ["M5", 79.92, 39.8], ["M5", 79.92, 50.6], ["M5", 79.92, 61.4], ["M5", 79.92, 72.2], ["M5", 79.92, 83.0], ["M5", 79.92, 93.8], ["M5", 79.92, 104.6], ["M5", 79.92, 115.4], ["M5", 79.92, 126.2], ["M5", 79.92, 137.0], ["M5", 79.92, 147.8], ["M5", 79.92, 158.6], ["M5", 79.92, 169.4], ["M5", 79.92, 180.2], ["M5", 82.08, 7.4], ["M5", 82.08, 18.2], ["M5", 82.08, 29.0], ["M5", 82.08, 39.8], ["M5", 82.08, 50.6], ["M5", 82.08, 61.4], ["M5", 82.08, 72.2], ["M5", 82.08, 83.0], ["M5", 82.08, 93.8], ["M5", 82.08, 104.6], ["M5", 82.08, 115.4], ["M5", 82.08, 126.2], ["M5", 82.08, 137.0], ["M5", 82.08, 147.8], ["M5", 82.08, 158.6], ["M5", 82.08, 169.4], ["M5", 82.08, 180.2], ["M5", 84.24, 7.4], ["M5", 84.24, 18.2], ["M5", 84.24, 29.0], ["M5", 84.24, 39.8], ["M5", 84.24, 50.6], ["M5", 84.24, 61.4], ["M5", 84.24, 72.2], ["M5", 84.24, 83.0], ["M5", 84.24, 93.8], ["M5", 84.24, 104.6], ["M5", 84.24, 115.4], ["M5", 84.24, 126.2], ["M5", 84.24, 137.0], ["M5", 84.24, 147.8], ["M5", 84.24, 158.6], ["M5", 84.24, 169.4], ["M5", 84.24, 180.2], ["M5", 86.4, 7.4], ["M5", 86.4, 18.2], ["M5", 86.4, 29.0], ["M5", 86.4, 39.8], ["M5", 86.4, 50.6], ["M5", 86.4, 61.4], ["M5", 86.4, 72.2], ["M5", 86.4, 83.0], ["M5", 86.4, 93.8], ["M5", 86.4, 104.6], ["M5", 86.4, 115.4], ["M5", 86.4, 126.2], ["M5", 86.4, 137.0], ["M5", 86.4, 147.8], ["M5", 86.4, 158.6], ["M5", 86.4, 169.4], ["M5", 86.4, 180.2], ["M5", 88.56, 7.4], ["M5", 88.56, 18.2], ["M5", 88.56, 29.0], ["M5", 88.56, 39.8], ["M5", 88.56, 50.6], ["M5", 88.56, 61.4], ["M5", 88.56, 72.2], ["M5", 88.56, 83.0], ["M5", 88.56, 93.8], ["M5", 88.56, 104.6], ["M5", 88.56, 115.4], ["M5", 88.56, 126.2], ["M5", 88.56, 137.0], ["M5", 88.56, 147.8], ["M5", 88.56, 158.6], ["M5", 88.56, 169.4], ["M5", 88.56, 180.2], ["M5", 90.72, 7.4], ["M5", 90.72, 18.2], ["M5", 90.72, 29.0], ["M5", 90.72, 39.8], ["M5", 90.72, 50.6], ["M5", 90.72, 61.4], ["M5", 90.72, 72.2], ["M5", 90.72, 83.0], ["M5", 90.72, 93.8], ["M5", 90.72, 104.6], ["M5", 90.72, 115.4], ["M5", 90.72, 126.2], ["M5", 90.72, 137.0], ["M5", 90.72, 147.8], ["M5", 90.72, 158.6], ["M5", 90.72, 169.4], ["M5", 90.72, 180.2], ["M5", 92.88, 7.4], ["M5", 92.88, 18.2], ["M5", 92.88, 29.0], ["M5", 92.88, 39.8], ["M5", 92.88, 50.6], ["M5", 92.88, 61.4], ["M5", 92.88, 72.2], ["M5", 92.88, 83.0], ["M5", 92.88, 93.8], ["M5", 92.88, 104.6], ["M5", 92.88, 115.4], ["M5", 92.88, 126.2], ["M5", 92.88, 137.0], ["M5", 92.88, 147.8], ["M5", 92.88, 158.6], ["M5", 92.88, 169.4], ["M5", 92.88, 180.2], ["M5", 95.04, 7.4], ["M5", 95.04, 18.2], ["M5", 95.04, 29.0], ["M5", 95.04, 39.8], ["M5", 95.04, 50.6], ["M5", 95.04, 61.4], ["M5", 95.04, 72.2], ["M5", 95.04, 83.0], ["M5", 95.04, 93.8], ["M5", 95.04, 104.6], ["M5", 95.04, 115.4], ["M5", 95.04, 126.2], ["M5", 95.04, 137.0], ["M5", 95.04, 147.8], ["M5", 95.04, 158.6], ["M5", 95.04, 169.4], ["M5", 95.04, 180.2], ["M5", 97.2, 7.4], ["M5", 97.2, 18.2], ["M5", 97.2, 29.0], ["M5", 97.2, 39.8], ["M5", 97.2, 50.6], ["M5", 97.2, 61.4], ["M5", 97.2, 72.2], ["M5", 97.2, 83.0], ["M5", 97.2, 93.8], ["M5", 97.2, 104.6], ["M5", 97.2, 115.4], ["M5", 97.2, 126.2], ["M5", 97.2, 137.0], ["M5", 97.2, 147.8], ["M5", 97.2, 158.6], ["M5", 97.2, 169.4], ["M5", 97.2, 180.2], ["M5", 99.36, 7.4], ["M5", 99.36, 18.2], ["M5", 99.36, 29.0], ["M5", 99.36, 39.8], ["M5", 99.36, 50.6], ["M5", 99.36, 61.4], ["M5", 99.36, 72.2], ["M5", 99.36, 83.0], ["M5", 99.36, 93.8], ["M5", 99.36, 104.6], ["M5", 99.36, 115.4], ["M5", 99.36, 126.2], ["M5", 99.36, 137.0], ["M5", 99.36, 147.8], ["M5", 99.36, 158.6], ["M5", 99.36, 169.4], ["M5", 99.36, 180.2], ["M5", 101.52, 7.4], ["M5", 101.52, 18.2], ["M5", 101.52, 29.0], ["M5", 101.52, 39.8], ["M5", 101.52, 50.6], ["M5", 101.52, 61.4], ["M5", 101.52, 72.2], ["M5", 101.52, 83.0], ["M5", 101.52, 93.8], ["M5", 101.52, 104.6], ["M5", 101.52, 115.4], ["M5", 101.52, 126.2], ["M5", 101.52, 137.0], ["M5", 101.52, 147.8], ["M5", 101.52, 158.6], ["M5", 101.52, 169.4], ["M5", 101.52, 180.2], ["M5", 103.68, 7.4], ["M5", 103.68, 18.2], ["M5", 103.68, 29.0], ["M5", 103.68, 39.8], ["M5", 103.68, 50.6], ["M5", 103.68, 61.4], ["M5", 103.68, 72.2], ["M5", 103.68, 83.0], ["M5", 103.68, 93.8], ["M5", 103.68, 104.6], ["M5", 103.68, 115.4], ["M5", 103.68, 126.2], ["M5", 103.68, 137.0], ["M5", 103.68, 147.8], ["M5", 103.68, 158.6], ["M5", 103.68, 169.4], ["M5", 103.68, 180.2], ["M5", 105.84, 7.4], ["M5", 105.84, 18.2], ["M5", 105.84, 29.0], ["M5", 105.84, 39.8], ["M5", 105.84, 50.6], ["M5", 105.84, 61.4], ["M5", 105.84, 72.2], ["M5", 105.84, 83.0], ["M5", 105.84, 93.8], ["M5", 105.84, 104.6], ["M5", 105.84, 115.4], ["M5", 105.84, 126.2], ["M5", 105.84, 137.0], ["M5", 105.84, 147.8], ["M5", 105.84, 158.6], ["M5", 105.84, 169.4], ["M5", 105.84, 180.2], ["M5", 108.0, 7.4], ["M5", 108.0, 18.2], ["M5", 108.0, 29.0], ["M5", 108.0, 39.8], ["M5", 108.0, 50.6], ["M5", 108.0, 61.4], ["M5", 108.0, 72.2], ["M5", 108.0, 83.0], ["M5", 108.0, 93.8], ["M5", 108.0, 104.6], ["M5", 108.0, 115.4], ["M5", 108.0, 126.2], ["M5", 108.0, 137.0], ["M5", 108.0, 147.8], ["M5", 108.0, 158.6], ["M5", 108.0, 169.4], ["M5", 108.0, 180.2], ["M5", 110.16, 7.4], ["M5", 110.16, 18.2], ["M5", 110.16, 29.0], ["M5", 110.16, 39.8], ["M5", 110.16, 50.6], ["M5", 110.16, 61.4], ["M5", 110.16, 72.2], ["M5", 110.16, 83.0], ["M5", 110.16, 93.8], ["M5", 110.16, 104.6], ["M5", 110.16, 115.4], ["M5", 110.16, 126.2], ["M5", 110.16, 137.0], ["M5", 110.16, 147.8], ["M5", 110.16, 158.6], ["M5", 110.16, 169.4], ["M5", 110.16, 180.2], ["M5", 112.32, 7.4], ["M5", 112.32, 18.2], ["M5", 112.32, 29.0], ["M5", 112.32, 39.8], ["M5", 112.32, 50.6], ["M5", 112.32, 61.4], ["M5", 112.32, 72.2], ["M5", 112.32, 83.0], ["M5", 112.32, 93.8], ["M5", 112.32, 104.6], ["M5", 112.32, 115.4], ["M5", 112.32, 126.2], ["M5", 112.32, 137.0], ["M5", 112.32, 147.8], ["M5", 112.32, 158.6], ["M5", 112.32, 169.4], ["M5", 112.32, 180.2]]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition holds no test-mode logic, and keeps the pin so that all four take the top's scan_mode alike"

[[allow]]
what = "constant_output"
names = ["sym_event[3]"]
reason = "the spare event bit, held low, keeps the top's four event inputs a partition alike (the interface lists it as spare)"
