# Clock gate checks

GATE_DIR := build/gates
GATE_TB := $(BENCH_TB) tb/clock_gate_check.sv tb/sram_gate_check.sv tb/register_gate_check.sv
GATE_RUNS := $(BENCH_RUNS)
GATE_JOBS ?= 3

# Ports behind a clock gate
GATE_PORTS := u_profile_store.memory.memory/clk \
    $(foreach bank,0 1 2 3,u_recorder.banks[$(bank)].reference_bank.memory/clk \
        u_recorder.banks[$(bank)].capture_bank.memory/clk) \
    $(foreach lane,0 1 2 3,g_lane[$(lane)].u_buffer.memory/rclk)

# Register groups behind a clock gate of release 1.3
GATE_GROUPS := $(foreach phase,0 1,$(foreach tap,0 1 2 3,u_trainer.coefficient_words[$(phase)].taps[$(tap)].value)) \
    u_trainer.first_square u_deskew.group_data

# Kinds of gate enable with their mutants
# A mutant's file name begins with its kind.
GATE_MUTANT_KINDS := sram read coefficient square group
GATE_MUTANTS := $(sort $(wildcard tests/cases/gate_mutants/*.patch))

.PHONY: gate-check gate-check-verilator gate-check-fails-late gate-check-fails-groups gate-mutants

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

# Sum the register group counts over the runs
# Every run must give one line per group without a mismatch, and every group
# must load outside reset in at least one run.
# $(call group_counts,LOG FILES,TABLE)
define group_counts
	@awk -v groups='$(GATE_GROUPS)' -v run_names='$(GATE_RUNS)' -v table='$(2)' ' \
	    BEGIN { \
	        group_count = split(groups, group_list, " "); \
	        for (i = 1; i <= group_count; i++) wanted[group_list[i]] = 1; \
	        run_total = split(run_names, run_list, " "); \
	        printf "run\tgroup\tedges\tloads\treset\tunknown\tmismatches\n" > table; \
	    } \
	    FNR == 1 { \
	        run_count++; \
	        run = run_list[run_count]; \
	        runs[run_count] = run; \
	    } \
	    /^group check: [^ ]+ edges / { \
	        group = $$3; \
	        seen[run, group]++; \
	        edges[group] += $$5; \
	        loads[group] += $$7; \
	        resets[group] += $$9; \
	        if (run == "workload") { workload_edges[group] = $$5; workload_loads[group] = $$7 } \
	        printf "%s\t%s\t%d\t%d\t%d\t%d\t%d\n", run, group, $$5, $$7, $$9, $$11, $$13 > table; \
	        if (!(group in wanted)) { print "group check: " run ": group " group " is not listed"; failed = 1 } \
	        if ($$13 != 0) { print "group check: " run ": " group " had " $$13 " mismatches"; failed = 1 } \
	    } \
	    END { \
	        if (run_count != run_total) { print "group check: " run_count " logs with text for " run_total " runs"; exit 1 } \
	        for (r = 1; r <= run_count; r++) \
	            for (i = 1; i <= group_count; i++) \
	                if (seen[runs[r], group_list[i]] != 1) { \
	                    print "group check: " runs[r] " gave " seen[runs[r], group_list[i]] + 0 " counts for " group_list[i]; \
	                    failed = 1; \
	                } \
	        printf "%-44s %10s %10s %10s %10s %10s\n", "group", "workload", "loads", "all runs", "loads", "reset"; \
	        for (i = 1; i <= group_count; i++) { \
	            group = group_list[i]; \
	            printf "%-44s %10d %10d %10d %10d %10d\n", group, workload_edges[group], workload_loads[group], \
	                edges[group], loads[group], resets[group]; \
	            if (loads[group] == 0) { print "group check: " group " never loaded outside reset in any run"; failed = 1 } \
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
	$(MAKE) --no-print-directory group-counts GATE_LOGS="$(foreach run,$(GATE_RUNS),$(GATE_DIR)/rtl/*_$(run).log)" \
	    GATE_TABLE=$(GATE_DIR)/rtl/groups.tsv || status=1; \
	if [ $$status = 0 ]; then echo "gate-check: passed"; else echo "gate-check: FAIL"; exit 1; fi

.PHONY: gate-counts group-counts

gate-counts:
	$(call gate_counts,$(GATE_LOGS),$(GATE_TABLE))

group-counts:
	$(call group_counts,$(GATE_LOGS),$(GATE_TABLE))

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

# Run the check on the synthesized netlist
# The host slave's enable check and the register group check probe nets that
# a flat netlist does not keep, and the looped runs start the slave module
# from chosen values, so all three stay out of these runs.
GATE_NETLIST := $(BUILD)/synth/$(DESIGN).v
GATE_NETLIST_DIR := $(GATE_DIR)/netlist
GATE_NETLIST_TB := $(filter-out tb/ahb_enable_check.sv tb/register_gate_check.sv,$(GATE_TB))
GATE_NETLIST_RUNS := $(filter-out host_loop%,$(GATE_RUNS))

.PHONY: gate-check-netlist

gate-check-netlist: synth
	@rm -f $(GATE_NETLIST_DIR)/files.f
	@echo "gate-check-netlist: running $(words $(GATE_NETLIST_RUNS)) bench runs on $(GATE_NETLIST) with the gate check"
	@$(MAKE) --no-print-directory bench-sim BENCH_DIR=$(GATE_NETLIST_DIR) BENCH_NETLIST=$(GATE_NETLIST) \
	    BENCH_TB="$(GATE_NETLIST_TB)" BENCH_RUNS="$(GATE_NETLIST_RUNS)"; \
	status=$$?; \
	$(MAKE) --no-print-directory gate-counts GATE_RUNS="$(GATE_NETLIST_RUNS)" \
	    GATE_LOGS="$(foreach run,$(GATE_NETLIST_RUNS),$(GATE_NETLIST_DIR)/*_$(run).log)" \
	    GATE_TABLE=$(GATE_NETLIST_DIR)/counts.tsv || status=1; \
	if [ $$status = 0 ]; then echo "gate-check-netlist: passed"; else echo "gate-check-netlist: FAIL"; exit 1; fi

# Copy the RTL and apply one patch
# $(call gate_copy,PATCH,OUT_DIR) in a shell loop, which it leaves on failure
gate_copy = rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/rtl && patch -s -d $(2) -p1 < $(1) \
    || { echo "$@: $(1) does not apply"; exit 1; }

# Run the bench on that copy
# $(call gate_copy_runs,OUT_DIR,RUNS,MORE FILES,TESTBENCH) succeeds only if
# every run passes. The testbench is the locked one with the gate checks.
# Each run builds on one thread, since the mutants run side by side.
gate_copy_runs = $(MAKE) --no-print-directory bench-sim BENCH_DIR=$(1) BENCH_TB="$(or $(4),$(GATE_TB))" BENCH_BUILD_THREADS=1 \
    BENCH_RTL="$$(ls $(dir $(1))rtl/*.sv | sort | tr '\n' ' ') $(sort $(wildcard models/*.sv)) $(3)" BENCH_RUNS="$(2)" \
    > $(1).log 2>&1

# Show the check failing on gates that open one cycle late
# Each patch makes one kind of gate take its enable through a register, and
# every port behind it must be named with an enabled edge that missed its pin.
GATE_LATE_DIR := $(GATE_DIR)/late
GATE_LATE_CASES := profile recorder lanes
GATE_LATE_PORTS_profile := $(filter u_profile_store.%,$(GATE_PORTS))
GATE_LATE_PORTS_recorder := $(filter u_recorder.%,$(GATE_PORTS))
GATE_LATE_PORTS_lanes := $(filter g_lane%,$(GATE_PORTS))

gate-check-fails-late:
	@missed=0; \
	for case in $(GATE_LATE_CASES); do \
	    dir=$(GATE_LATE_DIR)/$$case; \
	    $(call gate_copy,tests/cases/gate_late/$$case.patch,$$dir); \
	    echo "gate-check-fails-late: running the workload with late $$case gates"; \
	    if $(call gate_copy_runs,$$dir/check,workload,tests/cases/gate_late/clock_gate_late.sv); then \
	        echo "gate-check-fails-late: FAIL, the workload passed with late $$case gates"; missed=1; continue; \
	    fi; \
	    log=$$(ls $$dir/check/*_workload.log); \
	    grep -m 2 "gate check: .* got no edge at .* with its enable high" $$log; \
	    case $$case in \
	        profile) ports="$(GATE_LATE_PORTS_profile)";; \
	        recorder) ports="$(GATE_LATE_PORTS_recorder)";; \
	        lanes) ports="$(GATE_LATE_PORTS_lanes)";; \
	    esac; \
	    set -f; \
	    for port in $$ports; do \
	        grep -qF "gate check: $$port got no edge at " $$log \
	            || { echo "gate-check-fails-late: $$port was not caught"; missed=1; }; \
	    done; \
	    set +f; \
	done; \
	if [ $$missed = 0 ]; then echo "gate-check-fails-late: every port behind a late gate was caught"; \
	else echo "gate-check-fails-late: FAIL"; exit 1; fi

# Show the check failing on a netlist with a gate held open
# Synthesis drops the reference banks' gates of this mutant, so their SRAMs
# take every core clock edge, which the workload must report.
GATE_HELD_DIR := $(GATE_DIR)/netlist_held

.PHONY: gate-check-netlist-fails

gate-check-netlist-fails:
	@$(call gate_copy,tests/cases/gate_mutants/sram_reference_enable_high.patch,$(GATE_HELD_DIR))
	@echo "gate-check-netlist-fails: synthesizing the RTL with the reference banks' gates held open"
	@mkdir -p $(GATE_HELD_DIR)/synth
	@RTL_FILES="$$(ls $(GATE_HELD_DIR)/rtl/*.sv | sort | tr '\n' ' ')" RTL_INCLUDE=$(GATE_HELD_DIR)/rtl \
	    $(call synthesize,$(GATE_HELD_DIR)/synth)
	@! $(MAKE) --no-print-directory bench-sim BENCH_DIR=$(GATE_HELD_DIR)/check BENCH_NETLIST=$(GATE_HELD_DIR)/synth/$(DESIGN).v \
	    BENCH_TB="$(GATE_NETLIST_TB)" BENCH_RUNS=workload > $(GATE_HELD_DIR)/check.log 2>&1 \
	    || { echo "gate-check-netlist-fails: FAIL, the workload passed"; exit 1; }
	@log=$$(ls $(GATE_HELD_DIR)/check/*_workload.log); \
	grep -m 2 "gate check: .* got an edge at .* with its enable low" $$log; \
	missed=0; \
	for bank in 0 1 2 3; do \
	    grep -qF "gate check: u_recorder.banks[$$bank].reference_bank.memory/clk got an edge at " $$log \
	        || { echo "gate-check-netlist-fails: reference bank $$bank was not caught"; missed=1; }; \
	done; \
	if [ $$missed = 0 ]; then echo "gate-check-netlist-fails: the held-open gates were caught in the netlist"; \
	else echo "gate-check-netlist-fails: FAIL"; exit 1; fi

# Show the group check failing on gates that open at the wrong edges
# Each patch leaves the bench's outputs as they were, so only the group
# check can fail the run, and it must name every group listed. The
# coefficient words are first cleared by their gates' unknown enables, so
# their case runs host_errors, the run with a core reset after a training.
GATE_GROUPS_BAD_DIR := $(GATE_DIR)/groups_bad
GATE_GROUPS_BAD_CASES := group_enable_high square_enable_high coefficient_load_no_reset
GATE_GROUPS_BAD_group_enable_high := u_deskew.group_data changed without a load
GATE_GROUPS_BAD_square_enable_high := u_trainer.first_square changed without a load
GATE_GROUPS_BAD_coefficient_load_no_reset := $(foreach phase,0 1,$(foreach tap,0 1 2 3,\
    u_trainer.coefficient_words[$(phase)].taps[$(tap)].value was not cleared))

gate-check-fails-groups:
	@missed=0; \
	for case in $(GATE_GROUPS_BAD_CASES); do \
	    dir=$(GATE_GROUPS_BAD_DIR)/$$case; \
	    $(call gate_copy,tests/cases/gate_mutants/$$case.patch,$$dir); \
	    case $$case in \
	        group_enable_high) run=workload; expected="$(GATE_GROUPS_BAD_group_enable_high)";; \
	        square_enable_high) run=workload; expected="$(GATE_GROUPS_BAD_square_enable_high)";; \
	        coefficient_load_no_reset) run=host_errors; expected="$(GATE_GROUPS_BAD_coefficient_load_no_reset)";; \
	    esac; \
	    echo "gate-check-fails-groups: running $$run with $$case"; \
	    if $(call gate_copy_runs,$$dir/check,$$run); then \
	        echo "gate-check-fails-groups: FAIL, $$run passed with $$case"; missed=1; continue; \
	    fi; \
	    log=$$(ls $$dir/check/*_$$run.log); \
	    grep -m 2 ": group check: " $$log; \
	    echo "$$expected" | sed 's/ \(u_[a-z]\)/\n\1/g' > $$dir/expected.txt; \
	    while read -r message; do \
	        [ -n "$$message" ] || continue; \
	        grep -qF "group check: $$message" $$log \
	            || { echo "gate-check-fails-groups: '$$message' was not reported"; missed=1; }; \
	    done < $$dir/expected.txt; \
	done; \
	if [ $$missed = 0 ]; then echo "gate-check-fails-groups: every group behind a bad gate was caught"; \
	else echo "gate-check-fails-groups: FAIL"; exit 1; fi

# Apply each mutant to a copy of the RTL and expect a failed run
# The runs carry the gate checks, and each must end with the bench's verdict,
# so that a mutant that does not build is not taken as killed. A killed
# mutant also runs on the locked bench alone, to show which mutants only the
# gate checks kill. A gate held open changes no output, since the SRAM
# ignores an edge with its enable low. The mutants run GATE_JOBS at a time,
# each in its own folder, and each writes one row of the table.
GATE_MUTANT_DIR := $(GATE_DIR)/mutants
GATE_MUTANT_ROWS := $(patsubst tests/cases/gate_mutants/%.patch,$(GATE_MUTANT_DIR)/%.row,$(GATE_MUTANTS))

gate-mutants:
	@test -n "$(GATE_MUTANTS)" || { echo "gate-mutants: no mutants"; exit 1; }
	@for kind in $(GATE_MUTANT_KINDS); do \
	    ls tests/cases/gate_mutants/$${kind}_*.patch > /dev/null 2>&1 || { echo "gate-mutants: no mutant of kind $$kind"; exit 1; }; \
	done
	@rm -f $(GATE_MUTANT_ROWS)
	@echo "gate-mutants: running $(words $(GATE_MUTANTS)) mutants, $(GATE_JOBS) at a time"
	@$(MAKE) --no-print-directory -j $(GATE_JOBS) $(GATE_MUTANT_ROWS) || { echo "gate-mutants: FAIL, a mutant did not run"; exit 1; }
	@printf "%-32s %-9s %-24s %-18s %s\n" mutant verdict "failed runs with checks" "locked bench alone" "first group named"; \
	cat $(GATE_MUTANT_ROWS); \
	killed=$$(cat $(GATE_MUTANT_ROWS) | awk '$$2 == "killed"' | wc -l); \
	survived=$$(cat $(GATE_MUTANT_ROWS) | awk '$$2 != "killed"' | wc -l); \
	echo "gate-mutants: $$killed killed, $$survived survived"; \
	[ $$survived = 0 ] && [ $$killed = $(words $(GATE_MUTANTS)) ]

# Run one mutant and write its row
$(GATE_MUTANT_DIR)/%.row: tests/cases/gate_mutants/%.patch
	@dir=$(GATE_MUTANT_DIR)/$*; \
	$(call gate_copy,$<,$$dir); \
	$(call gate_copy_runs,$$dir/check,$(GATE_RUNS)); \
	status=$$?; \
	verdicts=$$(cat $$dir/check/*.log | grep -c "^BENCH \(PASS\|FAIL\)"); \
	[ $$verdicts = $(words $(GATE_RUNS)) ] \
	    || { echo "gate-mutants: $*: $$verdicts of $(words $(GATE_RUNS)) runs ended with a verdict"; exit 1; }; \
	if [ $$status = 0 ]; then \
	    row=$$(printf "%-32s %-9s" $* SURVIVED); \
	else \
	    failed=$$(grep -c " FAIL " $$dir/check.log); \
	    named=$$(cat $$dir/check/*.log | sed -n 's/.*: group check: \([^ ]*\) .*/\1/p' | head -n 1); \
	    if $(call gate_copy_runs,$$dir/bench,$(GATE_RUNS),,$(BENCH_TB)); then alone=passes; \
	    else alone="fails $$(grep -c " FAIL " $$dir/bench.log) runs"; fi; \
	    row=$$(printf "%-32s %-9s %-24s %-18s %s" $* killed "$$failed of $(words $(GATE_RUNS))" "$$alone" "$${named:--}"); \
	fi; \
	echo "$$row" > $@; \
	echo "gate-mutants: $$row"
