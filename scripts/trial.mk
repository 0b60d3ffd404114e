# Global-route report of the 1.25 GHz grade

# trial-report reads the global routes that make route-global writes, and
# sets them beside the release before, release 2.0, whose copy make
# release-2.0-finish builds in build/release_2.0 (release 2.0 itself was set
# beside release 1.3). It rebuilds none of these stages and fails where one
# is missing. Setup is timed at SS and hold at FF on the global-route estimate,
# one corner per session, three sessions at a time. The first trial, of the
# release 1.3 RTL at 800 ps, read build/grade_1g25 (runs/trial_1g25.rst).
TRIAL_DIR ?= $(BUILD)
TRIAL_OUT ?= $(TRIAL_DIR)/trial
TRIAL_LAYOUT := $(TRIAL_DIR)/route_global/global
TRIAL_FUNC_SDC := constraints/grade_1g25.sdc
TRIAL_SHIFT_SDC := constraints/shift.sdc
TRIAL_SETUP_FLOOR := 32.8
TRIAL_HOLD_FLOOR := 14.8
TRIAL_HOLD_DIR := $(TRIAL_OUT)/hold_buffers

# Release 2.0, for the synthesis and estimate comparisons
TRIAL_BEFORE_DIR ?= $(BUILD)/release_2.0
TRIAL_SYNTH_BEFORE ?= $(TRIAL_BEFORE_DIR)/synth
TRIAL_ESTIMATE ?= $(TRIAL_BEFORE_DIR)/route/routed
TRIAL_EXTRACTED ?= $(TRIAL_BEFORE_DIR)/eco/eco
TRIAL_BEFORE_DEF ?= $(TRIAL_BEFORE_DIR)/final/$(DESIGN).def

TRIAL_INPUTS := $(TRIAL_LAYOUT).def $(TRIAL_LAYOUT)_slow.spef $(TRIAL_LAYOUT)_fast.spef $(TRIAL_LAYOUT)_shift_fast.spef \
    $(TRIAL_DIR)/cts/cts.def $(TRIAL_DIR)/synth/$(DESIGN).v $(TRIAL_DIR)/synth/results.txt $(TRIAL_DIR)/synth/cells.txt \
    $(TRIAL_SYNTH_BEFORE)/$(DESIGN).v $(TRIAL_SYNTH_BEFORE)/results.txt $(TRIAL_SYNTH_BEFORE)/cells.txt \
    $(TRIAL_ESTIMATE)_setup_ends.txt $(TRIAL_ESTIMATE)_hold_ends.txt $(TRIAL_EXTRACTED)_setup_ends.txt \
    $(TRIAL_EXTRACTED)_hold_ends.txt $(TRIAL_BEFORE_DEF) $(TRIAL_FUNC_SDC) $(TRIAL_SHIFT_SDC)

# Each session writes its tables and a log, and a failed session shows the
# end of its log.
# $(call trial_session,LOG,SETTINGS,SCRIPT)
trial_session = echo "trial: $(notdir $(1))" && $(2) $(MEASURE) $(3) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

TRIAL_SDC_func := $(TRIAL_FUNC_SDC)
TRIAL_SDC_shift := $(TRIAL_SHIFT_SDC)
TRIAL_SPEF_func_slow := $(TRIAL_LAYOUT)_slow.spef
TRIAL_SPEF_func_fast := $(TRIAL_LAYOUT)_fast.spef
TRIAL_SPEF_shift_slow := $(TRIAL_LAYOUT)_slow.spef
TRIAL_SPEF_shift_fast := $(TRIAL_LAYOUT)_shift_fast.spef
TRIAL_SCENES := func_slow func_fast shift_slow shift_fast

TRIAL_LOGS := $(foreach scene,$(TRIAL_SCENES),$(TRIAL_OUT)/timing_$(scene).log $(TRIAL_HOLD_DIR)/hold_buffers_$(scene).log) \
    $(TRIAL_OUT)/measure_func_slow.log $(TRIAL_HOLD_DIR)/hold_buffers_cts.log $(TRIAL_HOLD_DIR)/hold_buffers_route_global.log \
    $(TRIAL_OUT)/synth_paths_1g25.log $(TRIAL_OUT)/synth_paths_1g125.log

.PHONY: trial-report trial-sessions

# Time one mode and corner by class, endpoint and path
$(TRIAL_OUT)/timing_%.log:
	@$(call trial_session,$@,DEF=$(TRIAL_LAYOUT).def SPEF=$(TRIAL_SPEF_$*) SDC=$(TRIAL_SDC_$(firstword $(subst _, ,$*))) \
	    MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$(TRIAL_OUT) \
	    SETUP_FLOOR=$(TRIAL_SETUP_FLOOR),scripts/trial_timing.tcl)

# Measure the clock trees in func at SS
$(TRIAL_OUT)/measure_func_slow.log:
	@$(call trial_session,$@,DEF=$(TRIAL_LAYOUT).def SPEF=$(TRIAL_LAYOUT)_slow.spef MODE=func CORNER=slow \
	    SDC=$(TRIAL_FUNC_SDC) OUT=$(TRIAL_OUT),scripts/measure_clocks.tcl)

# List the hold buffers of the clock-tree and global-route stages
$(TRIAL_HOLD_DIR)/hold_buffers_cts.log:
	@$(call trial_session,$@,DEF=$(TRIAL_DIR)/cts/cts.def STAGE=cts OUT=$(TRIAL_HOLD_DIR),scripts/hold_buffers.tcl)

$(TRIAL_HOLD_DIR)/hold_buffers_route_global.log:
	@$(call trial_session,$@,DEF=$(TRIAL_LAYOUT).def STAGE=route_global OUT=$(TRIAL_HOLD_DIR),scripts/hold_buffers.tcl)

# Follow and time the hold buffers in one mode and corner
$(TRIAL_HOLD_DIR)/hold_buffers_%.log:
	@$(call trial_session,$@,DEF=$(TRIAL_LAYOUT).def SPEF=$(TRIAL_SPEF_$*) SDC=$(TRIAL_SDC_$(firstword $(subst _, ,$*))) \
	    MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$(TRIAL_HOLD_DIR),scripts/hold_buffers.tcl)

# Time each synthesized netlist with the grade's constraints and ideal clocks
$(TRIAL_OUT)/synth_paths_1g25.log:
	@$(call trial_session,$@,NETLIST=$(TRIAL_DIR)/synth/$(DESIGN).v SDC=$(TRIAL_FUNC_SDC) OUT=$(TRIAL_OUT) TAG=1g25,\
	    scripts/trial_synth_paths.tcl)

$(TRIAL_OUT)/synth_paths_1g125.log:
	@$(call trial_session,$@,NETLIST=$(TRIAL_SYNTH_BEFORE)/$(DESIGN).v SDC=$(TRIAL_FUNC_SDC) OUT=$(TRIAL_OUT) TAG=1g125,\
	    scripts/trial_synth_paths.tcl)

trial-sessions: $(TRIAL_LOGS)

# Run every session again, then write the tables
# The sessions start from an empty folder, so no table of an earlier layout
# is read. The estimate's error is that of the released grade, whose routing
# stage and ECO stage time the same ends before and after extraction.
trial-report:
	@for file in $(TRIAL_INPUTS); do \
	    test -s $$file || { echo "trial: FAIL $$file is missing"; exit 1; }; \
	done
	rm -rf $(TRIAL_OUT) && mkdir -p $(TRIAL_HOLD_DIR)
	@echo "trial: commit $$(git log -1 --format=%h), layout $(TRIAL_LAYOUT).def"
	$(MAKE) --no-print-directory -j 3 trial-sessions
	python3 scripts/hold_buffers.py --dir $(TRIAL_HOLD_DIR) --stages cts route_global \
	    --report $(TRIAL_HOLD_DIR)/hold_buffers.rst --table $(TRIAL_HOLD_DIR)/hold_buffers.tsv \
	    > $(TRIAL_HOLD_DIR)/hold_buffers.log || { tail -20 $(TRIAL_HOLD_DIR)/hold_buffers.log; exit 1; }
	@tail -1 $(TRIAL_HOLD_DIR)/hold_buffers.log
	{ python3 scripts/compare_estimates.py --estimate $(TRIAL_ESTIMATE)_setup_ends.txt \
	      --extracted $(TRIAL_EXTRACTED)_setup_ends.txt --check setup --below 200 && \
	  python3 scripts/compare_estimates.py --estimate $(TRIAL_ESTIMATE)_hold_ends.txt \
	      --extracted $(TRIAL_EXTRACTED)_hold_ends.txt --check hold --below 40; } > $(TRIAL_OUT)/estimate_error.txt \
	    || { cat $(TRIAL_OUT)/estimate_error.txt; exit 1; }
	@cat $(TRIAL_OUT)/estimate_error.txt
	python3 scripts/trial_report.py --dir $(TRIAL_OUT) --layout $(TRIAL_LAYOUT).def --platform $(PLATFORM_DIR) \
	    --before-layout $(TRIAL_BEFORE_DEF) --synth $(TRIAL_DIR)/synth --synth-before $(TRIAL_SYNTH_BEFORE) \
	    --setup-floor $(TRIAL_SETUP_FLOOR) --hold-floor $(TRIAL_HOLD_FLOOR) --report $(TRIAL_OUT)/trial_report.rst
