# Hand-off views of each level in build/handoff/LEVEL, their constraint check
# in a plain timer, and the sector's port budgets

HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_LEVELS = bbv_sector bbv_top
HANDOFF_MODES = func shift mbist
HANDOFF_SCRIPTS = $(FLOW_SCRIPTS)/handoff_spef.tcl $(FLOW_SCRIPTS)/handoff_sdc.tcl
STA ?= sta
handoff_sta = $(STA) -no_init -no_splash -exit -threads 1

# Liberty an integrator reads beside a level's netlist: the kit's cells and
# SRAMs, and the hand-off views of the blocks inside it
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
handoff_macros_bbv_sector = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
handoff_macros_bbv_top = RM_IHPSG13_1P_256x64_c2_bm_bist
handoff_blocks_bbv_sector =
handoff_blocks_bbv_top = bbv_sector
handoff_cells_slow = slow_1p08V_125C
handoff_cells_fast = fast_1p32V_m40C
handoff_srams_slow = slow_1p08V_125C
handoff_srams_fast = fast_1p32V_m55C
handoff_liberty = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(handoff_cells_$(2)).lib \
  $(foreach macro,$(handoff_macros_$(1)),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_$(handoff_srams_$(2)).lib) \
  $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF)/$(block)/$(block)_$(2).lib)
handoff_blocks_done = $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF)/$(block)/handoff.done)

# ORFS sessions on a level's final database, with their logs in
# build/handoff/work/LEVEL
handoff_orfs = $(call flow_orfs,$(1)) WORK_HOME=$(HANDOFF)/work/$(1) \
  HANDOFF_ODB=$(call flow_results,$(1))/6_final.odb

# The views, then the SPEF of each RC corner and the constraints of each mode,
# each in a session of its own. The constraints are read with both SPEF files
# annotated.
define handoff_rules
$(HANDOFF)/$(1)/handoff.done: $(FLOW_BUILD)/$(1)/abstract/abstract.done $(HANDOFF_SCRIPTS) \
  $(call flow_sdc_files,$(1)) $(HANDOFF_MODES:%=$(dir $(flow_sdc_$(1)))$(1).%.sdc)
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(call flow_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call flow_results,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(addprefix $(FLOW_BUILD)/$(1)/abstract/$(1),.lef _slow.lib _fast.lib _typ.lib) $(HANDOFF)/$(1)/
	$(foreach rc,max min,$(call handoff_orfs,$(1)) RUN_LOG_NAME_STEM=spef_$(rc)_rc \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_spef.tcl HANDOFF_RC=$(rc) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(rc)_rc.spef run && ) true
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_orfs,$(1)) SDC_FILE=$(flow_sdc_$(1)) \
	  RUN_LOG_NAME_STEM=sdc_$(mode) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_sdc.tcl HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$(mode).sdc HANDOFF_SPEF_MAX=$(HANDOFF)/$(1)/$(1)_max_rc.spef \
	  HANDOFF_SPEF_MIN=$(HANDOFF)/$(1)/$(1)_min_rc.spef run && ) true
	touch $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff $(HANDOFF_LEVELS:%=handoff-%)
handoff: $(HANDOFF_LEVELS:%=handoff-%)
$(HANDOFF_LEVELS:%=handoff-%): handoff-%: $(HANDOFF)/%/handoff.done

# Each hand-off SDC in a plain OpenSTA session with the level's hand-off
# netlist, every mode checked before the target fails
handoff_check = CHECK_SDC=$(2) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_DESIGN=$(1) \
  CHECK_LIBERTY="$(call handoff_liberty,$(1),slow)" $(handoff_sta) $(FLOW_SCRIPTS)/check_handoff_sdc.tcl

.PHONY: check-handoff-sdc $(HANDOFF_LEVELS:%=check-handoff-sdc-%) check-handoff-negative
check-handoff-sdc: $(HANDOFF_LEVELS:%=check-handoff-sdc-%)

define handoff_check_rules
check-handoff-sdc-$(1): $(HANDOFF)/$(1)/handoff.done $(call handoff_blocks_done,$(1))
	status=0; for mode in $(HANDOFF_MODES); do \
	  $(call handoff_check,$(1),$(HANDOFF)/$(1)/$(1).$$$$mode.sdc) || status=1; \
	done; exit $$$$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_rules,$(level))))

# Port budgets of the sector in each mode, as the timer reads them from the
# hand-off views, in a table beside them. A port without one fails.
BUDGETS_TABLE = $(HANDOFF)/bbv_sector.budgets.rst
handoff_budgets = BUDGET_MODE=$(2) BUDGET_SDC=$(3) BUDGET_TABLE=$(4) BUDGET_DESIGN=$(1) \
  BUDGET_NETLIST=$(HANDOFF)/$(1)/$(1).v BUDGET_LIBERTY_SLOW="$(call handoff_liberty,$(1),slow)" \
  BUDGET_LIBERTY_FAST="$(call handoff_liberty,$(1),fast)" BUDGET_SPEF_MAX=$(HANDOFF)/$(1)/$(1)_max_rc.spef \
  BUDGET_SPEF_MIN=$(HANDOFF)/$(1)/$(1)_min_rc.spef $(handoff_sta) $(FLOW_SCRIPTS)/handoff_budgets.tcl

.PHONY: budgets
budgets: $(HANDOFF)/bbv_sector/handoff.done
	rm -f $(BUDGETS_TABLE).new
	status=0; for mode in $(HANDOFF_MODES); do \
	  $(call handoff_budgets,bbv_sector,$$mode,$(HANDOFF)/bbv_sector/bbv_sector.$$mode.sdc,$(BUDGETS_TABLE).new) \
	    || status=1; \
	done; mv $(BUDGETS_TABLE).new $(BUDGETS_TABLE); exit $$status

# Both checks on broken copies of the sector's functional constraints: a
# misspelled port, an unknown command, and a port without its delays
HANDOFF_NEGATIVE = $(HANDOFF)/work/negative
check-handoff-negative: $(HANDOFF)/bbv_sector/handoff.done
	rm -rf $(HANDOFF_NEGATIVE)
	mkdir -p $(HANDOFF_NEGATIVE)
	sed 's/{link_valid}/{link_vaild}/' $(HANDOFF)/bbv_sector/bbv_sector.func.sdc > $(HANDOFF_NEGATIVE)/port.sdc
	{ cat $(HANDOFF)/bbv_sector/bbv_sector.func.sdc; echo 'set_input_budget 3.3 [get_ports {link_valid}]'; } \
	  > $(HANDOFF_NEGATIVE)/command.sdc
	grep -v '^set_input_delay .*{link_valid}\]$$' $(HANDOFF)/bbv_sector/bbv_sector.func.sdc > $(HANDOFF_NEGATIVE)/budget.sdc
	for case in port command; do \
	  if $(call handoff_check,bbv_sector,$(HANDOFF_NEGATIVE)/$$case.sdc); then \
	    echo "check-handoff-sdc passed $$case.sdc"; exit 1; \
	  fi; \
	done
	if $(call handoff_budgets,bbv_sector,func,$(HANDOFF_NEGATIVE)/budget.sdc,$(HANDOFF_NEGATIVE)/budgets.rst); then \
	  echo "budgets passed a port without delays"; exit 1; \
	fi
	@echo "check-handoff-sdc and budgets failed on every broken copy, as they should"

# Clock tree paths of every hand-off Liberty view: both arcs on clk, and the
# shortest path no longer than the longest. The negative case swaps the two
# arcs of the sector's slow view and removes its fast view.
VIEW_CORNERS = slow fast typ
check_views = python3 $(FLOW_SCRIPTS)/check_views.py

.PHONY: check-views check-views-negative
check-views: $(HANDOFF_LEVELS:%=$(HANDOFF)/%/handoff.done)
	$(check_views) $(foreach level,$(HANDOFF_LEVELS),$(VIEW_CORNERS:%=$(HANDOFF)/$(level)/$(level)_%.lib))

VIEWS_NEGATIVE = $(HANDOFF)/work/views_negative
check-views-negative: $(HANDOFF)/bbv_sector/handoff.done
	rm -rf $(VIEWS_NEGATIVE)
	mkdir -p $(VIEWS_NEGATIVE)
	sed -e 's/min_clock_tree_path/SWAPPED_clock_tree_path/; s/max_clock_tree_path/min_clock_tree_path/; s/SWAPPED_clock_tree_path/max_clock_tree_path/' \
	  $(HANDOFF)/bbv_sector/bbv_sector_slow.lib > $(VIEWS_NEGATIVE)/swapped.lib
	for case in swapped.lib missing.lib; do \
	  if $(check_views) $(VIEWS_NEGATIVE)/$$case; then echo "check-views passed $$case"; exit 1; fi; \
	done
	@echo "check-views failed on every broken view, as it should"
