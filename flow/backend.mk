# Clock trees, routing, ECO, hand-off views and own sign-off checks

BACKEND_COMMON := flow/corners.tcl flow/modes.tcl $(SDC_FILES)
FINAL := $(BUILD)/final/$(DESIGN)
CHECKS := $(BUILD)/checks
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
GDS_ALLOW_EMPTY := fake.*
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit
MEASURE := openroad -no_init -threads 4 -exit

.PHONY: cts route eco finish signoff-scripts signoff-scripts-fail clean-backend

# Clock trees, padding and repair
cts: place
	$(call stage,cts,$(BUILD)/place/placed.odb flow/cts.tcl $(BACKEND_COMMON),\
	    INPUT=$(BUILD)/place/placed.odb RESULT=$(BUILD)/cts/cts \
	    $(call layout,flow/cts.tcl,$(BUILD)/cts/cts.log))

# Global and detailed routing with fill
route: cts
	$(call stage,route,$(BUILD)/cts/cts.odb flow/route.tcl $(BACKEND_COMMON),\
	    INPUT=$(BUILD)/cts/cts.odb RESULT=$(BUILD)/route/routed \
	    $(call layout,flow/route.tcl,$(BUILD)/route/route.log))

# Repair of the last violations on the routed database
# A sign-off run's parasitics are read when they are there, so they count as
# inputs of the stage.
eco: route
	$(call stage,eco,$(BUILD)/route/routed.odb flow/eco.tcl $(BACKEND_COMMON) $(wildcard $(SIGNOFF_PARASITICS)/*.spef),\
	    INPUT=$(BUILD)/route/routed.odb RESULT=$(BUILD)/eco/eco ECO_SPEF_DIR=$(SIGNOFF_PARASITICS) \
	    $(call layout,flow/eco.tcl,$(BUILD)/eco/eco.log))

# Write the views of one mode and corner
# $(call write_view,MODE,CORNER,EXTRA SETTINGS)
write_view = INPUT=$(FINAL).odb SPEF=$(FINAL).spef MODE=$(1) CORNER=$(2) VIEW_SDC=$(BUILD)/final/views_sdc/$(1).sdc \
    RESULT=$(FINAL)_$(1)_$(2) $(3) $(call layout,flow/views.tcl,$(BUILD)/final/views_$(1)_$(2).log)

# Final layout, GDS, views and picture
# The views read a copy of the constraints without port drivers, since a
# driving cell on a clock port is counted into every arc of a timing model.
define finish_layout
	INPUT=$(BUILD)/eco/eco.odb RESULT=$(FINAL) $(call layout,flow/finish.tcl,$(BUILD)/final/finish.log) && \
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FINAL).def -rd gds_file=$(FINAL).gds \
	    -rd platform_dir=$(PLATFORM_DIR) -rd top=$(DESIGN) -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
	    > $(BUILD)/final/gds.log 2>&1 && tail -3 $(BUILD)/final/gds.log && \
	rm -rf $(BUILD)/final/views_sdc && cp -r constraints $(BUILD)/final/views_sdc && \
	sed -i '/set_driving_cell/d' $(BUILD)/final/views_sdc/*.sdc && \
	$(call write_view,func,slow,LEF=$(FINAL).lef) && \
	$(call write_view,func,fast) && \
	$(call write_view,shift,slow) && \
	$(call write_view,shift,fast) && \
	INPUT=$(FINAL).def RESULT=$(BUILD)/final/layout.png \
	    $(PICTURE) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
endef

finish: eco
	$(call stage,final,$(BUILD)/eco/eco.odb flow/finish.tcl flow/views.tcl flow/stream_gds.py flow/picture.tcl $(BACKEND_COMMON),\
	    $(finish_layout))

# Measure the clocks of one mode and corner on the final layout
# $(call measure_clocks,MODE,CORNER)
measure_clocks = DEF=$(FINAL).def SPEF=$(FINAL).spef MODE=$(1) CORNER=$(2) SDC=constraints/$(1).sdc OUT=$(CHECKS) \
    $(MEASURE) scripts/measure_clocks.tcl > $(CHECKS)/measure_$(1)_$(2).log 2>&1 \
    || { tail -20 $(CHECKS)/measure_$(1)_$(2).log; exit 1; }

# Own sign-off checks
# Each check reads the final layout's figures and fails on a missing or
# unreadable report as on a miss. Skew is read in the functional mode alone,
# because the tree is the same in shift mode, where the timer passes no edge
# through a clock gate whose test enable is held at 1.
signoff-scripts: finish
	@mkdir -p $(CHECKS)
	$(call measure_clocks,func,slow)
	$(call measure_clocks,func,fast)
	$(call measure_clocks,shift,slow)
	$(call measure_clocks,shift,fast)
	status=0; \
	python3 scripts/check_insertion.py $(CHECKS)/sinks_func_slow.tsv || status=1; \
	python3 scripts/check_skew.py $(CHECKS)/sinks_func_slow.tsv $(CHECKS)/sinks_func_fast.tsv || status=1; \
	python3 scripts/check_gray.py $(CHECKS)/gray_func_slow.tsv --report $(FINAL)_gray_skew.rst || status=1; \
	python3 scripts/check_clock_slew.py --constraints constraints $(CHECKS)/clock_slew_*.tsv || status=1; \
	python3 scripts/check_cells.py --platform $(PLATFORM_DIR) --def $(FINAL).def \
	    --floorplan $(BUILD)/floorplan/floorplan.def || status=1; \
	exit $$status

# Show each check failing on its bad input
# $(call expect_failure,NAME,COMMAND,MESSAGE) passes only where the check
# fails and names the fault that its input holds.
expect_failure = @mkdir -p $(CHECKS) && { $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; cat $(CHECKS)/$(1).log; \
    test $$status -eq 1 && grep -q '$(3)' $(CHECKS)/$(1).log && echo "$(1): failed as it should"; }

signoff-scripts-fail:
	$(call expect_failure,insertion_fails,python3 scripts/check_insertion.py tests/cases/sinks_late_macro.tsv,\
	    FAIL g_bank\[3\].u_reference.u_macro/clk at 362.0 ps)
	$(call expect_failure,skew_fails,python3 scripts/check_skew.py tests/cases/sinks_wide_skew.tsv,\
	    FAIL core_clk in sinks_wide_skew.tsv has 85.0 ps of skew)
	$(call expect_failure,gray_fails,python3 scripts/check_gray.py tests/cases/gray_skewed_bus.tsv --report /dev/null,\
	    FAIL g_lane\[2\].u_lane_read.u_write_pointer_sync.meta has 130.0 ps of skew)
	$(call expect_failure,clock_slew_fails,python3 scripts/check_clock_slew.py --constraints tests/cases/clock_slew_limit \
	    tests/cases/clock_slew_limit/clock_slew_func_slow.tsv,FAIL func slow: .*/CLK at 74.8 ps)
	$(call expect_failure,cells_fails,python3 scripts/check_cells.py --platform $(PLATFORM_DIR) \
	    --def tests/cases/cells_slvt_heavy.def --floorplan tests/cases/cells_slvt_heavy.def,FAIL SLVT share 75.0%)
	@echo "signoff-scripts-fail: every check failed on its bad input"

clean-backend:
	rm -rf $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(CHECKS)
