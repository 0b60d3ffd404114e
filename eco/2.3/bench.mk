# Peak tap checks of release 2.3

.PHONY: release-2.3-peak-check release-2.3-peak-check-fails

# Run the peak tap sweep on one copy's RTL at one filter length
# The testbench is always release 2.3's. The length comes from a define in
# a file of its own, read ahead of the testbench, so that the bench's other
# runs and its netlist runs keep the RTL's default.
# $(call peak_check,NAME,SOURCES,TAPS)
PEAK_CHECK_DIR = $(RELEASE_2.3_DIR)/peak_check
peak_check_rtl = $(sort $(wildcard $(1)/rtl/*.sv)) $(sort $(wildcard $(1)/models/*.sv))
peak_check = mkdir -p $(PEAK_CHECK_DIR)/$(1) && echo '`define BENCH_TAPS $(3)' > $(PEAK_CHECK_DIR)/$(1)/taps.sv && \
    $(RELEASE_2.3_MAKE) bench-sim BENCH_DIR=$(PEAK_CHECK_DIR)/$(1) BENCH_RUNS=peak_taps \
        BENCH_TB="$(PEAK_CHECK_DIR)/$(1)/taps.sv $(BENCH_TB)" BENCH_RTL="$(call peak_check_rtl,$(2))"

# Sweep the release 2.3 RTL at 4 and 2 taps
release-2.3-peak-check: release-2.3-sources
	@echo "release-2.3-peak-check: release 2.3 RTL at TAPS 4"
	@$(call peak_check,release_2.3_taps_4,$(RELEASE_2.3_SRC),4)
	@echo "release-2.3-peak-check: release 2.3 RTL at TAPS 2"
	@$(call peak_check,release_2.3_taps_2,$(RELEASE_2.3_SRC),2)

# Show the sweep failing on the release 2.2 RTL
# Release 2.2 shows the running peak of the final walk, so a read within
# the walk finds a pair that belongs to neither training.
release-2.3-peak-check-fails: release-2.2-sources release-2.3-sources
	$(call expect_failure,peak_check_2.2_taps_4,{ $(call peak_check,release_2.2_taps_4,$(RELEASE_2.2_SRC),4) || false; },\
	    neither the previous)
	$(call expect_failure,peak_check_2.2_taps_2,{ $(call peak_check,release_2.2_taps_2,$(RELEASE_2.2_SRC),2) || false; },\
	    neither the previous)
