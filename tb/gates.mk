# Clock gate checks

GATE_DIR := build/gates
GATE_TB := $(BENCH_TB) tb/clock_gate_check.sv tb/sram_gate_check.sv
GATE_RUNS := $(BENCH_RUNS)
GATE_JOBS ?= 3

# Ports behind a clock gate
GATE_PORTS := u_profile_store.memory.memory/clk \
    $(foreach bank,0 1 2 3,u_recorder.banks[$(bank)].reference_bank.memory/clk \
        u_recorder.banks[$(bank)].capture_bank.memory/clk) \
    $(foreach lane,0 1 2 3,g_lane[$(lane)].u_buffer.memory/rclk)

.PHONY: gate-check gate-check-verilator

# Sum the check's counts over the runs
# Every run must give one line per port without a mismatch, and every port
# must see an enabled edge in at least one run. The logs come in the order
# of the runs, and the counts go to a table.
# $(call gate_counts,LOG FILES,TABLE)
define gate_counts
	@awk -v ports='$(GATE_PORTS)' -v run_names='$(GATE_RUNS)' -v table='$(2)' ' \
	    BEGIN { \
	        port_count = split(ports, port_list, " "); \
	        for (i = 1; i <= port_count; i++) wanted[port_list[i]] = 1; \
	        run_total = split(run_names, run_list, " "); \
	        printf "run\tport\tedges\tenabled\tunknown\tmismatches\tcore\n" > table; \
	    } \
	    FNR == 1 { \
	        run_count++; \
	        run = run_list[run_count]; \
	        runs[run_count] = run; \
	    } \
	    /^gate check: [^ ]+ edges / { \
	        port = $$3; \
	        seen[run, port]++; \
	        edges[port] += $$5; \
	        enabled[port] += $$7; \
	        if (run == "workload") { workload_edges[port] = $$5; workload_enabled[port] = $$7; workload_core[port] = $$13 } \
	        printf "%s\t%s\t%d\t%d\t%d\t%d\t%d\n", run, port, $$5, $$7, $$9, $$11, $$13 > table; \
	        if (!(port in wanted)) { print "gate-check: " run ": port " port " is not listed"; failed = 1 } \
	        if ($$11 != 0 || $$5 != $$7) { print "gate-check: " run ": " port " had " $$11 " mismatches"; failed = 1 } \
	    } \
	    END { \
	        if (run_count != run_total) { print "gate-check: " run_count " logs with text for " run_total " runs"; exit 1 } \
	        for (r = 1; r <= run_count; r++) \
	            for (i = 1; i <= port_count; i++) \
	                if (seen[runs[r], port_list[i]] != 1) { \
	                    print "gate-check: " runs[r] " gave " seen[runs[r], port_list[i]] + 0 " counts for " port_list[i]; \
	                    failed = 1; \
	                } \
	        printf "%-48s %10s %10s %10s %10s %10s\n", "port", "workload", "enabled", "core", "all runs", "enabled"; \
	        for (i = 1; i <= port_count; i++) { \
	            port = port_list[i]; \
	            printf "%-48s %10d %10d %10d %10d %10d\n", port, workload_edges[port], workload_enabled[port], \
	                workload_core[port], edges[port], enabled[port]; \
	            if (enabled[port] == 0) { print "gate-check: " port " saw no enabled edge in any run"; failed = 1 } \
	        } \
	        exit failed; \
	    }' $(1)
endef

# Run the bench with the check bound in
gate-check:
	@rm -f $(GATE_DIR)/rtl/files.f
	@echo "gate-check: running $(words $(GATE_RUNS)) bench runs on the RTL with the gate check"
	@$(MAKE) --no-print-directory bench-sim BENCH_DIR=$(GATE_DIR)/rtl BENCH_TB="$(GATE_TB)" BENCH_RUNS="$(GATE_RUNS)"; \
	status=$$?; \
	$(MAKE) --no-print-directory gate-counts GATE_LOGS="$(foreach run,$(GATE_RUNS),$(GATE_DIR)/rtl/*_$(run).log)" \
	    GATE_TABLE=$(GATE_DIR)/rtl/counts.tsv || status=1; \
	if [ $$status = 0 ]; then echo "gate-check: passed"; else echo "gate-check: FAIL"; exit 1; fi

.PHONY: gate-counts

gate-counts:
	$(call gate_counts,$(GATE_LOGS),$(GATE_TABLE))

# Run the same in the other simulator
GATE_VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(GATE_JOBS) --build-jobs $(GATE_JOBS)
GATE_VERILATOR_DIR := $(GATE_DIR)/verilator
GATE_VERILATOR_SIM := $(GATE_VERILATOR_DIR)/build/flycatcher_dpd_tb

$(GATE_VERILATOR_SIM): $(BENCH_RTL) $(GATE_TB)
	mkdir -p $(GATE_VERILATOR_DIR)
	$(GATE_VERILATOR) --top-module flycatcher_dpd_tb -Mdir $(GATE_VERILATOR_DIR)/build -o flycatcher_dpd_tb \
	    $(GATE_TB) $(BENCH_RTL) > $(GATE_VERILATOR_DIR)/build.log 2>&1 || { tail -40 $(GATE_VERILATOR_DIR)/build.log; exit 1; }

gate-check-verilator: $(GATE_VERILATOR_SIM)
	@passed=0; failed=0; \
	for run in $(GATE_RUNS); do \
	    case $$run in \
	        host_loop) args="$(BENCH_LOOP_ARGS) +verilator+seed+$(BENCH_LOOP_SEED)";; \
	        host_loop_*) args="$(BENCH_LOOP_ARGS) +verilator+seed+$${run#host_loop_}";; \
	        *) args="";; \
	    esac; \
	    $(GATE_VERILATOR_SIM) +test=$${run%_[0-9]*} $$args +period_ns=$(BENCH_PERIOD) > $(GATE_VERILATOR_DIR)/$$run.log 2>&1; \
	    status=$$?; \
	    if [ $$status = 0 ] && grep -q "^BENCH PASS" $(GATE_VERILATOR_DIR)/$$run.log \
	        && ! grep -q "BENCH FAIL\|%Error" $(GATE_VERILATOR_DIR)/$$run.log; then \
	        passed=$$((passed + 1)); echo "$$run: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "$$run: FAIL"; grep -m 3 "%Error\|BENCH FAIL" $(GATE_VERILATOR_DIR)/$$run.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	$(MAKE) --no-print-directory gate-counts GATE_LOGS="$(foreach run,$(GATE_RUNS),$(GATE_VERILATOR_DIR)/$(run).log)" \
	    GATE_TABLE=$(GATE_VERILATOR_DIR)/counts.tsv || failed=$$((failed + 1)); \
	if [ $$failed = 0 ]; then echo "gate-check-verilator: passed"; else echo "gate-check-verilator: FAIL"; exit 1; fi
