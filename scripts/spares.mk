# Spare cell checks, report and map

# The placed checks read the scan stage's chain list. The clock tree stage
# restitches the chains, so the final layout is read with its own list.
SPARE_DIR := $(BUILD)/spare_checks
SPARE_FAILS := $(SPARE_DIR)/fails
SPARE_PLACED := $(BUILD)/place/placed.def
SPARE_PLACED_CHAINS := $(BUILD)/scan/scan_chains.csv
SPARE_FINAL := $(FINAL).def
SPARE_FINAL_CHAINS := $(BUILD)/cts/cts_chains.csv
SPARE_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
SPARE_REPORT ?= $(SPARE_DIR)/spares.rst
SPARE_MAP ?= $(SPARE_DIR)/$(DESIGN)_spares.csv
SPARES := python3 scripts/spares.py

# Spare cells that a metal-only change uses
# The final checks then hold every other spare to the base rules, and the
# reach of the complete groups that remain is reported, not judged, since
# the groups were placed for the base.
SPARE_USED ?=
SPARE_USED_FLAGS = $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: check-spare-reach check-spare-reach-final check-spare-reach-fails check-spare-connections \
    check-spare-connections-final check-spare-connections-fails spare-report spare-report-fails spare-map ci-spares

# Reach of the spare groups
check-spare-reach: place
	@mkdir -p $(SPARE_DIR)
	$(SPARES) reach --def $(SPARE_PLACED) --platform $(PLATFORM_DIR) --groups $(SPARE_DIR)/placed_groups.tsv

check-spare-reach-final:
	@mkdir -p $(SPARE_DIR)
	$(SPARES) reach --def $(SPARE_FINAL) --platform $(PLATFORM_DIR) --groups $(SPARE_DIR)/final_groups.tsv \
	    $(SPARE_USED_FLAGS) $(if $(SPARE_USED),--report-only)

# Show the reach failing without a group that alone covers some cells
# The placed layout is measured first for its sole covers, whether it passes
# or not, and the copy must fail and name every cell that the group covered.
check-spare-reach-fails: place
	@mkdir -p $(SPARE_FAILS) && rm -f $(SPARE_FAILS)/groups.tsv
	@echo "check-spare-reach-fails: measuring $(SPARE_PLACED) for its sole covers"
	@$(SPARES) reach --def $(SPARE_PLACED) --platform $(PLATFORM_DIR) --groups $(SPARE_FAILS)/groups.tsv \
	    > $(SPARE_FAILS)/placed.log 2>&1; \
	    test -s $(SPARE_FAILS)/groups.tsv || { cat $(SPARE_FAILS)/placed.log; echo "check-spare-reach-fails: FAIL no group table"; exit 1; }
	python3 tests/cases/drop_spare_group.py $(SPARE_PLACED) $(SPARE_FAILS)/groups.tsv $(SPARE_FAILS)/dropped.def \
	    $(SPARE_FAILS)/uncovered.txt
	@$(SPARES) reach --def $(SPARE_FAILS)/dropped.def --platform $(PLATFORM_DIR) --limit 0 > $(SPARE_FAILS)/dropped.log 2>&1; \
	    status=$$?; tail -4 $(SPARE_FAILS)/dropped.log; \
	    test $$status -eq 1 || { echo "check-spare-reach-fails: FAIL the copy exited $$status, not 1"; exit 1; }
	@missing=0; while read -r name; do \
	    grep -qF "rule: $$name lies" $(SPARE_FAILS)/dropped.log || { echo "check-spare-reach-fails: FAIL $$name is not named"; missing=1; }; \
	done < $(SPARE_FAILS)/uncovered.txt; test $$missing = 0
	@echo "check-spare-reach-fails: all $$(wc -l < $(SPARE_FAILS)/uncovered.txt) uncovered cells were named"

# Ties, clocks and chains of the spare cells
check-spare-connections: place
	$(SPARES) connections --def $(SPARE_PLACED) --platform $(PLATFORM_DIR) --chains $(SPARE_PLACED_CHAINS)

check-spare-connections-final:
	$(SPARES) connections --def $(SPARE_FINAL) --platform $(PLATFORM_DIR) --chains $(SPARE_FINAL_CHAINS) $(SPARE_USED_FLAGS)

# Show the connection check failing on an input moved to another group's tie
check-spare-connections-fails: place
	@mkdir -p $(SPARE_FAILS)
	python3 tests/cases/move_spare_tie.py $(SPARE_PLACED) $(SPARE_FAILS)/moved_tie.def
	$(call expect_failure,spare_connections_fails,$(SPARES) connections --def $(SPARE_FAILS)/moved_tie.def \
	    --platform $(PLATFORM_DIR) --chains $(SPARE_PLACED_CHAINS),FAIL spare_g[0-9]*_nand2_0 A is on spare_g[0-9]*_tielo)

# Count, area and power of the spares on the final layout
spare-report:
	@mkdir -p $(dir $(SPARE_REPORT))
	$(SPARES) report --def $(SPARE_FINAL) --platform $(PLATFORM_DIR) --power $(SPARE_POWER) --report $(SPARE_REPORT) \
	    $(SPARE_USED_FLAGS)

# Show the report failing on a power table with an unparsed figure
spare-report-fails: place
	@mkdir -p $(SPARE_FAILS)
	$(call expect_failure,spare_report_fails,$(SPARES) report --def $(SPARE_PLACED) --platform $(PLATFORM_DIR) \
	    --power tests/cases/spare_power_bad/instances.tsv --report $(SPARE_FAILS)/bad_power.rst,\
	    FAIL tests/cases/spare_power_bad/instances.tsv:3: unparsed power figure)

# Spare map for the views
spare-map:
	@mkdir -p $(dir $(SPARE_MAP))
	$(SPARES) map --def $(SPARE_FINAL) --platform $(PLATFORM_DIR) --chains $(SPARE_FINAL_CHAINS) --output $(SPARE_MAP) \
	    $(SPARE_USED_FLAGS)

# Placed checks and their failing copies
# Each step runs even when an earlier one failed, so one run lists every miss.
ci-spares:
	@failed=""; \
	for step in check-spare-reach check-spare-reach-fails check-spare-connections check-spare-connections-fails \
	    spare-report-fails; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-spares: FAILED$$failed"; exit 1; fi; \
	echo "ci-spares: every step passed"
