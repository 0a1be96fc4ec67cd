# Kisangani-L4LB rewrite stage, sign-off limits from the specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of about 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry supply only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power counted for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress, the parser abuts the block
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# egress, the deparser sits across the pipeline
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# one head per core cycle, less one cycle per table write
[[goal]]
figure = "bench_heads_per_kcycle"
min = 1000

# pass latency, hit or miss, without back-pressure cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# outline fixed at RTL freeze: the L's 245 by 245 um bounding box, at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 60025
