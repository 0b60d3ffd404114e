# Clock domain crossings

# Lane write side into the core
# Every bit of the write pointer, the overflow flag and the lane reset state
# gets the Gray bound, so a pointer never reaches its synchronizer two codes apart.
foreach lane {0 1 2 3} {
    set lane_read_sync [get_pins "g_lane\[$lane\].u_lane_read.*sync*/D"]
    # Bound the lane to core synchronizer inputs
    set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $lane_read_sync
    # Cut hold between asynchronous clocks
    set_false_path -hold -from [get_clocks rx_clk$lane] -to $lane_read_sync
}

# Core into the lane write side
# The read pointer and the core reset reach each lane through synchronizers alone.
foreach lane {0 1 2 3} {
    set lane_rx_sync [get_pins "g_lane\[$lane\].u_lane_rx.*sync*/D"]
    # Bound the core to lane synchronizer inputs
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_rx_sync
    # Cut hold between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to $lane_rx_sync
}

# Host request into the core
set request_sync [get_pins u_regs.u_request_sync.*/D]
# Bound the request synchronizer input
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# Cut hold between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Host payload into the core
# Address and write data are held while the request crosses and are taken
# only once it is seen, so they get the same bound as the request.
set request_payload [get_cells {u_ahb_slave.request_address* u_ahb_slave.request_write* u_ahb_slave.request_wdata*}]
# Bound the held payload
set_max_delay 700 -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
# Cut hold on the held payload
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# Core status into the fabric domain
# Acknowledge, core reset state and the interrupt level each pass a synchronizer.
set host_sync [get_pins u_ahb_slave.u_*_sync.*/D]
# Bound the fabric synchronizer inputs
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $host_sync
# Cut hold between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $host_sync

# Response into the fabric domain
# Read data and the error flag are held while the acknowledge crosses.
set response [get_cells u_regs.response_*]
# Bound the held response
set_max_delay 700 -ignore_clock_latency -from $response -to [get_clocks hclk]
# Cut hold on the held response
set_false_path -hold -from $response -to [get_clocks hclk]

# Reset inputs
# Each reset port is asynchronous and reaches only its reset synchronizer,
# or the flops behind it directly in scan mode.
set reset_ports [get_ports {core_rst_n rx_rst_n* hresetn}]
# Bound the asynchronous reset inputs
set_max_delay 700 -ignore_clock_latency -from $reset_ports
# Cut hold on the asynchronous reset inputs
set_false_path -hold -from $reset_ports
