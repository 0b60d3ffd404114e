# Release 2.3: peak taps shown once per training, on the release 2.2 layout

# Release 2.3 is this checkout with the release 2.2 patches and the patches
# below applied to a copy in build/release_2.3/src. Its layout is the
# release 2.2 ECO database with more spare cells connected in the metal and
# via layers.
RELEASE_2.3_DIR := $(abspath $(BUILD))/release_2.3
RELEASE_2.3_SRC := $(RELEASE_2.3_DIR)/src
RELEASE_2.3_PATCHES := $(RELEASE_2.2_PATCHES) eco/2.3/rtl.patch $(wildcard eco/2.3/tb.patch)
RELEASE_2.3_MAKE = $(call release_make,$(RELEASE_2.3_SRC),$(RELEASE_2.3_DIR),1g25)

.PHONY: release-2.3-sources release-2.3-bench

# Copy the checkout and apply the patches
# tb/pending stays out, since the open items are read from the checkout
# that runs the sign-off.
release-2.3-sources:
	$(call stage,release_2.3/src,$(RELEASE_SOURCE_FILES),\
	    rm -rf $(RELEASE_2.3_SRC) && mkdir -p $(RELEASE_2.3_SRC) && \
	    tar -c --exclude=./build --exclude=./.git --exclude=./tb/pending --exclude=__pycache__ . | tar -x -C $(RELEASE_2.3_SRC) && \
	    $(call apply_patches,$(RELEASE_2.3_SRC),$(RELEASE_2.3_PATCHES)))

# Run the patched testbench on the patched RTL
release-2.3-bench: release-2.3-sources
	$(RELEASE_2.3_MAKE) bench-sim BENCH_DIR=$(RELEASE_2.3_DIR)/bench_sim
