{
  "top": "flycatcher_dpd",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/elastic_buffer.sv",
    "rtl/block_ram.sv",
    "rtl/profile_ram.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_read.sv",
    "rtl/deskew.sv",
    "rtl/drive_fir.sv",
    "rtl/profile_store.sv",
    "rtl/recorder.sv",
    "rtl/trainer_multiplier.sv",
    "rtl/trainer_complex_multiplier.sv",
    "rtl/trainer_reciprocal.sv",
    "rtl/trainer.sv",
    "rtl/regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/flycatcher_dpd.sv"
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
      "tb/dpd_model_pkg.sv",
      "tb/ahb_master.sv",
      "tb/lane_source.sv",
      "tb/pulse_source.sv",
      "tb/drive_checker.sv",
      "tb/lane_loopback.sv",
      "tb/flycatcher_dpd_tb.sv"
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
      "+test=host_loop +hready_loop +verilator+rand+reset+2 +verilator+seed+31",
      "+test=host_loop +hready_loop +verilator+rand+reset+2 +verilator+seed+13",
      "+test=host_loop +hready_loop +verilator+rand+reset+2 +verilator+seed+11",
      "+test=host_loop +hready_loop +verilator+rand+reset+2 +verilator+seed+16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dpd_model_pkg.sv",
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
