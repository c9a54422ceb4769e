# Skrymir-ICIC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned 82,000 cells, held to twice that
cells = 164000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# static drop at the slow corner, every macro active at its assumed power
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "ck_fab"
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.010, 0.080]

[[timing.clock]]
name = "ck_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "ck_fab"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.080]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pth_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "car_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.400]
output_ns = [0.0, 1.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the fabric's HRESETn, released on a ck_fab edge
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 1.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# drivers and loads of clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload: 256 paths and three iterations within 8191 sample periods of the shortest 8K symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 1254000

[[goal]]
figure = "bench_iterations"
min = 3

[[goal]]
figure = "bench_paths"
min = 256

# outline fixed at RTL freeze: 62% starting utilization at 1.3:1, die 444.42 x 342.36 um
[[goal]]
figure = "die_area_um2"
min = 152100
max = 152200
