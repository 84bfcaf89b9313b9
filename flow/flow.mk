# Physical design flow: ORFS synthesis, then our own OpenROAD stages per level

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build
override FLOW_BUILD := $(abspath $(FLOW_BUILD))
# Placement and routing repeat exactly only at a fixed thread count. The
# recorded runs use 8.
NUM_CORES ?= 8

ifeq ($(strip $(FLOW_HOME)),)
  $(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

# ORFS make for one level, with build/LEVEL as its work area. ORFS's own
# steps share scratch files, so it runs one job at a time even under make -j.
flow_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) $(flow_orfs_vars_$(1))

# Stamps hold a hash of a stage's input contents. A stamp is rewritten only
# when the hash changes, so a stage reruns on new content, never on new dates.
flow_hash = { cd $(FLOW_ROOT) && for f in $(sort $(patsubst $(FLOW_ROOT)/%,%,$(1))); do \
  test -f "$$f" || { echo "missing flow input $$f" >&2; exit 1; }; \
  echo "$$f"; cat "$$f"; done; } | sha256sum
flow_stamp = mkdir -p $(dir $(2)) && $(call flow_hash,$(1)) > $(2).new && \
  if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi

FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts
FLOW_COMMON = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/tracks.tcl $(FLOW_SCRIPTS)/routing.tcl \
  $(FLOW_SCRIPTS)/rows.tcl

SECTOR_RTL ?= $(filter-out %/bbv_top.sv $(wildcard $(FLOW_ROOT)/rtl/top_*.sv),$(wildcard $(FLOW_ROOT)/rtl/*.sv))
TOP_RTL ?= $(filter-out %/bbv_sector.sv $(wildcard $(FLOW_ROOT)/rtl/sector_*.sv),$(wildcard $(FLOW_ROOT)/rtl/*.sv))
SECTOR_SDC ?= $(FLOW_ROOT)/flow/constraints/bbv_sector.func.sdc
TOP_SDC ?= $(FLOW_ROOT)/flow/constraints/bbv_top.func.sdc
override SECTOR_RTL := $(abspath $(SECTOR_RTL))
override TOP_RTL := $(abspath $(TOP_RTL))
override SECTOR_SDC := $(abspath $(SECTOR_SDC))
override TOP_SDC := $(abspath $(TOP_SDC))

# The sector's views that the top is built on. Sign-off builds read those of
# the routed sector. CI's early checks of the top read views of the placed
# sector (SECTOR_VIEWS_STAGE=placed), so that they need no routed sector.
SECTOR_VIEWS_STAGE ?= routed
sector_views_folder_routed = abstract
sector_views_folder_placed = abstract_placed
ifeq ($(sector_views_folder_$(SECTOR_VIEWS_STAGE)),)
  $(error SECTOR_VIEWS_STAGE must be routed or placed)
endif
SECTOR_VIEWS = $(FLOW_BUILD)/bbv_sector/$(sector_views_folder_$(SECTOR_VIEWS_STAGE))
flow_orfs_vars_bbv_top = SECTOR_VIEWS=$(SECTOR_VIEWS)

flow_rtl_bbv_sector = $(SECTOR_RTL)
flow_rtl_bbv_top = $(TOP_RTL)
flow_sdc_bbv_sector = $(SECTOR_SDC)
flow_sdc_bbv_top = $(TOP_SDC)
# The mode files source a shared file beside them
flow_sdc_files = $(flow_sdc_$(1)) $(wildcard $(dir $(flow_sdc_$(1)))$(1).sdc)
# The top reads the sector's views, so it reruns when they change, not
# whenever the sector reruns
flow_extra_bbv_sector =
flow_extra_bbv_top = $(addprefix $(SECTOR_VIEWS)/,bbv_sector.lef bbv_sector_slow.lib bbv_sector_fast.lib \
  bbv_sector_typ.lib bbv_sector.scan bbv_sector.clock)

.PHONY: FORCE
FORCE:

# Synthesis: ORFS from a clean start, then its database is copied to build/LEVEL
define flow_synth_rules
$(FLOW_BUILD)/$(1)/1_synth.sum: FORCE $(if $(flow_extra_$(1)),| $(SECTOR_VIEWS)/abstract.done)
	@$$(call flow_stamp,$(FLOW_ROOT)/flow/$(1)/config.mk $(flow_rtl_$(1)) \
	  $(call flow_sdc_files,$(1)) $(flow_extra_$(1)),$$@)

$(FLOW_BUILD)/$(1)/1_synth.odb: $(FLOW_BUILD)/$(1)/1_synth.sum
	$(call flow_orfs,$(1)) clean_synth
	$(call flow_orfs,$(1)) VERILOG_FILES="$(flow_rtl_$(1))" SDC_FILE=$(flow_sdc_$(1)) synth
	cp $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/1_synth.v
	cp $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_synth.odb $$@
endef

# One OpenROAD stage: level, stage, script, previous stage, the level's own
# scripts it reads, other shared scripts it runs
define flow_stage_rules
$(FLOW_BUILD)/$(1)/$(2).sum: FORCE | $(FLOW_BUILD)/$(1)/$(4).odb
	@$$(call flow_stamp,$(FLOW_BUILD)/$(1)/$(4).sum $(FLOW_SCRIPTS)/$(3).tcl \
	  $(5:%=$(FLOW_ROOT)/flow/$(1)/%.tcl) $(6:%=$(FLOW_SCRIPTS)/%.tcl) $(FLOW_ROOT)/flow/$(1)/config.mk \
	  $(FLOW_COMMON) $(call flow_sdc_files,$(1)) $(wildcard $(FLOW_ROOT)/flow/$(1)/wire_rc.tcl),$$@)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sum
	$(call flow_orfs,$(1)) SDC_FILE=$(flow_sdc_$(1)) RUN_LOG_NAME_STEM=$(2) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/$(3).tcl run
endef

# Final stage: database, netlist, DEF and SPEF, then the GDS streamed by the
# flow with the macros' layouts merged in, and the constraints of each mode
flow_results = $(FLOW_BUILD)/$(1)/results
flow_orfs_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
define flow_final_rules
$(call flow_results,$(1))/6_final.sum: FORCE | $(FLOW_BUILD)/$(1)/12_eco_fix.odb
	@$$(call flow_stamp,$(FLOW_BUILD)/$(1)/12_eco_fix.sum $(FLOW_SCRIPTS)/final.tcl \
	  $(FLOW_ROOT)/flow/$(1)/config.mk $(FLOW_COMMON) $(call flow_sdc_files,$(1)) \
	  $(wildcard $(FLOW_ROOT)/flow/constraints/$(1).*.sdc),$$@)

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/6_final.sum
	$(call flow_orfs,$(1)) SDC_FILE=$(flow_sdc_$(1)) RUN_LOG_NAME_STEM=13_final \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/final.tcl run
	rm -f $(call flow_orfs_results,$(1))/6_1_merged.gds $(call flow_orfs_results,$(1))/6_final.gds
	$(call flow_orfs,$(1)) do-gds
	cp $(call flow_orfs_results,$(1))/6_final.gds $$@.new
	cp $(FLOW_ROOT)/flow/constraints/$(1).sdc $(wildcard $(FLOW_ROOT)/flow/constraints/$(1).*.sdc) \
	  $(call flow_results,$(1))/
	mv $$@.new $$@

$(addprefix $(call flow_results,$(1))/6_final.,odb v spef): $(call flow_results,$(1))/6_final.gds ;
endef

# Checks read a database and write no output of their own. The early check
# runs once the chains are stitched, since unstitched scan pins would read as
# unconstrained endpoints.
flow_check = $(call flow_orfs,$(1)) SDC_FILE=$(flow_sdc_$(1)) RUN_LOG_NAME_STEM=check_$(2)_$(3) \
  RUN_SCRIPT=$(FLOW_SCRIPTS)/check_$(2).tcl CHECK_ODB=$(FLOW_BUILD)/$(1)/$(3).odb CHECK_STAGE=$(4) run

define flow_check_rules
.PHONY: check-early-$(1) check-floorplan-$(1)
check-early-$(1): $(FLOW_BUILD)/$(1)/6_scan_stitch.odb
	$(call flow_check,$(1),early,6_scan_stitch,placed)

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/3_scan.odb $(FLOW_BUILD)/$(1)/7_detail_place.odb
	$(call flow_check,$(1),floorplan,3_scan,start)
	$(call flow_check,$(1),floorplan,7_detail_place,placed)
endef

define flow_level_rules
$(call flow_synth_rules,$(1))
$(call flow_stage_rules,$(1),2_floorplan,floorplan,1_synth,floorplan pins)
$(call flow_stage_rules,$(1),3_scan,scan_replace,2_floorplan)
$(call flow_stage_rules,$(1),4_pdn,pdn,3_scan,pdn)
$(call flow_stage_rules,$(1),5_global_place,global_place,4_pdn,pins)
$(call flow_stage_rules,$(1),6_scan_stitch,scan_stitch,5_global_place,scan_stitch)
$(call flow_stage_rules,$(1),7_detail_place,detail_place,6_scan_stitch)
$(call flow_stage_rules,$(1),8_cts,cts,7_detail_place,,block_clock)
$(call flow_stage_rules,$(1),9_cts_repair,cts_repair,8_cts)
$(call flow_stage_rules,$(1),10_global_route,global_route,9_cts_repair)
$(call flow_stage_rules,$(1),11_detail_route,detail_route,10_global_route)
$(call flow_stage_rules,$(1),12_eco,eco,11_detail_route,,extract eco_round block_clock)
$(call flow_stage_rules,$(1),12_eco_fix,eco_fix,12_eco,,extract eco_round block_clock)
$(call flow_final_rules,$(1))
$(call flow_check_rules,$(1))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) final-$(1) image-$(1) image-routed-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.odb
floorplan-$(1): $(FLOW_BUILD)/$(1)/4_pdn.odb
place-$(1): $(FLOW_BUILD)/$(1)/7_detail_place.odb
cts-$(1): $(FLOW_BUILD)/$(1)/9_cts_repair.odb
groute-$(1): $(FLOW_BUILD)/$(1)/10_global_route.odb
route-$(1): $(FLOW_BUILD)/$(1)/11_detail_route.odb
final-$(1): $(FLOW_BUILD)/$(1)/results/6_final.gds
image-$(1): $(FLOW_BUILD)/$(1)/7_detail_place.odb
	QT_QPA_PLATFORM=offscreen $(call flow_orfs,$(1)) RUN_LOG_NAME_STEM=image RUN_SCRIPT=$(FLOW_SCRIPTS)/image.tcl \
	  IMAGE_STAGE=7_detail_place IMAGE_NAME=placed run
	convert $(FLOW_BUILD)/$(1)/$(1)_placed.png -resize 560x -colors 64 $(FLOW_ROOT)/runs/$(1)_placed.png

image-routed-$(1): $(FLOW_BUILD)/$(1)/results/6_final.gds
	QT_QPA_PLATFORM=offscreen $(call flow_orfs,$(1)) RUN_LOG_NAME_STEM=image RUN_SCRIPT=$(FLOW_SCRIPTS)/image.tcl \
	  IMAGE_STAGE=results/6_final IMAGE_NAME=routed run
	convert $(FLOW_BUILD)/$(1)/$(1)_routed.png -resize 560x -colors 64 $(FLOW_ROOT)/runs/$(1)_routed.png
endef

$(foreach level,bbv_sector bbv_top,$(eval $(call flow_level_rules,$(level))))

# Views of a level: LEF, and one Liberty view a corner, each written in a
# session of its own so that no corner sees another's delays. Arguments:
# level, views folder, stage database, the target that builds it. The top is
# built on the sector's.
define flow_abstract_rules
$(FLOW_BUILD)/$(1)/$(2)/abstract.sum: FORCE | $(4)
	@$$(call flow_stamp,$(FLOW_BUILD)/$(1)/$(3).sum $(FLOW_SCRIPTS)/abstract.tcl \
	  $(FLOW_COMMON),$$@)

$(FLOW_BUILD)/$(1)/$(2)/abstract.done: $(FLOW_BUILD)/$(1)/$(2)/abstract.sum
	$(foreach corner,slow fast typ,$(call flow_orfs,$(1)) SDC_FILE=$(flow_sdc_$(1)) \
	  RUN_LOG_NAME_STEM=$(2)_$(corner) RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl ABSTRACT_CORNER=$(corner) \
	  ABSTRACT_STAGE=$(3) ABSTRACT_VIEWS=$(FLOW_BUILD)/$(1)/$(2) run && ) true
	touch $$@
endef

$(foreach level,bbv_sector bbv_top,$(eval $(call flow_abstract_rules,$(level),abstract,results/6_final,\
  $(call flow_results,$(level))/6_final.gds)))
$(eval $(call flow_abstract_rules,bbv_sector,abstract_placed,7_detail_place,$(FLOW_BUILD)/bbv_sector/7_detail_place.odb))

.PHONY: abstract-bbv_sector abstract-bbv_top abstract-placed-bbv_sector
abstract-bbv_sector: $(FLOW_BUILD)/bbv_sector/abstract/abstract.done
abstract-bbv_top: $(FLOW_BUILD)/bbv_top/abstract/abstract.done
abstract-placed-bbv_sector: $(FLOW_BUILD)/bbv_sector/abstract_placed/abstract.done

# The placed views' timing is an estimate, so the top is taken no further
# than its scan stage on them
ifeq ($(SECTOR_VIEWS_STAGE),placed)
$(FLOW_BUILD)/bbv_top/4_pdn.sum: flow-placed-views-limit
endif
.PHONY: flow-placed-views-limit
flow-placed-views-limit:
	@echo "bbv_top: the sector's placed views serve the top up to its scan stage only" >&2; exit 1

# The top's supply feed points for sign-off, from its routed grid. The
# configuration includes a committed copy, which sign-off compares with this.
$(FLOW_BUILD)/bbv_top/power_sources.toml: $(FLOW_BUILD)/bbv_top/results/6_final.gds $(FLOW_SCRIPTS)/power_sources.tcl
	WORK_HOME=$(FLOW_BUILD)/bbv_top POWER_SOURCES_OUT=$@.new openroad -no_init -exit -threads 1 \
	  $(FLOW_SCRIPTS)/power_sources.tcl
	mv $@.new $@

# Wire capacitance a layer for a level's global-route estimates, fitted to
# its routed database and committed, since the flow reads it before routing
.PHONY: wire-rc-bbv_top
wire-rc-bbv_top: $(FLOW_BUILD)/bbv_top/results/6_final.gds
	$(call flow_orfs,bbv_top) SDC_FILE=$(flow_sdc_bbv_top) RUN_LOG_NAME_STEM=wire_rc \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/wire_rc_lengths.tcl WIRE_RC_CSV=$(FLOW_BUILD)/bbv_top/wire_rc.csv run
	python3 $(FLOW_SCRIPTS)/fit_wire_rc.py $(FLOW_BUILD)/bbv_top/wire_rc.csv --level bbv_top \
	  --out $(FLOW_ROOT)/flow/bbv_top/wire_rc.tcl

.PHONY: power-sources-bbv_top
power-sources-bbv_top: $(FLOW_BUILD)/bbv_top/power_sources.toml

.PHONY: synth floorplan place flow-checks flow-ci
synth: synth-bbv_sector synth-bbv_top
floorplan: floorplan-bbv_sector floorplan-bbv_top
place: place-bbv_sector place-bbv_top
flow-checks: check-early-bbv_sector check-floorplan-bbv_sector check-early-bbv_top check-floorplan-bbv_top

# The top's floorplan rules (stack, channels, pin edges, macros) need only its floorplan
.PHONY: check-floorplan-start-bbv_top
check-floorplan-start-bbv_top: $(FLOW_BUILD)/bbv_top/3_scan.odb
	$(call flow_check,bbv_top,floorplan,3_scan,start)

# CI: the sector through global placement and stitching with its checks, then
# the placed checks, and the top's floorplan
flow-ci: check-early-bbv_sector check-floorplan-bbv_sector check-floorplan-start-bbv_top
