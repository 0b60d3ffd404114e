# Trial timing by class, endpoint and path

# Check the inputs
foreach name {PLATFORM_DIR DEF SPEF SDC MODE CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "trial_timing: FAIL $name is not set"
        exit 1
    }
}
foreach name {DEF SPEF SDC} {
    if {![file isfile $::env($name)]} {
        puts "trial_timing: FAIL $::env($name) is missing"
        exit 1
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    puts "trial_timing: FAIL unknown corner $corner"
    exit 1
}

# Read the layout with one corner
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)
set corners [list $corner]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_spef $::env(SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Judge setup at SS and hold at FF
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
puts "trial_timing: $mode $corner, $check with $::env(SPEF)"

proc write_header {table} {
    puts $table "# mode $::mode"
    puts $table "# corner $::corner"
    puts $table "# check $::check"
    puts $table "# layout $::env(DEF)"
    puts $table "# parasitics $::env(SPEF)"
}

# Sort register pins by clock
# The filters are those of the margins table, so that each class here holds
# the paths that the table judges.
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set starts($name) {}
    set ends($name) {}
    foreach cell [all_registers -clock $clock -cells] {
        set master [get_property $cell ref_name]
        if {[string match fake* $master] || [string match ICG* $master]} {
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
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
set gate_enables [get_pins -of_objects $gate_cells -filter "lib_pin_name == ENA || lib_pin_name == SE"]
set sram_clocks [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ *clk"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && lib_pin_name !~ *clk"]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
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

# Write every endpoint of each class with its worst path in the class
# A class named twice keeps the worse path of its two filters. Unbounded
# paths that the crossing filters catch are left out, as in the margins
# table.
set path [file join $::env(OUT) trial_classes_${mode}_${corner}.tsv]
set table [open $path w]
write_header $table
puts $table [join {class endpoint slack_ps startpoint} \t]
set class_ends [dict create]
foreach {class filter} $classes {
    foreach path_end [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {$class in {crossing hresetn} && ![$path_end is_path_delay]} {
            continue
        }
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {[dict exists $class_ends "$class $end"] && [lindex [dict get $class_ends "$class $end"] 0] <= $slack} {
            continue
        }
        dict set class_ends "$class $end" [list $slack [get_full_name [get_property $path_end startpoint]]]
    }
}
dict for {key row} $class_ends {
    lassign $key class end
    lassign $row slack start
    puts $table [join [list $class $end [format %.1f $slack] $start] \t]
}
close $table
puts "trial_timing: wrote [dict size $class_ends] class endpoints to $path"

# Find the clock pins that check a pin of a register, gate or SRAM
# An elastic buffer has two clock pins, and only one of them starts the
# checks of a given input.
proc is_clock_pin {pin} {
    return [expr {[get_property $pin is_register_clock] || [string match *clk [get_property $pin lib_pin_name]]
        || [get_property $pin lib_pin_name] eq "CLK"}]
}

proc checking_clock_pins {pin} {
    set clock_pins {}
    foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[is_clock_pin $other]} {
            lappend clock_pins $other
        }
    }
    if {[llength $clock_pins] > 1} {
        set checking {}
        foreach clock_pin $clock_pins {
            if {![catch {get_timing_edges -from $clock_pin -to $pin} edges] && [llength $edges]} {
                lappend checking $clock_pin
            }
        }
        set clock_pins $checking
    }
    return $clock_pins
}

# Write every endpoint with its worst path, and the untimed ones
# The timer's endpoints include unloaded SRAM outputs, which are left out.
# A pin held constant by case analysis is no endpoint at all. An endpoint
# without a path is untimed, either because no clock edge reaches the pin
# that checks it (a clock gate whose test enable is held at 1 passes no
# rising edge in this timer) or because no check applies (hold cut on a
# crossing, or nothing constrains the pin).
set worst [dict create]
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock ne "" && $clock ne "NULL" ? [get_name $clock] : "-"}]
    set kind [expr {[$path_end is_path_delay] ? "bounded" : "clocked"}]
    dict set worst $end [list $slack [get_full_name [get_property $path_end startpoint]] $clock $kind]
}
set path [file join $::env(OUT) trial_endpoints_${mode}_${corner}.tsv]
set table [open $path w]
write_header $table
puts $table [join {endpoint slack_ps startpoint clock kind} \t]
set timed 0
set untimed 0
foreach pin [sta::endpoints] {
    if {![get_property $pin is_port] && ([get_property $pin direction] ne "input" || [is_clock_pin $pin])} {
        continue
    }
    set name [get_full_name $pin]
    if {[dict exists $worst $name]} {
        lassign [dict get $worst $name] slack start clock kind
        puts $table [join [list $name [format %.1f $slack] $start $clock $kind] \t]
        incr timed
        continue
    }
    set kind unchecked
    if {![get_property $pin is_port]} {
        foreach clock_pin [checking_clock_pins $pin] {
            set arrival [get_property $clock_pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                set kind unclocked
            }
        }
    }
    puts $table [join [list $name none - - $kind] \t]
    incr untimed
}
close $table
puts "trial_timing: $timed endpoints timed and $untimed untimed, wrote $path"

# Name the register group of a pin
# Bit indices and the synthesis suffix are dropped, so that the bits of one
# bus form one group.
proc register_group {name} {
    set cell [lindex [split $name /] 0]
    regsub {\$.*$} $cell {} cell
    regsub -all {\[[0-9]+\]} $cell {[*]} cell
    return $cell
}

# Describe a path in full
# The data path runs from the launch clock pin, or the input port, to the
# endpoint. Wire delay is the arrival gained at each input pin, and the
# distance is taken between the launching and capturing instances.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc instance_location {pin} {
    if {[get_property $pin is_port]} {
        set term [$::block findBTerm [get_full_name $pin]]
        if {$term eq "NULL"} {
            return {}
        }
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [regsub -all {[][]} $name {\\&}]]
    }
    if {$inst eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc describe_path {path_end} {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch_clock [get_property $path_end startpoint_clock]
    set launch_clock [expr {$launch_clock ne "" && $launch_clock ne "NULL" ? [get_name $launch_clock] : "-"}]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set bounded [$path_end is_path_delay]
    set registered [expr {![get_property $start is_port] && [get_property $start is_register_clock]}]
    set cells 0
    set buffers 0
    set cell_delay 0.0
    set wire_delay 0.0
    set launch_delay 0.0
    set kinds [dict create]
    set previous {}
    set first {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            set first $arrival
        } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            if {$registered && $cells == 0} {
                set launch_delay [expr {$arrival - $previous}]
            } else {
                set master [get_property [get_cells -of_objects $pin] ref_name]
                set cell_delay [expr {$cell_delay + $arrival - $previous}]
                regsub {_ASAP7_75t_.*$} $master {} kind
                regsub {x[0-9p]+(f|DC)?$} $kind {} kind
                dict incr kinds $kind
                if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                    incr buffers
                }
            }
            incr cells
        } else {
            set wire_delay [expr {$wire_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set depth [expr {$registered ? $cells - 1 : $cells}]

    # Find the launch clock arrival
    # A register path starts at the clock pin itself. An SRAM read starts at
    # its data output, after the access time, so its clock pin is looked up.
    set clock_arrival {}
    if {$registered} {
        set clock_arrival $first
    } elseif {![get_property $start is_port]} {
        foreach clock_pin [checking_clock_pins_of_output $start] {
            set clock_arrival [get_property $clock_pin arrival_max_rise]
            set launch_delay [expr {$first - $clock_arrival}]
        }
    }
    set data [expr {$previous - ([llength $clock_arrival] ? $clock_arrival : $first)}]
    set skew 0.0
    if {[llength $clock_arrival] && !$bounded} {
        set skew [expr {$clock_arrival - $capture}]
    }
    set distance -
    set from [instance_location $start]
    set to [instance_location $end]
    if {[llength $from] && [llength $to]} {
        set distance [format %.1f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
    }
    set listed {}
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
        lappend listed "$count $kind"
    }
    return [list [format %.1f $slack] [get_full_name $start] [get_full_name $end] $launch_clock $depth $buffers \
        [join $listed ,] [format %.1f $launch_delay] [format %.1f $cell_delay] [format %.1f $wire_delay] \
        [format %.1f $data] [format %.1f $skew] $distance [expr {$bounded ? "bounded" : "clocked"}]]
}

# Find the clock pin that launches an SRAM output
proc checking_clock_pins_of_output {pin} {
    set found {}
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[is_clock_pin $clock_pin] && ![catch {get_timing_edges -from $clock_pin -to $pin} edges] && [llength $edges]} {
            lappend found $clock_pin
        }
    }
    return $found
}

# Write the worst setup paths of distinct register groups
# A group pair counts once, at its worst endpoint, with the number of its
# endpoints that fail the floor.
if {$check eq "setup"} {
    set floor [expr {[info exists ::env(SETUP_FLOOR)] ? $::env(SETUP_FLOOR) : 32.8}]
    set most [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
    set ordered [lsort -real -index 1 [lmap {end row} $worst {list $end [lindex $row 0]}]]
    set pairs [dict create]
    foreach item $ordered {
        lassign $item end slack
        lassign [dict get $worst $end] slack start
        set key "[register_group $start] [register_group $end]"
        if {![dict exists $pairs $key]} {
            dict set pairs $key [list $end 0 0]
        }
        if {$slack < $floor} {
            dict set pairs $key [lreplace [dict get $pairs $key] 1 1 [expr {[lindex [dict get $pairs $key] 1] + 1}]]
        }
        dict set pairs $key [lreplace [dict get $pairs $key] 2 2 [expr {[lindex [dict get $pairs $key] 2] + 1}]]
    }
    set path [file join $::env(OUT) trial_paths_${mode}_${corner}.tsv]
    set table [open $path w]
    write_header $table
    puts $table [join {rank start_group end_group endpoints under_floor slack_ps startpoint endpoint launch_clock \
        depth buffers cells launch_ps cell_ps wire_ps data_ps skew_ps distance_um kind} \t]
    set rank 0
    dict for {key row} $pairs {
        if {$rank >= $most} {
            break
        }
        lassign $row end under count
        set pin [get_pins -quiet $end]
        if {![llength $pin]} {
            set pin [get_ports -quiet $end]
        }
        set found [expr {[llength $pin] ? [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] : {}}]
        if {![llength $found]} {
            puts "trial_timing: FAIL no path found again to $end"
            exit 1
        }
        incr rank
        puts $table [join [concat [list $rank {*}$key $count $under] [describe_path [lindex $found 0]]] \t]
    }
    close $table
    puts "trial_timing: wrote the $rank worst register group pairs of [dict size $pairs] to $path"
}

# Write the slack through every hold buffer
# Hold repair names its buffers holdN. The slack at a buffer's output is the
# worst of every path through it.
set path [file join $::env(OUT) trial_buffers_${mode}_${corner}.tsv]
set table [open $path w]
write_header $table
puts $table [join {buffer cell slack_ps} \t]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^(hold[0-9]+|eco_hold.*)$} [$inst getName]]} {
        continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$output eq ""} {
        puts "trial_timing: FAIL [$inst getName] has no output"
        exit 1
    }
    set slack [get_property $output slack_$delay]
    set slack [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "none"}]
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] $slack] \t]
    incr count
}
close $table
puts "trial_timing: wrote $count hold buffers to $path"

# Write the threshold voltage and setup slack of every logic cell
# Registers, clock gates, tree cells and physical cells are left out, so
# that the figures show what the repair could trade. Each cell is given the
# unit and the register group of the endpoints that it reaches, or mixed
# where it reaches several.
if {$check eq "setup"} {
    set path [file join $::env(OUT) trial_cells_${mode}_${corner}.tsv]
    set table [open $path w]
    write_header $table
    puts $table [join {cell master vt slack_ps unit group} \t]
    set count 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} $master]} {
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {![llength $outputs] || [sta::is_clock [lindex $outputs 0]]} {
            continue
        }
        set slack none
        set units {}
        set groups {}
        foreach pin $outputs {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                set slack [format %.1f $value]
            }
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                set name [get_full_name $end]
                lappend units [expr {[regexp {^(u_[a-z_]+|g_lane)[.\[]} $name -> unit] ? $unit : "other"}]
                lappend groups [register_group $name]
            }
        }
        set units [lsort -unique $units]
        set groups [lsort -unique $groups]
        set unit [expr {[llength $units] == 1 ? [lindex $units 0] : ([llength $units] ? "mixed" : "none")}]
        set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "-"}]
        puts $table [join [list [get_full_name $cell] $master $vt $slack $unit $group] \t]
        incr count
    }
    close $table
    puts "trial_timing: wrote $count logic cells to $path"
}

# Write the clock arrival at each SRAM clock pin and at the registers that feed it
# The feeding registers are the startpoints of every path into the inputs
# that the pin checks, through hold buffers and logic alike. Each arrival is
# taken midway between early and late, as the insertion check takes it.
proc midway_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

set path [file join $::env(OUT) trial_sram_clocks_${mode}_${corner}.tsv]
set table [open $path w]
write_header $table
puts $table [join {sram clock_pin clock arrival_ps registers earliest_ps mean_ps latest_ps} \t]
foreach cell $sram_cells {
    set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name !~ *clk"]
    foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"] {
        set checked {}
        foreach pin $inputs {
            if {![catch {get_timing_edges -from $clock_pin -to $pin} edges] && [llength $edges]} {
                lappend checked $pin
            }
        }
        set clocks [get_property $clock_pin clocks]
        set clock_name [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "-"}]
        set arrival [midway_arrival $clock_pin]
        set arrival [expr {[llength $arrival] ? [format %.1f $arrival] : "none"}]
        set launches {}
        if {[llength $checked]} {
            foreach start [get_fanin -to $checked -startpoints_only -flat] {
                if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
                    continue
                }
                set launch [midway_arrival $start]
                if {[llength $launch]} {
                    lappend launches $launch
                }
            }
        }
        if {[llength $launches]} {
            set sum 0.0
            foreach launch $launches {
                set sum [expr {$sum + $launch}]
            }
            set figures [list [llength $launches] [format %.1f [tcl::mathfunc::min {*}$launches]] \
                [format %.1f [expr {$sum / [llength $launches]}]] [format %.1f [tcl::mathfunc::max {*}$launches]]]
        } else {
            set figures {0 none none none}
        }
        puts $table [join [concat [list [get_full_name $cell] [get_full_name $clock_pin] $clock_name $arrival] $figures] \t]
    }
}
close $table
puts "trial_timing: wrote $path"
