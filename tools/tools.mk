# Tool commands

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQUIVALENCE_WALL_S ?= 3600

SYNTHESIS := gatesyn
LAYOUT := laypnr -threads $(LAYOUT_THREADS) -exit
EQUIVALENCE := eqcheck

export SYNTH_THREADS

# Run the synthesis script into a folder
# $(call synthesize,OUT_DIR)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# Run the same synthesis and keep its choices, or build like earlier choices
# $(call synthesize_like,OUT_DIR), with SYNTH_LIKE naming a choices file or unset
synthesize_like = $(SYNTHESIS) tools/synth_like.tcl $(1) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# Run one layout script with its log
# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Settings that time the views as the sign-off does
VIEW_SETTINGS := tools/view_timing.tcl

# Settings that time the clock-tree, routing and ECO repairs as the sign-off does
REPAIR_SETTINGS := tools/repair_timing.tcl

# Prove the last netlist of the flow against the RTL
# The reference is written without the scan outputs, which the RTL ties low
# and the layout drives from the chains, and the netlist copy turns them into
# wires. The checker refuses symbolic links and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIVALENCE_DIR = $(abspath $(shell readlink -f $(BUILD)))/equivalence
define prove_equivalence
	@echo "eqcheck: proving $(1) against the RTL"
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	@$(SYNTHESIS) ref --top $(DESIGN) -G TAPS=$(TAPS) -I $(RTL_INCLUDE) $(foreach lib,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SRAM_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@perl -0pe 's/\n\s*scan_out,//; s/,\s*scan_out\)/)/; s/\boutput\s*\[7:0\]\s*scan_out;/wire [7:0] scan_out;/' \
	    $(1) > $(EQUIVALENCE_DIR)/inputs/netlist.v
	@cp -r $(2) $(EQUIVALENCE_DIR)/inputs/stages
	@libs=$$(printf "'%s', " $(CELL_LIBS) $(SRAM_LIBS)); \
	sed -e 's|@INPUTS@|inputs|g' -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@LIBERTY@|$${libs%, }|" \
	    -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|g' -e 's|@THREADS@|$(SYNTH_THREADS)|g' \
	    tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; exit $$status
endef

# Name the proof after its tool too
.PHONY: eqcheck
eqcheck: equivalence
