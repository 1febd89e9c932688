kind = "block"
kit = "asap7"
cells = 113000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 0.8

[timing]
max_delay_ns = 0.709

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_window_cycles"
max = 16384

[[goal]]
figure = "bench_burst_cycles"
max = 16384

[[goal]]
figure = "die_area_um2"
max = 26200

[[goal]]
figure = "power_mw"
max = 85

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 44
