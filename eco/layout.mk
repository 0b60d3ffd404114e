# Layout of the release 1.1 host bus ECO

ECO_STAGE := $(patsubst $(BUILD)/%,%,$(ECO_DIR))/final
ECO_LAYOUT_DIR := $(ECO_DIR)/final

.PHONY: bus-eco

# Edit the routed release 1.0 database, then check, extract, stream and draw
# it as the finish stage does
define bus_eco_layout
	INPUT=$(FINAL).odb RESULT=$(ECO_LAYOUT_DIR)/bus_eco $(call layout,flow/bus_eco.tcl,$(ECO_LAYOUT_DIR)/bus_eco.log) && \
	grep '^bus_eco: ' $(ECO_LAYOUT_DIR)/bus_eco.log && \
	INPUT=$(ECO_LAYOUT_DIR)/bus_eco.odb RESULT=$(ECO_FINAL) $(call layout,flow/finish.tcl,$(ECO_LAYOUT_DIR)/finish.log) && \
	$(call extract_wires,$(ECO_FINAL).def,$(ECO_FINAL).spef,$(ECO_LAYOUT_DIR)/extract.log) && \
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_FINAL).def -rd gds_file=$(ECO_FINAL).gds \
	    -rd platform_dir=$(PLATFORM_DIR) -rd top=$(DESIGN) -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
	    > $(ECO_LAYOUT_DIR)/gds.log 2>&1 && tail -3 $(ECO_LAYOUT_DIR)/gds.log && \
	INPUT=$(ECO_FINAL).def RESULT=$(ECO_LAYOUT_DIR)/layout.png \
	    $(PICTURE) flow/picture.py > $(ECO_LAYOUT_DIR)/picture.log 2>&1
endef

bus-eco: finish
	$(call stage,$(ECO_STAGE),$(FINAL).odb flow/bus_eco.tcl flow/bus_eco_logic.tcl flow/finish.tcl flow/extract.tcl flow/stream_gds.py flow/picture.py $(BACKEND_COMMON),\
	    $(bus_eco_layout))

# Apply the same edit to the release 1.0 synthesized netlist
# The sign-off proves the ECO layout against this netlist, whose cones are
# those of the layout, and eco-equivalence proves it against the patched RTL.
ECO_SYNTH_PATCH := $(ECO_DIR)/synth_patch

.PHONY: eco-synth-patch

eco-synth-patch: synth
	$(call stage,$(patsubst $(BUILD)/%,%,$(ECO_SYNTH_PATCH)),$(BUILD)/synth/$(DESIGN).v flow/bus_eco_netlist.tcl flow/bus_eco_logic.tcl flow/libraries.tcl,\
	    NETLIST=$(BUILD)/synth/$(DESIGN).v RESULT=$(ECO_SYNTH_PATCH)/$(DESIGN).v \
	    $(call layout,flow/bus_eco_netlist.tcl,$(ECO_SYNTH_PATCH)/edit.log))
