# Mask list of a metal-only change

# The base is the release 2.1 layout and the change that of release 2.2.
MASK_BASE ?= $(FINAL).gds
MASK_CHANGE ?= $(RELEASE_2.2_FINAL).gds
MASK_DIR := $(BUILD)/masks
MASK_LIST ?= $(MASK_DIR)/$(DESIGN)_masks.rst
MASK_CHECK = $(or $(PYTHON_EXE),python3) scripts/mask_list.py --top $(DESIGN) --platform $(PLATFORM_DIR)

.PHONY: mask-list mask-list-fails

# Compare the two layouts layer by layer
mask-list:
	@mkdir -p $(dir $(MASK_LIST))
	$(MASK_CHECK) --base $(MASK_BASE) --change $(MASK_CHANGE) --report $(MASK_LIST)

# Show the list failing on a change with a square of Active added
mask-list-fails:
	@mkdir -p $(MASK_DIR)/fails
	$(or $(PYTHON_EXE),python3) tests/cases/mask_base_layer.py $(MASK_CHANGE) $(MASK_DIR)/fails/base_layer.gds $(DESIGN)
	$(call expect_failure,mask_list_fails,$(MASK_CHECK) --base $(MASK_BASE) --change $(MASK_DIR)/fails/base_layer.gds \
	    --report $(MASK_DIR)/fails/base_layer.rst,FAIL Active 11/0 differs)
