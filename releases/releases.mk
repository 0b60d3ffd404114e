# Earlier releases

# Release 1.0 is this checkout with releases/release_1.0.patch applied, and
# release 1.1 is release 1.0 with the ECO's patches. Each is rebuilt from
# these committed files in its own folder under build/, never from the
# history. The patch covers RELEASE_FOLDERS, and each release's list holds
# those folders and the layout scripts it was built by, so the copy fails
# when the patch no longer applies or no longer gives the release.
RELEASE_FOLDERS := rtl tb constraints models
RELEASE_FROM ?=
RELEASE_1.0_DIR := $(abspath $(BUILD))/release_1.0
RELEASE_1.0_SRC := $(RELEASE_1.0_DIR)/src
RELEASE_1.0_FINAL := $(RELEASE_1.0_DIR)/final/$(DESIGN)
RELEASE_1.0_SIGNOFF := $(BUILD)/signoff/$(DESIGN)
RELEASE_CI_ONLY ?= lock,design,bench
RELEASE_SOURCE_FILES = $(shell find . -path ./build -prune -o -path ./.git -prune -o -path ./tb/pending -prune \
    -o -path ./doc -prune -o -path ./runs -prune -o -path ./views -prune -o -name '*.rst' -prune \
    -o -type f -print | LC_ALL=C sort)

# Run make in a release's copy with its own build folder
# $(call release_make,SOURCES,BUILD FOLDER)
release_make = $(MAKE) --no-print-directory -C $(1) BUILD=$(2)
RELEASE_1.0_MAKE = $(call release_make,$(RELEASE_1.0_SRC),$(RELEASE_1.0_DIR))

.PHONY: release-patch release-patch-fails release-1.0-sources signoff-1.0 signoff-run-1.0 ci-1.0

# Write the patch back to release 1.0 and the lists of both releases
# Run it after every change to RELEASE_FOLDERS and commit what it writes.
# RELEASE_FROM=HEAD takes the folders from a commit instead of the working
# tree.
release-patch:
	scripts/release_patch.sh $(if $(RELEASE_FROM),--from $(RELEASE_FROM)) $(RELEASE_FOLDERS)

# Apply patches to a copy
# Each patched file takes its patch's date, so a new copy rebuilds only what
# changed. No fuzz is allowed, patch asks nothing (it would take a stale
# patch for a reversed one), and the list check catches the rest.
# $(call apply_patches,FOLDER,PATCHES)
apply_patches = for patch in $(2); do \
        echo "release sources: applying $$patch"; \
        patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
        sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch | while read -r file; do \
            if [ -e $(1)/$$file ]; then touch -r $$patch $(1)/$$file; fi; \
        done; \
    done

# Copy a checkout and turn it into release 1.0
# tb/pending stays out, since the open items are read from the checkout
# that runs the sign-off. Documents, records and views are left out of the
# copy's inputs, since no build reads them from the copy, so editing them
# does not replace a copy that a running build is using.
# $(call release_1.0_sources,CHECKOUT,FOLDER)
release_1.0_sources = rm -rf $(2) && mkdir -p $(2) && \
    tar -c -C $(1) --exclude=./build --exclude=./.git --exclude=./tb/pending . | tar -x -C $(2) && \
    $(call apply_patches,$(2),releases/release_1.0.patch) && \
    python3 scripts/check_release.py $(2) releases/release_1.0.sha256 --release 1.0 --folders $(RELEASE_FOLDERS)

release-1.0-sources:
	$(call stage,release_1.0/src,$(RELEASE_SOURCE_FILES),$(call release_1.0_sources,.,$(RELEASE_1.0_SRC)))

# Run a flow target of release 1.0 in its folder
# For example release-1.0-finish builds its layout in build/release_1.0.
release-1.0-%: release-1.0-sources
	$(RELEASE_1.0_MAKE) $*

# Show the copy failing on a stale patch
# A copy of the checkout gets a change in one line that the patch removes,
# so the patch no longer applies, and then a line added to a file that the
# patch leaves alone, so the patch applies and the list check must find it.
RELEASE_STALE_DIR := $(BUILD)/release_stale

release-patch-fails:
	@rm -rf $(RELEASE_STALE_DIR) && mkdir -p $(RELEASE_STALE_DIR)/checkout
	@tar -c --exclude=./build --exclude=./.git . | tar -x -C $(RELEASE_STALE_DIR)/checkout
	@awk '/^\+\+\+ b\//{file = substr($$2, 3); next} /^@@/{hunk = 1; next} \
	    hunk && /^-.{12,}/ && !/^---/{print file; print substr($$0, 2)}' releases/release_1.0.patch \
	    | while read -r file && IFS= read -r line; do \
	        if [ "$$(grep -cxF -- "$$line" $(RELEASE_STALE_DIR)/checkout/$$file)" = 1 ]; then \
	            printf '%s\n%s\n' "$$file" "$$line" > $(RELEASE_STALE_DIR)/removed.txt; break; \
	        fi; \
	    done
	@test -s $(RELEASE_STALE_DIR)/removed.txt || { echo "release-patch-fails: the patch removes no unique line"; exit 1; }
	@file=$(RELEASE_STALE_DIR)/checkout/$$(sed -n 1p $(RELEASE_STALE_DIR)/removed.txt); \
	echo "release-patch-fails: changing a line of $$file that the patch removes"; \
	awk 'NR == FNR {if (FNR == 2) line = $$0; next} $$0 == line {$$0 = $$0 " // changed"} {print}' \
	    $(RELEASE_STALE_DIR)/removed.txt $$file > $$file.changed && mv $$file.changed $$file
	@if ($(call release_1.0_sources,$(RELEASE_STALE_DIR)/checkout,$(RELEASE_STALE_DIR)/src)) \
	    > $(RELEASE_STALE_DIR)/apply.log 2>&1; then \
	    cat $(RELEASE_STALE_DIR)/apply.log; echo "release-patch-fails: the stale patch applied"; exit 1; \
	fi
	@grep "FAILED" $(RELEASE_STALE_DIR)/apply.log
	@rm -rf $(RELEASE_STALE_DIR)/checkout && mkdir -p $(RELEASE_STALE_DIR)/checkout
	@tar -c --exclude=./build --exclude=./.git . | tar -x -C $(RELEASE_STALE_DIR)/checkout
	@for file in rtl/*.sv; do \
	    grep -q "^+++ b/$$file" releases/release_1.0.patch || { echo "$$file" > $(RELEASE_STALE_DIR)/untouched.txt; break; }; \
	done
	@file=$$(cat $(RELEASE_STALE_DIR)/untouched.txt); \
	echo "release-patch-fails: adding a line to $$file, which the patch leaves alone"; \
	echo "// changed" >> $(RELEASE_STALE_DIR)/checkout/$$file; \
	if ($(call release_1.0_sources,$(RELEASE_STALE_DIR)/checkout,$(RELEASE_STALE_DIR)/src)) \
	    > $(RELEASE_STALE_DIR)/check.log 2>&1; then \
	    cat $(RELEASE_STALE_DIR)/check.log; echo "release-patch-fails: the changed copy passed the list check"; exit 1; \
	fi; \
	cat $(RELEASE_STALE_DIR)/check.log; \
	grep -q "check_release: FAIL $$file differs from release 1.0" $(RELEASE_STALE_DIR)/check.log
	@echo "release-patch-fails: both stale copies were refused"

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
