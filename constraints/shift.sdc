# Scan shift mode constraints

# Every clock at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 10000 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 50 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock transition
set_max_transition -clock_path 80 [all_clocks]

# Scan shift held on
# Shift enable selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses the reset synchronizers and opens the scan outputs
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] ports.sdc]

# Half the period at every port
# Each port is timed against the clock of its own domain and scan chain.
proc shift_budget {clock inputs outputs} {
    set outside [at_mean_arrival $clock]
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $half $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $half $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Core ports and chains 0 to 2
shift_budget core_clk [get_ports {seq_valid seq_profile* seq_data* scan_in[0] scan_in[1] scan_in[2]}] \
    [get_ports {dac_valid dac_data* scan_out[0] scan_out[1] scan_out[2]}]

# Lane ports and chains 3 to 6
foreach lane {0 1 2 3} {
    set chain [expr {3 + $lane}]
    shift_budget rx_clk$lane [get_ports "rx_data$lane* scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}

# AHB ports and chain 7
shift_budget hclk [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[7]}] \
    [get_ports {hreadyout hresp hrdata* irq scan_out[7]}]

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] derates.sdc]
