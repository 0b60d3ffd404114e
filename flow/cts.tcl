# Clock trees

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] wires.tcl]

# Time gates as the sign-off does
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with ideal clocks
set ::clock_tree_built 0
source [file join [file dirname [info script]] modes.tcl]

# Take the SRAM clock pins off their clocks
# The tree builder would give the SRAMs a tree of their own that arrives far
# from the registers', so they are hung on the register tree afterwards.
# A pin behind a clock gate is left on its gate, and the gate is taken off
# instead. The builder would hang such a gate among the registers and buffer
# its output, so the SRAM pin would land a gate and a buffer late.
set gate_cell ICGx8DC_ASAP7_75t_R
set macro_clock_pins {}
set sram_gates {}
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
        if {![sta::is_clock $pin]} {
            continue
        }
        set gate NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq "NULL"} {
            lappend macro_clock_pins [list $iterm $net]
            $iterm disconnect
            continue
        }

        # Size the gate to drive the pin and put it beside the pin
        # Smaller gates drive the 25 fF pin with over 80 ps of transition at
        # SS.
        $gate swapMaster [[ord::get_db] findMaster $gate_cell]
        lassign [$iterm getAvgXY] ok x y
        $gate setLocation $x $y
        set clock_iterm [$gate findITerm CLK]
        lappend sram_gates [list $gate $clock_iterm [$clock_iterm getNet] $iterm]
        $clock_iterm disconnect
    }
}
detailed_placement
puts "cts: [llength $macro_clock_pins] SRAM clock pins and [llength $sram_gates] SRAM clock gates taken off"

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
# Drive each lane clock's sinks from its root buffer
# Lane data are timed against the clock at the pin, so every picosecond of
# the lane tree is paid again as hold buffers on the data inputs. One level
# of buffers is taken out of each lane tree as a whole, so the port
# registers and the elastic buffer's write pin keep their common arrival.
set doomed {}
foreach lane {0 1 2 3} {
    set port_net [[$block findBTerm rx_clk$lane] getNet]
    set root NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq "NULL"} {
        error "cts: rx_clk$lane has no root buffer"
    }
    set root_net [[$root findITerm Y] getNet]
    set moved 0
    set removed 0
    foreach entry [lrange [tree_nets $root_net 0] 1 end] {
        lassign $entry net parity
        if {$parity} {
            error "cts: rx_clk$lane has an inverter below its root"
        }
        set buffer [[driver_of $net] getInst]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && ![regexp {^(BUF|CKINV|INV)} [[[$sink getInst] getMaster] getName]]} {
                $sink connect $root_net
                incr moved
            }
        }
        lappend doomed $buffer $net
    }
    foreach {buffer net} $doomed {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    set doomed {}
    $root swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

    # Give a far sink a buffer of its own
    # The core reset's synchronizer sits by the core, up to 85 um away, and
    # its wire alone took the lane clock's edges past the limit.
    lassign [$root getLocation] root_x root_y
    foreach sink [$root_net getITerms] {
        lassign [$sink getAvgXY] ok x y
        if {![$sink isInputSignal] || abs($x - $root_x) + abs($y - $root_y) < 30 * $dbu} {
            continue
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_far -net_name clock_far_net
        puts "cts: rx_clk$lane [[$sink getInst] getName] buffered on its own"
    }

    # Move the lane's reset flops off the root net
    # The root drives some 70 pins, which left the far ones at 63 ps of
    # transition at TT against the sign-off's 60. The reset synchronizers
    # and delays that lie over 12 um away share a buffer at their middle,
    # while the port registers and the write pin stay on the root.
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink [$root_net getITerms] {
        lassign [$sink getAvgXY] ok x y
        set name [[$sink getInst] getName]
        if {![$sink isInputSignal] || [string match *port_word* $name] || [[$sink getInst] isBlock] ||
            [string match clock_* $name] || abs($x - $root_x) + abs($y - $root_y) < 12 * $dbu} {
            continue
        }
        lappend pins [get_pins $name/[[$sink getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
    }
    if {[llength $pins]} {
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]] \
            -buffer_name clock_far -net_name clock_far_net
        puts "cts: rx_clk$lane [llength $pins] far sinks share a buffer"
    }

    # Split the root in two
    # One root drives some 60 pins over the lane's area, which left the far
    # ones near the sign-off's 60 ps limit of transition at TT. The sinks are
    # cut in two along the wider side, and a second root from the port takes
    # one half, each root at the middle of its half, so the lane keeps one
    # level of buffering.
    set sinks {}
    foreach sink [$root_net getITerms] {
        if {[$sink isInputSignal]} {
            lassign [$sink getAvgXY] ok x y
            lappend sinks [list $sink $x $y]
        }
    }
    set xs [lmap entry $sinks {lindex $entry 1}]
    set ys [lmap entry $sinks {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set twin [odb::dbInst_create $block [$root getMaster] [$root getName]_twin]
    set twin_net [odb::dbNet_create $block [$root_net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$root findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach entry [lrange $sinks $half end] {
        [lindex $entry 0] connect $twin_net
    }
    foreach {buffer part} [list $root [lrange $sinks 0 [expr {$half - 1}]] $twin [lrange $sinks $half end]] {
        set sum_x 0
        set sum_y 0
        foreach entry $part {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $buffer setPlacementStatus PLACED
    }
    puts "cts: rx_clk$lane root drives $moved sinks, $removed buffers taken out"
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

# Hang each SRAM clock gate on the core tree
# The gate's clock pin is scheduled early by the delay from that pin to its
# SRAM, so that the SRAM pin lands at the target. The target sits early in
# the window, because the SRAM inputs' 50 ps hold time is met by the clock
# rather than by buffers, and their setup paths have slack to spare. Each
# gate is fed from a tree net that passes within reach of it, chosen by the
# arrival that the SRAM pin then takes.
# The target keeps its lead on the registers' mean, which each round measures
# again, since the tap buffers load the upper tree nets that they hang on. In
# one layout that load took the registers' mean from 330 to 341 ps while the
# SRAM pins stayed at a fixed 312 ps, and the routed window then held 66 ps.
set sram_lead 13.0
set sram_target [expr {[summary core_clk] - $sram_lead}]
set reach [expr {80 * $dbu}]

proc arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set taps {}
foreach leaf [tree_nets $clock_net 0] {
    lassign $leaf net parity
    if {!$parity && [driver_of $net] ne "NULL"} {
        lappend taps $net
    }
}

# Find the pin of a net nearest a point
proc nearest_sink {net x y skip} {
    set nearest NULL
    set best 1e12
    foreach iterm [$net getITerms] {
        if {$iterm eq $skip || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best} {
            set nearest $iterm
            set best $distance
        }
    }
    return [list $nearest $best]
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Give each gate a tap buffer
# Hung on a tap net straight, a gate is reached over a long branch, which
# left its clock pin at up to 100 ps of transition at SS. A strong buffer
# placed at the tap net's nearest sink drives that branch instead.
set tap_cell BUFx12f_ASAP7_75t_L
set tapped {}
foreach entry $sram_gates {
    lassign $entry gate clock_iterm root sram_iterm
    lassign [$clock_iterm getAvgXY] ok x y
    set index [llength $tapped]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] clock_gate_tap_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_gate_tap_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_iterm connect $net
    lappend tapped [list $gate $clock_iterm [$buffer findITerm A] $sram_iterm $buffer]
}
global_connect

# Try the taps whose nearest sink arrives nearest the goal
# A tap buffer takes about the arrival of the tap's nearest sink, beside it.
# The best few are tried in turn, each timed with the buffer on it, and the
# buffer stays on the one that lands its SRAM pin nearest the target.
set path_delay 80.0
set tries 3
set tap_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set rounds 2
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        set sram_target [expr {[summary core_clk] - $sram_lead}]
    }
    puts [format "cts: round %d SRAM pin target %.1f ps" $round $sram_target]
    set worst 0.0
    foreach entry $tapped {
        lassign $entry gate clock_iterm tap_iterm sram_iterm buffer
        lassign [$clock_iterm getAvgXY] ok x y
        set goal [expr {$sram_target - $path_delay}]
        set ranked {}
        foreach net $taps {
            lassign [nearest_sink $net $x $y $tap_iterm] sink distance
            if {$sink ne "NULL" && $distance <= $reach} {
                lappend ranked [list $net [expr {abs([arrival [iterm_pin $sink]] - $goal)}] {*}[$sink getAvgXY]]
            }
        }
        if {![llength $ranked]} {
            error "cts: no tree net passes within reach of [$gate getName]"
        }
        if {$round > 1} {
            lappend ranked [list [$tap_iterm getNet] -1 0 {*}[$buffer getLocation]]
        }
        set best NULL
        set best_error 1e12
        foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]] {
            lassign $candidate net cost ok sx sy
            $buffer setLocation $sx $sy
            if {[$tap_iterm getNet] ne "NULL"} {
                $tap_iterm disconnect
            }
            $tap_iterm connect $net
            estimate_parasitics -placement
            set error [expr {abs([arrival [iterm_pin $sram_iterm]] - $sram_target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
                set best_place [list $sx $sy]
            }
        }
        $tap_iterm disconnect
        $tap_iterm connect $best
        $buffer setLocation {*}$best_place

        # Trim the arrival with the buffer's size
        set best_cell [[$buffer getMaster] getName]
        foreach cell [expr {$round == $rounds ? $tap_sizes : {}}] {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set error [expr {abs([arrival [iterm_pin $sram_iterm]] - $sram_target)}]
            if {$error < $best_error - 0.5} {
                set best_cell $cell
                set best_error $error
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
    }
    estimate_parasitics -placement
    foreach entry $tapped {
        lassign $entry gate clock_iterm tap_iterm sram_iterm buffer
        set landed [arrival [iterm_pin $sram_iterm]]
        set worst [expr {max($worst, abs($landed - $sram_target))}]
        puts [format "cts: round %d %s on %s, clock pin at %.1f ps, SRAM pin at %.1f ps" $round [$gate getName] \
            [[$tap_iterm getNet] getName] [arrival [iterm_pin $clock_iterm]] $landed]
    }
    if {$worst < 5.0} {
        break
    }
}
foreach entry $tapped {
    set_dont_touch [lindex $entry 0]
    set_dont_touch [lindex $entry 4]
}

foreach clock [all_clocks] {
    summary [get_full_name $clock]
}

# Stitch each chain again along the tree
# A shift path between two flops under one leaf buffer shares the whole
# tree, so it meets hold without a buffer, while one between leaves pays the
# skew and derates of both branches and took a hold buffer in most cases.
# Each chain keeps its flops and its last flop, and takes its leaves in the
# order in which the placed chain first reached them.
set chain_table [open $::env(CHAINS)]
gets $chain_table
set chain_flops {}
while {[gets $chain_table line] >= 0} {
    lassign [split $line ,] chain position clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: scan flop $name is not in the design"
    }
    dict lappend chain_flops $chain $inst
    dict set chain_clock $chain $clock
}
close $chain_table
set leaf_changes 0
set restitched [open $::env(RESULT)_chains.csv w]
puts $restitched "chain,position,clock,instance"
dict for {chain flops} $chain_flops {
    set leaves {}
    foreach inst [lrange $flops 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [concat {*}[dict values $leaves] [list [lindex $flops end]]]
    set feed [[[lindex $flops 0] findITerm SI] getNet]
    set previous_leaf ""
    foreach inst $order {
        [$inst findITerm SI] connect $feed
        set feed [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} {
            incr leaf_changes
            set previous_leaf $leaf
        }
    }
    set position 0
    foreach inst $order {
        puts $restitched "$chain,$position,[dict get $chain_clock $chain],[$inst getName]"
        incr position
    }
}
close $restitched

# Take out buffers that fed only the old links
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
            incr unloaded
        }
    }
}
puts "cts: chains stitched again, $leaf_changes leaf changes along [dict size $chain_flops] chains, $unloaded unloaded buffers taken out"

# Read the constraints again on the built tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner
# Hold waits for the global routes, because buffers placed on this estimate
# were added to again at each later stage.
repair_timing -setup -setup_margin 10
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
