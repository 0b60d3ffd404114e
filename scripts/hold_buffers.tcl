# Hold buffers of a layout

# Read one stage's layout
set def $::env(DEF)
if {![file isfile $def]} {
    puts "hold_buffers: FAIL $def is missing"
    exit 1
}
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hold buffers
# Hold repair names its buffers holdN, and the ECO stage names those that it
# puts on listed pins eco_hold.
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(hold[0-9]+|eco_hold.*)$} [$inst getName]]} {
        lappend buffers $inst
    }
}
puts "hold_buffers: [llength $buffers] hold buffers in $def"

# List the buffers of a stage
if {![info exists ::env(MODE)]} {
    set stage $::env(STAGE)
    set path $::env(OUT)/hold_buffers_$stage.tsv
    set table [open $path w]
    puts $table "# stage $stage"
    puts $table "# layout $def"
    puts $table [join {buffer cell area_um2} \t]
    foreach inst $buffers {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts $table [join [list [$inst getName] [$master getName] [format %.4f $area]] \t]
    }
    close $table
    puts "hold_buffers: wrote $path"
    exit
}

# Read the final layout's wires at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_spef $::env(SPEF)
puts "hold_buffers: $mode $corner with $::env(SPEF)"

# Follow each buffer to the next hold buffers and to its endpoints
# The endpoints are found before the constraints are read, so that case
# analysis cuts no path and every mode sees the same chains.
set outputs {}
set chains {}
set endpoints {}
set done 0
foreach inst $buffers {
    set name [$inst getName]
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
        puts "hold_buffers: FAIL $name drives no net"
        exit 1
    }
    set next {}
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(hold[0-9]+|eco_hold.*)$} [$load getName]]} {
            lappend next [$load getName]
        }
    }
    set pin [get_pins $name/[[$output getMTerm] getName]]
    lappend outputs $pin
    set ends {}
    foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
        lappend ends [get_full_name $end]
        dict set endpoints [get_full_name $end] $end
    }
    set ends [lsort -unique $ends]
    if {![llength $ends]} {
        puts "hold_buffers: FAIL $name reaches no endpoint"
        exit 1
    }
    lappend chains [list $name [[$inst getMaster] getName] [join [lsort $next] ,] [join $ends ,]]
    incr done
    if {$done % 500 == 0} {
        puts "hold_buffers: followed $done of [llength $buffers] buffers"
    }
}
puts "hold_buffers: [dict size $endpoints] endpoints behind the hold buffers"

set path $::env(OUT)/hold_chains_${mode}_${corner}.tsv
set table [open $path w]
puts $table "# mode $mode"
puts $table "# corner $corner"
puts $table "# layout $def"
puts $table [join {buffer cell next endpoints} \t]
foreach row $chains {
    puts $table [join $row \t]
}
close $table
puts "hold_buffers: wrote $path"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Name the port groups
set port_classes {
    sequencer_input {seq_valid seq_profile* seq_data*}
    lane_input {rx_data*}
    ahb_input {hsel haddr* htrans* hwrite hsize* hwdata* hready}
    scan_input {scan_in*}
    dac_output {dac_valid dac_data*}
    ahb_output {hreadyout hresp hrdata* irq}
    scan_output {scan_out*}
}

proc port_class {name} {
    foreach {class patterns} $::port_classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }
    return unknown
}

proc is_sram {pin} {
    return [expr {![get_property $pin is_port] && [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]}]
}

proc is_gate {pin} {
    return [expr {![get_property $pin is_port] && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]}]
}

# Class a hold path as the margin table does
# Outputs, SRAM inputs and clock-gate enables go by their endpoint, inputs
# and SRAM reads by their startpoint, and register paths by the clocks at
# both ends.
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$path_end is_path_delay]} {
        return [expr {[get_full_name $start] eq "hresetn" ? "hresetn" : "crossing"}]
    }
    if {[is_sram $end]} {
        return sram_input
    }
    if {[is_gate $end]} {
        return gate_enable
    }
    if {[get_property $end is_port]} {
        return [port_class [get_full_name $end]]
    }
    if {[get_property $start is_port]} {
        return [port_class [get_full_name $start]]
    }
    if {[is_sram $start]} {
        return sram_read
    }
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    if {$launch eq "core_clk" && $capture eq "core_clk"} {
        return core
    }
    if {$launch eq "hclk" && $capture eq "hclk"} {
        return fabric
    }
    if {[string match rx_clk* $launch] && [string match rx_clk* $capture]} {
        return lane
    }
    return crossing
}

# Find the worst hold path through the buffers at each endpoint
set through {}
foreach path_end [find_timing_paths -through $outputs -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $through $end] && [lindex [dict get $through $end] 0] <= $slack} {
        continue
    }
    dict set through $end [list $slack [path_class $path_end] [get_full_name [get_property $path_end startpoint]] \
        [get_name [get_property $path_end endpoint_clock]]]
}
puts "hold_buffers: [dict size $through] endpoints timed for hold through the buffers"

# Find the clock gate in front of a clock pin
# The walk goes back through tree buffers and inverters, and stops at the
# first clock gate or at any other driver.
proc clock_gate_of {pin} {
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return -
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $cell]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return -
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Name the gate that clocks each endpoint
# An SRAM input takes the clock pin that its own setup and hold arcs start
# from, so a write pin of an elastic buffer goes with wclk, which no gate
# drives. The SRAM's clock pins are found by name, because the timer marks
# only one of an elastic buffer's two as a register clock.
proc endpoint_gate {end} {
    if {[get_property $end is_port]} {
        return -
    }
    set cell [get_cells -of_objects $end]
    if {[is_gate $end]} {
        set clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[is_sram $end]} {
        set clock_pins [get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"]
    } else {
        set clock_pins [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 1"]
    }
    if {[llength $clock_pins] > 1} {
        set checking {}
        foreach pin $clock_pins {
            if {![catch {get_timing_edges -from $pin -to $end} edges] && [llength $edges]} {
                lappend checking $pin
            }
        }
        set clock_pins $checking
    }
    if {[llength $clock_pins] != 1} {
        puts "hold_buffers: FAIL [get_full_name $end] has [llength $clock_pins] clock pins that check it"
        exit 1
    }
    return [clock_gate_of [lindex $clock_pins 0]]
}

# Read setup and hold slack at every endpoint
# An endpoint that the mode leaves untimed reads none.
proc slack_of {object side} {
    set slack [get_property $object slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return none
    }
    return [format %.1f $slack]
}

set path $::env(OUT)/hold_endpoints_${mode}_${corner}.tsv
set table [open $path w]
puts $table "# mode $mode"
puts $table "# corner $corner"
puts $table "# parasitics $::env(SPEF)"
puts $table [join {endpoint setup_ps hold_ps class startpoint through_hold_ps clock gate} \t]
set gated 0
foreach end [lsort [dict keys $endpoints]] {
    set object [dict get $endpoints $end]
    set row [list $end [slack_of $object max] [slack_of $object min]]
    if {[dict exists $through $end]} {
        lassign [dict get $through $end] slack class start clock
        lappend row $class $start [format %.1f $slack] $clock
    } else {
        lappend row - - none -
    }
    set gate [endpoint_gate $object]
    if {$gate ne "-"} {
        incr gated
    }
    lappend row $gate
    puts $table [join $row \t]
}
puts "hold_buffers: $gated endpoints are clocked behind a clock gate"
close $table
puts "hold_buffers: wrote $path"
