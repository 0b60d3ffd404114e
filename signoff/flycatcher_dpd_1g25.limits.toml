# Flycatcher-DPD, 1.25 GHz grade: limits of the specification, one drive line's engine
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.7                   # longest bound on a crossing: each Gray pointer bit

# clock periods by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8                      # 1.25 GHz

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 1.59968                  # 625 MHz at +200 ppm

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                      # 400 MHz

[[timing.clock]]
name = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz

# uncertainty, hold then setup, in every mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.075]

# port budgets by interface
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.800]
against = "pin"                      # lane data is timed from its recovered clock at the pin

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for IR analysis, the 1.125 GHz figures scaled to 1.25 GHz
[power.macro_mw]
fakeram_256x64 = 4.445
fakeregfile_32x46 = 1.667
fakeram7_64x256 = 5.556

# throughput, latency and training rate from the workload run
[[goal]]
figure = "bench_drive_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_drive_latency_cycles"
max = 10.0

[[goal]]
figure = "train_cycles_over_taps"
value = "bench_train_cycles_per_sample - bench_fir_taps"
max = 7.0

# outline at the RTL freeze: a 1.8:1 core of 218.7 x 121.5 um at 53% inside a die of 223.02 x 125.82 um
[[goal]]
figure = "die_area_um2"
min = 28060.0
max = 28061.0
