kind = "block"
kit = "asap7"
cells = 116000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_media"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_media"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=workload"
from_ns = 0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_sector_cycles"
max = 900

[[goal]]
figure = "bench_max_resume_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 49050

[[goal]]
figure = "bench_sector_cycles"
max = 775

[[goal]]
figure = "workload_ns"
min = 11900

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 47.0
