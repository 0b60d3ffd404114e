# Testbench runs in Poppy

BENCH_SEED ?= 1

# Cap the simulator's build threads
# Runs that go side by side, such as the gate mutants, set this to 1, so that
# each run takes one core. Left empty, the simulator picks its own count.
BENCH_BUILD_THREADS ?=

.PHONY: bench-sim

# Read a netlist instead of the RTL
# With BENCH_NETLIST set, the bench reads that netlist with the kit's cell
# models, without their timing, and the SRAM models.
ifdef BENCH_NETLIST
BENCH_SIM_DESIGN = -nospecify $(BENCH_NETLIST) $(CHECK_CELLS) $(CHECK_SRAM_MODELS)
BENCH_SIM_NEEDS = $(BENCH_NETLIST) $(CHECK_CELLS)
else
BENCH_SIM_DESIGN = $(BENCH_RTL)
BENCH_SIM_NEEDS = $(BENCH_RTL)
endif

$(BENCH_DIR)/files.f: $(BENCH_TB) $(BENCH_SIM_NEEDS)
	mkdir -p $(BENCH_DIR)
	printf "%s\n" --timescale 1ns/1ps $(BENCH_TB) $(BENCH_SIM_DESIGN) > $@

# Run each test in four states
# The looped run starts the slave from unknown values, and each host_loop_N
# from random values under seed N.
bench-sim: $(BENCH_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s%N); \
	    case $$run in \
	        host_loop) args="+hready_loop";; \
	        host_loop_*) args="+hready_loop --two-state=random:$${run#host_loop_} --two-state-module ahb_slave";; \
	        *) args="";; \
	    esac; \
	    poppy sim -f $(BENCH_DIR)/files.f --top flycatcher_dpd_tb --seed $(BENCH_SEED) --threads 1 \
	        $(if $(BENCH_BUILD_THREADS),--build-threads $(BENCH_BUILD_THREADS)) $$args \
	        +test=$${run%_[0-9]*} +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy_$$run.log 2>&1; \
	    status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_DIR)/poppy_$$run.log; then \
	        passed=$$((passed + 1)); printf "%-14s pass %7d ms\n" $$run $$milliseconds; \
	    else \
	        failed=$$((failed + 1)); printf "%-14s FAIL %7d ms\n" $$run $$milliseconds; \
	        grep -m 3 -i "error\|BENCH FAIL" $(BENCH_DIR)/poppy_$$run.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
