# laumontite-srsf per-RU partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 5 mW a macro in total: the view charges about 3.9 mW at a free-running clock
[power]
macro_mw.fakeram_256x64 = 1.1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# outline at 62% utilization: (7,476 um2 of cells with scan flops + 5,618 um2
# of the withdrawn macros' area) / 0.62 = 21,119 um2 of core, 113.886 x 191.16 um
# with its ring; it never grows with the rebank
[[goal]]
figure = "die_area_um2"
max = 21800
