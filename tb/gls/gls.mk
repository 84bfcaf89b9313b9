# Gate-level simulation of the routed netlists: scan shift, four-state start-up and MBIST

GLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GLS_BUILD ?= $(GLS_ROOT)/build/gls
SECTOR_NETLIST ?= $(GLS_ROOT)/build/bbv_sector/results/6_final.v
TOP_NETLIST ?= $(GLS_ROOT)/build/bbv_top/results/6_final.v
SECTOR_CHAINS ?= $(GLS_ROOT)/build/bbv_sector/scan_chains.txt
TOP_CHAINS ?= $(GLS_ROOT)/build/bbv_top/scan_chains.txt
GLS_THREADS ?= 4
GLS_TIMEOUT ?= 1800

GLS_TB = $(GLS_ROOT)/tb/gls
GLS_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GLS_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GLS_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: scan-sim scan-sim-bbv_sector scan-sim-bbv_top scan-sim-negative four-state four-state-negative \
  mbist-gls mbist-gls-negative memory-report memory-report-negative gls-negative

# Run-time copy of the kit's cell models for Icarus. The kit feeds each flop
# from the delayed pins of its timing checks, which we tie to the pins. We also
# give Q 100 ps: with zero delay, a flop behind more clock-tree buffers than
# its neighbour in a chain takes the neighbour's new value and a bit is lost.
$(GLS_BUILD)/cells_icarus.v: $(GLS_CELL_MODELS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -e 's/delayed_//g' -e 's/buf (Q\(_N\)\?, /buf #(0.1) (Q\1, /' $< > $@

# Cell models for Verilator, from the Liberty functions. The kit's models ran
# the MBIST bench 50 times slower there. Verilator settles the clock tree
# before any flop samples, so these keep zero delay.
$(GLS_BUILD)/cells_liberty.v: $(GLS_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Icarus with the kit's SRAM models, whose contents and outputs start unknown
gls_icarus = iverilog -g2012 -DFUNCTIONAL -I$(GLS_TB) $(GLS_CELL_MODELS)/sg13g2_udp.v \
  $(GLS_BUILD)/cells_icarus.v $(GLS_SRAM_MODELS)

# Shift simulation and its report: name, level, bench, netlists, chain report
define gls_scan
	$(gls_icarus) -o $(GLS_BUILD)/$(1).vvp $(GLS_TB)/$(3).sv $(4) > $(GLS_BUILD)/$(1).build.log 2>&1 || \
	  { grep -v 'sorry: ifnone' $(GLS_BUILD)/$(1).build.log; exit 1; }
	longest=$$(tclsh $(GLS_TB)/scan_report.tcl longest $(5)) && \
	  timeout $(GLS_TIMEOUT) vvp -n $(GLS_BUILD)/$(1).vvp +shift_cycles=$$((longest + 128)) > $(GLS_BUILD)/$(1).log
	tclsh $(GLS_TB)/scan_report.tcl table $(2) $(5) $(GLS_BUILD)/$(1).log $(GLS_BUILD)/$(1).rst
endef

# Scan shift through every chain
scan-sim: scan-sim-bbv_sector scan-sim-bbv_top

scan-sim-bbv_sector: $(GLS_BUILD)/cells_icarus.v
	$(call gls_scan,scan_bbv_sector,bbv_sector,scan_sector_tb,$(SECTOR_NETLIST),$(SECTOR_CHAINS))

scan-sim-bbv_top: $(GLS_BUILD)/cells_icarus.v
	$(call gls_scan,scan_bbv_top,bbv_top,scan_top_tb,$(TOP_NETLIST) $(SECTOR_NETLIST),$(TOP_CHAINS))

# Sector chain 1 with its first flop bypassed fails on length, and with its
# first 100 bypassed on the spread as well
scan-sim-negative: $(GLS_BUILD)/cells_icarus.v
	mkdir -p $(GLS_BUILD)/negative
	for skip in 1 100; do \
	  tclsh $(GLS_TB)/break_chain.tcl $(SECTOR_NETLIST) 1 $$skip $(GLS_BUILD)/negative/sector_skip$$skip.v || exit 1; \
	  if $(MAKE) --no-print-directory -f $(GLS_TB)/gls.mk scan-sim-bbv_sector GLS_BUILD=$(GLS_BUILD)/negative \
	    SECTOR_NETLIST=$(GLS_BUILD)/negative/sector_skip$$skip.v; then \
	    echo "scan-sim passed a chain with $$skip flops bypassed"; exit 1; \
	  fi; \
	  cp $(GLS_BUILD)/negative/scan_bbv_sector.rst $(GLS_BUILD)/negative/scan_skip$$skip.rst; \
	done
	@echo "scan-sim failed on both broken chains, as it should"

# Four-state start-up of the top with the four sectors
$(GLS_BUILD)/four_state.vvp: $(GLS_BUILD)/cells_icarus.v $(GLS_TB)/four_state_tb.sv $(TOP_NETLIST) $(SECTOR_NETLIST)
	$(gls_icarus) -o $@ $(GLS_TB)/four_state_tb.sv $(TOP_NETLIST) $(SECTOR_NETLIST) \
	  > $(GLS_BUILD)/four_state.build.log 2>&1 || { grep -v 'sorry: ifnone' $(GLS_BUILD)/four_state.build.log; exit 1; }

four-state: $(GLS_BUILD)/four_state.vvp
	timeout $(GLS_TIMEOUT) vvp -n $< > $(GLS_BUILD)/four_state.log
	grep -E '^(CONTROL|DATA|FOUR STATE)' $(GLS_BUILD)/four_state.log | tee $(GLS_BUILD)/four_state.txt
	grep -q '^FOUR STATE PASS' $(GLS_BUILD)/four_state.log

# An X forced onto each control output inside the netlist must fail the run
four-state-negative: $(GLS_BUILD)/four_state.vvp
	for output in veto_valid summary_valid reg_ack bist_done bist_fail; do \
	  timeout $(GLS_TIMEOUT) vvp -n $< +xforce=$$output > $(GLS_BUILD)/four_state_x_$$output.log; \
	  grep -E "^(CONTROL $$output |FOUR STATE)" $(GLS_BUILD)/four_state_x_$$output.log; \
	  grep -q "^CONTROL $$output .*unknown" $(GLS_BUILD)/four_state_x_$$output.log && \
	    grep -q '^FOUR STATE FAIL' $(GLS_BUILD)/four_state_x_$$output.log || exit 1; \
	done
	@echo "four-state failed on every forced X, as it should"

# The bench's MBIST runs in Verilator, with both netlists in place of the RTL
GLS_BENCH = $(GLS_ROOT)/tb/bbv_tb_faults.sv $(wildcard $(GLS_ROOT)/tb/models/*.sv) $(GLS_TB)/mbist_monitor.sv \
  $(GLS_ROOT)/tb/bbv_tb.sv $(wildcard $(GLS_ROOT)/tb/*.svh)

$(GLS_BUILD)/mbist/bbv_tb: $(GLS_BUILD)/cells_liberty.v $(GLS_BENCH) $(TOP_NETLIST) $(SECTOR_NETLIST)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -I$(GLS_ROOT)/tb -I$(GLS_TB) --top-module bbv_tb -Mdir $(GLS_BUILD)/mbist -o bbv_tb -j $(GLS_THREADS) \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  $(filter-out %.svh %/bbv_tb.sv,$(GLS_BENCH)) $(TOP_NETLIST) $(SECTOR_NETLIST) \
	  $(GLS_BUILD)/cells_liberty.v $(GLS_ROOT)/tb/bbv_tb.sv \
	  > $(GLS_BUILD)/mbist.build.log 2>&1 || { grep -A3 '%Error' $(GLS_BUILD)/mbist.build.log | head -40; exit 1; }

# Each run from the project's root, where the bench finds its case files. A
# log is kept whatever the run's outcome, and the verdict is read from it.
$(GLS_BUILD)/bench_%.log: $(GLS_BUILD)/mbist/bbv_tb
	cd $(GLS_ROOT) && timeout $(GLS_TIMEOUT) $< +test=$* +verilator+rand+reset+2 +period_ns=7.5 > $@.run 2>&1; \
	  mv $@.run $@

mbist-gls: $(GLS_BUILD)/bench_mbist.log $(GLS_BUILD)/bench_mbist_faults.log
	for log in $^; do echo "$$(basename $$log .log): $$(grep -E '^BENCH (PASS|FAIL)' $$log || echo 'no verdict')"; done
	for log in $^; do grep -q '^BENCH PASS' $$log || exit 1; done

# One row an SRAM instance, from the MBIST run without faults
memory-report: $(GLS_BUILD)/bench_mbist.log
	tclsh $(GLS_TB)/memory_report.tcl $< $(GLS_ROOT)/tests/cases/mbist_n4.txt $(GLS_BUILD)/memory_report.rst

# The run with injected faults must fail, at the addresses the model gives
memory-report-negative: $(GLS_BUILD)/bench_mbist_faults.log
	tclsh $(GLS_TB)/memory_report.tcl -expect-faults $< $(GLS_ROOT)/tests/cases/mbist_faults_n4.txt \
	  $(GLS_BUILD)/memory_report_faults.rst

# BIST_EN of port B of each sector's bank 0 tied low must fail the bench and the report
mbist-gls-negative:
	mkdir -p $(GLS_BUILD)/negative
	sed "/u_bank0\.u_macro  *(/,/;\$$/ s/\.B_BIST_EN([^)]*)/.B_BIST_EN(1'b0)/" $(SECTOR_NETLIST) \
	  > $(GLS_BUILD)/negative/sector_bank0_b.v
	test $$(grep -c "B_BIST_EN(1'b0)" $(GLS_BUILD)/negative/sector_bank0_b.v) -eq 1
	$(MAKE) --no-print-directory -f $(GLS_TB)/gls.mk $(GLS_BUILD)/negative/bench_mbist.log \
	  GLS_BUILD=$(GLS_BUILD)/negative SECTOR_NETLIST=$(GLS_BUILD)/negative/sector_bank0_b.v
	grep -E '^(BENCH|[0-9]+ ns ERROR)' $(GLS_BUILD)/negative/bench_mbist.log | head -8
	grep -q '^BENCH FAIL' $(GLS_BUILD)/negative/bench_mbist.log
	if tclsh $(GLS_TB)/memory_report.tcl $(GLS_BUILD)/negative/bench_mbist.log $(GLS_ROOT)/tests/cases/mbist_n4.txt \
	  $(GLS_BUILD)/negative/memory_report_bank0_b.rst; then echo "memory-report passed a broken BIST path"; exit 1; fi
	@echo "mbist-gls and memory-report failed on the broken BIST path, as they should"

gls-negative: scan-sim-negative four-state-negative mbist-gls-negative memory-report-negative
