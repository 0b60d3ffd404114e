# Pin order

proc bits {name msb lsb} {
    set names {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Spread pins evenly over one stretch of an edge
proc place_edge {edge layer names from to} {
    global die_width die_height pin_table
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west {set location [list 0 $position]}
            east {set location [list $die_width $position]}
            south {set location [list $position 0]}
            north {set location [list $position $die_height]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend pin_table [list $edge $name $layer {*}$location]
        set position [expr {$position + $step}]
    }
}

set pin_table {}
set pin_margin 1.0

# West edge, lane 0 northmost
# Each lane's pins run north to south over the band of its elastic buffer.
foreach lane {0 1 2 3} {
    set names [concat rx_clk$lane rx_rst_n$lane [bits rx_data$lane 31 0]]
    set band_top [expr {$core_top - $lane * $lane_pitch}]
    place_edge west M4 [lreverse $names] [expr {$band_top - $lane_pitch + $pin_margin}] [expr {$band_top - $pin_margin}]
}

# North edge, east of the profile SRAM
set names [concat seq_valid [bits seq_profile 5 0] [bits seq_data 47 0]]
place_edge north M5 $names [expr {$profile_right + $macro_halo}] [expr {$core_right - $pin_margin}]

# East edge, core clock at the middle
# Names run south to north, with as many pins below core_clk as above it.
set names [concat [lreverse [bits dac_data 27 0]] core_rst_n core_clk dac_valid [lreverse [bits dac_data 55 28]]]
set middle [expr {$die_height / 2}]
set reach [expr {min($middle - $lane_bottom, $core_top - $pin_margin - $middle)}]
set step [expr {2 * $reach / [llength $names]}]
set clock_index [lsearch $names core_clk]
set from [expr {$middle - ($clock_index + 0.5) * $step}]
place_edge east M4 $names $from [expr {$from + [llength $names] * $step}]

# South edge, between the bank rows
set names [concat hclk hresetn hsel [bits htrans 1 0] hwrite [bits hsize 2 0] [bits haddr 15 0] \
    [bits hwdata 31 0] hready hreadyout hresp [bits hrdata 31 0] irq \
    scan_en scan_mode [bits scan_in 7 0] [bits scan_out 7 0]]
place_edge south M5 $names [expr {$capture_row_right + $macro_halo}] [expr {$reference_row_left - $macro_halo}]

# Check that every port has a pin
set placed [lmap row $pin_table {lindex $row 1}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        error "pins: [$bterm getName] has no place in the pin order"
    }
}

# Write the pin order
set pin_file [open $::env(RESULT)_pins.csv w]
puts $pin_file "edge,port,layer,x_um,y_um"
foreach row $pin_table {
    puts $pin_file [join $row ,]
}
close $pin_file
puts "pins: [llength $pin_table] placed"
