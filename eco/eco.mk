# Release 1.1 host bus ECO

# Release 1.1 is the release 1.0 copy with the ECO's patches applied, and
# its ECO stage edits the routed database of release 1.0 in
# build/release_1.0, so every ECO target builds both releases' parts first.
ECO_DIR := $(abspath $(BUILD))/release_1.1
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/build
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/host_bus_eco.toml
ECO_MAKE = $(call release_make,$(ECO_SRC),$(ECO_BUILD))

.PHONY: release-1.1-sources eco-sources eco-synth eco-bench ci-1.1

# Copy release 1.0 and apply the ECO's patches
# The copy's own build folder stays behind, and the list check holds the
# result to release 1.1.
release-1.1-sources: release-1.0-sources
	$(call stage,release_1.1/src,$(RELEASE_1.0_SRC)/inputs.sha256 $(ECO_PATCHES) releases/release_1.1.sha256,\
	    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	    tar -c -C $(RELEASE_1.0_SRC) --exclude=./build --exclude=./inputs.sha256 . | tar -x -C $(ECO_SRC) && \
	    $(call apply_patches,$(ECO_SRC),$(ECO_PATCHES)) && \
	    python3 scripts/check_release.py $(ECO_SRC) releases/release_1.1.sha256 --release 1.1 --folders $(RELEASE_FOLDERS))

eco-sources: release-1.1-sources

# Synthesize the patched RTL like release 1.0
# The release 1.0 synthesis is run again to keep its choices, and the patched
# RTL is built like it, so that the new netlist differs from the layout's
# only where the RTL does.
ECO_BASE_SYNTH := $(ECO_DIR)/base
ECO_CHOICES := $(ECO_BASE_SYNTH)/synth/choices.txt

.PHONY: synth-like

eco-synth: release-1.1-sources
	$(call release_make,$(RELEASE_1.0_SRC),$(ECO_BASE_SYNTH)) synth-like
	$(ECO_MAKE) synth-like SYNTH_LIKE=$(ECO_CHOICES)

synth-like:
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) tools/synth_like.tcl $(SYNTH_LIKE),\
	    $(if $(SYNTH_LIKE),SYNTH_LIKE=$(SYNTH_LIKE)) $(call synthesize_like,$(BUILD)/synth))

# Run the patched testbench
eco-bench: release-1.1-sources
	$(ECO_MAKE) bench BENCH_DIR=$(ECO_BUILD)/bench

# Sign-off checks of release 1.1 that need only its sources
ci-1.1: release-1.1-sources
	signoff run $(ECO_CONFIG) --only $(RELEASE_CI_ONLY) --out $(BUILD)/signoff_ci_1.1

# Prove the ECO's edit against the patched RTL
# The sign-off proves the ECO layout equal to the release 1.0 synthesis with
# the same edit, and this proves that netlist equal to the patched RTL. The
# proof runs in the release 1.1 copy, whose rtl/ is the patched RTL, with
# the release 1.0 synthesis stages as hints, since the netlist has their
# cones.
ECO_FINAL := $(ECO_DIR)/final/$(DESIGN)

.PHONY: eco-equivalence equivalence-of

eco-equivalence: release-1.1-sources eco-synth-patch
	$(ECO_MAKE) equivalence-of NETLIST=$(ECO_SYNTH_PATCH)/$(DESIGN).v STAGES=$(RELEASE_1.0_DIR)/synth/stages

STAGES ?= $(BUILD)/synth/stages

equivalence-of:
	@test -f $(NETLIST) || { echo "equivalence: no netlist $(NETLIST)"; exit 1; }
	$(call prove_equivalence,$(NETLIST),$(STAGES))

# Hand-off views of release 1.1
ECO_VIEWS := $(ECO_DIR)/views

.PHONY: eco-views signoff-1.1 eco-signoff eco-signoff-run eco-signoff-scripts eco-check-model eco-power-split \
    eco-margins eco-xcheck eco-scan-check

eco-views: bus-eco
	$(ECO_MAKE) views FINAL_DIR=$(ECO_DIR)/final VIEWS_DIR=$(ECO_VIEWS)

# Whole sign-off of release 1.1
# The ECO layout gets the project's own checks as the release 1.0 layout
# does, and it must keep release 1.0's worst setup and its hold margin in
# every class.
ECO_SIGNOFF := $(BUILD)/signoff/host_bus_eco
ECO_CHECKS := $(ECO_DIR)/checks
ECO_MARGIN_FLOORS := --setup-floor 33.1 --hold-floor 15

signoff-1.1: eco-signoff

eco-signoff: release-1.0-finish
	$(MAKE) --no-print-directory bus-eco
	$(MAKE) --no-print-directory eco-synth-patch
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-signoff-run
	$(MAKE) --no-print-directory eco-signoff-scripts
	$(MAKE) --no-print-directory eco-check-model
	$(MAKE) --no-print-directory eco-power-split
	$(MAKE) --no-print-directory eco-margins
	$(MAKE) --no-print-directory eco-xcheck
	$(MAKE) --no-print-directory eco-scan-check

eco-signoff-run: release-1.1-sources
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# The clock and cell checks run in the release 1.0 copy, whose floorplan is
# the ECO layout's.
eco-signoff-scripts: bus-eco
	$(RELEASE_1.0_MAKE) signoff-scripts FINAL=$(ECO_FINAL) CHECKS=$(ECO_CHECKS)

eco-check-model: bus-eco
	$(ECO_MAKE) check-model FINAL_DIR=$(ECO_DIR)/final VIEWS_DIR=$(ECO_VIEWS) CHECK_MODEL_DIR=$(ECO_DIR)/check_model

eco-power-split:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/power_split.py $(ECO_SIGNOFF)/power/instances.tsv --report $(ECO_CHECKS)/power.rst

eco-margins: release-1.1-sources
	$(ECO_MAKE) margins FINAL_DIR=$(ECO_DIR)/final MARGINS_DIR=$(ECO_CHECKS) \
	    PARASITICS_DIR=$(abspath $(ECO_SIGNOFF))/parasitics MARGIN_FLOORS="$(ECO_MARGIN_FLOORS)"

# Four-state reset check with hready looped
# Both runs take the release 1.1 testbench and models, first on its RTL and
# then on the ECO netlist.
eco-xcheck: release-1.1-sources
	$(ECO_MAKE) xcheck XCHECK_ARGS=+ready_loop XCHECK_DIR=$(ECO_DIR)/xcheck
	$(ECO_MAKE) xcheck XCHECK_ARGS=+ready_loop XCHECK_DIR=$(ECO_DIR)/xcheck NETLIST=$(ECO_FINAL).v

eco-scan-check: bus-eco
	$(ECO_MAKE) scan-check NETLIST=$(ECO_FINAL).v SCAN_CHECK_DIR=$(ECO_DIR)/scan_check

include eco/bench.mk
include eco/layout.mk
