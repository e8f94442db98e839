include = "signoff/srsf_top.limits.toml"
design = "designs/srsf_top.json"
name = "srsf_top-$stage"

# the database that is judged: final, or a stage of the flow such as placed
[vars]
stage = "final"

[files]
synth = "build/srsf_top/synth.v"
def = "build/srsf_top/$stage.def"
gds = "build/srsf_top/final.gds"

# the top bench's runs beyond the twelve of designs/srsf_top.json (tb/plusargs_top_extra.txt)
[[extra_bench]]
top = "srsf_tb"
files = ["tb/srsf_tb.sv"]
plusargs = ["+test=saturate +seed=13", "+test=collide +seed=14", "+test=skip_late +seed=15",
            "+test=first_symbol +seed=16", "+test=header_only +seed=17", "+test=bank_race +seed=18",
            "+test=commit_early +seed=19"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "srsf_ru"
lef = "build/srsf_ru/abstract/srsf_ru.lef"
gds = "build/srsf_ru/final.gds"
lib = { slow = "build/srsf_ru/abstract/srsf_ru_slow.lib", typical = "build/srsf_ru/abstract/srsf_ru_typical.lib", fast = "build/srsf_ru/abstract/srsf_ru_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/srsf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srsf_top_shift.sdc"]

# ports that the specification's limits leave to the implementation
[[timing.port]]
name = ["ru*_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["du_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]

[[timing.port]]
name = ["upb_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
stages = 3
reason = "the core reset is asynchronous at the pin and is released on core_clk by a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request$*"]
reason = "request toggle of the register crossing, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge$*"]
reason = "acknowledge toggle of the register crossing, into fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_status$*"]
reason = "core reset status, which the fabric side answers with ERROR"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fabric_running$*"]
reason = "fabric reset as the core sees it, which then copies the request into its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_address*", "u_cdc.held_write*", "u_cdc.held_wdata*"]
reason = "held from before the request toggles until it is acknowledged, and taken by the core only once its synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_rdata*", "u_cdc.held_error*"]
reason = "held from before the acknowledge toggles, and taken by the fabric only once its synchronized acknowledge equals the request"

[power]
mode = "func"
workload = "test=workload"
# The die is fed at a bump array on M9, checkerboarded VDD and VSS, with
# the feed points on the strap under each pad. The lines below are
# generated: flow/scripts/bump_feeds.py writes them from the top's placed
# DEF to build/srsf_top/reports/bump_feeds.toml.
# 12 x 6 bumps, 16.0 um pads, columns 43.2 um apart on every 6 M9 straps, rows 40.0 um apart; feed points every 2.0 um along the strap under each pad
sources.VDD = [["M9", 8.68, 12.0], ["M9", 8.68, 14.0], ["M9", 8.68, 16.0], ["M9", 8.68, 18.0], ["M9", 8.68, 20.0], ["M9", 8.68, 22.0], ["M9", 8.68, 24.0], ["M9", 8.68, 26.0], ["M9", 8.68, 28.0], ["M9", 8.68, 92.0], ["M9", 8.68, 94.0], ["M9", 8.68, 96.0], ["M9", 8.68, 98.0], ["M9", 8.68, 100.0], ["M9", 8.68, 102.0], ["M9", 8.68, 104.0], ["M9", 8.68, 106.0], ["M9", 8.68, 108.0], ["M9", 8.68, 172.0], ["M9", 8.68, 174.0], ["M9", 8.68, 176.0], ["M9", 8.68, 178.0], ["M9", 8.68, 180.0], ["M9", 8.68, 182.0], ["M9", 8.68, 184.0], ["M9", 8.68, 186.0], ["M9", 8.68, 188.0], ["M9", 51.88, 52.0], ["M9", 51.88, 54.0], ["M9", 51.88, 56.0], ["M9", 51.88, 58.0], ["M9", 51.88, 60.0], ["M9", 51.88, 62.0], ["M9", 51.88, 64.0], ["M9", 51.88, 66.0], ["M9", 51.88, 68.0], ["M9", 51.88, 132.0], ["M9", 51.88, 134.0], ["M9", 51.88, 136.0], ["M9", 51.88, 138.0], ["M9", 51.88, 140.0], ["M9", 51.88, 142.0], ["M9", 51.88, 144.0], ["M9", 51.88, 146.0], ["M9", 51.88, 148.0], ["M9", 51.88, 212.0], ["M9", 51.88, 214.0], ["M9", 51.88, 216.0], ["M9", 51.88, 218.0], ["M9", 51.88, 220.0], ["M9", 51.88, 222.0], ["M9", 51.88, 224.0], ["M9", 51.88, 226.0], ["M9", 51.88, 228.0], ["M9", 95.08, 12.0], ["M9", 95.08, 14.0], ["M9", 95.08, 16.0], ["M9", 95.08, 18.0], ["M9", 95.08, 20.0], ["M9", 95.08, 22.0], ["M9", 95.08, 24.0], ["M9", 95.08, 26.0], ["M9", 95.08, 28.0], ["M9", 95.08, 92.0], ["M9", 95.08, 94.0], ["M9", 95.08, 96.0], ["M9", 95.08, 98.0], ["M9", 95.08, 100.0], ["M9", 95.08, 102.0], ["M9", 95.08, 104.0], ["M9", 95.08, 106.0], ["M9", 95.08, 108.0], ["M9", 95.08, 172.0], ["M9", 95.08, 174.0], ["M9", 95.08, 176.0], ["M9", 95.08, 178.0], ["M9", 95.08, 180.0], ["M9", 95.08, 182.0], ["M9", 95.08, 184.0], ["M9", 95.08, 186.0], ["M9", 95.08, 188.0], ["M9", 138.28, 52.0], ["M9", 138.28, 54.0], ["M9", 138.28, 56.0], ["M9", 138.28, 58.0], ["M9", 138.28, 60.0], ["M9", 138.28, 62.0], ["M9", 138.28, 64.0], ["M9", 138.28, 66.0], ["M9", 138.28, 68.0], ["M9", 138.28, 132.0], ["M9", 138.28, 134.0], ["M9", 138.28, 136.0], ["M9", 138.28, 138.0], ["M9", 138.28, 140.0], ["M9", 138.28, 142.0], ["M9", 138.28, 144.0], ["M9", 138.28, 146.0], ["M9", 138.28, 148.0], ["M9", 138.28, 212.0], ["M9", 138.28, 214.0], ["M9", 138.28, 216.0], ["M9", 138.28, 218.0], ["M9", 138.28, 220.0], ["M9", 138.28, 222.0], ["M9", 138.28, 224.0], ["M9", 138.28, 226.0], ["M9", 138.28, 228.0], ["M9", 181.48, 12.0], ["M9", 181.48, 14.0], ["M9", 181.48, 16.0], ["M9", 181.48, 18.0], ["M9", 181.48, 20.0], ["M9", 181.48, 22.0], ["M9", 181.48, 24.0], ["M9", 181.48, 26.0], ["M9", 181.48, 28.0], ["M9", 181.48, 92.0], ["M9", 181.48, 94.0], ["M9", 181.48, 96.0], ["M9", 181.48, 98.0], ["M9", 181.48, 100.0], ["M9", 181.48, 102.0], ["M9", 181.48, 104.0], ["M9", 181.48, 106.0], ["M9", 181.48, 108.0], ["M9", 181.48, 172.0], ["M9", 181.48, 174.0], ["M9", 181.48, 176.0], ["M9", 181.48, 178.0], ["M9", 181.48, 180.0], ["M9", 181.48, 182.0], ["M9", 181.48, 184.0], ["M9", 181.48, 186.0], ["M9", 181.48, 188.0], ["M9", 224.68, 52.0], ["M9", 224.68, 54.0], ["M9", 224.68, 56.0], ["M9", 224.68, 58.0], ["M9", 224.68, 60.0], ["M9", 224.68, 62.0], ["M9", 224.68, 64.0], ["M9", 224.68, 66.0], ["M9", 224.68, 68.0], ["M9", 224.68, 132.0], ["M9", 224.68, 134.0], ["M9", 224.68, 136.0], ["M9", 224.68, 138.0], ["M9", 224.68, 140.0], ["M9", 224.68, 142.0], ["M9", 224.68, 144.0], ["M9", 224.68, 146.0], ["M9", 224.68, 148.0], ["M9", 224.68, 212.0], ["M9", 224.68, 214.0], ["M9", 224.68, 216.0], ["M9", 224.68, 218.0], ["M9", 224.68, 220.0], ["M9", 224.68, 222.0], ["M9", 224.68, 224.0], ["M9", 224.68, 226.0], ["M9", 224.68, 228.0], ["M9", 267.88, 12.0], ["M9", 267.88, 14.0], ["M9", 267.88, 16.0], ["M9", 267.88, 18.0], ["M9", 267.88, 20.0], ["M9", 267.88, 22.0], ["M9", 267.88, 24.0], ["M9", 267.88, 26.0], ["M9", 267.88, 28.0], ["M9", 267.88, 92.0], ["M9", 267.88, 94.0], ["M9", 267.88, 96.0], ["M9", 267.88, 98.0], ["M9", 267.88, 100.0], ["M9", 267.88, 102.0], ["M9", 267.88, 104.0], ["M9", 267.88, 106.0], ["M9", 267.88, 108.0], ["M9", 267.88, 172.0], ["M9", 267.88, 174.0], ["M9", 267.88, 176.0], ["M9", 267.88, 178.0], ["M9", 267.88, 180.0], ["M9", 267.88, 182.0], ["M9", 267.88, 184.0], ["M9", 267.88, 186.0], ["M9", 267.88, 188.0], ["M9", 311.08, 52.0], ["M9", 311.08, 54.0], ["M9", 311.08, 56.0], ["M9", 311.08, 58.0], ["M9", 311.08, 60.0], ["M9", 311.08, 62.0], ["M9", 311.08, 64.0], ["M9", 311.08, 66.0], ["M9", 311.08, 68.0], ["M9", 311.08, 132.0], ["M9", 311.08, 134.0], ["M9", 311.08, 136.0], ["M9", 311.08, 138.0], ["M9", 311.08, 140.0], ["M9", 311.08, 142.0], ["M9", 311.08, 144.0], ["M9", 311.08, 146.0], ["M9", 311.08, 148.0], ["M9", 311.08, 212.0], ["M9", 311.08, 214.0], ["M9", 311.08, 216.0], ["M9", 311.08, 218.0], ["M9", 311.08, 220.0], ["M9", 311.08, 222.0], ["M9", 311.08, 224.0], ["M9", 311.08, 226.0], ["M9", 311.08, 228.0], ["M9", 354.28, 12.0], ["M9", 354.28, 14.0], ["M9", 354.28, 16.0], ["M9", 354.28, 18.0], ["M9", 354.28, 20.0], ["M9", 354.28, 22.0], ["M9", 354.28, 24.0], ["M9", 354.28, 26.0], ["M9", 354.28, 28.0], ["M9", 354.28, 92.0], ["M9", 354.28, 94.0], ["M9", 354.28, 96.0], ["M9", 354.28, 98.0], ["M9", 354.28, 100.0], ["M9", 354.28, 102.0], ["M9", 354.28, 104.0], ["M9", 354.28, 106.0], ["M9", 354.28, 108.0], ["M9", 354.28, 172.0], ["M9", 354.28, 174.0], ["M9", 354.28, 176.0], ["M9", 354.28, 178.0], ["M9", 354.28, 180.0], ["M9", 354.28, 182.0], ["M9", 354.28, 184.0], ["M9", 354.28, 186.0], ["M9", 354.28, 188.0], ["M9", 397.48, 52.0], ["M9", 397.48, 54.0], ["M9", 397.48, 56.0], ["M9", 397.48, 58.0], ["M9", 397.48, 60.0], ["M9", 397.48, 62.0], ["M9", 397.48, 64.0], ["M9", 397.48, 66.0], ["M9", 397.48, 68.0], ["M9", 397.48, 132.0], ["M9", 397.48, 134.0], ["M9", 397.48, 136.0], ["M9", 397.48, 138.0], ["M9", 397.48, 140.0], ["M9", 397.48, 142.0], ["M9", 397.48, 144.0], ["M9", 397.48, 146.0], ["M9", 397.48, 148.0], ["M9", 397.48, 212.0], ["M9", 397.48, 214.0], ["M9", 397.48, 216.0], ["M9", 397.48, 218.0], ["M9", 397.48, 220.0], ["M9", 397.48, 222.0], ["M9", 397.48, 224.0], ["M9", 397.48, 226.0], ["M9", 397.48, 228.0], ["M9", 440.68, 12.0], ["M9", 440.68, 14.0], ["M9", 440.68, 16.0], ["M9", 440.68, 18.0], ["M9", 440.68, 20.0], ["M9", 440.68, 22.0], ["M9", 440.68, 24.0], ["M9", 440.68, 26.0], ["M9", 440.68, 28.0], ["M9", 440.68, 92.0], ["M9", 440.68, 94.0], ["M9", 440.68, 96.0], ["M9", 440.68, 98.0], ["M9", 440.68, 100.0], ["M9", 440.68, 102.0], ["M9", 440.68, 104.0], ["M9", 440.68, 106.0], ["M9", 440.68, 108.0], ["M9", 440.68, 172.0], ["M9", 440.68, 174.0], ["M9", 440.68, 176.0], ["M9", 440.68, 178.0], ["M9", 440.68, 180.0], ["M9", 440.68, 182.0], ["M9", 440.68, 184.0], ["M9", 440.68, 186.0], ["M9", 440.68, 188.0], ["M9", 483.88, 52.0], ["M9", 483.88, 54.0], ["M9", 483.88, 56.0], ["M9", 483.88, 58.0], ["M9", 483.88, 60.0], ["M9", 483.88, 62.0], ["M9", 483.88, 64.0], ["M9", 483.88, 66.0], ["M9", 483.88, 68.0], ["M9", 483.88, 132.0], ["M9", 483.88, 134.0], ["M9", 483.88, 136.0], ["M9", 483.88, 138.0], ["M9", 483.88, 140.0], ["M9", 483.88, 142.0], ["M9", 483.88, 144.0], ["M9", 483.88, 146.0], ["M9", 483.88, 148.0], ["M9", 483.88, 212.0], ["M9", 483.88, 214.0], ["M9", 483.88, 216.0], ["M9", 483.88, 218.0], ["M9", 483.88, 220.0], ["M9", 483.88, 222.0], ["M9", 483.88, 224.0], ["M9", 483.88, 226.0], ["M9", 483.88, 228.0]]
sources.VSS = [["M9", 5.08, 52.0], ["M9", 5.08, 54.0], ["M9", 5.08, 56.0], ["M9", 5.08, 58.0], ["M9", 5.08, 60.0], ["M9", 5.08, 62.0], ["M9", 5.08, 64.0], ["M9", 5.08, 66.0], ["M9", 5.08, 68.0], ["M9", 5.08, 132.0], ["M9", 5.08, 134.0], ["M9", 5.08, 136.0], ["M9", 5.08, 138.0], ["M9", 5.08, 140.0], ["M9", 5.08, 142.0], ["M9", 5.08, 144.0], ["M9", 5.08, 146.0], ["M9", 5.08, 148.0], ["M9", 5.08, 212.0], ["M9", 5.08, 214.0], ["M9", 5.08, 216.0], ["M9", 5.08, 218.0], ["M9", 5.08, 220.0], ["M9", 5.08, 222.0], ["M9", 5.08, 224.0], ["M9", 5.08, 226.0], ["M9", 5.08, 228.0], ["M9", 55.48, 12.0], ["M9", 55.48, 14.0], ["M9", 55.48, 16.0], ["M9", 55.48, 18.0], ["M9", 55.48, 20.0], ["M9", 55.48, 22.0], ["M9", 55.48, 24.0], ["M9", 55.48, 26.0], ["M9", 55.48, 28.0], ["M9", 55.48, 92.0], ["M9", 55.48, 94.0], ["M9", 55.48, 96.0], ["M9", 55.48, 98.0], ["M9", 55.48, 100.0], ["M9", 55.48, 102.0], ["M9", 55.48, 104.0], ["M9", 55.48, 106.0], ["M9", 55.48, 108.0], ["M9", 55.48, 172.0], ["M9", 55.48, 174.0], ["M9", 55.48, 176.0], ["M9", 55.48, 178.0], ["M9", 55.48, 180.0], ["M9", 55.48, 182.0], ["M9", 55.48, 184.0], ["M9", 55.48, 186.0], ["M9", 55.48, 188.0], ["M9", 91.48, 52.0], ["M9", 91.48, 54.0], ["M9", 91.48, 56.0], ["M9", 91.48, 58.0], ["M9", 91.48, 60.0], ["M9", 91.48, 62.0], ["M9", 91.48, 64.0], ["M9", 91.48, 66.0], ["M9", 91.48, 68.0], ["M9", 91.48, 132.0], ["M9", 91.48, 134.0], ["M9", 91.48, 136.0], ["M9", 91.48, 138.0], ["M9", 91.48, 140.0], ["M9", 91.48, 142.0], ["M9", 91.48, 144.0], ["M9", 91.48, 146.0], ["M9", 91.48, 148.0], ["M9", 91.48, 212.0], ["M9", 91.48, 214.0], ["M9", 91.48, 216.0], ["M9", 91.48, 218.0], ["M9", 91.48, 220.0], ["M9", 91.48, 222.0], ["M9", 91.48, 224.0], ["M9", 91.48, 226.0], ["M9", 91.48, 228.0], ["M9", 134.68, 12.0], ["M9", 134.68, 14.0], ["M9", 134.68, 16.0], ["M9", 134.68, 18.0], ["M9", 134.68, 20.0], ["M9", 134.68, 22.0], ["M9", 134.68, 24.0], ["M9", 134.68, 26.0], ["M9", 134.68, 28.0], ["M9", 134.68, 92.0], ["M9", 134.68, 94.0], ["M9", 134.68, 96.0], ["M9", 134.68, 98.0], ["M9", 134.68, 100.0], ["M9", 134.68, 102.0], ["M9", 134.68, 104.0], ["M9", 134.68, 106.0], ["M9", 134.68, 108.0], ["M9", 134.68, 172.0], ["M9", 134.68, 174.0], ["M9", 134.68, 176.0], ["M9", 134.68, 178.0], ["M9", 134.68, 180.0], ["M9", 134.68, 182.0], ["M9", 134.68, 184.0], ["M9", 134.68, 186.0], ["M9", 134.68, 188.0], ["M9", 177.88, 52.0], ["M9", 177.88, 54.0], ["M9", 177.88, 56.0], ["M9", 177.88, 58.0], ["M9", 177.88, 60.0], ["M9", 177.88, 62.0], ["M9", 177.88, 64.0], ["M9", 177.88, 66.0], ["M9", 177.88, 68.0], ["M9", 177.88, 132.0], ["M9", 177.88, 134.0], ["M9", 177.88, 136.0], ["M9", 177.88, 138.0], ["M9", 177.88, 140.0], ["M9", 177.88, 142.0], ["M9", 177.88, 144.0], ["M9", 177.88, 146.0], ["M9", 177.88, 148.0], ["M9", 177.88, 212.0], ["M9", 177.88, 214.0], ["M9", 177.88, 216.0], ["M9", 177.88, 218.0], ["M9", 177.88, 220.0], ["M9", 177.88, 222.0], ["M9", 177.88, 224.0], ["M9", 177.88, 226.0], ["M9", 177.88, 228.0], ["M9", 221.08, 12.0], ["M9", 221.08, 14.0], ["M9", 221.08, 16.0], ["M9", 221.08, 18.0], ["M9", 221.08, 20.0], ["M9", 221.08, 22.0], ["M9", 221.08, 24.0], ["M9", 221.08, 26.0], ["M9", 221.08, 28.0], ["M9", 221.08, 92.0], ["M9", 221.08, 94.0], ["M9", 221.08, 96.0], ["M9", 221.08, 98.0], ["M9", 221.08, 100.0], ["M9", 221.08, 102.0], ["M9", 221.08, 104.0], ["M9", 221.08, 106.0], ["M9", 221.08, 108.0], ["M9", 221.08, 172.0], ["M9", 221.08, 174.0], ["M9", 221.08, 176.0], ["M9", 221.08, 178.0], ["M9", 221.08, 180.0], ["M9", 221.08, 182.0], ["M9", 221.08, 184.0], ["M9", 221.08, 186.0], ["M9", 221.08, 188.0], ["M9", 264.28, 52.0], ["M9", 264.28, 54.0], ["M9", 264.28, 56.0], ["M9", 264.28, 58.0], ["M9", 264.28, 60.0], ["M9", 264.28, 62.0], ["M9", 264.28, 64.0], ["M9", 264.28, 66.0], ["M9", 264.28, 68.0], ["M9", 264.28, 132.0], ["M9", 264.28, 134.0], ["M9", 264.28, 136.0], ["M9", 264.28, 138.0], ["M9", 264.28, 140.0], ["M9", 264.28, 142.0], ["M9", 264.28, 144.0], ["M9", 264.28, 146.0], ["M9", 264.28, 148.0], ["M9", 264.28, 212.0], ["M9", 264.28, 214.0], ["M9", 264.28, 216.0], ["M9", 264.28, 218.0], ["M9", 264.28, 220.0], ["M9", 264.28, 222.0], ["M9", 264.28, 224.0], ["M9", 264.28, 226.0], ["M9", 264.28, 228.0], ["M9", 307.48, 12.0], ["M9", 307.48, 14.0], ["M9", 307.48, 16.0], ["M9", 307.48, 18.0], ["M9", 307.48, 20.0], ["M9", 307.48, 22.0], ["M9", 307.48, 24.0], ["M9", 307.48, 26.0], ["M9", 307.48, 28.0], ["M9", 307.48, 92.0], ["M9", 307.48, 94.0], ["M9", 307.48, 96.0], ["M9", 307.48, 98.0], ["M9", 307.48, 100.0], ["M9", 307.48, 102.0], ["M9", 307.48, 104.0], ["M9", 307.48, 106.0], ["M9", 307.48, 108.0], ["M9", 307.48, 172.0], ["M9", 307.48, 174.0], ["M9", 307.48, 176.0], ["M9", 307.48, 178.0], ["M9", 307.48, 180.0], ["M9", 307.48, 182.0], ["M9", 307.48, 184.0], ["M9", 307.48, 186.0], ["M9", 307.48, 188.0], ["M9", 350.68, 52.0], ["M9", 350.68, 54.0], ["M9", 350.68, 56.0], ["M9", 350.68, 58.0], ["M9", 350.68, 60.0], ["M9", 350.68, 62.0], ["M9", 350.68, 64.0], ["M9", 350.68, 66.0], ["M9", 350.68, 68.0], ["M9", 350.68, 132.0], ["M9", 350.68, 134.0], ["M9", 350.68, 136.0], ["M9", 350.68, 138.0], ["M9", 350.68, 140.0], ["M9", 350.68, 142.0], ["M9", 350.68, 144.0], ["M9", 350.68, 146.0], ["M9", 350.68, 148.0], ["M9", 350.68, 212.0], ["M9", 350.68, 214.0], ["M9", 350.68, 216.0], ["M9", 350.68, 218.0], ["M9", 350.68, 220.0], ["M9", 350.68, 222.0], ["M9", 350.68, 224.0], ["M9", 350.68, 226.0], ["M9", 350.68, 228.0], ["M9", 401.08, 12.0], ["M9", 401.08, 14.0], ["M9", 401.08, 16.0], ["M9", 401.08, 18.0], ["M9", 401.08, 20.0], ["M9", 401.08, 22.0], ["M9", 401.08, 24.0], ["M9", 401.08, 26.0], ["M9", 401.08, 28.0], ["M9", 401.08, 92.0], ["M9", 401.08, 94.0], ["M9", 401.08, 96.0], ["M9", 401.08, 98.0], ["M9", 401.08, 100.0], ["M9", 401.08, 102.0], ["M9", 401.08, 104.0], ["M9", 401.08, 106.0], ["M9", 401.08, 108.0], ["M9", 401.08, 172.0], ["M9", 401.08, 174.0], ["M9", 401.08, 176.0], ["M9", 401.08, 178.0], ["M9", 401.08, 180.0], ["M9", 401.08, 182.0], ["M9", 401.08, 184.0], ["M9", 401.08, 186.0], ["M9", 401.08, 188.0], ["M9", 444.28, 52.0], ["M9", 444.28, 54.0], ["M9", 444.28, 56.0], ["M9", 444.28, 58.0], ["M9", 444.28, 60.0], ["M9", 444.28, 62.0], ["M9", 444.28, 64.0], ["M9", 444.28, 66.0], ["M9", 444.28, 68.0], ["M9", 444.28, 132.0], ["M9", 444.28, 134.0], ["M9", 444.28, 136.0], ["M9", 444.28, 138.0], ["M9", 444.28, 140.0], ["M9", 444.28, 142.0], ["M9", 444.28, 144.0], ["M9", 444.28, 146.0], ["M9", 444.28, 148.0], ["M9", 444.28, 212.0], ["M9", 444.28, 214.0], ["M9", 444.28, 216.0], ["M9", 444.28, 218.0], ["M9", 444.28, 220.0], ["M9", 444.28, 222.0], ["M9", 444.28, 224.0], ["M9", 444.28, 226.0], ["M9", 444.28, 228.0], ["M9", 480.28, 12.0], ["M9", 480.28, 14.0], ["M9", 480.28, 16.0], ["M9", 480.28, 18.0], ["M9", 480.28, 20.0], ["M9", 480.28, 22.0], ["M9", 480.28, 24.0], ["M9", 480.28, 26.0], ["M9", 480.28, 28.0], ["M9", 480.28, 92.0], ["M9", 480.28, 94.0], ["M9", 480.28, 96.0], ["M9", 480.28, 98.0], ["M9", 480.28, 100.0], ["M9", 480.28, 102.0], ["M9", 480.28, 104.0], ["M9", 480.28, 106.0], ["M9", 480.28, 108.0], ["M9", 480.28, 172.0], ["M9", 480.28, 174.0], ["M9", 480.28, 176.0], ["M9", 480.28, 178.0], ["M9", 480.28, 180.0], ["M9", 480.28, 182.0], ["M9", 480.28, 184.0], ["M9", 480.28, 186.0], ["M9", 480.28, 188.0]]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave treats NONSEQ and SEQ transfers alike, so only ahb_htrans[1] tells a transfer from IDLE or BUSY"

# The block's logic power may reach 169.7 mW at the workload, 10% below the
# 188.6 mW of release 1.0, shared as 34.6 mW a partition and 31.1 mW for the
# top's own logic (4 x 34.6 + 31.1 = 169.5).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 31.1
