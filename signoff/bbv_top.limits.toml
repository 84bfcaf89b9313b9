# bbv_top: the veto subsystem with its four sector partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]
optional = true

[[timing.port]]
name = ["link0_*", "link1_*", "link2_*", "link3_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["veto_*", "summary_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_map"
max = 72

[[goal]]
figure = "bench_max_latency_cycles"
max = 33

[[goal]]
figure = "bench_max_mbist_cycles"
max = 6000

# Outline at the specification's utilization: the four sectors at 54% with
# their halos, the top's standard cells at 54% and the snapshot SRAMs with
# halos, in a rectangle 1.5 times as tall as it is wide whose width leaves
# room for the stack on the west.
[[goal]]
figure = "die_area_um2"
max = 4500000
