# Clock and crossing figures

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

set tag $::env(MODE)_$::env(CORNER)
puts "measure: $tag"

# Read the early and late rising arrival at a pin
# Returns {early late}, or nothing where no rising edge arrives.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return {}
    }
    return [list $early $late]
}

# Read the latest data arrival at a pin, either edge
proc data_arrival {pin} {
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {abs($late) > 1e6} {
        return {}
    }
    return $late
}

# Write every sink's clock arrival
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
set register_clock {}
set table [open $::env(OUT)/sinks_$tag.tsv w]
puts $table "clock\tpin\tearly_ps\tlate_ps"
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach cell [all_registers -clock $clock -cells] {
        dict set register_clock [get_full_name $cell] $name
    }
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set times [arrival $pin]
        if {![llength $times]} {
            puts $table "$name\t[get_full_name $pin]\tnone\tnone"
            continue
        }
        puts $table [format "%s\t%s\t%.3f\t%.3f" $name [get_full_name $pin] {*}$times]
        incr count
    }
    puts "measure: $name $count sinks"
}

# Write the clock pins that the register query leaves out
# The query gives an SRAM with two clocks under one of them only, so the
# write clock of each elastic buffer is added here under its own clock. A
# pin that no clock reaches is written under none, so that it cannot drop
# out of the table.
set written [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set written [get_full_name $pin] 1
    }
}
set added 0
set unclocked 0
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ *clk"]] {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} {
        continue
    }
    dict set written $name 1
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        puts $table "none\t$name\tnone\tnone"
        incr unclocked
        continue
    }
    set times [arrival $pin]
    foreach clock $clocks {
        if {[llength $times]} {
            puts $table [format "%s\t%s\t%.3f\t%.3f" [get_full_name $clock] $name {*}$times]
        } else {
            puts $table "[get_full_name $clock]\t$name\tnone\tnone"
        }
    }
    incr added
}
close $table
puts "measure: $added clock pins added beside the register query, $unclocked reached by no clock"

# Write the slew at every pin of the clock network
set table [open $::env(OUT)/clock_slew_$tag.tsv w]
puts $table "pin\tcell\tslew_ps"
set count 0
foreach pin [get_pins *] {
    if {[sta::is_clock $pin]} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $table [format "%s\t%s\t%.3f" [get_full_name $pin] $cell [get_property $pin slew_max]]
        incr count
    }
}
close $table
puts "measure: $count clock network pins"

# Trace a data pin back to its register through buffers and inverters
proc source_register {pin} {
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            return $cell
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Find the register data pins that an output reaches through buffers and inverters
proc register_loads {cell} {
    set found {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
            set next [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV|HB)} [get_property $next ref_name]]} {
                lappend found {*}[register_loads $next]
            } elseif {[get_property $load lib_pin_name] eq "D"} {
                lappend found [get_full_name $next]
            }
        }
    }
    return $found
}

# Write the arrival of every bit that crosses into a synchronizer
# A synchronizer's first stage drives the second stage's D pin with no logic
# between. The delay runs from the source register's clock pin to the first
# stage's D pin.
set table [open $::env(OUT)/gray_$tag.tsv w]
puts $table "destination\tdestination_clock\tsource\tsource_clock\tdelay_ps"
set count 0
dict for {name destination_clock} $register_clock {
    set cell [get_cells $name]
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {![llength $pin]} {
        continue
    }
    set source [source_register $pin]
    if {![llength $source] || ![dict exists $register_clock [get_full_name $source]]} {
        continue
    }
    set source_clock [dict get $register_clock [get_full_name $source]]
    if {$source_clock eq $destination_clock} {
        continue
    }
    set second {}
    foreach load [register_loads $cell] {
        if {[dict exists $register_clock $load] && [dict get $register_clock $load] eq $destination_clock} {
            set second $load
        }
    }
    if {$second eq ""} {
        continue
    }
    set launch [arrival [get_pins -of_objects $source -filter "lib_pin_name == CLK"]]
    set data [data_arrival $pin]
    if {![llength $launch] || ![llength $data]} {
        puts $table "$name\t$destination_clock\t[get_full_name $source]\t$source_clock\tnone"
        continue
    }
    puts $table [format "%s\t%s\t%s\t%s\t%.3f" $name $destination_clock \
        [get_full_name $source] $source_clock [expr {$data - [lindex $launch 1]}]]
    incr count
}
close $table
puts "measure: $count synchronized crossing bits"
