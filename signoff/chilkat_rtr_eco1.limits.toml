# chilkat_rtr_eco1: limits from the specification, the same as chilkat_rtr's

kind = "block"
kit  = "asap7"

# planned size is about 80,000 placed cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.5, fakeram7_256x32 = 1.5 }

# ---------------------------------------------------------------- clocks
[timing]
max_delay_ns = 0.941

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_apb"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- ports, functional
[[timing.port]]
name      = "link_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "local_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "phy_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_throughput_gbps"
min    = 952

[[goal]]
figure = "bench_head_latency_cycles"
max    = 7

# outline fixed at RTL freeze: die 145.10 x 201.42 um (core 140.78 x 197.10 um at 48% starting utilization)
[[goal]]
figure = "die_area_um2"
max    = 29227
