# Host bus ECO netlist edit

# Query helpers
# The edit serves the routed layout, whose flops are scan flops, and the
# synthesized netlist, whose flops are plain.
proc flops {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp {^(SDFH|DFFHQN)} [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}

proc register {pattern} {
    set cells [flops $pattern]
    if {[llength $cells] != 1} {
        error "bus_eco: $pattern matches [llength $cells] flops"
    }
    return [lindex $cells 0]
}

proc pin_net {cell pin} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]]
}

proc driver {net} {
    return [get_cells -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
}

proc input_nets {cell} {
    return [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {get_nets -of_objects $pin}]
}

proc names {objects} {
    return [lsort [lmap object $objects {get_full_name $object}]]
}

# Follow a net through the one cell of a kind that it feeds
proc through {net kind} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match $kind* [get_property $cell ref_name]]} {
            return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    error "bus_eco: [get_full_name $net] feeds no $kind"
}

# Find the output of a gate by its kind and its input nets
proc gate_output {kind nets} {
    set wanted [names $nets]
    foreach pin [get_pins -of_objects [lindex $nets 0] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match $kind* [get_property $cell ref_name]] && [names [input_nets $cell]] eq $wanted} {
            return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    error "bus_eco: no $kind gate on $wanted"
}

# Trace a net back through buffers and inverters
proc root {net} {
    set cell [driver $net]
    while {[llength $cell] && [regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        set net [input_nets $cell]
        set cell [driver $net]
    }
    return $net
}

# Find the reset synchronizer nets
# The first timed flop stores rst_early, so its D net is rst_early itself.
set early_flop [register {u_host_reset.timed_pair[0]*}]
set rst_early [pin_net $early_flop D]
set not_rst_middle [pin_net $early_flop QN]
set not_rst [pin_net [register {u_host_reset.timed_pair[1]*}] QN]

# Find the slave's state nets
set ready_flop [register u_ahb_slave.hreadyout*]
set error_flop [register u_ahb_slave.hresp*]
set ready_next [pin_net $ready_flop D]
set error_next [pin_net $error_flop D]
set not_hresp [pin_net $error_flop QN]
set hresp [through $not_hresp INV]
set data_phase [through [pin_net [register u_ahb_slave.data_phase*] QN] INV]
set phase_open [gate_output AND2 [list $data_phase [pin_net $ready_flop QN]]]

# Find take from the bus ports
# The layout has an input buffer on each port, and the synthesized netlist
# has none.
proc port_net {port} {
    set net [get_nets -of_objects [get_ports $port]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            return [through $net BUF]
        }
    }
    return $net
}

set take [gate_output AND3 [lmap port {hsel htrans[1] hready} {port_net $port}]]
set not_take [through $take INV]

# Find the request raise
# It is the one net that the request, issued and payload flops all load,
# the payload behind a buffer tree. Hold buffers may stand before a D pin,
# so each flop's logic is taken from behind them.
proc next_state_inputs {flop} {
    return [input_nets [driver [root [pin_net $flop D]]]]
}

set payload_roots [lmap net [next_state_inputs [register u_ahb_slave.request_write*]] {root $net}]
set raise {}
foreach net [next_state_inputs [register u_ahb_slave.issued*]] {
    if {[get_full_name $net] in [names $payload_roots] &&
        [get_full_name $net] in [names [next_state_inputs [register {u_ahb_slave.request$*}]]]} {
        lappend raise $net
    }
}
if {[llength $raise] != 1} {
    error "bus_eco: [llength $raise] candidates for the request raise"
}
set payload [concat {*}[lmap pattern {u_ahb_slave.request_address* u_ahb_slave.request_write* u_ahb_slave.request_wdata*} {
    flops $pattern
}]]
foreach flop $payload {
    if {[get_full_name $raise] ni [names [lmap net [next_state_inputs $flop] {root $net}]]} {
        error "bus_eco: [get_full_name $flop] does not load the request raise"
    }
}
puts "bus_eco: request raise [get_full_name $raise] from [get_property [driver $raise] ref_name],\
    enabling [llength $payload] payload flops"
foreach {label net} [list rst_early $rst_early !rst_middle $not_rst_middle !rst $not_rst \
        "hreadyout D" $ready_next "hresp D" $error_next hresp $hresp "data_phase && !hreadyout" $phase_open \
        take $take !take $not_take] {
    puts "bus_eco: $label is [get_full_name $net]"
}

# Make the ECO cells
# Every cell is an unbarred RVT cell, as the slave's own logic is.
set new_cells {
    bus_eco_released        INVx1_ASAP7_75t_R
    bus_eco_raise           AND2x2_ASAP7_75t_R
    bus_eco_unsettled       OR2x2_ASAP7_75t_R
    bus_eco_no_error_start  NAND3x1_ASAP7_75t_R
    bus_eco_error_cause     OR2x2_ASAP7_75t_R
    bus_eco_hreadyout_next  AO32x1_ASAP7_75t_R
    bus_eco_hresp_next      AO322x2_ASAP7_75t_R
}
dict for {name cell} $new_cells {
    make_instance $name $cell
}

# Nets take a suffix, since a Verilog module has one name space for its
# cells and nets.
foreach name {released raise_ungated unsettled no_error_start error_cause hreadyout_next hresp_next} {
    make_net bus_eco_${name}_net
}

# Gate the raise with the early reset
# The gate drives the old raise net, so every load of raise takes it.
set raise_pin [get_pins -of_objects $raise -filter "direction == output"]
disconnect_pin $raise $raise_pin
connect_pin bus_eco_raise_ungated_net $raise_pin
connect_pin $rst_early bus_eco_released/A
connect_pin bus_eco_released_net bus_eco_released/Y
connect_pin bus_eco_raise_ungated_net bus_eco_raise/A
connect_pin bus_eco_released_net bus_eco_raise/B
connect_pin $raise bus_eco_raise/Y

# Build the settled and error terms
# unsettled is !(rst_middle && rst), and no_error_start is false only for
# a data phase left waiting while unsettled.
connect_pin $not_rst_middle bus_eco_unsettled/A
connect_pin $not_rst bus_eco_unsettled/B
connect_pin bus_eco_unsettled_net bus_eco_unsettled/Y
connect_pin bus_eco_unsettled_net bus_eco_no_error_start/A
connect_pin $phase_open bus_eco_no_error_start/B
connect_pin $not_hresp bus_eco_no_error_start/C
connect_pin bus_eco_no_error_start_net bus_eco_no_error_start/Y
connect_pin $hresp bus_eco_error_cause/A
connect_pin bus_eco_unsettled_net bus_eco_error_cause/B
connect_pin bus_eco_error_cause_net bus_eco_error_cause/Y

# Select hreadyout's next state under rst_early
connect_pin $rst_early bus_eco_hreadyout_next/A1
connect_pin $not_take bus_eco_hreadyout_next/A2
connect_pin bus_eco_no_error_start_net bus_eco_hreadyout_next/A3
connect_pin bus_eco_released_net bus_eco_hreadyout_next/B1
connect_pin $ready_next bus_eco_hreadyout_next/B2
connect_pin bus_eco_hreadyout_next_net bus_eco_hreadyout_next/Y
set ready_d [get_pins -of_objects $ready_flop -filter "lib_pin_name == D"]
disconnect_pin $ready_next $ready_d
connect_pin bus_eco_hreadyout_next_net $ready_d

# Select hresp's next state under rst_early
connect_pin $rst_early bus_eco_hresp_next/A1
connect_pin $phase_open bus_eco_hresp_next/A2
connect_pin bus_eco_error_cause_net bus_eco_hresp_next/A3
connect_pin $rst_early bus_eco_hresp_next/B1
connect_pin $take bus_eco_hresp_next/B2
connect_pin bus_eco_released_net bus_eco_hresp_next/C1
connect_pin $error_next bus_eco_hresp_next/C2
connect_pin bus_eco_hresp_next_net bus_eco_hresp_next/Y
set error_d [get_pins -of_objects $error_flop -filter "lib_pin_name == D"]
disconnect_pin $error_next $error_d
connect_pin bus_eco_hresp_next_net $error_d
