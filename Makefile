# Mackerel-BBV: model, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS = bbv_sector bbv_top
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/flat.mk
include flow/checks.mk

.PHONY: all ci ci-layout lock model cases cases-check function early signoff-% $(LEVELS:%=function-%) $(LEVELS:%=early-%)

all: place

# Reference model and the bench cases it writes
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -x layout tests/cases build/cases

# The register port alone, where the bench may watch the inputs of the port's
# state machine. The run's exit status goes into its log, so that the verdict
# reads a crash or a time-out from the log alone.
VERILATOR ?= verilator
UNIT_BUILD ?= build/unit
UNIT_TIMEOUT ?= 120
REG_PORT_FILES = rtl/sync_2ff.sv rtl/reset_sync.sv rtl/top_reg_port.sv tb/unit/reg_port_tb.sv
REG_PORT_FLAGS ?=
REG_PORT_LOG ?= $(UNIT_BUILD)/reg_port.log

.PHONY: reg-port-check reg-port-verdict

reg-port-check:
	rm -rf $(UNIT_BUILD)/reg_port $(REG_PORT_LOG)
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reg_port_tb \
	  --Mdir $(UNIT_BUILD)/reg_port -o reg_port_tb $(REG_PORT_FLAGS) $(REG_PORT_FILES) \
	  > $(UNIT_BUILD)/reg_port.build.log 2>&1 || { grep -A3 '%Error' $(UNIT_BUILD)/reg_port.build.log | head -40; \
	  echo "reg-port-check: FAIL, the build failed, see $(UNIT_BUILD)/reg_port.build.log"; exit 1; }
	timeout $(UNIT_TIMEOUT) $(UNIT_BUILD)/reg_port/reg_port_tb > $(REG_PORT_LOG).run 2>&1; \
	  echo "exit status $$?" >> $(REG_PORT_LOG).run; mv $(REG_PORT_LOG).run $(REG_PORT_LOG)
	$(MAKE) --no-print-directory reg-port-verdict REG_PORT_LOG=$(REG_PORT_LOG)

reg-port-verdict:
	@test -s $(REG_PORT_LOG) || { echo "reg-port-check: FAIL, no log $(REG_PORT_LOG)"; exit 1; }
	@grep -E 'ERROR|^BENCH|^exit status|acknowledge pending' $(REG_PORT_LOG) | head -24
	@grep -qx 'exit status 0' $(REG_PORT_LOG) && grep -qx 'BENCH PASS' $(REG_PORT_LOG) && \
	  ! grep -qE 'ERROR|BENCH FAIL|%Error|Assertion failed' $(REG_PORT_LOG) || \
	  { echo "reg-port-check: FAIL, see $(REG_PORT_LOG)"; exit 1; }
	@echo "reg-port-check: PASS"

lock:
	$(SIGNOFF) lock

# Design, bench, coverage and mutants; the sector is tested where it stands in the top
function: $(LEVELS:%=function-%)

$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/$*.function

# Constraints and taps before routing
early: $(LEVELS:%=early-%)

early-bbv_sector: $(FLOW_BUILD)/bbv_sector/6_scan_stitch.odb
	$(SIGNOFF) run signoff/bbv_sector.toml -j $(SIGNOFF_CORES) --early build/bbv_sector/6_scan_stitch.odb --out build/signoff/bbv_sector.early

# The top's early run reads the sector views that its netlist was built on
early-bbv_top: $(FLOW_BUILD)/bbv_top/1_synth.odb
	$(SIGNOFF) run signoff/bbv_top.toml -j $(SIGNOFF_CORES) -D sector_views=$(patsubst $(FLOW_ROOT)/%,%,$(SECTOR_VIEWS)) \
	  --early $(FLOW_BUILD)/bbv_top/1_synth.v --out $(FLOW_BUILD)/signoff/bbv_top.early

# Everything that runs on each landing: the quick checks first, then the two
# levels' function checks beside the layout checks. The sector is placed,
# not routed, and the top is synthesized on the placed sector's views.
ci: lock model cases-check reg-port-check
	$(MAKE) -j 3 ci-function-bbv_sector ci-function-bbv_top ci-layout

ci-function-%:
	$(MAKE) function-$* SIGNOFF_CORES=5

ci-layout:
	$(MAKE) flow-ci early NUM_CORES=4 SIGNOFF_CORES=4 SECTOR_VIEWS_STAGE=placed

# A whole sign-off run of one level, recorded in runs/signoff.csv
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --record

# Hand-off views of each level, their constraints checked in a plain timer,
# and the sector's port budgets
include flow/handoff.mk

# Every level from its sources to GDS, the sign-off command on each, then the
# project's own checks across the levels. Every step runs, and any failure
# fails the whole.
SIGNOFF_STEPS = handoff check-handoff-sdc check-views budgets power-sources-bbv_top signoff-bbv_sector signoff-bbv_top flat-timing check-ir-split \
  scan-sim four-state mbist-gls memory-report check-outline antenna-strict
.PHONY: signoff
signoff:
	status=0; for step in $(SIGNOFF_STEPS); do $(MAKE) $$step || status=1; done; exit $$status

# Gate-level scan, four-state and MBIST runs on the final netlists
include tb/gls/gls.mk
