# Testbench runs in Poppy

BENCH_SEED ?= 1

.PHONY: bench-sim

$(BENCH_DIR)/files.f: $(BENCH_TB) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	printf "%s\n" --timescale 1ns/1ps $(BENCH_TB) $(BENCH_RTL) > $@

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
	    poppy sim -f $(BENCH_DIR)/files.f --top flycatcher_dpd_tb --seed $(BENCH_SEED) --threads 1 $$args \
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
