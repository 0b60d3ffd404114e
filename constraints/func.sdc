# Functional mode constraints

source [file join [file dirname [info script]] periods.sdc]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks at +200 ppm
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 50 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

# Fabric clock
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock transition
set_max_transition -clock_path 80 [all_clocks]

# Scan held off
# Scan enable and scan mode are static at 0 in functional mode, so the scan
# paths and the reset synchronizer bypass are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers use their own pair while scan mode is off
set_case_analysis 0 [get_ports scan_mode]
# Scan inputs are held low in functional mode, so the chains are timed in shift alone
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] ports.sdc]

# Sequencer input
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 320 [get_ports {seq_valid seq_profile* seq_data*}]
set_input_delay {*}$outside -min 0 [get_ports {seq_valid seq_profile* seq_data*}]

# DAC output
set_output_delay {*}$outside -max 355 [get_ports {dac_valid dac_data*}]
set_output_delay {*}$outside -min 0 [get_ports {dac_valid dac_data*}]

# Lane data from the PHY
# Each lane word is timed from its recovered clock at the pin.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -max 800 [get_ports rx_data$lane*]
    set_input_delay -clock rx_clk$lane -min 0 [get_ports rx_data$lane*]
}

# AHB-Lite
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside -max 1375 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$outside -max 1375 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] derates.sdc]
