# Testbench runs

BENCH_DIR := build/bench
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
BENCH_TB := tb/dpd_model_pkg.sv tb/ahb_master.sv tb/lane_source.sv tb/pulse_source.sv \
    tb/drive_checker.sv tb/lane_loopback.sv tb/flycatcher_dpd_tb.sv
BENCH_RUNS := workload deskew_sweep train_line profile_ops resets host_errors lane_faults
BENCH_PERIOD := 0.888889
BENCH_JOBS ?= 4
BENCH_SIM := $(BENCH_DIR)/verilator/flycatcher_dpd_tb
SRAM_RTL := rtl/elastic_buffer.sv rtl/block_ram.sv rtl/profile_ram.sv \
    models/fakeregfile_32x46.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv
SRAM_SIM := $(BENCH_DIR)/sram/sram_wrapper_tb
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS)

.PHONY: bench sram-check

# Build every run into one binary
$(BENCH_SIM): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --top-module flycatcher_dpd_tb -Mdir $(BENCH_DIR)/verilator -o flycatcher_dpd_tb \
	    $(BENCH_TB) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run each test and count the results
bench: $(BENCH_SIM)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s%N); \
	    $(BENCH_SIM) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ "$$(grep -v "^- " $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $(BENCH_DIR)/$$run.log; then \
	        passed=$$((passed + 1)); printf "%-14s pass %7d ms\n" $$run $$milliseconds; \
	    else \
	        failed=$$((failed + 1)); printf "%-14s FAIL %7d ms\n" $$run $$milliseconds; \
	        grep -m 3 "%Error\|BENCH FAIL" $(BENCH_DIR)/$$run.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Check the SRAM wrappers on their own models
$(SRAM_SIM): $(SRAM_RTL) tb/sram_wrapper_tb.sv
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --top-module sram_wrapper_tb -Mdir $(BENCH_DIR)/sram -o sram_wrapper_tb \
	    tb/sram_wrapper_tb.sv $(SRAM_RTL) > $(BENCH_DIR)/sram_build.log 2>&1 || { tail -40 $(BENCH_DIR)/sram_build.log; exit 1; }

sram-check: $(SRAM_SIM)
	$(SRAM_SIM) > $(BENCH_DIR)/sram.log 2>&1; cat $(BENCH_DIR)/sram.log
	@[ "$$(grep -v "^- " $(BENCH_DIR)/sram.log | tail -n 1)" = "BENCH PASS" ]
