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

# Sweep the host reset on the RTL in four states
# Each run passes with exit status 0, SWEEP PASS and a line for every point.
# The edges and offsets are given here, so that the point count is known.
RESET_SWEEP_RUNS ?= write read_register read_block
RESET_SWEEP_OFFSETS = +offset_first_ps=$(RESET_SWEEP_FIRST) +offset_last_ps=$(RESET_SWEEP_LAST) +offset_step_ps=$(RESET_SWEEP_STEP)

.PHONY: reset-sweeps

reset-sweeps: reset-sweep-probes
	@echo "reset-sweeps: $(RESET_SWEEP_RUNS) at a core period of $(BENCH_PERIOD) ns," \
	    "offsets $(RESET_SWEEP_FIRST) to $(RESET_SWEEP_LAST) ps in steps of $(RESET_SWEEP_STEP) ps, logs in $(RESET_SWEEP_DIR)"
	@offsets=$$(( ($(RESET_SWEEP_LAST) - $(RESET_SWEEP_FIRST)) / $(RESET_SWEEP_STEP) + 1 )); passed=0; failed=0; \
	for run in $(RESET_SWEEP_RUNS); do \
	    case $$run in \
	        write) top=reset_sweep_tb; args="+edge_first=1 +edge_last=2"; expected=$$((2 * offsets));; \
	        read_register|read_block) top=reset_sweep_read_tb; args="+edge_first=-1 +edge_last=1 +kind=$${run#read_}"; \
	            expected=$$((3 * offsets));; \
	        *) echo "reset-sweeps: FAIL, no run named $$run"; exit 1;; \
	    esac; \
	    printf "%s\n" --timescale 1ns/1ps -I $(RESET_SWEEP_DIR) $(RESET_SWEEP_DIR)/probes.svh tb/$$top.sv \
	        $(RESET_SWEEP_RTL) > $(RESET_SWEEP_DIR)/$$run.f; \
	    start=$$(date +%s%N); \
	    timeout $(CHECK_TIMEOUT) poppy sim -f $(RESET_SWEEP_DIR)/$$run.f --top $$top --seed $(BENCH_SEED) --threads 1 \
	        --build-threads $(or $(BENCH_BUILD_THREADS),2) +period_ns=$(BENCH_PERIOD) $$args $(RESET_SWEEP_OFFSETS) \
	        > $(RESET_SWEEP_DIR)/$$run.log 2>&1; \
	    status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    log=$(RESET_SWEEP_DIR)/$$run.log; \
	    points=$$(grep -c "^sweep: \(edge\|kind\) " $$log); \
	    failures=$$(sed -n 's/^sweep: [0-9]* points, .* \([0-9]*\) failures$$/\1/p' $$log); \
	    reported=$$(sed -n 's/^sweep: \([0-9]*\) points, .* failures$$/\1/p' $$log); \
	    if [ "$$points" != "$$expected" ] || [ "$$reported" != "$$expected" ]; then \
	        failed=$$((failed + 1)); \
	        printf "%-14s FAIL did not finish (status %s), %s of %s points %7d ms\n" $$run $$status $$points $$expected $$milliseconds; \
	        tail -n 3 $$log | sed 's/^/  /'; \
	    elif [ $$status -eq 0 ] && [ "$$failures" = 0 ] && grep -q "^SWEEP PASS" $$log; then \
	        passed=$$((passed + 1)); \
	        printf "%-14s pass %5d points %7d ms\n" $$run $$points $$milliseconds; \
	    else \
	        failed=$$((failed + 1)); \
	        printf "%-14s FAIL %5d points, %s failed (status %s) %7d ms\n" $$run $$points "$$failures" $$status $$milliseconds; \
	        grep -m 3 "^sweep: FAIL" $$log | sed 's/^/  /'; \
	    fi; \
	done; \
	echo "reset-sweeps: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
