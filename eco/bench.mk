# Testbench of the release 1.1 host bus ECO

.PHONY: eco-bench-fails

# Show the looped run failing on the release 1.0 RTL
# The release 1.1 testbench is built against rtl/ of the release 1.0 copy.
# The run goes on after its first error, so that the bus watchdog can report
# the stuck bus.
ECO_RELEASE_BENCH := $(ECO_BUILD)/bench_release
ECO_RELEASE_RTL = $(sort $(wildcard $(RELEASE_1.0_SRC)/rtl/*.sv)) $(sort $(wildcard $(RELEASE_1.0_SRC)/models/*.sv))

eco-bench-fails: release-1.1-sources
	@if $(ECO_MAKE) bench BENCH_DIR=$(ECO_RELEASE_BENCH) BENCH_RUNS=host_loop \
	    BENCH_RTL="$(ECO_RELEASE_RTL)" BENCH_PLUSARGS=+verilator+error+limit+20; then \
	    echo "eco-bench-fails: the looped run passed on the release 1.0 RTL"; exit 1; \
	fi
	@grep -m 1 "%Error.*hreadyout.*after edge" $(ECO_RELEASE_BENCH)/host_loop.log || true
	@grep -m 1 "%Error.*hreadyout stuck" $(ECO_RELEASE_BENCH)/host_loop.log || true
	@if grep -q "%Error.*hreadyout stuck at 0" $(ECO_RELEASE_BENCH)/host_loop.log; then \
	    echo "eco-bench-fails: the looped run found hreadyout stuck on the release 1.0 RTL"; \
	else \
	    echo "eco-bench-fails: the looped run did not find hreadyout stuck on the release 1.0 RTL"; exit 1; \
	fi
