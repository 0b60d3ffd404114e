# Port slack of the block or its timing model

set design $::env(DESIGN)
set side $::env(SIDE)
set view $::env(MODE)_$::env(CORNER)_$side
puts "time_ports: $view"

# Read the port declarations of the routed netlist
set netlist [open $::env(NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[A-Z][A-Za-z0-9_]*)\s} $line] && [llength $declarations]} {
        break
    }
}
close $netlist
if {![llength $declarations]} {
    error "time_ports: no port declarations in $::env(NETLIST)"
}

# Read the block, or the model in a one-cell wrapper
if {$side eq "netlist"} {
    # The timer has no sizing, so the flow's bar on cells has nothing to act on.
    if {[info commands set_dont_use] eq ""} {
        proc set_dont_use {args} {}
    }
    set corners [list $::env(CORNER)]
    source [file join [file dirname [info script]] .. flow corners.tcl]
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    set wrapper_file $::env(OUT_DIR)/${view}_wrapper.v
    set wrapper [open $wrapper_file w]
    puts $wrapper "module ${design}_wrapper ([join [lmap item $declarations {lindex $item 2}] {, }]);"
    foreach item $declarations {
        puts $wrapper "  [string trim [join $item { }]];"
    }
    puts $wrapper "  $design u_model ([join [lmap item $declarations {format {.%s(%s)} [lindex $item 2] [lindex $item 2]}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $wrapper_file
    link_design ${design}_wrapper
}
puts "time_ports: [llength $declarations] port declarations"

# Take the view constraints, with budgets counted from the clock at its port
# The model has no registers to refer to, so every reference pin is dropped
# on both sides alike. The model leaves out the commands that name inner
# pins, cells and SRAM views. It keeps the global derates, which act on its
# clock-to-output arcs as on any cell, while its setup and hold arcs hold the
# derated paths of the block already.
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set dropped 0
set unlatched {}
foreach command [split $text "\n"] {
    set command [regsub -all {\-reference_pin \[get_pins \{[^\{\}]*\}\] } $command ""]
    if {[regexp {^set_max_delay .*-ignore_clock_latency.* -from (.*?)( -to |$)} $command -> from]} {
        foreach {match port} [regexp -all -inline {get_ports \{([^\{\}]*)\}} $from] {
            lappend unlatched $port
        }
    }
    if {$side eq "model" && [regexp {get_pins|get_cells|get_lib_cells|^current_design} $command]} {
        incr dropped
        continue
    }
    lappend kept $command
}
set constraints_file $::env(OUT_DIR)/$view.sdc
set constraints [open $constraints_file w]
puts $constraints [join $kept "\n"]
close $constraints
puts "time_ports: $dropped commands left out"
read_sdc $constraints_file

# Find the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}

# Follow a net back through logic to the registers that drive it
# Pins held constant are not followed.
proc driving_registers {net depth} {
    set registers {}
    if {$depth > 32} {
        return {}
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set clocked 0
        set inputs {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                set clocked 1
            } elseif {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            }
        }
        if {$clocked} {
            lappend registers [list $cell $inputs]
            continue
        }
        foreach pin $inputs {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                continue
            }
            lappend registers {*}[driving_registers [get_nets -of_objects $pin] [expr {$depth + 1}]]
        }
    }
    return $registers
}

# Find a port whose paths all end at or start from registers without a clock
# The timer passes no clock edge through a clock gate whose scan enable is
# held at 1, so in shift mode it leaves the registers behind such a gate
# unclocked. An output is unclocked when every register that drives it has
# only unclocked paths into its data pins, because the timer starts no path
# at a register that gets no edge.
proc unclocked {port} {
    if {[get_property $port direction] eq "output"} {
        set registers [driving_registers [get_nets [get_full_name $port]] 0]
        if {![llength $registers]} {
            return 0
        }
        foreach register $registers {
            set ends [find_timing_paths -to [lindex $register 1] -unconstrained -path_delay max]
            if {![llength $ends]} {
                return 0
            }
            foreach end $ends {
                if {![$end is_unconstrained]} {
                    return 0
                }
            }
        }
        return 1
    }
    set ends [find_timing_paths -from $port -unconstrained -path_delay max]
    foreach end $ends {
        if {![$end is_unconstrained]} {
            return 0
        }
    }
    expr {[llength $ends] > 0}
}

# Format a slack, or none where no path is timed
proc slack_ps {port property} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return none
    }
    format %.3f $slack
}

# Read the worst setup and hold slack at every port
set table [open $::env(OUT_DIR)/$view.tsv w]
puts $table "port\tdirection\tsetup_ps\thold_ps\tstate"
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set value [sta::pin_sim_logic_value $pin]
    if {$name in $clock_ports} {
        set state clock
    } elseif {$value in {0 1}} {
        set state "constant $value"
    } elseif {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]} {
        set state unread
    } elseif {$name in $unlatched} {
        set state "bound without clock latency"
    } else {
        set state ""
    }
    set setup [slack_ps $port slack_max]
    set hold [slack_ps $port slack_min]
    if {$state eq "" && $setup eq "none" && $hold eq "none" && [unclocked $port]} {
        set state unclocked
    }
    if {$state eq "" && ($setup ne "none" || $hold ne "none")} {
        incr timed
    }
    puts $table [join [list $name [get_property $port direction] $setup $hold $state] "\t"]
}
close $table
puts "time_ports: $timed of [llength [get_ports *]] ports timed, written to $::env(OUT_DIR)/$view.tsv"
