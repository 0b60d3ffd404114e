# Cell density and congestion by region

# region-map reads a global-route layout as it stands (REGION_LAYOUT.odb and
# .def, by default the flow's own), rebuilds nothing and fails where either
# is missing. The layout is routed globally once more with the routing
# stage's layer adjustments, so that its guides can be written, and the map
# is drawn from those guides and the DEF.
REGION_LAYOUT ?= $(BUILD)/route_global/global
REGION_OUT ?= $(BUILD)/region_map
REGION_TITLE ?= Regions of $(REGION_LAYOUT)
REGION_BIN ?= 5
REGION_UNITS ?= u_drive_fir u_trainer
REGION_MARK ?= u_drive_fir
REGION_LAYERS := $(shell sed -n 's/^set_routing_layers -signal \([^ ]*\).*/\1/p' flow/wires.tcl)
REGION_OUTPUTS := global.guide global_adjustments.txt guides.log region_map.rst region_map.tsv region_map.png

# $(call region_map,GUIDES,ROUTE LOG,UNITS) runs the map on REGION_LAYOUT
region_map = python3 scripts/region_map.py --def $(REGION_LAYOUT).def --guides $(1) \
    --adjustments $(REGION_OUT)/global_adjustments.txt --route-log $(2) --platform $(PLATFORM_DIR) \
    --layers $(REGION_LAYERS) --bin $(REGION_BIN) --units $(3) --mark $(REGION_MARK) --title '$(REGION_TITLE)'

.PHONY: region-map region-map-fails

region-map:
	@for file in $(REGION_LAYOUT).odb $(REGION_LAYOUT).def; do \
	    test -s $$file || { echo "region-map: FAIL $$file is missing"; exit 1; }; \
	done
	@test -n "$(REGION_LAYERS)" || { echo "region-map: FAIL no signal layers in flow/wires.tcl"; exit 1; }
	@mkdir -p $(REGION_OUT) && cd $(REGION_OUT) && rm -f $(REGION_OUTPUTS)
	@echo "region-map: routing $(REGION_LAYOUT).odb again for its guides"
	@start=$$(date +%s); \
	INPUT=$(REGION_LAYOUT).odb SETTINGS=$(REPAIR_SETTINGS) RESULT=$(REGION_OUT)/global \
	    $(call layout,scripts/region_guides.tcl,$(REGION_OUT)/guides.log) && \
	echo "region-map: guides written in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(call region_map,$(REGION_OUT)/global.guide,$(REGION_OUT)/guides.log,$(REGION_UNITS)) \
	    --report $(REGION_OUT)/region_map.rst --table $(REGION_OUT)/region_map.tsv \
	    --picture $(REGION_OUT)/region_map.png && \
	echo "region-map: map drawn in $$(( $$(date +%s) - start )) s"

# Show the map failing on a missing guide file, an unparsed guide line, a
# route log without its report and a unit that owns no bin
# Each case reads the layout and guides of the last region-map run and must
# fail for its own reason.
REGION_FAILS := $(REGION_OUT)/fails

region-map-fails:
	@mkdir -p $(REGION_FAILS)
	@head -40 $(REGION_OUT)/guides.log > $(REGION_FAILS)/cut.log
	@$(call region_map,$(REGION_FAILS)/absent.guide,$(REGION_OUT)/guides.log,$(REGION_UNITS)) \
	    --report $(REGION_FAILS)/absent.rst > $(REGION_FAILS)/absent.log 2>&1; \
	    test $$? = 1 && grep 'FAIL .*absent.guide is missing' $(REGION_FAILS)/absent.log
	@$(call region_map,tests/cases/region_bad.guide,$(REGION_OUT)/guides.log,$(REGION_UNITS)) \
	    --report $(REGION_FAILS)/bad.rst > $(REGION_FAILS)/bad.log 2>&1; \
	    test $$? = 1 && grep 'FAIL .*region_bad.guide:9: unparsed guide line' $(REGION_FAILS)/bad.log
	@$(call region_map,$(REGION_OUT)/global.guide,$(REGION_FAILS)/cut.log,$(REGION_UNITS)) \
	    --report $(REGION_FAILS)/cut.rst > $(REGION_FAILS)/cut_map.log 2>&1; \
	    test $$? = 1 && grep 'FAIL .*cut.log: no resources analysis' $(REGION_FAILS)/cut_map.log
	@$(call region_map,$(REGION_OUT)/global.guide,$(REGION_OUT)/guides.log,$(REGION_UNITS) u_absent) \
	    --report $(REGION_FAILS)/absent_unit.rst > $(REGION_FAILS)/absent_unit.log 2>&1; \
	    test $$? = 1 && grep 'FAIL no bin of unit u_absent found' $(REGION_FAILS)/absent_unit.log
	@echo "region-map-fails: every bad input was caught"
