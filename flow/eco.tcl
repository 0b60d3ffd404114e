# Timing ECO

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] wires.tcl]

# Time gates as the sign-off does
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

set block [ord::get_db_block]

# Read the constraints on the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]

# Read the extracted wires of the routed layout
# They come from the extraction stage, whose wires agree with the sign-off's.
# The stage reads them even where a sign-off run left its own, so that a
# clean checkout rebuilds the same database.
read_spef $::env(SPEF)

# Read the core insertion at SS
# The delay at a pin is midway between early and late arrival, as the port
# budgets count it.
proc insertion {pin} {
    set head "(core_clk ^) r "
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}

proc core_insertion {} {
    set delays {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        lappend delays {*}[insertion $pin]
    }
    return [list [tcl::mathfunc::min {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
        [tcl::mathfunc::max {*}$delays]]
}

# Find the pad chain at the core clock root
# Returns the pads in order from the port.
proc root_pads {block} {
    set pads {}
    set net [[$block findBTerm core_clk] getNet]
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clock_pad* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            return $pads
        }
        lappend pads $next
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Re-aim the core tree on the extracted wires
# The tree stage pads the root on its placement estimate. The pads are swapped here among
# cells of the same or a smaller footprint, each swap kept where it brings
# the middle of the earliest and latest sink nearer 325 ps.
set target 325.0
set pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
lassign [core_insertion] earliest mean latest
set pads [root_pads $block]
set shift [expr {$target - ($earliest + $latest) / 2}]
puts [format "eco: core_clk insertion %.1f to %.1f ps, mean %.1f ps, %d pads, %+.1f ps to go" \
    $earliest $latest $mean [llength $pads] $shift]
set pads_swapped 0
if {[llength $pads] && abs($shift) > 2.0} {
    set root [get_pins [[lindex $pads end] getName]/Y]
    set goal [expr {[insertion $root] + $shift}]
    foreach pad $pads {
        set best [[$pad getMaster] getName]
        set best_error [expr {abs([insertion $root] - $goal)}]
        set width [[$pad getMaster] getWidth]
        foreach cell $pad_cells {
            set master [[ord::get_db] findMaster $cell]
            if {[$master getWidth] > $width} {
                continue
            }
            $pad swapMaster $master
            set error [expr {abs([insertion $root] - $goal)}]
            if {$error < $best_error - 0.1} {
                set best $cell
                set best_error $error
            }
        }
        $pad swapMaster [[ord::get_db] findMaster $best]
    }
    set pads_swapped 1
    puts "eco: pads [lmap pad $pads {[$pad getMaster] getName}]"
}

# Count the violations left
# These wires are the sign-off's, so the margins are the floors of +32.8 ps
# setup and +14.8 ps hold with a little room for the nets that are routed
# again, which moved hold by up to 0.7 ps in release 1.2.
set setup_margin 34.0
set hold_margin 15.5
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 > $::env(RESULT)_setup_ends.txt
report_checks -path_delay min -format end -group_path_count 100000 -endpoint_path_count 1 > $::env(RESULT)_hold_ends.txt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
set hold_pins {}
if {[info exists ::env(ECO_HOLD_PINS)]} {
    set hold_pins $::env(ECO_HOLD_PINS)
}

if {$pads_swapped || $setup_slack < $setup_margin || $hold_slack < $hold_margin || [llength $hold_pins]} {
    # Note each cell and net as routed
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }

    # Repair on the routed database
    remove_fillers
    global_route -start_incremental

    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_slack < $hold_margin} {
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
        set_dont_use $delay_cells

        # Mend the slew of delay cells left driving long wires
        repair_design -slew_margin 10
    }

    # Delay the listed hold ends
    # Pins that hold repair leaves behind get a delay buffer each.
    foreach pin $hold_pins {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
            -buffer_name eco_hold -net_name eco_hold_net
    }

    # Place the new cells among the locked old ones
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Take the wires off every touched net
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"

    # Route the touched nets
    global_route -end_incremental
    detailed_route -output_drc $::env(RESULT)_drc.rpt -verbose 1
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement

    # Report timing on the new wires
    # The router's own extraction serves this report alone. It reads the
    # trunk's wide wires with about 1.7 times the capacitance that the
    # extraction stage and the sign-off give them.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RESULT)_extracted.spef
    read_spef $::env(RESULT)_extracted.spef
    puts [format "eco: after repair, worst setup slack %.1f ps, worst hold slack %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
    puts "eco: no violation left, the routed database passes unchanged"
}

# Write the checkpoint
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
