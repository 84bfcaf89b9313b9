# bbv_sector synthesis and flow settings for ORFS

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = bbv_sector
export PLATFORM = ihp-sg13g2

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(filter-out $(PROJECT_ROOT)/rtl/bbv_top.sv $(wildcard $(PROJECT_ROOT)/rtl/top_*.sv), \
                          $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/bbv_sector.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Map banks and boost lookup
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SECTOR_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SECTOR_MACROS:%=$(SRAM_DIR)/lef/%.lef)
export ADDITIONAL_GDS = $(SECTOR_MACROS:%=$(SRAM_DIR)/gds/%.gds)
export ADDITIONAL_SLOW_LIBS = $(SECTOR_MACROS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(SECTOR_MACROS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(SECTOR_MACROS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners: synthesis maps against the slow corner, where setup is judged
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES ?= 4

# Floorplan and placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export START_UTILIZATION = 0.54
export MAX_PLACED_UTILIZATION = 0.70
export MACRO_HALO = 10
export PLACE_DENSITY = 0.62

# Scan
export SCAN_CHAINS = 4
export SCAN_PORT_CHAINS = 4
