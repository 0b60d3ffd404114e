# Flycatcher-DPD build

# The flow targets build release 2.1, the 1.25 GHz grade, from rtl/ into
# build/. Release 2.2 is a metal-only change of that layout, made from the
# patches in eco/2.2 (eco/2.2/release.mk), and make signoff signs it off.
# Releases 1.0 to 2.0 are rebuilt from committed patches in their own
# folders under build/ (releases/releases.mk), and signoff-1.0 to signoff-2.1
# sign them off with their own configurations.

DESIGN := flycatcher_dpd
TAPS ?= 4

# Speed grade
# The flow and the functional constraints take the grade from SPEED_GRADE,
# and constraints/periods.sdc states the periods of each grade. The checkout
# builds the 1.25 GHz grade alone. The 1.125 GHz grade is release 1.3, whose
# copy is built with its own RTL by make release-1.3-TARGET, so a build of
# this RTL at 1.125 GHz would be no release and has no configuration.
SPEED_GRADE := 1g25
ifneq ($(SPEED_GRADE),1g25)
$(error SPEED_GRADE=$(SPEED_GRADE): this checkout builds 1g25 alone, and make release-1.3-TARGET builds the 1.125 GHz grade)
endif
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/func.sdc
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIBS := $(foreach macro,fakeregfile_32x46 fakeram_256x64 fakeram7_64x256,$(LIB_DIR)/$(macro).lib)
CELL_LIBS := $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,L R SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz))) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

export DESIGN TAPS SPEED_GRADE PLATFORM_DIR SIGNOFF_DIR

# Keep compiled Python out of the checkout, whose files the release copies check
export PYTHONDONTWRITEBYTECODE := 1
RTL_INCLUDE := rtl
export RTL_FILES RTL_INCLUDE
export SDC_FILE := $(FUNC_SDC)

# Run every bench at the grade's core period in ns
BENCH_PERIOD ?= 0.8

include tools/tools.mk
include tools/checks.mk
include tb/bench.mk
include tools/simulation.mk
include tb/gates.mk
include model/model.mk
include flow/backend.mk
include releases/releases.mk
include eco/eco.mk
include eco/2.2/release.mk
include eco/2.3/release.mk
include eco/2.3/bench.mk
include scripts/masks.mk
include tools/timed.mk
include scripts/trial.mk
include scripts/region.mk
include scripts/spares.mk
.DEFAULT_GOAL := ci

.PHONY: synth floorplan pdn spares scan place check-design check-design-fails check-floorplan check-floorplan-fails ci-flow equivalence equivalence-synth early clean-flow \
    power-units power-units-fails

# Run a stage only when its inputs' content changed
# $(call stage,NAME,INPUT FILES,COMMAND) hashes the inputs and the settings
# that shape every stage, because the checkout is laid anew each session and
# file dates say nothing.
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$({ sha256sum $(2); echo "$(DESIGN) $(TAPS) $(SPEED_GRADE)"; } | sha256sum | cut -c1-32); \
	if [ -f $(BUILD)/$(1)/inputs.sha256 ] && [ "$$(cat $(BUILD)/$(1)/inputs.sha256)" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD)/$(1)/inputs.sha256; \
	    echo "$(1): running"; \
	    start=$$(date +%s); \
	    $(3) && echo "$$sum" > $(BUILD)/$(1)/inputs.sha256 && \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

FLOW_COMMON := flow/libraries.tcl flow/wires.tcl

# Synthesis
synth:
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(call synthesize,$(BUILD)/synth))

# Floorplan, SRAMs, pins and taps
floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON),\
	    NETLIST=$(BUILD)/synth/$(DESIGN).v RESULT=$(BUILD)/floorplan/floorplan \
	    $(call layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log))

# Power grid
pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan/floorplan.odb flow/pdn.tcl $(FLOW_COMMON),\
	    INPUT=$(BUILD)/floorplan/floorplan.odb RESULT=$(BUILD)/pdn/pdn \
	    $(call layout,flow/pdn.tcl,$(BUILD)/pdn/pdn.log))

# Spare cells
spares: pdn
	$(call stage,spares,$(BUILD)/pdn/pdn.odb flow/spares.tcl $(FLOW_COMMON),\
	    INPUT=$(BUILD)/pdn/pdn.odb RESULT=$(BUILD)/spares/spares \
	    $(call layout,flow/spares.tcl,$(BUILD)/spares/spares.log))

# Scan flops and chains
scan: spares
	$(call stage,scan,$(BUILD)/spares/spares.odb flow/scan.tcl $(SDC_FILES) $(FLOW_COMMON),\
	    INPUT=$(BUILD)/spares/spares.odb RESULT=$(BUILD)/scan/scan \
	    $(call layout,flow/scan.tcl,$(BUILD)/scan/scan.log))

# Placement and repair
place: scan
	$(call stage,place,$(BUILD)/scan/scan.odb flow/place.tcl $(SDC_FILES) $(FLOW_COMMON),\
	    INPUT=$(BUILD)/scan/scan.odb RESULT=$(BUILD)/place/placed \
	    $(call layout,flow/place.tcl,$(BUILD)/place/place.log))

# Flow checks on the placed design
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal SRAM and an unconnected supply.
check-design: place
	$(call stage,check,$(BUILD)/place/placed.odb flow/check.tcl $(SDC_FILES) $(FLOW_COMMON),\
	    INPUT=$(BUILD)/place/placed.odb RESULT=$(BUILD)/check/check \
	    $(call layout,flow/check.tcl,$(BUILD)/check/check.log))

# Show that the flow checks fail on broken constraints and layout
check-design-fails: place
	@mkdir -p $(BUILD)/check_broken
	INPUT=$(BUILD)/place/placed.odb RESULT=$(BUILD)/check_broken/broken \
	    $(call layout,tests/cases/break_layout.tcl,$(BUILD)/check_broken/break.log)
	! INPUT=$(BUILD)/check_broken/broken.odb RESULT=$(BUILD)/check_broken/check SDC_FILE=tests/cases/broken.sdc \
	    $(LAYOUT) flow/check.tcl > $(BUILD)/check_broken/check.log 2>&1
	@grep 'check: FAIL' $(BUILD)/check_broken/check.log
	@for kind in constraints 'timing setup' sram supply; do \
	    grep -q "check: FAIL $$kind" $(BUILD)/check_broken/check.log || { echo "check-design-fails: no $$kind failure"; exit 1; }; \
	done
	@echo "check-design-fails: every broken input was caught"

# Floorplan and scan targets
check-floorplan: place
	$(call stage,check_floorplan,$(BUILD)/place/placed.def $(BUILD)/floorplan/floorplan_pins.csv scripts/check_floorplan.py,\
	    python3 scripts/check_floorplan.py --def $(BUILD)/place/placed.def --floorplan $(BUILD)/scan/scan.def \
	        --platform $(PLATFORM_DIR) --chains $(BUILD)/scan/scan_chains.csv --flow flow)

# Show that the floorplan check fails on a pin moved to the wrong edge
check-floorplan-fails: place
	@mkdir -p $(BUILD)/check_floorplan
	python3 tests/cases/move_pin.py $(BUILD)/place/placed.def $(BUILD)/check_floorplan/moved_pin.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/check_floorplan/moved_pin.def --floorplan $(BUILD)/scan/scan.def \
	    --platform $(PLATFORM_DIR) --chains $(BUILD)/scan/scan_chains.csv --flow flow
	@echo "check-floorplan-fails: the moved pin was caught"

# Power of a sign-off run by unit and part, with the workload's phases
# The workload runs again in the simulator with a monitor of its phases and
# SRAM enables. BENCH_RTL can point it at the signed-off release's sources.
# The report names its inputs from the checkout, so keep the sign-off run
# and the hold census of its layout under build/ (a link will do).
POWER_UNITS_DIR := $(BUILD)/power_units
POWER_UNITS_HOLD ?= $(BUILD)/hold_buffers/hold_buffers.tsv
POWER_UNITS_REPORT ?= runs/power_units_$(RELEASE).rst

power-units:
	$(MAKE) --no-print-directory bench-sim BENCH_DIR=$(POWER_UNITS_DIR) BENCH_RUNS=workload \
	    BENCH_TB="$(BENCH_TB) scripts/workload_phases.sv"
	python3 scripts/power_units.py $(SIGNOFF_OUT) --config $(SIGNOFF_CONFIG) --hold-buffers $(POWER_UNITS_HOLD) \
	    --phases $(POWER_UNITS_DIR)/*workload.log --report $(POWER_UNITS_REPORT) --groups 24

# Show the power split failing on a power table with a short row
power-units-fails:
	$(call expect_failure,power_units_fails,python3 scripts/power_units.py tests/cases/power_units_bad \
	    --config $(SIGNOFF_CONFIG) --phases /dev/null --hold-buffers runs/hold_buffers_1.2.tsv,\
	    FAIL tests/cases/power_units_bad/power/instances.tsv:3: 5 fields)

# Synthesis to global placement with its checks and proof
ci-flow: check-design ci-spares check-floorplan check-floorplan-fails check-floorplan-fails-grade check-design-fails signoff-scripts-fail \
    margins-fail equivalence

# Equivalence of the placed netlist and the RTL
equivalence: place
	$(call prove_equivalence,$(BUILD)/place/placed.v,$(BUILD)/synth/stages)

# Equivalence of the synthesized netlist and the RTL
# The sign-off's equiv ties the layout to this netlist.
equivalence-synth: synth
	$(MAKE) --no-print-directory equivalence-of NETLIST=$(BUILD)/synth/$(DESIGN).v STAGES=$(BUILD)/synth/stages \
	    EQUIVALENCE_DIR=$(abspath $(shell readlink -f $(BUILD)))/equivalence_synth

# Early sign-off on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/placed.def

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/spares $(BUILD)/scan $(BUILD)/place $(BUILD)/check \
	    $(BUILD)/check_floorplan $(BUILD)/check_broken $(BUILD)/equivalence

# Continuous integration
# Each step runs even when an earlier one failed, so one run lists every miss.
# The earlier releases get their sign-off's source checks on the rebuilt
# copies, after the copies' own check and its failing case.
CI_STEPS := ci-signoff ci-bench ci-gates ci-flow early release-patch-fails ci-releases
CI_RELEASES := ci-2.2 ci-2.1 ci-2.0 ci-1.3 ci-1.2 ci-1.0 ci-1.1
SIGNOFF_CI_ONLY ?= lock,design,bench,coverage,mutants
RELEASE := 2.3
SIGNOFF_CONFIG := signoff/release_$(RELEASE).toml
SIGNOFF_OUT := $(BUILD)/signoff/release_$(RELEASE)

.PHONY: ci ci-releases ci-2.2 ci-2.1 ci-signoff ci-bench ci-gates signoff signoff-run signoff-margins xcheck-loop xcheck-loop-netlist signoff-scan-check \
    signoff-hold-buffers release-views

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

ci-signoff: $(if $(filter 2.2 2.3,$(RELEASE)),release-$(RELEASE)-sources)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff_ci

# Source checks of the earlier releases, four at a time
# Each runs even when another failed, and its output is kept together.
ci-releases:
	$(MAKE) --no-print-directory -j 4 -k -O $(CI_RELEASES)

# Source checks of release 2.2, the base of release 2.3
ci-2.2: release-2.2-sources
	signoff run signoff/release_2.2.toml --only $(RELEASE_CI_ONLY) --out $(BUILD)/signoff_ci_2.2

# Source checks of release 2.1, the base of release 2.2
ci-2.1:
	signoff run signoff/release_2.1.toml --only $(RELEASE_CI_ONLY) --out $(BUILD)/signoff_ci_2.1

# Run the bench with the slave's enable and response checks
# The sign-off's bench also runs on netlists, so these checks, which probe
# the slave's nets, run here in the simulator, and each is shown failing on
# its bad slave. The drive latency rule is then shown on its three paths,
# the bench on the four hazards of the third multiplier stage, and the
# host reset sweeps on the RTL with their two bad slaves.
ci-bench:
	$(MAKE) --no-print-directory bench-sim BENCH_DIR=$(BUILD)/ci_bench_sim
	$(MAKE) --no-print-directory -j 4 enable-check-fails-1.1 enable-check-fails-reload enable-check-fails-joined \
	    response-check-fails
	$(MAKE) --no-print-directory latency-cases
	$(MAKE) --no-print-directory hazard-cases
	$(MAKE) --no-print-directory reset-sweeps
	$(MAKE) --no-print-directory reset-sweeps-fails

# Run the clock gate checks and show them catching late gates and mutants
ci-gates:
	$(MAKE) --no-print-directory gate-check
	$(MAKE) --no-print-directory gate-check-fails-late
	$(MAKE) --no-print-directory gate-check-fails-groups
	$(MAKE) --no-print-directory gate-mutants
	$(MAKE) --no-print-directory power-units-fails

# Whole sign-off from a clean checkout
# make signoff builds release 2.1, the release 2.2 ECO on it and the release
# 2.3 ECO on that, and signs off release 2.3 (eco/2.3/release.mk).
# make release-2.2-signoff signs off release 2.2, and make signoff-2.1
# release 2.1 alone, with the checks below. The views come first, since the sign-off
# proves the committed ones equal to them. SIGNOFF_FLAGS can add --record or --release. The floors of release
# 1.3 bind every path class at the grade's clocks, so the faster grade keeps
# the margins that release 1.3 was signed off with.
SIGNOFF_FLAGS ?=
SIGNOFF_MARGIN_FLOORS := --setup-floor 32.8 --hold-floor 14.8

# Each check runs even when an earlier one failed, so one run lists every
# miss, and the target fails at the end if any did.
SIGNOFF_CHECKS := signoff-run equivalence-synth signoff-scripts check-model power-split signoff-margins \
    xcheck-loop xcheck-loop-netlist signoff-scan-check timed-sweep timed-sweep-read signoff-hold-buffers \
    gate-check-netlist check-spare-reach-final check-spare-connections-final spare-report

.PHONY: signoff-2.1 signoff-base

signoff: release-2.3-signoff

signoff-2.1:
	$(MAKE) --no-print-directory signoff-base RELEASE=2.1

signoff-base: finish
	$(MAKE) --no-print-directory views
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

signoff-margins:
	$(MAKE) --no-print-directory margins PARASITICS_DIR=$(SIGNOFF_OUT)/parasitics MARGIN_FLOORS="$(SIGNOFF_MARGIN_FLOORS)" \
	    MARGIN_FLOOR_CLASSES="$(SIGNOFF_FLOOR_CLASSES)"

xcheck-loop:
	$(MAKE) --no-print-directory xcheck XCHECK_ARGS=+ready_loop

xcheck-loop-netlist:
	$(MAKE) --no-print-directory xcheck XCHECK_ARGS=+ready_loop NETLIST=$(FINAL).v

signoff-scan-check:
	$(MAKE) --no-print-directory scan-check NETLIST=$(FINAL).v

signoff-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers HOLD_PARASITICS=$(SIGNOFF_OUT)/parasitics HOLD_BUFFER_LIMIT=2500

# The [frozen] table of release 2.1 reads the release 2.0 layout, rebuilt
# from its patch
signoff-run: release-2.0-finish
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Copy the text views into views/ for the sign-off's rebuilt check
release-views: views
	rm -rf views/2.1 && mkdir -p views/2.1
	cp $(addprefix $(VIEWS_DIR)/*.,lef lib sdc csv rst) views/2.1/
	@ls views/2.1
