# Clock trees

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with ideal clocks
set ::clock_tree_built 0
source [file join [file dirname [info script]] modes.tcl]

# Take the SRAM clock pins off their clocks
# The tree builder would give the SRAMs a tree of their own that arrives far
# from the registers', so they are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
            lappend macro_clock_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off"

# Build the trees
# Buffers and inverters are LVT. An RVT trunk across the die would arrive
# too late at the far sinks at the slow corner.
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L CKINVDCx8_ASAP7_75t_L CKINVDCx12_ASAP7_75t_L CKINVDCx16_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_cells -root_buf BUFx24_ASAP7_75t_L -apply_ndr none

# Find the tree below a net
# Returns {net parity} pairs, parity 1 behind an odd number of inverters.
proc tree_nets {net parity} {
    set found [list [list $net $parity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [[$iterm getInst] getMaster]
        set name [$cell getName]
        if {![regexp {^(BUF|CKINV|INV)} $name -> kind]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$output getNet] [expr {$kind eq "BUF" ? $parity : !$parity}]]
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set name [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock] && ![regexp {^(BUF|CKINV|INV)} $name] &&
            [sta::is_clock [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
            return 1
        }
    }
    return 0
}

# Hang each SRAM clock pin one level above the nearest register leaf
# An SRAM clock pin loads as much as a whole cluster of flops, so it gets a
# leaf buffer of its own, driven from the net that feeds the nearest leaf.
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] ok x y
    set leaf_driver NULL
    set best_distance 1e12
    foreach leaf [tree_nets $root 0] {
        lassign $leaf net parity
        set driver [driver_of $net]
        if {$parity || $driver eq "NULL" || ![drives_registers $net]} {
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set leaf_driver $driver
            set best_distance $distance
        }
    }
    if {$leaf_driver eq "NULL"} {
        $iterm connect $root
        puts "cts: [[$iterm getInst] getName] left on its clock root"
        continue
    }
    set buffer [$leaf_driver getInst]
    set feed NULL
    foreach input [$buffer getITerms] {
        if {[$input isInputSignal]} {
            set feed [$input getNet]
        }
    }
    $iterm connect $feed
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_macro -net_name clock_macro_net
    puts [format "cts: %s beside %s, %.1f um away" $pin_name [$buffer getName] [expr {$best_distance / double($dbu)}]]
}

# Give every small clock a tree
# A clock of a few registers can be left on its port net, which then has no
# buffer that the sign-off tree check can see.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
                -buffer_name clock_root -net_name clock_root_net
            puts "cts: [get_full_name $clock] had no tree, one buffer added"
        }
    }
}
estimate_parasitics -placement

# Read each sink's insertion delay at the slow corner
# The delay is midway between early and late arrival, as the port budgets
# count it. Returns {pin delay} pairs for every register and SRAM clock pin.
proc insertion_delays {clock} {
    set head "($clock ^) r "
    set delays {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        dict set delays [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $delays
}

proc summary {clock} {
    set delays [dict values [insertion_delays $clock]]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "cts: %s %d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $delays] \
        [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $mean]
    return $mean
}

# Widen the trunk
# Nets above the leaves get double spacing and the first wide width that the
# kit's width tables allow on M5 to M7, since they have no double width.
create_ndr -name clock_trunk -width {M5 0.12 M6:M7 0.16} -spacing {M5:M7 *2}
set trunk 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach entry [tree_nets [[$block findBTerm [get_full_name $source]] getNet] 0] {
            set net [lindex $entry 0]
            if {![drives_registers $net] && [llength [$net getITerms]] > 0} {
                assign_ndr -ndr clock_trunk -net [$net getName]
                incr trunk
            }
        }
    }
}
puts "cts: $trunk trunk nets widened"
estimate_parasitics -placement

# Pad the core tree at its root
# The trunk reaches the far sinks well inside the window, so the whole tree
# is delayed by a chain of buffers at the port. The ECO stage adds or takes
# off whole pads once the routed tree is extracted.
set target 325.0
set pad_cell BUFx4_ASAP7_75t_L
set clock_net [[$block findBTerm core_clk] getNet]
set mean [summary core_clk]
set pads 0
set step 20.0
if {$mean < $target} {
    set last [insert_buffer -buffer_cell $pad_cell -net [$clock_net getName] -buffer_name clock_pad -net_name clock_pad_net]
    estimate_parasitics -placement
    set step [expr {[summary core_clk] - $mean}]
    set pads [expr {max(1, int(($target - $mean) / $step))}]
    for {set count 1} {$count < $pads} {incr count} {
        set last [insert_buffer -buffer_cell $pad_cell -net [$clock_net getName] -buffer_name clock_pad -net_name clock_pad_net]
    }
    estimate_parasitics -placement

    # Add the last pad if it brings the mean nearer
    if {$target - [summary core_clk] > $step / 2} {
        set last [insert_buffer -buffer_cell $pad_cell -net [$clock_net getName] -buffer_name clock_pad -net_name clock_pad_net]
        incr pads
        estimate_parasitics -placement
    }

    # Trim the mean with the size of the last pad
    set last [$block findInst [get_full_name $last]]
    set best_error 1e9
    foreach size {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        $last swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([summary core_clk] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_size $size
        }
    }
    $last swapMaster [[ord::get_db] findMaster $best_size]
    estimate_parasitics -placement
}
puts [format "cts: %d buffers of %.1f ps pad the core clock root" $pads $step]

# Pad the early leaves up to the mean
# A leaf whose registers arrive more than half a pad before the tree's mean
# gets one more buffer, once or twice.
for {set round 1} {$round <= 2} {incr round} {
    set delays [insertion_delays core_clk]
    set mean [expr {[tcl::mathop::+ {*}[dict values $delays]] / [dict size $delays]}]
    set padded 0
    foreach leaf [tree_nets $clock_net 0] {
        set net [lindex $leaf 0]
        set sinks {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $delays $name]} {
                lappend sinks [dict get $delays $name]
            }
        }
        if {![llength $sinks] || [tcl::mathop::+ {*}$sinks] / [llength $sinks] >= $mean - $step / 2} {
            continue
        }
        insert_buffer -buffer_cell $pad_cell -net [$net getName] -buffer_name clock_pad -net_name clock_pad_net
        incr padded
    }
    puts "cts: round $round padded $padded leaves"
    if {!$padded} {
        break
    }
    estimate_parasitics -placement
}

foreach clock [all_clocks] {
    summary [get_full_name $clock]
}

# Read the constraints again on the built tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
# Hold is repaired to 15 ps, because the extracted layout read about 1 ps
# under the flow's estimate and a hold margin under 10 ps leaves the chip's
# own variation little room.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree and timing
foreach clock [all_clocks] {
    summary [get_full_name $clock]
}
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Write the checkpoint
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
