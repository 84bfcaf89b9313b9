include = "signoff/bbv_sector.limits.toml"
design = "designs/bbv_sector.json"

[files]
synth = "build/bbv_sector/1_synth.v"
odb = "build/bbv_sector/results/6_final.odb"
gds = "build/bbv_sector/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bbv_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bbv_sector.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/bbv_sector.mbist.sdc"]

# Partition port budgets: 2.0 ns beside the inputs and 1.5 ns beside the
# outputs of each cross-level path. The minimum is what the driving side
# gives at the fast corner: a neighbour's output register and buffer, or a
# top register's clock-to-Q less 0.03 ns.
[[timing.port]]
name = ["link_data*", "link_valid", "link_start"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["edge_prev_in_*", "edge_next_in_*"]
input_ns = [0.15, 5.5]

[[timing.port]]
name = ["run_enable", "threshold*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "bist_start"]
input_ns = [0.08, 5.5]

[[timing.port]]
name = ["edge_prev_out_*", "edge_next_out_*", "map_start", "map_end", "clus_*", "cfg_ack", "cfg_rdata*", "bist_done", "bist_fail"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.15, 3.5]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are replaced and stitched by location after global placement"

# The snapshot SRAM sits in the top, where the bench tests this partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]
