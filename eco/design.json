{
  "top": "flycatcher_dpd",
  "files": [
    "build/bus_eco/src/rtl/sync_2ff.sv",
    "build/bus_eco/src/rtl/reset_sync.sv",
    "build/bus_eco/src/rtl/clock_gate.sv",
    "build/bus_eco/src/rtl/elastic_buffer.sv",
    "build/bus_eco/src/rtl/block_ram.sv",
    "build/bus_eco/src/rtl/profile_ram.sv",
    "build/bus_eco/src/rtl/lane_rx.sv",
    "build/bus_eco/src/rtl/lane_read.sv",
    "build/bus_eco/src/rtl/deskew.sv",
    "build/bus_eco/src/rtl/drive_fir.sv",
    "build/bus_eco/src/rtl/profile_store.sv",
    "build/bus_eco/src/rtl/recorder.sv",
    "build/bus_eco/src/rtl/trainer_multiplier.sv",
    "build/bus_eco/src/rtl/trainer_complex_multiplier.sv",
    "build/bus_eco/src/rtl/trainer_reciprocal.sv",
    "build/bus_eco/src/rtl/trainer.sv",
    "build/bus_eco/src/rtl/regs.sv",
    "build/bus_eco/src/rtl/ahb_slave.sv",
    "build/bus_eco/src/rtl/flycatcher_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.77742,
      "target_ns": 1.77742
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.77742,
      "target_ns": 1.77742
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.77742,
      "target_ns": 1.77742
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.77742,
      "target_ns": 1.77742
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flycatcher_dpd_tb",
    "files": [
      "build/bus_eco/src/tb/dpd_model_pkg.sv",
      "build/bus_eco/src/tb/ahb_master.sv",
      "build/bus_eco/src/tb/lane_source.sv",
      "build/bus_eco/src/tb/pulse_source.sv",
      "build/bus_eco/src/tb/drive_checker.sv",
      "build/bus_eco/src/tb/lane_loopback.sv",
      "build/bus_eco/src/tb/flycatcher_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deskew_sweep",
      "+test=train_line",
      "+test=profile_ops",
      "+test=resets",
      "+test=host_errors",
      "+test=lane_faults",
      "+test=host_loop +hready_loop +verilator+rand+reset+2 +verilator+seed+31"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bus_eco/src/tb/dpd_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "drive_samples_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
