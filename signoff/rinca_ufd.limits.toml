kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 1.0, fakeram_256x128 = 2.5, fakeram7_64x256 = 2.5 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# functional interfaces
[[timing.port]]
name = ["syn_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cor_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports carry no function in func, so half the period serves where they are timed at all
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
optional = true

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput and latency bounds, from the testbench's FIGURE lines
[[goal]]
figure = "bench_slide_cycles"
max = 15300

[[goal]]
figure = "bench_max_hop_cycles"
max = 5

[[goal]]
figure = "bench_max_ft_cycles"
max = 3

# the outline set at RTL freeze: a 2:1 die of 351.54 x 177.12 um around a core of
# 347.22 x 172.80 um, 48% of it filled by the frozen netlist's cells and macros
[[goal]]
figure = "die_area_um2"
min = 62260
max = 62270
