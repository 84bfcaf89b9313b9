# Mackerel-BBV: model, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS = bbv_sector bbv_top

include flow/flow.mk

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
	diff -r tests/cases build/cases

lock:
	$(SIGNOFF) lock

# Design, bench and mutants; the sector is tested where it stands in the top
function: $(LEVELS:%=function-%)

$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/$*.function

# Constraints and taps before routing
early: $(LEVELS:%=early-%)

early-bbv_sector: $(FLOW_BUILD)/bbv_sector/6_scan_stitch.odb
	$(SIGNOFF) run signoff/bbv_sector.toml -j $(SIGNOFF_CORES) --early build/bbv_sector/6_scan_stitch.odb --out build/signoff/bbv_sector.early

early-bbv_top: $(FLOW_BUILD)/bbv_top/1_synth.odb
	$(SIGNOFF) run signoff/bbv_top.toml -j $(SIGNOFF_CORES) --early build/bbv_top/1_synth.v --out build/signoff/bbv_top.early

# Everything that runs on each landing: the quick checks first, then the two
# levels' function checks beside the sector's flow
ci: lock model cases-check
	$(MAKE) -j 3 ci-function-bbv_sector ci-function-bbv_top ci-layout

ci-function-%:
	$(MAKE) function-$* SIGNOFF_CORES=5

ci-layout:
	$(MAKE) flow-ci early NUM_CORES=4 SIGNOFF_CORES=4

# A whole sign-off run of one level
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES)
