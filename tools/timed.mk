# Routed netlist simulation with delays in Poppy

TIMED_LAYOUT ?= $(BUILD)/final
TIMED_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
TIMED_NAME ?= current
TIMED_CORNERS ?= SS FF
TIMED_EDGES ?= 1 2
TIMED_OFFSET_FIRST ?= -800
TIMED_OFFSET_LAST ?= 300
TIMED_OFFSET_STEP ?= 1
TIMED_DATA_HOLD ?= 0
# Each simulation runs on one thread and builds on two, so four at once keep
# to eight threads.
TIMED_JOBS ?= 4
TIMED_SDF_THREADS ?= 4
TIMED_TIMEOUT ?= 900

# Run the benches at the core period of the speed grade
TIMED_PERIOD = $(BENCH_PERIOD)

TIMED_ROOT := $(BUILD)/timed_sweep
TIMED_DIR = $(TIMED_ROOT)/$(TIMED_NAME)
TIMED_NETLIST = $(TIMED_LAYOUT)/$(DESIGN).v
TIMED_DATABASE = $(TIMED_LAYOUT)/$(DESIGN).def
TIMED_CELLS := $(TIMED_ROOT)/cells.v
TIMED_MODELS := models/fakeram7_64x256.sv models/fakeram_256x64.sv models/fakeregfile_32x46.sv
TIMED_TESTBENCH := tb/reset_sweep_tb.sv

# Release 1.1 layout and its sign-off wires
TIMED_1.1_LAYOUT ?= $(BUILD)/bus_eco/final
TIMED_1.1_PARASITICS ?= $(BUILD)/signoff/host_bus_eco/parasitics

.PHONY: timed-sweep timed-sweep-1.1 timed-sweep-fails timed-force

# Gather the kit's cell models with their specify blocks
# The kit's models name RVT cells only, so every file is read again under the
# LVT and SLVT names. Their delays come from the SDF.
$(TIMED_CELLS):
	@mkdir -p $(@D)
	@kit=$(PLATFORM_DIR)/verilog/stdcell; \
	ls $$kit/asap7sc7p5t_*.v > /dev/null || { echo "timed-sweep: no cell models in $$kit"; exit 1; }; \
	for vt in R L SL; do \
	    for file in $$kit/asap7sc7p5t_*.v $$kit/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; \
	    done; \
	done > $@.partial && mv $@.partial $@
	@echo "timed-sweep: cell models written to $@"

# Note the layout and wires in use
# The record is rewritten only when a path, size or date changes, so the
# delays are written again for another layout even where its files are older.
$(TIMED_DIR)/sources.txt: timed-force
	@mkdir -p $(@D)
	@ls -lL --time-style=+%s $(TIMED_DATABASE) $(foreach corner,$(TIMED_CORNERS),$(TIMED_PARASITICS)/$(corner).spef) \
	    > $@.new 2>&1 || { cat $@.new; echo "timed-sweep: FAIL missing layout or wires"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

timed-force:

# Write one corner's delays from the sign-off's wires
$(TIMED_DIR)/%.sdf: $(TIMED_DIR)/sources.txt scripts/write_sdf.tcl constraints/ports.sdc
	@echo "timed-sweep: writing the $* delays of $(TIMED_DATABASE)"
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* LAYOUT=$(TIMED_DATABASE) PORT_CONSTRAINTS=constraints/ports.sdc \
	    SPEF=$(TIMED_PARASITICS)/$*.spef RESULT=$@.partial \
	    openroad -no_splash -no_init -threads $(TIMED_SDF_THREADS) -exit scripts/write_sdf.tcl > $(@D)/$*.sdf.log 2>&1 \
	    || { grep -v STA-1212 $(@D)/$*.sdf.log | tail -20; exit 1; }
	@mv $@.partial $@

# Sweep the fall of hresetn across the first edges of a waiting write
timed-sweep: $(TIMED_CELLS) $(foreach corner,$(TIMED_CORNERS),$(TIMED_DIR)/$(corner).sdf)
	@test -f $(TIMED_NETLIST) || { echo "timed-sweep: FAIL no netlist $(TIMED_NETLIST)"; exit 1; }
	@TIMED_DIR=$(TIMED_DIR) TIMED_NETLIST=$(TIMED_NETLIST) TIMED_CELLS=$(TIMED_CELLS) \
	    TIMED_MODELS="$(TIMED_MODELS)" TIMED_TESTBENCH=$(TIMED_TESTBENCH) TIMED_CORNERS="$(TIMED_CORNERS)" \
	    TIMED_EDGES="$(TIMED_EDGES)" TIMED_OFFSET_FIRST=$(TIMED_OFFSET_FIRST) TIMED_OFFSET_LAST=$(TIMED_OFFSET_LAST) \
	    TIMED_OFFSET_STEP=$(TIMED_OFFSET_STEP) TIMED_DATA_HOLD=$(TIMED_DATA_HOLD) TIMED_JOBS=$(TIMED_JOBS) \
	    TIMED_TIMEOUT=$(TIMED_TIMEOUT) TIMED_PERIOD=$(TIMED_PERIOD) tools/timed_sweep.sh

# Sweep the release 1.1 layout
timed-sweep-1.1:
	@$(MAKE) --no-print-directory timed-sweep TIMED_NAME=1.1 \
	    TIMED_LAYOUT=$(TIMED_1.1_LAYOUT) TIMED_PARASITICS=$(TIMED_1.1_PARASITICS)

# Show that the sweep catches the release 1.1 slave
# Release 1.1 raises the request at the edge where the payload loads, so a
# fall close to that edge sends the master's reset data. Only wrong registers
# count here: a sweep that fails to run or to annotate fails this target too.
timed-sweep-fails:
	@rm -f $(TIMED_ROOT)/1.1/summary.txt
	@if $(MAKE) --no-print-directory timed-sweep-1.1; then \
	    echo "timed-sweep-fails: FAIL, the release 1.1 sweep passed"; exit 1; \
	fi
	@summary=$(TIMED_ROOT)/1.1/summary.txt; \
	test -f $$summary || { echo "timed-sweep-fails: FAIL, the release 1.1 sweep did not finish"; exit 1; }; \
	wrong=$$(sed -n 's/^wrong //p' $$summary); \
	problems=$$(sed -n 's/^problems //p' $$summary); \
	if [ "$$problems" = 0 ] && [ "$$wrong" -gt 0 ]; then \
	    echo "timed-sweep-fails: the release 1.1 sweep found $$wrong points with wrong registers, as expected"; \
	else \
	    echo "timed-sweep-fails: FAIL, $$wrong wrong points and $$problems other failures"; exit 1; \
	fi

# Read sweep in its own folder
TIMED_READ_ROOT := $(BUILD)/timed_read
TIMED_READ_DIR = $(TIMED_READ_ROOT)/$(TIMED_NAME)
TIMED_READ_TESTBENCH := tb/reset_sweep_read_tb.sv
TIMED_READ_KINDS ?= register block
TIMED_READ_EDGES ?= -1 0 1

.PHONY: timed-sweep-read timed-sweep-read-1.1 timed-sweep-read-fails timed-sweep-read-data-fails

# Note the layout and wires of the read sweep
$(TIMED_READ_DIR)/sources.txt: timed-force
	@mkdir -p $(@D)
	@ls -lL --time-style=+%s $(TIMED_DATABASE) $(foreach corner,$(TIMED_CORNERS),$(TIMED_PARASITICS)/$(corner).spef) \
	    > $@.new 2>&1 || { cat $@.new; echo "timed-sweep-read: FAIL missing layout or wires"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Write one corner's delays for the read sweep
$(TIMED_READ_DIR)/%.sdf: $(TIMED_READ_DIR)/sources.txt scripts/write_sdf.tcl constraints/ports.sdc
	@echo "timed-sweep-read: writing the $* delays of $(TIMED_DATABASE)"
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* LAYOUT=$(TIMED_DATABASE) PORT_CONSTRAINTS=constraints/ports.sdc \
	    SPEF=$(TIMED_PARASITICS)/$*.spef RESULT=$@.partial \
	    openroad -no_splash -no_init -threads $(TIMED_SDF_THREADS) -exit scripts/write_sdf.tcl > $(@D)/$*.sdf.out 2>&1 \
	    || { grep -v STA-1212 $(@D)/$*.sdf.out | tail -20; exit 1; }
	@mv $@.partial $@

# Sweep the fall of hresetn across the last edges of a read
# Each edge is counted from the one at which hreadyout rises: -1 is where
# the reset starts the ERROR instead, 0 is where the response is taken and
# 1 is where the master samples it.
timed-sweep-read: $(TIMED_CELLS) $(foreach corner,$(TIMED_CORNERS),$(TIMED_READ_DIR)/$(corner).sdf)
	@test -f $(TIMED_NETLIST) || { echo "timed-sweep-read: FAIL no netlist $(TIMED_NETLIST)"; exit 1; }
	@TIMED_DIR=$(TIMED_READ_DIR) TIMED_NETLIST=$(TIMED_NETLIST) TIMED_CELLS=$(TIMED_CELLS) \
	    TIMED_MODELS="$(TIMED_MODELS)" TIMED_TESTBENCH=$(TIMED_READ_TESTBENCH) TIMED_CORNERS="$(TIMED_CORNERS)" \
	    TIMED_READ_KINDS="$(TIMED_READ_KINDS)" TIMED_READ_EDGES="$(TIMED_READ_EDGES)" \
	    TIMED_OFFSET_FIRST=$(TIMED_OFFSET_FIRST) TIMED_OFFSET_LAST=$(TIMED_OFFSET_LAST) \
	    TIMED_OFFSET_STEP=$(TIMED_OFFSET_STEP) TIMED_JOBS=$(TIMED_JOBS) TIMED_TIMEOUT=$(TIMED_TIMEOUT) \
	    TIMED_PERIOD=$(TIMED_PERIOD) tools/timed_read_sweep.sh

# Sweep reads on the release 1.1 layout
timed-sweep-read-1.1:
	@$(MAKE) --no-print-directory timed-sweep-read TIMED_NAME=1.1 \
	    TIMED_LAYOUT=$(TIMED_1.1_LAYOUT) TIMED_PARASITICS=$(TIMED_1.1_PARASITICS)

# Show that the read sweep catches the release 1.1 response pair
# Release 1.1 gives hresp its reset arm at the acknowledge edge while
# hreadyout takes the normal one, so a fall close to that edge shows an ERROR
# without its first cycle. Only those points count here.
timed-sweep-read-fails:
	@rm -f $(TIMED_READ_ROOT)/1.1/summary.txt
	@if $(MAKE) --no-print-directory timed-sweep-read-1.1; then \
	    echo "timed-sweep-read-fails: FAIL, the release 1.1 read sweep passed"; exit 1; \
	fi
	@summary=$(TIMED_READ_ROOT)/1.1/summary.txt; \
	test -f $$summary || { echo "timed-sweep-read-fails: FAIL, the release 1.1 read sweep did not finish"; exit 1; }; \
	lone=$$(sed -n 's/^lone //p' $$summary); \
	problems=$$(sed -n 's/^problems //p' $$summary); \
	if [ "$$problems" = 0 ] && [ "$$lone" -gt 0 ]; then \
	    echo "timed-sweep-read-fails: the release 1.1 read sweep found $$lone points with an ERROR lacking its first cycle, as expected"; \
	else \
	    echo "timed-sweep-read-fails: FAIL, $$lone points with a lone ERROR and $$problems other failures"; exit 1; \
	fi

# Show that the read sweep catches wrong read data
# The mutant takes the layout's netlist with the D inputs of hrdata[1] and
# hrdata[2] swapped and keeps its DEF for the delays. Twelve points at the
# acknowledge edge at SS are enough, since every read shows the swap.
TIMED_MUTANT_DIR = $(TIMED_READ_ROOT)/swapped_inputs

timed-sweep-read-data-fails:
	@mkdir -p $(TIMED_MUTANT_DIR)
	@python3 tests/cases/swap_read_bits.py $(TIMED_NETLIST) $(TIMED_MUTANT_DIR)/$(DESIGN).v
	@ln -sf $(abspath $(TIMED_DATABASE)) $(TIMED_MUTANT_DIR)/$(DESIGN).def
	@rm -f $(TIMED_READ_ROOT)/swapped/summary.txt
	@if $(MAKE) --no-print-directory timed-sweep-read TIMED_NAME=swapped TIMED_LAYOUT=$(TIMED_MUTANT_DIR) \
	    TIMED_PARASITICS=$(TIMED_PARASITICS) TIMED_CORNERS=SS TIMED_READ_EDGES=0 TIMED_OFFSET_STEP=100; then \
	    echo "timed-sweep-read-data-fails: FAIL, the swapped read data passed"; exit 1; \
	fi
	@summary=$(TIMED_READ_ROOT)/swapped/summary.txt; \
	test -f $$summary || { echo "timed-sweep-read-data-fails: FAIL, the mutant sweep did not finish"; exit 1; }; \
	points=$$(sed -n 's/^points //p' $$summary); \
	wrong=$$(sed -n 's/^wrong //p' $$summary); \
	problems=$$(sed -n 's/^problems //p' $$summary); \
	if [ "$$problems" = 0 ] && [ "$$wrong" -gt 0 ] && [ "$$wrong" = "$$points" ]; then \
	    echo "timed-sweep-read-data-fails: all $$points points of the swapped read data failed, as expected"; \
	else \
	    echo "timed-sweep-read-data-fails: FAIL, $$wrong of $$points points wrong and $$problems other failures"; exit 1; \
	fi
