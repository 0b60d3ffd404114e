# Layout of the release 1.1 host bus ECO

ECO_LAYOUT_DIR := $(ECO_DIR)/final
ECO_LAYOUT_INPUTS = $(addprefix $(ECO_SRC)/,flow/bus_eco.tcl flow/bus_eco_logic.tcl flow/finish.tcl flow/extract.tcl \
    flow/stream_gds.py flow/picture.py flow/corners.tcl flow/modes.tcl flow/wires.tcl) \
    $(sort $(wildcard $(ECO_SRC)/constraints/*.sdc))

.PHONY: bus-eco

# Edit the routed release 1.0 database, then check, extract, stream and draw
# it as the finish stage does
# The steps run in the release 1.1 copy, so they read its scripts and
# constraints.
define bus_eco_layout
	(cd $(ECO_SRC) && \
	INPUT=$(RELEASE_1.0_FINAL).odb RESULT=$(ECO_LAYOUT_DIR)/bus_eco $(call layout,flow/bus_eco.tcl,$(ECO_LAYOUT_DIR)/bus_eco.log) && \
	grep '^bus_eco: ' $(ECO_LAYOUT_DIR)/bus_eco.log && \
	INPUT=$(ECO_LAYOUT_DIR)/bus_eco.odb RESULT=$(ECO_FINAL) $(call layout,flow/finish.tcl,$(ECO_LAYOUT_DIR)/finish.log) && \
	$(call extract_wires,$(ECO_FINAL).def,$(ECO_FINAL).spef,$(ECO_LAYOUT_DIR)/extract.log) && \
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_FINAL).def -rd gds_file=$(ECO_FINAL).gds \
	    -rd platform_dir=$(PLATFORM_DIR) -rd top=$(DESIGN) -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
	    > $(ECO_LAYOUT_DIR)/gds.log 2>&1 && tail -3 $(ECO_LAYOUT_DIR)/gds.log && \
	INPUT=$(ECO_FINAL).def RESULT=$(ECO_LAYOUT_DIR)/layout.png \
	    $(PICTURE) flow/picture.py > $(ECO_LAYOUT_DIR)/picture.log 2>&1)
endef

bus-eco: release-1.0-finish release-1.1-sources
	$(call stage,release_1.1/final,$(RELEASE_1.0_FINAL).odb $(ECO_LAYOUT_INPUTS),$(bus_eco_layout))

# Apply the same edit to the release 1.0 synthesized netlist
# The sign-off proves the ECO layout against this netlist, whose cones are
# those of the layout, and eco-equivalence proves it against the patched RTL.
ECO_SYNTH_PATCH := $(ECO_DIR)/synth_patch

.PHONY: eco-synth-patch

eco-synth-patch: release-1.0-synth release-1.1-sources
	$(call stage,release_1.1/synth_patch,$(RELEASE_1.0_DIR)/synth/$(DESIGN).v \
	    $(addprefix $(ECO_SRC)/,flow/bus_eco_netlist.tcl flow/bus_eco_logic.tcl flow/libraries.tcl),\
	    (cd $(ECO_SRC) && NETLIST=$(RELEASE_1.0_DIR)/synth/$(DESIGN).v RESULT=$(ECO_SYNTH_PATCH)/$(DESIGN).v \
	    $(call layout,flow/bus_eco_netlist.tcl,$(ECO_SYNTH_PATCH)/edit.log)))
