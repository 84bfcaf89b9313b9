# bbv_top synthesis and flow settings for ORFS

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build

export DESIGN_NAME = bbv_top
export PLATFORM = ihp-sg13g2

# Sources and constraints. The sector is a hardened block here, read from
# its Liberty view, so its own sources stay out.
export SYNTH_HDL_FRONTEND = slang
# The snapshot logger's pair loops unroll past slang's default limit of 4000
export SYNTH_SLANG_ARGS = --unroll-limit=100000
export VERILOG_FILES ?= $(filter-out $(PROJECT_ROOT)/rtl/bbv_sector.sv $(wildcard $(PROJECT_ROOT)/rtl/sector_*.sv), \
                          $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/bbv_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Snapshot SRAMs and the sector views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
SECTOR_VIEWS ?= $(FLOW_BUILD)/bbv_sector/abstract
export ADDITIONAL_LEFS = $(TOP_MACROS:%=$(SRAM_DIR)/lef/%.lef) $(SECTOR_VIEWS)/bbv_sector.lef
export ADDITIONAL_GDS = $(TOP_MACROS:%=$(SRAM_DIR)/gds/%.gds) $(FLOW_BUILD)/bbv_sector/results/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(TOP_MACROS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib) \
                              $(SECTOR_VIEWS)/bbv_sector_slow.lib
export ADDITIONAL_FAST_LIBS = $(TOP_MACROS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib) \
                              $(SECTOR_VIEWS)/bbv_sector_fast.lib
export ADDITIONAL_TYP_LIBS = $(TOP_MACROS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib) \
                             $(SECTOR_VIEWS)/bbv_sector_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners: synthesis maps against the slow corner, where setup is judged
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES ?= 4

# Floorplan and placement. The die is 1.5 times as tall as it is wide, and
# its width follows from the top's own starting utilization. The pair tests
# read all sixteen clusters and need wiring room more than cell room, so the
# top starts emptier than a sector, and placement packs its cells more
# densely than the mean.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export DIE_ASPECT = 1.5
export START_UTILIZATION ?= 0.42
export MIN_STRIP_WIDTH ?= 300
export MATCHER_WIDTH ?= 1200
export MAX_PLACED_UTILIZATION = 0.70
export MACRO_HALO = 5
export CHANNEL_WIDTH = 30
export PLACE_DENSITY ?= 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# Routing room. The pair tests read all sixteen clusters, and at a starting
# utilization of 0.38 with Metal2 and Metal3 held back as in the sector,
# global routing of the earlier east-strip floorplan ended with 73,324
# overflows. A wider strip and adjustments of 0.3 left 2, but then filled
# Metal2 to the limit across the strip and detailed routing stalled at 25,000
# markers, most of them Metal2 shorts at the pins. Holding back half of
# Metal2 moves wire to Metal4 and Metal5. In the south band the east-west
# wiring of the pair tests then overflowed Metal3 and Metal5 wherever a
# TopMetal1 strap's via stacks take three tracks of a global-route cell (401
# overflows, in columns 37.8 um apart), so Metal3 is held back less than in
# the sector (103). The router stops after 10 rip-up rounds, and the top's
# clock nets take the default rule, since its retries, each after dropping
# the spacing rule of a few clock nets, never ended.
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.5 Metal3 0.3 Metal4-TopMetal1 0.1

# Global-route estimates with the platform's layer values read the top's long
# wires 1.24 times lighter than its extraction, since they give Metal5 half
# its capacitance and TopMetal1 none, and the pair tests then missed by 1.1 ns
# at sign-off after a repair that ended at +0.15 ns. The top's estimates use
# capacitances fitted to its own routed database (make wire-rc-bbv_top).
export WIRE_RC_FILE = $(PROJECT_ROOT)/flow/bbv_top/wire_rc.tcl
export GLOBAL_ROUTE_ITERATIONS = 10
export GLOBAL_ROUTE_ALLOW_CONGESTION = 1
export GLOBAL_ROUTE_CLOCK_NDR = 0

# The sector's ECO repairs reroute every net they touch, and on the top they
# left slews up to 6.5 ns and a reset recovery miss of 6.2 ns that the routed
# database did not have. The top's ECO mends what sign-off reads on the
# routed database, one corner and mode a round: the sectors' clock pins first,
# then setup in the functional
# constraints, then hold in them and in shift, where a chain passes between
# the register port's flops and the core flops (the flow's functional
# constraints give those hops no hold check).
export ECO_ROUNDS = slow:func:clock slow:func:setup fast:func:hold fast:shift:hold slow:shift:hold
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05

# The sector's abstract has no antenna data, so its pins get diodes at routing
export HARDENED_BLOCKS = bbv_sector

# Scan: four chains of the top's own, beside the sectors' sixteen
export SCAN_CHAINS = 4
export SCAN_PORT_CHAINS = 20
export SECTOR_SCAN_REPORT = $(SECTOR_VIEWS)/bbv_sector.scan
