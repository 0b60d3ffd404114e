# Earlier releases

# Release 2.0 is this checkout with releases/release_2.0.patch applied,
# release 1.3 is the release 2.0 copy with releases/release_1.3.patch,
# release 1.2 is the release 1.3 copy with releases/release_1.2.patch,
# release 1.0 is the release 1.2 copy with releases/release_1.0.patch, and
# release 1.1 is release 1.0 with the ECO's patches. Each is rebuilt from
# these committed files in its own folder under build/, never from the
# history. Only the release 2.0 patch follows the checkout; the others run
# between releases and stay as they are.
#
# The release 2.0 patch gives the sources of the release commit 1dd5452.
# The release 1.3 patch gives those of commit fc7265d, not those of the
# release commit e78c11c. fc7265d holds the locked testbench and the grade's
# make files, and its default grade was shown to rebuild the release 1.3
# layout byte for byte, so its copy signs off with the locked testbench. The
# 2.0, 1.3 and 1.2 patches cover RELEASE_PATHS, every source of a build that
# later work may change. No patch covers tools/, so each list also holds the
# tool scripts that its release was built by, and those must stay as they
# are; a later release that needs other settings takes a new file. The
# release 1.0 patch runs over RELEASE_FOLDERS. A copy fails when its patch
# no longer applies or no longer gives the release.
#
# make release-2.0-finish builds build/release_2.0/final/flycatcher_dpd.def,
# the release 2.0 layout, which a later configuration can name as its
# [frozen] start and a later flow can read through RELEASE_2.0_FINAL. The
# sign-off target of that configuration must then build release-2.0-finish
# first.
RELEASE_FOLDERS := rtl tb constraints models
RELEASE_SOURCE_FOLDERS := $(RELEASE_FOLDERS) flow scripts tests model eco
RELEASE_PATHS := $(RELEASE_SOURCE_FOLDERS) Makefile
RELEASE_FROM ?=
RELEASE_2.0_DIR := $(abspath $(BUILD))/release_2.0
RELEASE_2.0_SRC := $(RELEASE_2.0_DIR)/src
RELEASE_2.0_FINAL := $(RELEASE_2.0_DIR)/final/$(DESIGN)
RELEASE_2.0_SIGNOFF := $(RELEASE_2.0_DIR)/signoff/release_2.0
RELEASE_1.3_DIR := $(abspath $(BUILD))/release_1.3
RELEASE_1.3_SRC := $(RELEASE_1.3_DIR)/src
RELEASE_1.3_SIGNOFF := $(RELEASE_1.3_DIR)/signoff/release_1.3
RELEASE_1.2_DIR := $(abspath $(BUILD))/release_1.2
RELEASE_1.2_SRC := $(RELEASE_1.2_DIR)/src
RELEASE_1.2_FINAL := $(RELEASE_1.2_DIR)/final/$(DESIGN)
RELEASE_1.2_SIGNOFF := $(RELEASE_1.2_DIR)/signoff/release_1.2
RELEASE_1.0_DIR := $(abspath $(BUILD))/release_1.0
RELEASE_1.0_SRC := $(RELEASE_1.0_DIR)/src
RELEASE_1.0_FINAL := $(RELEASE_1.0_DIR)/final/$(DESIGN)
RELEASE_1.0_SIGNOFF := $(BUILD)/signoff/$(DESIGN)
RELEASE_CI_ONLY ?= lock,design,bench
RELEASE_SOURCE_FILES = $(shell find . -path ./build -prune -o -path ./.git -prune -o -path ./tb/pending -prune -o -name __pycache__ -prune \
    -o -path ./doc -prune -o -path ./runs -prune -o -path ./views -prune -o -name '*.rst' -prune \
    -o -type f -print | LC_ALL=C sort)

# Speed grades of the releases
# Releases 1.0 to 1.3 run at 1.125 GHz and release 2.0 at 1.25 GHz. The
# checkout exports its own grade, which the release 1.3 constraints would
# read from the environment, so each copy's make and the sign-off runs of
# releases 1.3 and 2.0 are given their release's grade.
RELEASE_GRADE := 1g125
RELEASE_2.0_GRADE := 1g25

# Run make in a release's copy with its own build folder
# $(call release_make,SOURCES,BUILD FOLDER,GRADE) runs at RELEASE_GRADE
# where no grade is given.
release_make = $(MAKE) --no-print-directory -C $(1) BUILD=$(2) SPEED_GRADE=$(or $(3),$(RELEASE_GRADE))
RELEASE_2.0_MAKE = $(call release_make,$(RELEASE_2.0_SRC),$(RELEASE_2.0_DIR),$(RELEASE_2.0_GRADE))
RELEASE_1.3_MAKE = $(call release_make,$(RELEASE_1.3_SRC),$(RELEASE_1.3_DIR))
RELEASE_1.2_MAKE = $(call release_make,$(RELEASE_1.2_SRC),$(RELEASE_1.2_DIR))
RELEASE_1.0_MAKE = $(call release_make,$(RELEASE_1.0_SRC),$(RELEASE_1.0_DIR))

.PHONY: release-patch release-patch-fails release-2.0-sources release-1.3-sources release-1.2-sources \
    release-1.0-sources signoff-2.0 signoff-run-2.0 signoff-1.3 signoff-run-1.3 signoff-1.2 signoff-run-1.2 \
    signoff-1.0 signoff-run-1.0 ci-2.0 ci-1.3 ci-1.2 ci-1.0

# Write the patches back to releases 2.0, 1.3, 1.2 and 1.0 and the lists of every release
# Run it after every change to RELEASE_PATHS and commit what it writes.
# RELEASE_FROM=HEAD takes the paths from a commit instead of the working
# tree.
release-patch:
	scripts/release_patch.sh $(if $(RELEASE_FROM),--from $(RELEASE_FROM)) $(RELEASE_FOLDERS) -- $(RELEASE_PATHS)

# Apply patches to a copy
# Each patched file takes its patch's date, so a new copy rebuilds only what
# changed. No fuzz is allowed, patch asks nothing (it would take a stale
# patch for a reversed one), and the list check catches the rest. A patch
# without a file is skipped, since patch refuses one, and the release 2.0
# patch has none while the checkout holds the release 2.0 sources.
# $(call apply_patches,FOLDER,PATCHES)
apply_patches = for patch in $(2); do \
        if ! grep -q '^+++ ' $$patch; then echo "release sources: $$patch changes no file"; continue; fi; \
        echo "release sources: applying $$patch"; \
        patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
        sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch | while read -r file; do \
            if [ -e $(1)/$$file ]; then touch -r $$patch $(1)/$$file; fi; \
        done; \
    done

# Copy a checkout and turn it into release 2.0
# tb/pending stays out, since the open items are read from the checkout
# that runs the sign-off. Documents, records and views are left out of the
# copy's inputs, since no build reads them from the copy, so editing them
# does not replace a copy that a running build is using.
# $(call release_2.0_sources,CHECKOUT,FOLDER)
release_2.0_sources = rm -rf $(2) && mkdir -p $(2) && \
    tar -c -C $(1) --exclude=./build --exclude=./.git --exclude=./tb/pending --exclude=__pycache__ . | tar -x -C $(2) && \
    $(call apply_patches,$(2),releases/release_2.0.patch) && \
    python3 scripts/check_release.py $(2) releases/release_2.0.sha256 --release 2.0 --folders $(RELEASE_SOURCE_FOLDERS)

release-2.0-sources:
	$(call stage,release_2.0/src,$(RELEASE_SOURCE_FILES),$(call release_2.0_sources,.,$(RELEASE_2.0_SRC)))

# Copy release 2.0 and turn it into release 1.3
# The copy's own build folder and input record stay behind.
# $(call release_1.3_sources,RELEASE 2.0 COPY,FOLDER)
release_1.3_sources = rm -rf $(2) && mkdir -p $(2) && \
    tar -c -C $(1) --exclude=./build --exclude=./inputs.sha256 --exclude=__pycache__ . | tar -x -C $(2) && \
    $(call apply_patches,$(2),releases/release_1.3.patch) && \
    python3 scripts/check_release.py $(2) releases/release_1.3.sha256 --release 1.3 --folders $(RELEASE_SOURCE_FOLDERS)

release-1.3-sources: release-2.0-sources
	$(call stage,release_1.3/src,$(RELEASE_2.0_SRC)/inputs.sha256 releases/release_1.3.patch releases/release_1.3.sha256,\
	    $(call release_1.3_sources,$(RELEASE_2.0_SRC),$(RELEASE_1.3_SRC)))

# Copy release 1.3 and turn it into release 1.2
# The copy's own build folder and input record stay behind.
# $(call release_1.2_sources,RELEASE 1.3 COPY,FOLDER)
release_1.2_sources = rm -rf $(2) && mkdir -p $(2) && \
    tar -c -C $(1) --exclude=./build --exclude=./inputs.sha256 --exclude=__pycache__ . | tar -x -C $(2) && \
    $(call apply_patches,$(2),releases/release_1.2.patch) && \
    python3 scripts/check_release.py $(2) releases/release_1.2.sha256 --release 1.2 --folders $(RELEASE_SOURCE_FOLDERS)

release-1.2-sources: release-1.3-sources
	$(call stage,release_1.2/src,$(RELEASE_1.3_SRC)/inputs.sha256 releases/release_1.2.patch releases/release_1.2.sha256,\
	    $(call release_1.2_sources,$(RELEASE_1.3_SRC),$(RELEASE_1.2_SRC)))

# Copy release 1.2 and turn it into release 1.0
# The copy's own build folder and input record stay behind.
# $(call release_1.0_sources,RELEASE 1.2 COPY,FOLDER)
release_1.0_sources = rm -rf $(2) && mkdir -p $(2) && \
    tar -c -C $(1) --exclude=./build --exclude=./inputs.sha256 . | tar -x -C $(2) && \
    $(call apply_patches,$(2),releases/release_1.0.patch) && \
    python3 scripts/check_release.py $(2) releases/release_1.0.sha256 --release 1.0 --folders $(RELEASE_FOLDERS)

release-1.0-sources: release-1.2-sources
	$(call stage,release_1.0/src,$(RELEASE_1.2_SRC)/inputs.sha256 releases/release_1.0.patch releases/release_1.0.sha256,\
	    $(call release_1.0_sources,$(RELEASE_1.2_SRC),$(RELEASE_1.0_SRC)))

# Run a flow target of a release in its folder
# For example release-1.3-finish builds the release 1.3 layout in
# build/release_1.3.
release-2.0-%: release-2.0-sources
	$(RELEASE_2.0_MAKE) $*

release-1.3-%: release-1.3-sources
	$(RELEASE_1.3_MAKE) $*

release-1.2-%: release-1.2-sources
	$(RELEASE_1.2_MAKE) $*

release-1.0-%: release-1.0-sources
	$(RELEASE_1.0_MAKE) $*

# Show the copies failing on stale patches
# The release 2.0 copy is made from a copy of the checkout, the release 1.3
# copy from a copy of the release 2.0 sources, the release 1.2 copy from a
# copy of the release 1.3 sources, and the release 1.0 copy from a copy of
# the release 1.2 sources. Each input first gets a change in one
# line that its patch removes or keeps as context, so the patch no longer
# applies, and then a line added to a file that the patch leaves alone, so
# the patch applies and the list check must find it. A patch that changes no
# file has no line to change, which the target says.
RELEASE_STALE_DIR := $(BUILD)/release_stale

# $(call stale_copy_fails,RELEASE,PATCH,INPUT,SOURCES FUNCTION,FOLDERS)
define stale_copy_fails
	@rm -rf $(RELEASE_STALE_DIR)/$(1) && mkdir -p $(RELEASE_STALE_DIR)/$(1)/input
	@tar -c -C $(3) --exclude=./build --exclude=./.git --exclude=./inputs.sha256 --exclude=__pycache__ . | tar -x -C $(RELEASE_STALE_DIR)/$(1)/input
	@awk '/^diff /{hunk = 0; next} /^\+\+\+ b\//{file = substr($$2, 3); next} /^@@/{hunk = 1; next} \
	    hunk && /^[- ].{12,}/ {print file; print substr($$0, 2)}' $(2) \
	    | while read -r file && IFS= read -r line; do \
	        if [ -f $(RELEASE_STALE_DIR)/$(1)/input/$$file ] \
	            && [ "$$(grep -cxF -- "$$line" $(RELEASE_STALE_DIR)/$(1)/input/$$file)" = 1 ]; then \
	            printf '%s\n%s\n' "$$file" "$$line" > $(RELEASE_STALE_DIR)/$(1)/changed.txt; break; \
	        fi; \
	    done
	@if ! grep -q '^@@' $(2); then \
	    echo "release-patch-fails: $(2) changes no file, so no line of it can be made stale"; \
	else \
	    test -s $(RELEASE_STALE_DIR)/$(1)/changed.txt \
	        || { echo "release-patch-fails: $(2) has no line that its file holds once"; exit 1; }; \
	    cp -a $(RELEASE_STALE_DIR)/$(1)/input $(RELEASE_STALE_DIR)/$(1)/changed; \
	    file=$(RELEASE_STALE_DIR)/$(1)/changed/$$(sed -n 1p $(RELEASE_STALE_DIR)/$(1)/changed.txt); \
	    echo "release-patch-fails: changing a line of $$file that $(2) needs"; \
	    awk 'NR == FNR {if (FNR == 2) line = $$0; next} $$0 == line {$$0 = $$0 " // changed"} {print}' \
	        $(RELEASE_STALE_DIR)/$(1)/changed.txt $$file > $$file.changed && mv $$file.changed $$file; \
	    if ($(call $(4),$(RELEASE_STALE_DIR)/$(1)/changed,$(RELEASE_STALE_DIR)/$(1)/src)) \
	        > $(RELEASE_STALE_DIR)/$(1)/apply.log 2>&1; then \
	        cat $(RELEASE_STALE_DIR)/$(1)/apply.log; echo "release-patch-fails: the stale $(2) applied"; exit 1; \
	    fi; \
	    grep "FAILED" $(RELEASE_STALE_DIR)/$(1)/apply.log; \
	fi
	@cd $(RELEASE_STALE_DIR)/$(1)/input && for file in $$(find $(5) -type f | LC_ALL=C sort); do \
	    grep -q "^+++ b/$$file[[:space:]]" $(CURDIR)/$(2) || { echo "$$file" > ../untouched.txt; break; }; \
	done
	@test -s $(RELEASE_STALE_DIR)/$(1)/untouched.txt \
	    || { echo "release-patch-fails: $(2) touches every file of $(5)"; exit 1; }
	@file=$$(cat $(RELEASE_STALE_DIR)/$(1)/untouched.txt); \
	echo "release-patch-fails: adding a line to $$file, which $(2) leaves alone"; \
	echo "// changed" >> $(RELEASE_STALE_DIR)/$(1)/input/$$file; \
	if ($(call $(4),$(RELEASE_STALE_DIR)/$(1)/input,$(RELEASE_STALE_DIR)/$(1)/src)) \
	    > $(RELEASE_STALE_DIR)/$(1)/check.log 2>&1; then \
	    cat $(RELEASE_STALE_DIR)/$(1)/check.log; echo "release-patch-fails: the changed copy passed the list check"; exit 1; \
	fi; \
	cat $(RELEASE_STALE_DIR)/$(1)/check.log; \
	grep -q "check_release: FAIL $$file differs from release $(1)" $(RELEASE_STALE_DIR)/$(1)/check.log
endef

release-patch-fails: release-1.2-sources
	$(call stale_copy_fails,2.0,releases/release_2.0.patch,.,release_2.0_sources,$(RELEASE_SOURCE_FOLDERS))
	$(call stale_copy_fails,1.3,releases/release_1.3.patch,$(RELEASE_2.0_SRC),release_1.3_sources,$(RELEASE_SOURCE_FOLDERS))
	$(call stale_copy_fails,1.2,releases/release_1.2.patch,$(RELEASE_1.3_SRC),release_1.2_sources,$(RELEASE_SOURCE_FOLDERS))
	$(call stale_copy_fails,1.0,releases/release_1.0.patch,$(RELEASE_1.2_SRC),release_1.0_sources,$(RELEASE_FOLDERS))
	@echo "release-patch-fails: every stale copy was refused"

# Whole sign-off of release 2.0
# The layout and views are built in build/release_2.0 from its copy, the
# sign-off runs from this checkout on its configuration, and the project's
# checks of release 2.0 run in the copy, as make signoff ran them when 2.0
# was the checkout's release. Each check runs even when an earlier one
# failed, and the target fails at the end if any did. The benches and the
# delay sweeps are given folders and wires of the copy's build by name.
RELEASE_2.0_CHECKS := equivalence-synth signoff-scripts check-model power-split signoff-margins xcheck-loop \
    xcheck-loop-netlist signoff-scan-check timed-sweep timed-sweep-read signoff-hold-buffers gate-check-netlist
RELEASE_2.0_CHECK_FOLDERS := XCHECK_DIR=$(RELEASE_2.0_DIR)/xcheck SCAN_CHECK_DIR=$(RELEASE_2.0_DIR)/scan_check \
    GATE_DIR=$(RELEASE_2.0_DIR)/gates TIMED_PARASITICS=$(RELEASE_2.0_SIGNOFF)/parasitics

signoff-2.0: release-2.0-finish
	$(RELEASE_2.0_MAKE) views
	@failed=""; \
	echo "signoff-2.0: signoff-run-2.0"; \
	$(MAKE) --no-print-directory signoff-run-2.0 || failed=" signoff-run-2.0"; \
	for check in $(RELEASE_2.0_CHECKS); do \
	    echo "signoff-2.0: $$check"; \
	    $(RELEASE_2.0_MAKE) $$check $(RELEASE_2.0_CHECK_FOLDERS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-2.0: FAILED$$failed"; exit 1; fi; \
	echo "signoff-2.0: every check passed"

signoff-run-2.0: release-2.0-sources
	SPEED_GRADE=$(RELEASE_2.0_GRADE) signoff run signoff/release_2.0.toml --out $(RELEASE_2.0_SIGNOFF) $(SIGNOFF_FLAGS)

# Sign-off checks of release 2.0 that need only its sources
# The bench is left out while the release 2.0 patch changes nothing in rtl/,
# tb/ or models/, because ci-signoff then runs the same bench on the same
# RTL, and a second run would double the bench's share of CI (ci-2.0 took
# 22 s without it and 96 s with it). It joins as soon as the patch touches
# one of those folders.
comma := ,
RELEASE_2.0_CI_ONLY := lock,design$(if $(shell grep -s -m 1 -E '^\+\+\+ b/(rtl|tb|models)/' releases/release_2.0.patch),$(comma)bench)

ci-2.0: release-2.0-sources
	SPEED_GRADE=$(RELEASE_2.0_GRADE) signoff run signoff/release_2.0.toml --only $(RELEASE_2.0_CI_ONLY) \
	    --out $(BUILD)/signoff_ci_2.0

# Whole sign-off of release 1.3
# The layout and views are built in build/release_1.3 from its copy, the
# sign-off runs from this checkout on its configuration, and the project's
# checks of release 1.3 run in the copy, as make signoff ran them when 1.3
# was the checkout's release. Each check runs even when an earlier one
# failed, and the target fails at the end if any did. The benches and the
# delay sweeps are given folders and wires of the copy's build by name.
RELEASE_1.3_CHECKS := equivalence-synth signoff-scripts check-model power-split signoff-margins xcheck-loop \
    xcheck-loop-netlist signoff-scan-check timed-sweep timed-sweep-read signoff-hold-buffers gate-check-netlist
RELEASE_1.3_CHECK_FOLDERS := XCHECK_DIR=$(RELEASE_1.3_DIR)/xcheck SCAN_CHECK_DIR=$(RELEASE_1.3_DIR)/scan_check \
    GATE_DIR=$(RELEASE_1.3_DIR)/gates TIMED_PARASITICS=$(RELEASE_1.3_SIGNOFF)/parasitics

signoff-1.3: release-1.3-finish
	$(RELEASE_1.3_MAKE) views
	@failed=""; \
	echo "signoff-1.3: signoff-run-1.3"; \
	$(MAKE) --no-print-directory signoff-run-1.3 || failed=" signoff-run-1.3"; \
	for check in $(RELEASE_1.3_CHECKS); do \
	    echo "signoff-1.3: $$check"; \
	    $(RELEASE_1.3_MAKE) $$check $(RELEASE_1.3_CHECK_FOLDERS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1.3: FAILED$$failed"; exit 1; fi; \
	echo "signoff-1.3: every check passed"

signoff-run-1.3: release-1.3-sources
	SPEED_GRADE=$(RELEASE_GRADE) signoff run signoff/release_1.3.toml --out $(RELEASE_1.3_SIGNOFF) $(SIGNOFF_FLAGS)

# Sign-off checks of release 1.3 that need only its sources
ci-1.3: release-1.3-sources
	SPEED_GRADE=$(RELEASE_GRADE) signoff run signoff/release_1.3.toml --only $(RELEASE_CI_ONLY) --out $(BUILD)/signoff_ci_1.3

# Whole sign-off of release 1.2
# The layout and views are built in build/release_1.2 from its copy, the
# sign-off runs from this checkout on its configuration, and the project's
# checks of release 1.2 run in the copy. Each check runs even when an earlier
# one failed, and the target fails at the end if any did. The unknown-value
# and scan checks write outside the copy, and the delay sweep is given the
# run's wires by name, since its default in tools/ follows the current
# release.
RELEASE_1.2_CHECKS := equivalence-synth signoff-scripts check-model power-split signoff-margins xcheck-loop \
    xcheck-loop-netlist signoff-scan-check timed-sweep signoff-hold-buffers
RELEASE_1.2_CHECK_FOLDERS := XCHECK_DIR=$(RELEASE_1.2_DIR)/xcheck SCAN_CHECK_DIR=$(RELEASE_1.2_DIR)/scan_check \
    TIMED_PARASITICS=$(RELEASE_1.2_SIGNOFF)/parasitics

signoff-1.2: release-1.2-finish
	$(RELEASE_1.2_MAKE) views
	@failed=""; \
	echo "signoff-1.2: signoff-run-1.2"; \
	$(MAKE) --no-print-directory signoff-run-1.2 || failed=" signoff-run-1.2"; \
	for check in $(RELEASE_1.2_CHECKS); do \
	    echo "signoff-1.2: $$check"; \
	    $(RELEASE_1.2_MAKE) $$check $(RELEASE_1.2_CHECK_FOLDERS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1.2: FAILED$$failed"; exit 1; fi; \
	echo "signoff-1.2: every check passed"

signoff-run-1.2: release-1.2-sources
	signoff run signoff/release_1.2.toml --out $(RELEASE_1.2_SIGNOFF) $(SIGNOFF_FLAGS)

# Sign-off checks of release 1.2 that need only its sources
ci-1.2: release-1.2-sources
	signoff run signoff/release_1.2.toml --only $(RELEASE_CI_ONLY) --out $(BUILD)/signoff_ci_1.2

# Whole sign-off of release 1.0
# The layout, views and project checks are built in build/release_1.0 from
# its copy, and the sign-off runs from this checkout on its configuration.
signoff-1.0: release-1.0-finish
	$(RELEASE_1.0_MAKE) views
	$(MAKE) --no-print-directory signoff-run-1.0
	$(RELEASE_1.0_MAKE) signoff-scripts
	$(RELEASE_1.0_MAKE) check-model
	@mkdir -p $(RELEASE_1.0_DIR)/checks
	python3 scripts/power_split.py $(RELEASE_1.0_SIGNOFF)/power/instances.tsv --report $(RELEASE_1.0_DIR)/checks/power.rst
	$(RELEASE_1.0_MAKE) margins PARASITICS_DIR=$(abspath $(RELEASE_1.0_SIGNOFF))/parasitics MARGIN_FLOORS=
	$(RELEASE_1.0_MAKE) xcheck XCHECK_DIR=$(RELEASE_1.0_DIR)/xcheck
	$(RELEASE_1.0_MAKE) xcheck XCHECK_DIR=$(RELEASE_1.0_DIR)/xcheck NETLIST=$(RELEASE_1.0_FINAL).v
	$(RELEASE_1.0_MAKE) scan-check NETLIST=$(RELEASE_1.0_FINAL).v SCAN_CHECK_DIR=$(RELEASE_1.0_DIR)/scan_check

signoff-run-1.0: release-1.0-sources
	signoff run signoff/$(DESIGN).toml --out $(RELEASE_1.0_SIGNOFF) $(SIGNOFF_FLAGS)

# Sign-off checks of release 1.0 that need only its sources
ci-1.0: release-1.0-sources
	signoff run signoff/$(DESIGN).toml --only $(RELEASE_CI_ONLY) --out $(BUILD)/signoff_ci_1.0
