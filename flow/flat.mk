# Flat timing across both levels, and the targets that need both of them

ifndef FLOW_SCRIPTS
  $(error flat.mk is included after flow.mk, whose variables it uses)
endif

STA ?= sta
TCLSH ?= tclsh
FLAT_BUILD ?= $(FLOW_BUILD)/flat
FLAT_TOP_RESULTS ?= $(FLOW_BUILD)/signoff/bbv_top
FLAT_SECTOR_RESULTS ?= $(FLOW_BUILD)/signoff/bbv_sector
FLAT_CONSTRAINTS ?= $(FLOW_ROOT)/flow/constraints
FLAT_THREADS ?= $(NUM_CORES)
# Each level's port budgets count from the mean clock arrival at its own
# registers, so a sector's mean away from the top's shifts every path across
# the boundary. We allow 0.5 ns, what sign-off allows a port register of a
# level with macros.
FLAT_CLOCK_OFFSET_NS ?= 0.5
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow fast
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=$(mode).%))

# The Liberty files that ORFS reads at either level for a corner (SLOW or
# FAST), less the sector's own views, since its netlist stands in for them
flat_libs = $(filter-out $(SECTOR_VIEWS)/%,$(sort $(filter %.lib, \
  $(shell $(call flow_orfs,bbv_sector) print-$(1)_LIB_FILES) $(shell $(call flow_orfs,bbv_top) print-$(1)_LIB_FILES))))
flat_corner = $(subst .,,$(suffix $(1)))

# A session passed only if its summary ends in a pass
flat_judge = status=0; for session in $(1); do \
  summary=$(FLAT_BUILD)/$$session.summary; \
  cat $$summary 2>/dev/null || echo "flat $$session: FAIL, no summary, see $(FLAT_BUILD)/$$session.log"; \
  tail -n 1 $$summary 2>/dev/null | grep -q ': pass$$' || status=1; \
  grep -h '^FAIL' $(FLAT_BUILD)/$$session.rpt 2>/dev/null; \
  done; exit $$status

# One STA session a mode and corner. A session that fails still writes its
# summary, so that every other session runs before the judgement.
$(FLAT_SESSIONS:%=$(FLAT_BUILD)/%.summary): $(FLAT_BUILD)/%.summary: FORCE
	@mkdir -p $(FLAT_BUILD)
	FLAT_MODE=$(basename $*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_LIBS="$(call flat_libs,$(if $(filter slow,$(call flat_corner,$*)),SLOW,FAST))" \
	  FLAT_TOP_RESULTS=$(FLAT_TOP_RESULTS) FLAT_SECTOR_RESULTS=$(FLAT_SECTOR_RESULTS) \
	  FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_REPORTS=$(FLAT_BUILD) FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_CLOCK_OFFSET_NS=$(FLAT_CLOCK_OFFSET_NS) \
	  $(STA) -no_init -exit $(FLOW_SCRIPTS)/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1 || true

.PHONY: flat-timing $(FLAT_SESSIONS:%=flat-timing-%)
flat-timing: $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%.summary)
	@($(call flat_judge,$(FLAT_SESSIONS))) > $(FLAT_BUILD)/summary.txt; status=$$?; \
	  cat $(FLAT_BUILD)/summary.txt; exit $$status

$(FLAT_SESSIONS:%=flat-timing-%): flat-timing-%: $(FLAT_BUILD)/%.summary
	@$(call flat_judge,$*)

# The specification's static IR drop limit covers a sector and the top
# together, from their sign-off reports
IR_SECTOR_REPORT ?= $(FLOW_BUILD)/signoff/bbv_sector/report.json
IR_TOP_REPORT ?= $(FLOW_BUILD)/signoff/bbv_top/report.json
IR_LIMIT_PCT ?= 3.0

.PHONY: check-ir-split
check-ir-split:
	$(TCLSH) $(FLOW_SCRIPTS)/check_ir_split.tcl $(IR_SECTOR_REPORT) $(IR_TOP_REPORT) $(IR_LIMIT_PCT)
