# Release 2.2: output clipping status on the release 2.1 base

# Release 2.2 is this checkout with the patches below applied to a copy in
# build/release_2.2/src. Its layout is the routed release 2.1 database of
# build/final with spare cells connected in the metal and via layers.
RELEASE_2.2_DIR := $(abspath $(BUILD))/release_2.2
RELEASE_2.2_SRC := $(RELEASE_2.2_DIR)/src
RELEASE_2.2_PATCHES := eco/2.2/rtl.patch $(wildcard eco/2.2/model.patch) $(wildcard eco/2.2/tb.patch)
RELEASE_2.2_MAKE = $(call release_make,$(RELEASE_2.2_SRC),$(RELEASE_2.2_DIR),1g25)

.PHONY: release-2.2-sources release-2.2-bench

# Copy the checkout and apply the patches
# tb/pending stays out, since the open items are read from the checkout
# that runs the sign-off.
release-2.2-sources:
	$(call stage,release_2.2/src,$(RELEASE_SOURCE_FILES),\
	    rm -rf $(RELEASE_2.2_SRC) && mkdir -p $(RELEASE_2.2_SRC) && \
	    tar -c --exclude=./build --exclude=./.git --exclude=./tb/pending --exclude=__pycache__ . | tar -x -C $(RELEASE_2.2_SRC) && \
	    $(call apply_patches,$(RELEASE_2.2_SRC),$(RELEASE_2.2_PATCHES)))

# Run the patched testbench on the patched RTL
release-2.2-bench: release-2.2-sources
	$(RELEASE_2.2_MAKE) bench-sim BENCH_DIR=$(RELEASE_2.2_DIR)/bench_sim

# Prove the clip conditions in the release 2.1 netlist
RELEASE_2.2_TAPS := $(RELEASE_2.2_DIR)/taps/clip_taps.tsv

.PHONY: release-2.2-taps release-2.2-layout

release-2.2-taps: finish
	$(call stage,release_2.2/taps,$(FINAL).v eco/2.2/clip_taps.py,\
	    python3 eco/2.2/clip_taps.py --netlist $(FINAL).v --platform $(PLATFORM_DIR) --output $(RELEASE_2.2_TAPS) \
	        > $(RELEASE_2.2_DIR)/taps/clip_taps.log 2>&1 || { cat $(RELEASE_2.2_DIR)/taps/clip_taps.log; exit 1; }; \
	    cat $(RELEASE_2.2_DIR)/taps/clip_taps.log)

# Show the proof stopping where the base differs
# A copy of the netlist renames one register of the imaginary sum of phase
# 0, so the cone of that part reaches a register that no compare reads.
.PHONY: release-2.2-taps-fails

release-2.2-taps-fails: finish
	@mkdir -p $(RELEASE_2.2_DIR)/taps_fails
	sed 's/u_drive_fir\.sum_im\[0\]\[20\]\$$_DFF_P_ /u_drive_fir.sum_moved[0][20]$$_DFF_P_ /' $(FINAL).v \
	    > $(RELEASE_2.2_DIR)/taps_fails/renamed.v
	grep -q 'sum_moved\[0\]\[20\]' $(RELEASE_2.2_DIR)/taps_fails/renamed.v
	$(call expect_failure,clip_taps_fails,python3 eco/2.2/clip_taps.py --netlist $(RELEASE_2.2_DIR)/taps_fails/renamed.v \
	    --platform $(PLATFORM_DIR) --output $(RELEASE_2.2_DIR)/taps_fails/clip_taps.tsv,\
	    FAIL result_q\[0\]: the cone reaches u_drive_fir.sum_moved\[0\]\[20\])

# Connect the spares on the routed release 2.1 database, then check,
# extract, stream and draw it as the finish stage does
# The picture marks the spares used and the wires of the rerouted nets.
RELEASE_2.2_LAYOUT := $(RELEASE_2.2_DIR)/final
RELEASE_2.2_FINAL := $(RELEASE_2.2_LAYOUT)/$(DESIGN)

define release_2.2_layout
	INPUT=$(FINAL).odb CLIP_TAPS=$(RELEASE_2.2_TAPS) RESULT=$(RELEASE_2.2_LAYOUT)/clip_eco \
	    $(call layout,eco/2.2/clip_eco.tcl,$(RELEASE_2.2_LAYOUT)/clip_eco.log) && \
	grep '^clip_eco: ' $(RELEASE_2.2_LAYOUT)/clip_eco.log | cut -c1-240 && \
	INPUT=$(RELEASE_2.2_LAYOUT)/clip_eco.odb RESULT=$(RELEASE_2.2_FINAL) \
	    $(call layout,flow/finish.tcl,$(RELEASE_2.2_LAYOUT)/finish.log) && \
	$(call extract_wires,$(RELEASE_2.2_FINAL).def,$(RELEASE_2.2_FINAL).spef,$(RELEASE_2.2_LAYOUT)/extract.log) && \
	klayout -zz -r flow/stream_gds.py -rd def_file=$(RELEASE_2.2_FINAL).def -rd gds_file=$(RELEASE_2.2_FINAL).gds \
	    -rd platform_dir=$(PLATFORM_DIR) -rd top=$(DESIGN) -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
	    > $(RELEASE_2.2_LAYOUT)/gds.log 2>&1 && tail -3 $(RELEASE_2.2_LAYOUT)/gds.log && \
	grep '^clip_eco: nets rerouted' $(RELEASE_2.2_LAYOUT)/clip_eco.log | cut -d: -f3 | tr ' ' '\n' | grep . \
	    > $(RELEASE_2.2_LAYOUT)/clip_eco_nets.txt && \
	INPUT=$(RELEASE_2.2_FINAL).def RESULT=$(RELEASE_2.2_LAYOUT)/layout.png \
	    CHANGE_CELLS=$(RELEASE_2.2_LAYOUT)/clip_eco_spares.txt CHANGE_NETS=$(RELEASE_2.2_LAYOUT)/clip_eco_nets.txt \
	    $(PICTURE) flow/picture.py > $(RELEASE_2.2_LAYOUT)/picture.log 2>&1
endef

release-2.2-layout: release-2.2-taps
	$(call stage,release_2.2/final,$(FINAL).odb $(RELEASE_2.2_TAPS) eco/2.2/clip_eco.tcl flow/finish.tcl flow/extract.tcl \
	    flow/stream_gds.py flow/picture.py $(BACKEND_COMMON),$(release_2.2_layout))

# Synthesize the patched RTL with the release's own script
.PHONY: release-2.2-synth release-2.2-links release-2.2-views release-2.2-signoff release-2.2-signoff-run

release-2.2-synth: release-2.2-sources
	$(RELEASE_2.2_MAKE) synth

# Link the release 2.1 stages into the release 2.2 folder
# The copy's make then reads build/release_2.2 as a whole build: the stages
# up to the routed database are the base's, and synth/ and final/ its own.
release-2.2-links:
	@mkdir -p $(RELEASE_2.2_DIR)
	@for stage in floorplan pdn spares scan place cts route eco; do ln -sfn ../$$stage $(RELEASE_2.2_DIR)/$$stage; done

# Run a target in the copy on the release 2.2 build
# The base's stages and the resynthesis are never remade there, and the
# checks read the release 2.2 sign-off run and the spares that the change
# uses.
RELEASE_2.2_SIGNOFF_OUT := $(abspath $(BUILD))/signoff/release_2.2
RELEASE_2.2_CHECK = $(RELEASE_2.2_MAKE) -o finish -o synth -o views SIGNOFF_OUT=$(RELEASE_2.2_SIGNOFF_OUT) \
    SPARE_USED=$(RELEASE_2.2_LAYOUT)/clip_eco_spares.txt XCHECK_DIR=$(RELEASE_2.2_DIR)/xcheck \
    SCAN_CHECK_DIR=$(RELEASE_2.2_DIR)/scan_check

# Hand-off views of the ECO layout
# The mask list compares the two GDS files layer by layer.
RELEASE_2.2_VIEWS := $(RELEASE_2.2_DIR)/views
MASK_HEADER := Generated by make release-2.2-views with scripts/mask_list.py from the two layouts; do not edit.

release-2.2-views: release-2.2-layout release-2.2-links
	$(RELEASE_2.2_MAKE) -o finish views SPARE_USED=$(RELEASE_2.2_LAYOUT)/clip_eco_spares.txt
	$(MAKE) --no-print-directory mask-list MASK_LIST=$(RELEASE_2.2_VIEWS)/work/masks.rst
	@$(call stamp,'.. $(MASK_HEADER)' '',$(RELEASE_2.2_VIEWS)/work/masks.rst,$(RELEASE_2.2_VIEWS)/$(DESIGN)_masks.rst)

# Copy the text views into views/2.2, which the sign-off compares with
.PHONY: release-2.2-release-views

release-2.2-release-views: release-2.2-views
	rm -rf views/2.2 && mkdir -p views/2.2
	cp $(foreach kind,lef lib sdc csv rst v,$(RELEASE_2.2_VIEWS)/*.$(kind)) views/2.2/

release-2.2-signoff-run: release-2.2-sources
	signoff run signoff/release_2.2.toml --out $(RELEASE_2.2_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Whole sign-off of release 2.2
# The sign-off run and every project check of release 2.1 run on the ECO
# layout, each even when an earlier one failed.
release-2.2-signoff: finish
	$(MAKE) --no-print-directory release-2.2-layout
	$(MAKE) --no-print-directory release-2.2-synth
	$(MAKE) --no-print-directory release-2.2-views
	@failed=""; \
	for check in $(SIGNOFF_CHECKS) release-2.2-taps-fails mask-list-fails; do \
	    echo "signoff: $$check"; \
	    if [ $$check = signoff-run ]; then \
	        $(MAKE) --no-print-directory release-2.2-signoff-run || failed="$$failed $$check"; \
	    elif [ $$check = release-2.2-taps-fails ] || [ $$check = mask-list-fails ]; then \
	        $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	    else \
	        $(RELEASE_2.2_CHECK) $$check || failed="$$failed $$check"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED$$failed"; exit 1; fi; \
	echo "signoff: every check passed"
