# Layout checks beside the sign-off command: the outline and a strict antenna deck

ifndef FLOW_SCRIPTS
  $(error checks.mk is included after flow.mk, whose variables it uses)
endif

OPENROAD ?= openroad
KLAYOUT ?= klayout
CHECKS_BUILD ?= $(FLOW_BUILD)/checks
CHECKS_CASES = $(FLOW_ROOT)/tests/cases/layout
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

.PHONY: check-outline check-outline-negative antenna-strict antenna-strict-negative

# Die height over width of the top
OUTLINE_ODB ?= $(FLOW_BUILD)/bbv_top/results/6_final.odb
OUTLINE_RATIO_MIN ?= 1.4
OUTLINE_RATIO_MAX ?= 1.6

check-outline:
	OUTLINE_ODB=$(OUTLINE_ODB) OUTLINE_RATIO_MIN=$(OUTLINE_RATIO_MIN) OUTLINE_RATIO_MAX=$(OUTLINE_RATIO_MAX) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/check_outline.tcl

# The last routed outline and a missing database must fail, a die 1.5 times
# as tall as wide must pass
check-outline-negative:
	mkdir -p $(CHECKS_BUILD)/outline
	for case in 1p04 1p50; do \
	  DEF_LEFS=$(PLATFORM_LEF)/sg13g2_tech.lef DEF_INPUT=$(CHECKS_CASES)/outline_$$case.def \
	    DEF_OUTPUT=$(CHECKS_BUILD)/outline/outline_$$case.odb \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/def_to_odb.tcl > /dev/null || exit 1; \
	done
	for case in outline_1p04.odb missing.odb; do \
	  if $(MAKE) --no-print-directory check-outline OUTLINE_ODB=$(CHECKS_BUILD)/outline/$$case; then \
	    echo "check-outline passed $$case"; exit 1; \
	  fi; \
	done
	$(MAKE) --no-print-directory check-outline OUTLINE_ODB=$(CHECKS_BUILD)/outline/outline_1p50.odb
	@echo "check-outline failed on the 1.04 outline and on no database, and passed 1.5, as it should"

# Strict antenna deck: a run-time copy of the kit's deck that counts a layer's
# area wherever no diode is joined through that layer or a lower one. The
# kit's deck credits a diode to the whole net, even one that only a higher
# metal joins. A cumulative metal ratio up to ANTENNA_RATIO_FAIL is listed,
# one above it fails, and so does a marker of any other rule.
ANTENNA_LEVEL ?= bbv_top
ANTENNA_GDS ?= $(FLOW_BUILD)/$(ANTENNA_LEVEL)/results/6_final.gds
ANTENNA_DB ?= $(FLOW_BUILD)/$(ANTENNA_LEVEL)/results/6_final.odb
ANTENNA_TOPCELL ?= $(ANTENNA_LEVEL)
ANTENNA_BUILD ?= $(CHECKS_BUILD)/antenna_$(ANTENNA_LEVEL)
ANTENNA_BLOCKS ?= bbv_sector=$(FLOW_BUILD)/bbv_sector/results/6_final.odb
ANTENNA_LEFS ?= $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
ANTENNA_RATIO_FAIL ?= 220
ANTENNA_DIODE_CELLS ?= sg13g2_antennanp
# The deck takes a thread count, but in its deep mode it runs on one core
ANTENNA_THREADS ?= $(NUM_CORES)
ANTENNA_TIMEOUT ?= 7200
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# The deck writes a relative report path beside the GDS
override ANTENNA_BUILD := $(abspath $(ANTENNA_BUILD))
override ANTENNA_GDS := $(abspath $(ANTENNA_GDS))

# The copy must differ from the kit's deck in exactly the four lines the
# edits aim at, so that a new kit deck stops the check instead of running
# unchanged
antenna-strict:
	@test -r $(ANTENNA_GDS) || { echo "antenna-strict: FAIL, no GDS $(ANTENNA_GDS)"; exit 1; }
	mkdir -p $(ANTENNA_BUILD)
	rm -f $(addprefix $(ANTENNA_BUILD)/,strict_antenna.drc strict_antenna.diff antenna.lyrdb antenna.log markers.tsv \
	  trace.log summary.txt)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc \
	  > $(ANTENNA_BUILD)/strict_antenna.drc
	@cd $(ANTENNA_BUILD) && { diff $(ANTENNA_KIT_DECKS)/antenna.drc strict_antenna.drc > strict_antenna.diff; \
	  test $$(grep -c '^>' strict_antenna.diff) -eq 4 && \
	  test $$(grep -cF "put('has_diode', 0)" strict_antenna.drc) -eq 1 && \
	  test $$(grep -cF '{ "d" => diode, var =>' strict_antenna.drc) -eq 1 && \
	  test $$(grep -cF 'area(d) > 0.16 ? 0 : area(#{var}) / area' strict_antenna.drc) -eq 1 && \
	  test $$(grep -cxF "script_dir = '$(ANTENNA_KIT_DECKS)'" strict_antenna.drc) -eq 1; } || \
	  { cat strict_antenna.diff; echo "antenna-strict: FAIL, the edits did not apply to the kit's deck as intended"; exit 1; }
	@echo "antenna-strict: strict deck on $(ANTENNA_GDS), $(ANTENNA_THREADS) threads"
	@start=$$(date +%s); \
	  timeout $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(ANTENNA_BUILD)/strict_antenna.drc -rd input=$(ANTENNA_GDS) \
	    -rd topcell=$(ANTENNA_TOPCELL) -rd report=$(ANTENNA_BUILD)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_BUILD)/antenna.log 2>&1; \
	  status=$$?; echo "antenna-strict: deck ran $$(( $$(date +%s) - start )) s, exit status $$status"; \
	  test $$status -eq 0 || { tail -n 5 $(ANTENNA_BUILD)/antenna.log; \
	    echo "antenna-strict: FAIL, the deck stopped, see $(ANTENNA_BUILD)/antenna.log"; exit 1; }
	$(KLAYOUT) -b -r $(FLOW_SCRIPTS)/antenna_markers.py -rd report=$(ANTENNA_BUILD)/antenna.lyrdb \
	  -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOPCELL) \
	  -rd blocks="$(foreach block,$(ANTENNA_BLOCKS),$(firstword $(subst =, ,$(block))))" \
	  -rd out=$(ANTENNA_BUILD)/markers.tsv
	@ANTENNA_DB=$(ANTENNA_DB) ANTENNA_LEFS="$(ANTENNA_LEFS)" ANTENNA_BLOCKS="$(ANTENNA_BLOCKS)" \
	  ANTENNA_MARKERS=$(ANTENNA_BUILD)/markers.tsv ANTENNA_SUMMARY=$(ANTENNA_BUILD)/summary.txt \
	  ANTENNA_RATIO_FAIL=$(ANTENNA_RATIO_FAIL) ANTENNA_DIODE_CELLS="$(ANTENNA_DIODE_CELLS)" \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/antenna_trace.tcl > $(ANTENNA_BUILD)/trace.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(ANTENNA_BUILD)/trace.log; exit $$status

# A NAND2 input on long wires must fail, without a diode, with one that only
# Metal3 joins, and inside two placements of a block. The same input on short
# wires, and on wires that come to a ratio between the limit and the fail
# ratio, must pass. Each summary must name the net and its gate.
ANTENNA_CASES = $(CHECKS_BUILD)/antenna_case
antenna_case = ANTENNA_GDS=$(ANTENNA_CASES)/$(1).gds ANTENNA_DB=$(ANTENNA_CASES)/$(1).def ANTENNA_TOPCELL=antenna_case \
  ANTENNA_BUILD=$(ANTENNA_CASES)/$(1) ANTENNA_BLOCKS=

antenna-strict-negative:
	mkdir -p $(ANTENNA_CASES)
	for variant in long diode_above short listed; do \
	  $(KLAYOUT) -b -r $(CHECKS_CASES)/antenna_case.py -rd variant=$$variant \
	    -rd out_gds=$(ANTENNA_CASES)/$$variant.gds -rd out_def=$(ANTENNA_CASES)/$$variant.def || exit 1; \
	done
	$(KLAYOUT) -b -r $(CHECKS_CASES)/antenna_case.py -rd variant=nested -rd out_gds=$(ANTENNA_CASES)/nested.gds \
	  -rd out_def=$(ANTENNA_CASES)/nested.def -rd out_lef=$(ANTENNA_CASES)/nested.lef \
	  -rd out_block_def=$(ANTENNA_CASES)/nested_block.def
	DEF_LEFS="$(ANTENNA_LEFS)" DEF_INPUT=$(ANTENNA_CASES)/nested_block.def DEF_OUTPUT=$(ANTENNA_CASES)/nested_block.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/def_to_odb.tcl > /dev/null
	for variant in long diode_above missing; do \
	  if $(MAKE) --no-print-directory antenna-strict $(call antenna_case,$$variant); then \
	    echo "antenna-strict passed the $$variant case"; exit 1; \
	  fi; \
	done
	if $(MAKE) --no-print-directory antenna-strict $(call antenna_case,nested) ANTENNA_TOPCELL=antenna_nest \
	  ANTENNA_LEFS="$(ANTENNA_LEFS) $(ANTENNA_CASES)/nested.lef" \
	  ANTENNA_BLOCKS=antenna_case=$(ANTENNA_CASES)/nested_block.odb; then \
	  echo "antenna-strict passed the nested case"; exit 1; \
	fi
	for variant in short listed; do \
	  $(MAKE) --no-print-directory antenna-strict $(call antenna_case,$$variant) || exit 1; \
	done
	grep -q '^FAIL net_a: .* drives u_gate/A, no diode, no driver$$' $(ANTENNA_CASES)/long/summary.txt
	grep -q '^FAIL net_a: .* drives u_gate/A, diode, no driver$$' $(ANTENNA_CASES)/diode_above/summary.txt
	grep -q '^FAIL u_case0/net_a: .* drives u_case0/u_gate/A, no diode, no driver$$' $(ANTENNA_CASES)/nested/summary.txt
	grep -q '^FAIL u_case1/net_a: .* drives u_case1/u_gate/A, no diode, no driver$$' $(ANTENNA_CASES)/nested/summary.txt
	grep -q '^listed net_a: .* drives u_gate/A, no diode, no driver$$' $(ANTENNA_CASES)/listed/summary.txt
	grep -q '^antenna-strict: pass, 0 marker shapes' $(ANTENNA_CASES)/short/summary.txt
	@echo "antenna-strict failed on the long wires and on no GDS, and passed the short and listed wires, as it should"
