include = ["signoff/bbv_top.limits.toml", "signoff/bbv_top.sources.toml"]
design = "design.json"
# About seven times the sector's die, four sectors' GDS inside
patience = 3

# The sector's views: those of the routed sector, or of the placed one for
# an early run
[vars]
sector_views = "build/bbv_sector/abstract"

[files]
synth = "build/bbv_top/1_synth.v"
odb = "build/bbv_top/results/6_final.odb"
gds = "build/bbv_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bbv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bbv_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/bbv_top.mbist.sdc"]

# Register-port clock after its test mux
[[timing.clock]]
name = "port_clk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "port_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Budgets the specification leaves to the project
[[timing.port]]
name = ["link0_*", "link1_*", "link2_*", "link3_*"]
modes = ["shift"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["veto_*", "summary_*", "bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[macro]]
name = "bbv_sector"
lef = "$sector_views/bbv_sector.lef"
gds = "build/bbv_sector/results/6_final.gds"
lib = { slow = "$sector_views/bbv_sector_slow.lib", typical = "$sector_views/bbv_sector_typ.lib", fast = "$sector_views/bbv_sector_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_request", "u_reg_port.core_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_running"]
reason = "the port's view of the core reset, back into the core through a two-flop synchronizer, so that the core takes no request until the port has seen its reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "held from the request until the core has seen it through the request synchronizer and copied them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
reason = "held while the acknowledge is high, and taken by the port side only once the acknowledge synchronizer shows it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset asserts asynchronously and is released through a reset synchronizer of its own domain; rst_n also clears the port's copy of the core reset, a reset synchronizer whose output reaches the port only through a second synchronizer"

# The supply feed points are written from the routed grid
[[rebuilt]]
committed = "signoff/bbv_top.sources.toml"
built = "build/bbv_top/power_sources.toml"

[[inserted]]
hold = { scan_en = 0, "u_sector*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are replaced and stitched by location after global placement, and top segments are put ahead of the sectors' scan inputs, which only shift mode reads"
