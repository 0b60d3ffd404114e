# Mask list of a metal-only change

# The base is the release 2.1 layout and the change that of release 2.2.
MASK_BASE ?= $(FINAL).gds
MASK_CHANGE ?= $(RELEASE_2.2_FINAL).gds
MASK_DIR := $(BUILD)/masks
MASK_LIST ?= $(MASK_DIR)/$(DESIGN)_masks.rst
MASK_CHECK = $(or $(PYTHON_EXE),python3) scripts/mask_list.py --top $(DESIGN) --platform $(PLATFORM_DIR)

.PHONY: mask-list

# Compare the two layouts layer by layer
mask-list:
	@mkdir -p $(dir $(MASK_LIST))
	$(MASK_CHECK) --base $(MASK_BASE) --change $(MASK_CHANGE) --report $(MASK_LIST)
