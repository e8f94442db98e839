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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave treats NONSEQ and SEQ transfers alike, so only ahb_htrans[1] tells a transfer from IDLE or BUSY"
