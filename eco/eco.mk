# Release 1.1 host bus ECO

# The ECO works on a patched copy of the project, so that rtl/ and tb/ stay
# those of release 1.0 and make still rebuilds the release 1.0 database.
ECO_DIR ?= $(BUILD)/bus_eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(abspath $(ECO_DIR))/build
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/host_bus_eco.toml
ECO_SOURCE_FILES = $(shell find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort)

.PHONY: eco-sources eco-synth eco-bench eco-ci

# Copy the project and apply the patches
# The copy keeps the checkout's file dates, and each patched file takes its
# patch's date, so a new copy rebuilds only what changed.
eco-sources:
	$(call stage,$(patsubst $(BUILD)/%,%,$(ECO_SRC)),$(ECO_SOURCE_FILES),\
	    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	    tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SRC) && \
	    for patch in $(ECO_PATCHES); do \
	        echo "eco-sources: applying $$patch"; \
	        patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	        sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch | while read -r file; do \
	            touch -r $$patch $(ECO_SRC)/$$file; \
	        done; \
	    done)

# Synthesize the patched RTL like release 1.0
# The release 1.0 synthesis is run again to keep its choices, and the patched
# RTL is built like it, so that the new netlist differs from the layout's
# only where the RTL does.
ECO_BASE_SYNTH := $(ECO_DIR)/base_synth
ECO_CHOICES := $(abspath $(ECO_BASE_SYNTH))/choices.txt

.PHONY: synth-like

eco-synth: eco-sources
	$(call stage,$(patsubst $(BUILD)/%,%,$(ECO_BASE_SYNTH)),$(RTL_FILES) $(SDC_FILES) tools/synth_like.tcl,\
	    $(call synthesize_like,$(ECO_BASE_SYNTH)))
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth-like BUILD=$(ECO_BUILD) SYNTH_LIKE=$(ECO_CHOICES)

synth-like:
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) tools/synth_like.tcl $(SYNTH_LIKE),\
	    SYNTH_LIKE=$(SYNTH_LIKE) $(call synthesize_like,$(BUILD)/synth))

# Run the patched testbench
eco-bench: eco-sources
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench BENCH_DIR=$(ECO_BUILD)/bench

# Sign-off checks of the ECO that need only the sources
eco-ci: eco-sources
	signoff run $(ECO_CONFIG) --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff_eco_ci

# Prove the ECO's edit against the patched RTL
# The sign-off proves the ECO layout equal to the release 1.0 synthesis with
# the same edit, and this proves that netlist equal to the patched RTL. The
# proof runs in the patched copy, whose rtl/ is the patched RTL, with the
# release 1.0 synthesis stages as hints, since the netlist has their cones.
ECO_FINAL := $(ECO_DIR)/final/$(DESIGN)

.PHONY: eco-equivalence equivalence-of

eco-equivalence: eco-sources eco-synth-patch
	$(MAKE) --no-print-directory -C $(ECO_SRC) equivalence-of BUILD=$(ECO_BUILD) \
	    NETLIST=$(abspath $(ECO_SYNTH_PATCH))/$(DESIGN).v STAGES=$(abspath $(BUILD))/synth/stages

STAGES ?= $(BUILD)/synth/stages

equivalence-of:
	@test -f $(NETLIST) || { echo "equivalence: no netlist $(NETLIST)"; exit 1; }
	$(call prove_equivalence,$(NETLIST),$(STAGES))

# Hand-off views of release 1.1
ECO_VIEWS := $(ECO_DIR)/views

.PHONY: eco-views eco-signoff eco-signoff-run eco-signoff-scripts eco-check-model eco-power-split eco-margins \
    eco-xcheck eco-scan-check

eco-views: bus-eco
	$(MAKE) --no-print-directory views FINAL_DIR=$(ECO_DIR)/final VIEWS_DIR=$(ECO_VIEWS)

# Whole sign-off of release 1.1
# The ECO layout gets the project's own checks as the release 1.0 layout
# does, and it must keep release 1.0's worst setup and its hold margin in
# every class.
ECO_SIGNOFF := $(BUILD)/signoff/host_bus_eco
ECO_CHECKS := $(ECO_DIR)/checks
ECO_MARGIN_FLOORS := --setup-floor 33.1 --hold-floor 15

eco-signoff: finish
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

eco-signoff-run: eco-sources
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

eco-signoff-scripts: bus-eco
	$(MAKE) --no-print-directory signoff-scripts FINAL=$(ECO_FINAL) CHECKS=$(ECO_CHECKS)

eco-check-model: bus-eco
	$(MAKE) --no-print-directory check-model FINAL_DIR=$(ECO_DIR)/final VIEWS_DIR=$(ECO_VIEWS) \
	    CHECK_MODEL_DIR=$(ECO_DIR)/check_model

eco-power-split:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/power_split.py $(ECO_SIGNOFF)/power/instances.tsv --report $(ECO_CHECKS)/power.rst

eco-margins:
	$(MAKE) --no-print-directory margins FINAL_DIR=$(ECO_DIR)/final MARGINS_DIR=$(ECO_CHECKS) \
	    PARASITICS_DIR=$(ECO_SIGNOFF)/parasitics MARGIN_FLOORS="$(ECO_MARGIN_FLOORS)"

# Four-state reset check with hready looped
# Both runs take the patched copy's testbench and models, first on the
# patched RTL and then on the ECO netlist.
eco-xcheck: eco-sources
	$(MAKE) --no-print-directory -C $(ECO_SRC) xcheck XCHECK_ARGS=+ready_loop
	$(MAKE) --no-print-directory -C $(ECO_SRC) xcheck XCHECK_ARGS=+ready_loop NETLIST=$(abspath $(ECO_FINAL)).v

eco-scan-check: bus-eco
	$(MAKE) --no-print-directory scan-check NETLIST=$(ECO_FINAL).v SCAN_CHECK_DIR=$(ECO_DIR)/scan_check

include eco/bench.mk
include eco/layout.mk
