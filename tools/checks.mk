# Project checks in Poppy

CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900
CHECK_SEED ?= 1
CHECK_DIR := build/checks
CHECK_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_CELLS := $(CHECK_DIR)/asap7_cells.v
CHECK_SRAM_MODELS = $(filter-out models/ICG%,$(sort $(wildcard models/*.sv)))
CHECK_SIM = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    --timescale 1ns/1ps --seed $(CHECK_SEED)

XCHECK_DIR := build/xcheck
SCAN_CHECK_DIR := build/scan_check
SCAN_NETLIST = $(or $(NETLIST),build/place/placed.v)

.PHONY: xcheck xcheck-bad scan-check scan-check-bad

# Gather the kit's cell models
# The kit's models name RVT cells only, so every file is read again under the
# LVT and SLVT names. Timing is left out with -nospecify.
$(CHECK_CELLS):
	@mkdir -p $(CHECK_DIR)
	@kit=$(CHECK_PLATFORM)/verilog/stdcell; \
	ls $$kit/asap7sc7p5t_*.v > /dev/null || { echo "checks: no cell models in $$kit"; exit 1; }; \
	for vt in R L SL; do \
	    for file in $$kit/asap7sc7p5t_*.v $$kit/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; \
	    done; \
	done > $@.partial && mv $@.partial $@
	@echo "checks: cell models written to $@"

# Pick the design of the unknown-value check
# Without NETLIST the RTL runs with the project's SRAM and clock gate models.
ifdef NETLIST
XCHECK_DESIGN = -nospecify $(NETLIST) $(CHECK_CELLS) $(CHECK_SRAM_MODELS)
XCHECK_NEEDS = $(CHECK_CELLS)
else
XCHECK_DESIGN = +define+XCHECK_TAPS=$(or $(TAPS),3) $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
XCHECK_NEEDS =
endif

# Run the unknown-value testbench
# The core period of the speed grade comes from BENCH_PERIOD, as for the
# top-level testbench.
# $(call xcheck_run,NAME,EXTRA FILES AND OPTIONS)
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@$(if $(NETLIST),test -f $(NETLIST) || { echo "xcheck: no netlist $(NETLIST)"; exit 1; })
	@printf "%s\n" $(2) tb/reset_xcheck_tb.sv $(XCHECK_DESIGN) > $(XCHECK_DIR)/$(1).f
	@echo "xcheck: simulating $(or $(NETLIST),the RTL) in four states at a core period of $(BENCH_PERIOD) ns, log in $(XCHECK_DIR)/$(1).log"
	@$(CHECK_SIM) -f $(XCHECK_DIR)/$(1).f --top reset_xcheck_tb $(XCHECK_ARGS) +period_ns=$(BENCH_PERIOD) > $(XCHECK_DIR)/$(1).log 2>&1; \
	echo $$? > $(XCHECK_DIR)/$(1).status; \
	grep "^xcheck:\|^XCHECK\|rror" $(XCHECK_DIR)/$(1).log | head -40
endef

# Check that no control output is unknown after reset
xcheck: $(XCHECK_NEEDS)
	$(call xcheck_run,xcheck,)
	@if [ "$$(cat $(XCHECK_DIR)/xcheck.status)" = 0 ] && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log; then \
	    echo "xcheck: passed"; \
	elif [ "$$(cat $(XCHECK_DIR)/xcheck.status)" = 124 ]; then \
	    echo "xcheck: FAIL, timed out after $(CHECK_TIMEOUT) s"; exit 1; \
	else \
	    echo "xcheck: FAIL"; exit 1; \
	fi

# Show that an interrupt register without reset is caught
# The bad top has no TAPS parameter, so the RTL's TAPS define is taken back.
xcheck-bad: $(XCHECK_NEEDS)
	$(call xcheck_run,xcheck_bad,-U XCHECK_TAPS +define+XCHECK_TOP=flycatcher_dpd_unreset_irq tests/cases/xcheck_bad/flycatcher_dpd_unreset_irq.sv)
	@if [ "$$(cat $(XCHECK_DIR)/xcheck_bad.status)" != 0 ] && grep -q "^XCHECK FAIL" $(XCHECK_DIR)/xcheck_bad.log \
	    && grep -q "^xcheck: irq is x" $(XCHECK_DIR)/xcheck_bad.log; then \
	    echo "xcheck-bad: the unreset interrupt was caught"; \
	else \
	    echo "xcheck-bad: FAIL, the unreset interrupt was not caught"; exit 1; \
	fi

# Trace the chains and write the testbench arguments
# $(call scan_trace,NETLIST,OUT_DIR)
define scan_trace
	@mkdir -p $(2)
	@test -f $(1) || { echo "scan-check: no netlist $(1)"; exit 1; }
	python3 scripts/scan_chains.py --netlist $(1) --platform $(CHECK_PLATFORM) \
	    --order $(2)/chains.csv --arguments $(2)/chains.args --seed $(CHECK_SEED)
endef

# Shift through every chain
# $(call scan_shift,NETLIST,ARGUMENTS,OUT_DIR)
define scan_shift
	@printf "%s\n" -nospecify tb/scan_shift_tb.sv $(1) $(CHECK_CELLS) $(CHECK_SRAM_MODELS) > $(3)/files.f
	@echo "scan-check: shifting $(1), log in $(3)/shift.log"
	@$(CHECK_SIM) -f $(3)/files.f -f $(2) --top scan_shift_tb > $(3)/shift.log 2>&1; \
	echo $$? > $(3)/shift.status; \
	grep -v "passed" $(3)/shift.log | grep "^scan:\|^SCAN\|rror" | head -40
endef

# Check the scan chains of a stitched netlist
scan-check: $(CHECK_CELLS)
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_CHECK_DIR))
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHECK_DIR)/chains.args,$(SCAN_CHECK_DIR))
	@if [ "$$(cat $(SCAN_CHECK_DIR)/shift.status)" = 0 ] && grep -q "^SCAN PASS" $(SCAN_CHECK_DIR)/shift.log; then \
	    echo "scan-check: passed, $$(grep -c "passed" $(SCAN_CHECK_DIR)/shift.log) chain shifts"; \
	elif [ "$$(cat $(SCAN_CHECK_DIR)/shift.status)" = 124 ]; then \
	    echo "scan-check: FAIL, timed out after $(CHECK_TIMEOUT) s"; exit 1; \
	else \
	    echo "scan-check: FAIL"; exit 1; \
	fi

# Show that a cut chain link is caught
# The trace must refuse the cut netlist, and the shift of the cut netlist
# with the good netlist's chain lengths must lose bits on chain 0.
scan-check-bad: $(CHECK_CELLS)
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_CHECK_DIR)/good)
	@mkdir -p $(SCAN_CHECK_DIR)/cut
	python3 tests/cases/cut_scan_link.py $(SCAN_NETLIST) $(SCAN_CHECK_DIR)/cut/cut.v $(CHECK_PLATFORM)
	@python3 scripts/scan_chains.py --netlist $(SCAN_CHECK_DIR)/cut/cut.v --platform $(CHECK_PLATFORM) \
	    > $(SCAN_CHECK_DIR)/cut/trace.log 2>&1; \
	status=$$?; grep "FAIL" $(SCAN_CHECK_DIR)/cut/trace.log; \
	if [ $$status = 1 ] && grep -q "^scan_chains: FAIL chain 0: the SI of .* is undriven" $(SCAN_CHECK_DIR)/cut/trace.log; then \
	    echo "scan-check-bad: the trace refused the cut link"; \
	else \
	    echo "scan-check-bad: FAIL, the trace did not refuse the cut link"; exit 1; \
	fi
	$(call scan_shift,$(SCAN_CHECK_DIR)/cut/cut.v,$(SCAN_CHECK_DIR)/good/chains.args,$(SCAN_CHECK_DIR)/cut)
	@if [ "$$(cat $(SCAN_CHECK_DIR)/cut/shift.status)" != 0 ] && grep -q "^SCAN FAIL" $(SCAN_CHECK_DIR)/cut/shift.log \
	    && grep -q "^scan: chain 0 on core_clk lost" $(SCAN_CHECK_DIR)/cut/shift.log; then \
	    echo "scan-check-bad: the shift lost bits on the cut chain"; \
	else \
	    echo "scan-check-bad: FAIL, the shift did not lose bits on the cut chain"; exit 1; \
	fi
