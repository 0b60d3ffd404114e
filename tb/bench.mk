# Testbench runs

BENCH_DIR := build/bench
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
BENCH_TB := tb/dpd_model_pkg.sv tb/ahb_master.sv tb/lane_source.sv tb/pulse_source.sv \
    tb/drive_checker.sv tb/lane_loopback.sv tb/flycatcher_dpd_tb.sv

# Bind the host slave's enable check into every run
# The check probes nets inside the slave, so it stays out of the sign-off's
# bench, which runs on flat netlists as well and reaches only the ports.
BENCH_TB += tb/ahb_enable_check.sv

# Start the looped run from several power-up states
# host_loop starts from seed 31, which powers the slave up waiting in a data
# phase with hreadyout low, the state that stayed stuck in release 1.0. A run
# host_loop_N starts from seed N: 13 powers up in the first ERROR cycle, 11
# in the second, and 16 with hreadyout low outside a data phase.
BENCH_RUNS := workload deskew_sweep train_line profile_ops resets host_errors lane_faults host_loop \
    host_loop_13 host_loop_11 host_loop_16
BENCH_LOOP_ARGS := +hready_loop +verilator+rand+reset+2
BENCH_LOOP_SEED := 31
BENCH_PLUSARGS ?=

# Core period of the speed grade in ns
# The bench sets each lane clock to twice this period within 200 ppm and
# keeps hclk at 2.5 ns. BENCH_PERIOD_1G25 is the 1.25 GHz grade's.
BENCH_PERIOD ?= 0.888889
BENCH_PERIOD_1G25 := 0.8
BENCH_LOG_DIR ?= $(BENCH_DIR)
BENCH_JOBS ?= 4
BENCH_SIM := $(BENCH_DIR)/verilator/flycatcher_dpd_tb
SRAM_RTL := rtl/elastic_buffer.sv rtl/block_ram.sv rtl/profile_ram.sv \
    models/fakeregfile_32x46.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv
SRAM_SIM := $(BENCH_DIR)/sram/sram_wrapper_tb

# Compile the model's C++ without optimization
# The testbench's main initial block becomes one coroutine of about 250,000
# lines, which the compiler takes 30 to 45 minutes to optimize at -Os or -O1
# and under a minute to compile without. The runs are slower, but the whole
# bench still finishes in a few minutes.
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
    -MAKEFLAGS "OPT_FAST=-O0"

.PHONY: bench bench-fails sram-check

# Build every run into one binary
$(BENCH_SIM): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --top-module flycatcher_dpd_tb -Mdir $(BENCH_DIR)/verilator -o flycatcher_dpd_tb \
	    $(BENCH_TB) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run each test and count the results
bench: $(BENCH_SIM)
	@mkdir -p $(BENCH_LOG_DIR); passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s%N); \
	    case $$run in \
	        host_loop) args="$(BENCH_LOOP_ARGS) +verilator+seed+$(BENCH_LOOP_SEED)";; \
	        host_loop_*) args="$(BENCH_LOOP_ARGS) +verilator+seed+$${run#host_loop_}";; \
	        *) args="";; \
	    esac; \
	    $(BENCH_SIM) +test=$${run%_[0-9]*} $$args $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_LOG_DIR)/$$run.log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ "$$(grep -v "^- " $(BENCH_LOG_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $(BENCH_LOG_DIR)/$$run.log; then \
	        passed=$$((passed + 1)); printf "%-14s pass %7d ms\n" $$run $$milliseconds; \
	    else \
	        failed=$$((failed + 1)); printf "%-14s FAIL %7d ms\n" $$run $$milliseconds; \
	        grep -m 3 "%Error\|BENCH FAIL" $(BENCH_LOG_DIR)/$$run.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Show the scan-mode reset case failing on a synchronizer without its bypass
BENCH_BAD_DIR := $(BENCH_DIR)/no_bypass
BENCH_BAD_RTL := $(filter-out rtl/reset_sync.sv,$(BENCH_RTL)) tests/cases/bench_bad/reset_sync_no_bypass.sv
BENCH_BAD_SIM := $(BENCH_BAD_DIR)/flycatcher_dpd_tb

$(BENCH_BAD_SIM): $(BENCH_BAD_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BAD_DIR)
	$(VERILATOR_BENCH) --top-module flycatcher_dpd_tb -Mdir $(BENCH_BAD_DIR) -o flycatcher_dpd_tb \
	    $(BENCH_TB) $(BENCH_BAD_RTL) > $(BENCH_BAD_DIR)/build.log 2>&1 || { tail -40 $(BENCH_BAD_DIR)/build.log; exit 1; }

bench-fails: $(BENCH_BAD_SIM)
	$(BENCH_BAD_SIM) +verilator+error+limit+20 +test=resets +period_ns=$(BENCH_PERIOD) > $(BENCH_BAD_DIR)/resets.log 2>&1 || true
	@grep -m 3 "%Error.*scan_mode" $(BENCH_BAD_DIR)/resets.log || true
	@if [ "$$(grep -v "^- " $(BENCH_BAD_DIR)/resets.log | tail -n 1)" != "BENCH PASS" ] && grep -q "%Error.*scan_mode" $(BENCH_BAD_DIR)/resets.log; then \
	    echo "bench-fails: the resets run caught the missing scan bypass"; \
	else \
	    echo "bench-fails: the resets run did not catch the missing scan bypass"; exit 1; \
	fi

# Run the looped run on another host slave and expect a message
# The target passes only when that run fails with the message. A fifth
# argument names another run to use instead.
# $(call slave_fails,NAME,SLAVE FILE,VERILATOR OPTIONS,MESSAGE[,RUN])
SLAVE_FAULT_DIR = $(BENCH_DIR)/slave_faults
SLAVE_FAULT_RTL = $(filter-out rtl/ahb_slave.sv,$(BENCH_RTL))

define slave_fails
	@mkdir -p $(SLAVE_FAULT_DIR)/$(1)
	@echo "$(1): building the bench on $(2)"
	@$(VERILATOR_BENCH) $(3) --top-module flycatcher_dpd_tb -Mdir $(SLAVE_FAULT_DIR)/$(1) \
	    -o flycatcher_dpd_tb $(BENCH_TB) $(SLAVE_FAULT_RTL) $(2) > $(SLAVE_FAULT_DIR)/$(1)/build.log 2>&1 \
	    || { tail -40 $(SLAVE_FAULT_DIR)/$(1)/build.log; exit 1; }
	@$(SLAVE_FAULT_DIR)/$(1)/flycatcher_dpd_tb \
	    $(if $(5),+test=$(5),+test=host_loop $(BENCH_LOOP_ARGS) +verilator+seed+$(BENCH_LOOP_SEED)) \
	    +verilator+error+limit+20 +period_ns=$(BENCH_PERIOD) > $(SLAVE_FAULT_DIR)/$(1)/$(or $(5),host_loop).log 2>&1 || true
	@grep -m 3 "%Error.*$(4)" $(SLAVE_FAULT_DIR)/$(1)/$(or $(5),host_loop).log || true
	@if [ "$$(grep -v "^- " $(SLAVE_FAULT_DIR)/$(1)/$(or $(5),host_loop).log | tail -n 1)" != "BENCH PASS" ] \
	    && grep -q "%Error.*$(4)" $(SLAVE_FAULT_DIR)/$(1)/$(or $(5),host_loop).log; then \
	    echo "$(1): the $(or $(5),looped) run failed with '$(4)'"; \
	else \
	    echo "$(1): FAIL, the $(or $(5),looped) run did not fail with '$(4)'"; exit 1; \
	fi
endef

.PHONY: response-check-fails

# Show the response pair check failing on a slave whose hresp races
# At 800 ps none of the looped run's four seeds meets the race, which it
# met at 888.9 ps, while the host error run still fails on it with the same
# message, so that run shows the check at the grade.
response-check-fails:
	$(call slave_fails,response-check-fails,tests/cases/bench_bad/ahb_slave_lone_error.sv,,second ERROR cycle,host_errors)

.PHONY: enable-check-fails-1.1 enable-check-fails-reload

# Show the enable check failing on the release 1.1 slave
# The slave is taken from the rebuilt release 1.1 sources. Its one net raise
# both sets the request and enables the payload.
RELEASE_1.1_SLAVE = $(ECO_SRC)/rtl/ahb_slave.sv

enable-check-fails-1.1: release-1.1-sources
	$(call slave_fails,enable-check-fails-1.1,$(RELEASE_1.1_SLAVE),+define+ENABLE_CHECK_LOAD=raise,enable check:)

# Show the enable check failing on a slave that enables the payload again at the request edge
enable-check-fails-reload:
	$(call slave_fails,enable-check-fails-reload,tests/cases/enable_bad/ahb_slave.sv,,enable check:)

# Show the enable check killing mutants that join the load and request edges
# One copy of the slave enables the payload with raise instead of load, and
# the other raises the request at the load edge. Neither changes a port in
# a simulation without delays, so only the enable check can tell them.
JOINED_DIR = $(SLAVE_FAULT_DIR)/joined

.PHONY: enable-check-fails-joined

enable-check-fails-joined:
	@mkdir -p $(JOINED_DIR)
	@sed 's/^\( *\)if (load) begin$$/\1if (raise) begin/' rtl/ahb_slave.sv > $(JOINED_DIR)/payload_on_raise.sv
	@sed '/assign raise /s/ loaded / !loaded /' rtl/ahb_slave.sv > $(JOINED_DIR)/request_on_load.sv
	@for mutant in payload_on_raise request_on_load; do \
	    diff rtl/ahb_slave.sv $(JOINED_DIR)/$$mutant.sv | grep '^>'; \
	    [ "$$(diff rtl/ahb_slave.sv $(JOINED_DIR)/$$mutant.sv | grep -c '^>')" = 1 ] \
	        || { echo "enable-check-fails-joined: the $$mutant edit no longer changes one line"; exit 1; }; \
	done
	$(call slave_fails,joined-payload-on-raise,$(JOINED_DIR)/payload_on_raise.sv,,enable check:)
	$(call slave_fails,joined-request-on-load,$(JOINED_DIR)/request_on_load.sv,,enable check:)

# Check the SRAM wrappers on their own models
$(SRAM_SIM): $(SRAM_RTL) tb/sram_wrapper_tb.sv
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --top-module sram_wrapper_tb -Mdir $(BENCH_DIR)/sram -o sram_wrapper_tb \
	    tb/sram_wrapper_tb.sv $(SRAM_RTL) > $(BENCH_DIR)/sram_build.log 2>&1 || { tail -40 $(BENCH_DIR)/sram_build.log; exit 1; }

sram-check: $(SRAM_SIM)
	$(SRAM_SIM) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/sram.log 2>&1; cat $(BENCH_DIR)/sram.log
	@[ "$$(grep -v "^- " $(BENCH_DIR)/sram.log | tail -n 1)" = "BENCH PASS" ]

# Run the bench at the 1.25 GHz grade's core period
# bench-1g25 reuses the binary of bench, since the period is a run
# argument, and keeps its logs apart. bench-sim-1g25 runs the simulator's
# bench, which builds in seconds, for continuous integration.
.PHONY: bench-1g25 bench-sim-1g25

bench-1g25: $(BENCH_SIM)
	$(MAKE) --no-print-directory bench BENCH_PERIOD=$(BENCH_PERIOD_1G25) BENCH_LOG_DIR=$(BENCH_DIR)/1g25

bench-sim-1g25:
	$(MAKE) --no-print-directory bench-sim BENCH_PERIOD=$(BENCH_PERIOD_1G25) BENCH_DIR=$(BENCH_DIR)_1g25

include tb/cases.mk

# Host reset sweeps on the RTL
# The write and read sweeps of the routed netlist run here on the RTL without
# delays, with hresetn falling at each offset in ps around each edge.
RESET_SWEEP_DIR ?= $(BENCH_DIR)/reset_sweeps
RESET_SWEEP_RTL ?= $(BENCH_RTL)
RESET_SWEEP_FIRST ?= -800
RESET_SWEEP_LAST ?= 300
RESET_SWEEP_STEP ?= 1

.PHONY: reset-sweep-probes reset-sweeps-fails

# Name the signals that the sweeps probe
# In the netlist a script finds the request flop, the reference banks and the
# fabric flops. On the RTL the request is the slave's own register, each bank
# is its SRAM model, and yosys lists the registers of the host slave and of
# the host reset synchronizer for the unknown check.
reset-sweep-probes:
	@mkdir -p $(RESET_SWEEP_DIR)
	@{ echo '`define SWEEP_REQUEST (!dut.u_ahb_slave.request)'; \
	    for bank in 0 1 2 3; do \
	        echo "\`define READ_REFERENCE_WORDS$$bank dut.u_recorder.banks[$$bank].reference_bank.memory.words"; \
	    done; } > $(RESET_SWEEP_DIR)/probes.svh
	@rm -f $(RESET_SWEEP_DIR)/registers.txt
	@timeout 300 yosys -q -p "read_slang $(RESET_SWEEP_RTL) --top $(DESIGN); proc; flatten; \
	    select -write $(abspath $(RESET_SWEEP_DIR))/registers.txt t:*dff* %co:+[Q] w:u_ahb_slave.* w:u_host_reset.* %u %i" \
	    > $(RESET_SWEEP_DIR)/registers.log 2>&1 \
	    || { tail -20 $(RESET_SWEEP_DIR)/registers.log; echo "reset-sweep-probes: FAIL, no register list from the RTL"; exit 1; }
	@sed -i 's|^$(DESIGN)/||' $(RESET_SWEEP_DIR)/registers.txt
	@for needed in u_ahb_slave.request u_ahb_slave.hreadyout u_ahb_slave.hresp u_ahb_slave.hrdata u_host_reset.timed_pair; do \
	    grep -qx "$$needed" $(RESET_SWEEP_DIR)/registers.txt \
	        || { echo "reset-sweep-probes: FAIL no register $$needed among $$(grep -c . $(RESET_SWEEP_DIR)/registers.txt)"; exit 1; }; \
	done
	@awk '{ printf "if ($$isunknown(dut.%s)) begin\n    count++;\n    if (first == \"\") first = \"%s\";\nend\n", $$1, $$1 }' \
	    $(RESET_SWEEP_DIR)/registers.txt > $(RESET_SWEEP_DIR)/read_flops.svh
	@echo "reset-sweep-probes: $$(grep -c . $(RESET_SWEEP_DIR)/registers.txt) registers of the host slave and reset checked for unknowns"

# Show the sweeps failing on two host slaves of the bench's failing cases
# The slave that enables the payload again at the request edge sends the
# master's cleared data when hresetn falls on that edge, which the write
# sweep must catch. The slave whose hresp takes the reset arm at a finishing
# edge gives an ERROR without its first cycle, which both read sweeps must
# catch. A run that stops early or reports fewer points does not count.
# $(call reset_sweep_fails,NAME,SLAVE FILE,RUNS,MESSAGE)
define reset_sweep_fails
	@echo "$(1): sweeping the RTL with $(2)"
	@mkdir -p $(RESET_SWEEP_DIR)
	@if $(MAKE) --no-print-directory reset-sweeps RESET_SWEEP_DIR=$(RESET_SWEEP_DIR)/$(1) \
	    RESET_SWEEP_RTL="$(filter-out rtl/ahb_slave.sv,$(BENCH_RTL)) $(2)" > $(RESET_SWEEP_DIR)/$(1).log 2>&1; then \
	    cat $(RESET_SWEEP_DIR)/$(1).log; echo "$(1): FAIL, the sweeps passed"; exit 1; \
	fi
	@grep -v "^ \|^make" $(RESET_SWEEP_DIR)/$(1).log
	@for run in $(3); do \
	    log=$(RESET_SWEEP_DIR)/$(1)/$$run.log; \
	    if grep -q "^$$run  *FAIL  *[0-9]* points, [0-9]* failed" $(RESET_SWEEP_DIR)/$(1).log && grep -q "^sweep: FAIL .*$(4)" $$log; then \
	        echo "$(1): $$run failed with '$(4)', first $$(grep -m 1 "^sweep: FAIL .*$(4)" $$log | sed 's/^sweep: FAIL //')"; \
	    else \
	        echo "$(1): FAIL, $$run did not finish every point and fail with '$(4)'"; exit 1; \
	    fi; \
	done
endef

reset-sweeps-fails:
	$(call reset_sweep_fails,payload_reload,tests/cases/enable_bad/ahb_slave.sv,write,STAGE7=0x00000000)
	$(call reset_sweep_fails,lone_error,tests/cases/bench_bad/ahb_slave_lone_error.sv,read_register read_block,ERROR without its first cycle)
	@echo "reset-sweeps-fails: each sweep caught its bad slave"
