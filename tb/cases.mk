# Design cases for the testbench

# Each case patches a copy of the RTL with the patches in its folder under
# tests/cases, and runs the bench on it at the 1.25 GHz grade's period. A
# failing case passes only when its run fails with the case's message as the
# run's first failure. tests/cases/case_patches.py writes the patches again
# after the RTL has moved.
CASE_DIR ?= $(BENCH_DIR)/cases
CASE_PERIOD := $(BENCH_PERIOD_1G25)
CASE_MODELS := $(sort $(wildcard models/*.sv))

.PHONY: case-patches

case-patches:
	python3 tests/cases/case_patches.py

# $(call case_copy,CASE) copies the RTL and applies the case's patches
# A patch must apply without fuzz, so that a hunk never lands on moved code.
case_copy = rm -rf $(CASE_DIR)/$(1) && mkdir -p $(CASE_DIR)/$(1) && cp -r rtl $(CASE_DIR)/$(1)/rtl \
    && for patch in tests/cases/$(1)/*.patch; do \
        patch -s --fuzz=0 --no-backup-if-mismatch -d $(CASE_DIR)/$(1) -p1 < $$patch \
            || { echo "$@: $$patch does not apply, run make case-patches"; exit 1; }; \
    done

# $(call case_runs,CASE,RUNS) runs the bench on the copy and succeeds only
# if every run passes
case_runs = $(MAKE) --no-print-directory bench-sim BENCH_DIR=$(CASE_DIR)/$(1)/check BENCH_RUNS="$(2)" \
    BENCH_PERIOD=$(CASE_PERIOD) BENCH_RTL="$$(ls $(CASE_DIR)/$(1)/rtl/*.sv | sort | tr '\n' ' ') $(CASE_MODELS)" \
    > $(CASE_DIR)/$(1)/check.log 2>&1

# $(call case_fails,CASE,RUN,MESSAGE) expects the run to fail first with the message
define case_fails
	@$(call case_copy,$(1))
	@echo "$@: running $(2) on tests/cases/$(1)"
	@if $(call case_runs,$(1),$(2)); then echo "$@: FAIL, $(2) passed"; exit 1; fi
	@log=$$(ls $(CASE_DIR)/$(1)/check/*$(2).log); \
	first=$$(grep -m 1 "^\[$(2)\] first failure at " $$log); \
	echo "$$first"; \
	if grep -q "^BENCH FAIL" $$log && echo "$$first" | grep -qF "$(3)"; then \
	    echo "$@: $(2) failed first with '$(3)'"; \
	else \
	    tail -n 5 $(CASE_DIR)/$(1)/check.log; \
	    echo "$@: FAIL, $(2) did not fail first with '$(3)'"; exit 1; \
	fi
endef

# Show the latency rule on three drive paths
# The paths of 11 cycles and of a latency that depends on the profile must
# fail the workload. The design itself is the 10-cycle path at the limit,
# so it must pass every run with FIGURE drive_latency_cycles at 10.
LATENCY_MESSAGE_11 := drive_checker: drive latency of 11 cycles is over the limit of 10
LATENCY_MESSAGE_profile := drive_checker: drive latency differs between pulses

.PHONY: latency-cases latency-fails-11 latency-fails-profile latency-passes-10

latency-cases: latency-fails-11 latency-fails-profile latency-passes-10
	@echo "latency-cases: the latency rule failed both bad paths and passed the 10-cycle path"

latency-fails-11 latency-fails-profile: latency-fails-%:
	$(call case_fails,latency_$*,workload,$(LATENCY_MESSAGE_$*))

latency-passes-10:
	@echo "$@: running $(words $(BENCH_RUNS)) runs on rtl"
	@rm -rf $(CASE_DIR)/latency_10 && mkdir -p $(CASE_DIR)/latency_10
	@$(MAKE) --no-print-directory bench-sim BENCH_DIR=$(CASE_DIR)/latency_10/check BENCH_PERIOD=$(CASE_PERIOD) \
	    > $(CASE_DIR)/latency_10/check.log 2>&1 \
	    || { tail -n 20 $(CASE_DIR)/latency_10/check.log; echo "$@: FAIL, a run failed"; exit 1; }
	@tail -n 1 $(CASE_DIR)/latency_10/check.log
	@log=$$(ls $(CASE_DIR)/latency_10/check/*workload.log); \
	grep "^FIGURE drive_latency_cycles" $$log; \
	grep -q "^FIGURE drive_latency_cycles 10$$" $$log \
	    || { echo "$@: FAIL, the workload did not measure 10 cycles"; exit 1; }
	@echo "$@: every run passed at 10 cycles"

# Show the bench catching the hazards of the third multiplier stage
# The workload's first training is a pass of one sample from zero weights,
# whose error power and weights are compared before its status. A weight
# written at the edge of its next same-phase filter read lands after that
# pass has rounded its weights, and a run that ends three phases early drops
# the sample's writes of taps 2 and 3, so both fail first on a TRAIN_COEF
# word of that pass. A valid pipeline one stage short raises dac_valid one
# edge early, against the drive checker's rise rule.
#
# A pass that ends before its last error square is added reports E without
# that square and starts the next pass's sum from it. The one-sample pass has
# no square but its last, so it reads 0 against several thousand, where a
# converged pass can miss by one LSB. Each message names the failing check
# and leaves out the values.
HAZARD_MESSAGE_late_write := workload: one-sample pass: TRAIN_COEF
HAZARD_MESSAGE_early_end := workload: one-sample pass: TRAIN_COEF
HAZARD_MESSAGE_short_valid := drive_checker: dac_valid rose at edge 14 after core_rst_n, with a drive latency of 10 cycles
HAZARD_MESSAGE_late_square := workload: one-sample pass: TRAIN_ERROR

.PHONY: hazard-cases hazard-fails-late-write hazard-fails-early-end hazard-fails-short-valid hazard-fails-late-square

hazard-cases: hazard-fails-late-write hazard-fails-early-end hazard-fails-short-valid hazard-fails-late-square
	@echo "hazard-cases: the bench failed the late write, the early end, the short valid pipeline and the late square"

hazard-fails-late-write hazard-fails-early-end hazard-fails-short-valid hazard-fails-late-square: hazard-fails-%:
	$(call case_fails,hazard_$(subst -,_,$*),workload,$(HAZARD_MESSAGE_$(subst -,_,$*)))
