# Margins by path class

# Read the final layout with one corner
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_spef $::env(SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set corner $::env(CORNER)
puts "margins: $mode $corner with $::env(SPEF)"

# Sort register pins by clock
# SRAMs and clock gates form classes of their own, so the domains hold
# neither.
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set starts($name) {}
    set ends($name) {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match fake* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend starts($name) $pin
            } else {
                lappend ends($name) $pin
            }
        }
    }
}

# Name the enable pins of every clock gate
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
set gate_enables [get_pins -of_objects $gate_cells -filter "lib_pin_name == ENA || lib_pin_name == SE"]
puts "margins: [llength $gate_cells] clock gates with [llength $gate_enables] enable pins"

# Count register and SRAM clock pins that no clock edge reaches
# A clock gate whose test enable is held at 1 passes no rising edge in this
# timer, so in shift mode the registers and SRAMs behind it are untimed here.
set unclocked 0
set unclocked_srams 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr unclocked_srams
        } else {
            incr unclocked
        }
    }
}
puts "margins: $unclocked register clock pins and $unclocked_srams SRAM clock pins reached by no clock edge"

# Name the SRAM pins
set sram_clocks [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ *clk"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && lib_pin_name !~ *clk"]

# Name the port groups
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]

# Define each class by its path filter
# Paths into or out of an SRAM belong to the SRAM classes alone, and every
# set_max_delay of the constraints bounds a crossing, so the path delay
# groups hold exactly the bounded crossings. The paths from hresetn form a
# class of their own, because the host slave's request and payload enables
# see that reset without a clock. Every other bounded path starts at a
# clocked register or at one of the other reset ports, and these two take
# separate filters, since a -from list that mixes clocks and ports matches
# the ports alone. The enable class takes every path to a gate's ENA or SE,
# and a path there from a port is also counted in that port's class.
set lanes {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set bounded_groups [list -path_group [list {path delay} asynchronous]]
set classes [list \
    crossing [list -from [all_clocks] {*}$bounded_groups] \
    crossing [list -from [get_ports {core_rst_n rx_rst_n*}] {*}$bounded_groups] \
    hresetn [list -from [get_ports hresetn] {*}$bounded_groups] \
    sram_input [list -to $sram_inputs] \
    gate_enable [list -to $gate_enables] \
    dac_output [list -to [get_ports {dac_valid dac_data*}]] \
    ahb_output [list -to $ahb_outputs] \
    scan_output [list -to [get_ports scan_out*]] \
    sequencer_input [list -from [get_ports {seq_valid seq_profile* seq_data*}]] \
    lane_input [list -from [get_ports rx_data*]] \
    ahb_input [list -from $ahb_inputs] \
    scan_input [list -from [get_ports scan_in*]] \
    sram_read [list -from $sram_clocks] \
    lane [list -from [concat {*}[lmap lane $lanes {set starts($lane)}]] -to [concat {*}[lmap lane $lanes {set ends($lane)}]]] \
    fabric [list -from $starts(hclk) -to $ends(hclk)] \
    core [list -from $starts(core_clk) -to $ends(core_clk)] \
]

# Read a path into a dictionary
# A path object dies at the next timing query, so every figure is read here
# and the launch clock arrival is looked up afterwards.
proc read_path {path_end} {
    set start [get_property $path_end startpoint]
    set row [dict create \
        slack [get_property $path_end slack] \
        startpoint [get_full_name $start] \
        endpoint [get_full_name [get_property $path_end endpoint]] \
        capture_clock [expr {[$path_end target_clk_delay] * 1e12}] \
        check_time [expr {[$path_end margin] * 1e12}] \
        bounded [$path_end is_path_delay] \
        clock_pin {}]
    set cells 0
    set buffers 0
    set cell_delay 0.0
    set wire_delay 0.0
    set longest_wire 0.0
    set longest_pin -
    set previous {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            dict set row first_arrival $arrival
        } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
            set cell_delay [expr {$cell_delay + $arrival - $previous}]
            if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr buffers
            }
        } else {
            set wire [expr {$arrival - $previous}]
            set wire_delay [expr {$wire_delay + $wire}]
            if {$wire > $longest_wire} {
                set longest_wire $wire
                set longest_pin [get_full_name $pin]
            }
        }
        set previous $arrival
    }
    dict set row cells $cells
    dict set row buffers $buffers
    dict set row cell_delay $cell_delay
    dict set row wire_delay $wire_delay
    dict set row longest_wire $longest_wire
    dict set row longest_pin $longest_pin
    if {![get_property $start is_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                dict set row clock_pin $pin
            }
        }
    }
    return $row
}

# Find the worst path of each class and check
# A class named twice takes the worst path of both filters.
set rows [dict create]
foreach {class filter} $classes {
    foreach {check delay} {setup max hold min} {
        set found {}
        if {[dict exists $rows "$class $check"]} {
            set found [dict get $rows "$class $check"]
        }
        foreach path_end [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1] {
            set row [read_path $path_end]
            if {$class in {crossing hresetn} && ![dict get $row bounded]} {
                puts "margins: $class $check leaves out [dict get $row endpoint], which no set_max_delay bounds"
                continue
            }
            if {![llength $found] || [dict get $row slack] < [dict get $found slack]} {
                set found $row
            }
        }
        dict set rows "$class $check" $found
    }
}
dict for {key found} $rows {
    lassign $key class check
    if {[llength $found]} {
        puts [format "margins: %-16s %-5s %9.1f ps  %s" $class $check [dict get $found slack] [dict get $found endpoint]]
    } else {
        puts [format "margins: %-16s %-5s no path" $class $check]
    }
}

# Write one row per class and check
# The launch time is clock to output at a register, the access time at an
# SRAM and 0 at a port. Skew is launch minus capture clock latency, before
# the common path credit.
set table [open $::env(OUT)/margins_${mode}_${corner}.tsv w]
puts $table "# mode $mode"
puts $table "# corner $corner"
puts $table "# parasitics $::env(SPEF)"
puts $table "# unclocked_registers $unclocked"
puts $table "# unclocked_srams $unclocked_srams"
puts $table [join {class check slack_ps startpoint endpoint cells buffers cell_ps wire_ps longest_wire_ps longest_wire_pin launch_ps skew_ps check_ps} \t]
dict for {key row} $rows {
    lassign $key class check
    if {![llength $row]} {
        puts $table [join [list $class $check none - - - - - - - - - - -] \t]
        continue
    }
    set launch 0.0
    set skew 0.0
    set pin [dict get $row clock_pin]
    if {[llength $pin]} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set clock_arrival [get_property $pin arrival_${side}_rise]
        set launch [expr {[dict get $row first_arrival] - $clock_arrival}]
        if {![dict get $row bounded]} {
            set skew [expr {$clock_arrival - [dict get $row capture_clock]}]
        }
    }
    puts $table [join [list $class $check \
        [format %.1f [dict get $row slack]] [dict get $row startpoint] [dict get $row endpoint] \
        [dict get $row cells] [dict get $row buffers] [format %.1f [dict get $row cell_delay]] [format %.1f [dict get $row wire_delay]] \
        [format %.1f [dict get $row longest_wire]] [dict get $row longest_pin] \
        [format %.1f $launch] [format %.1f $skew] [format %.1f [dict get $row check_time]]] \t]
}
close $table
puts "margins: wrote $::env(OUT)/margins_${mode}_${corner}.tsv"
