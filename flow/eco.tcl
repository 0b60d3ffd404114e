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

# Keep the clock trees and Gray pointer buses as they are
# Tree cells carry the insertion window and the skew, and a Gray bus a bound
# on the skew between its bits, which no slack shows. Each Gray register is
# kept with the cells that drive its input and the buffers from its output
# to the synchronizer.
set kept {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
            dict set kept [$inst getName] clock
        }
    }
}
set clock_cells [dict size $kept]
foreach inst [$block getInsts] {
    if {![regexp {(write|read)_gray\\?\[} [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [$data getFirstDriverInst] ne "NULL"} {
        dict set kept [[$data getFirstDriverInst] getName] gray
    }
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            dict set kept [$cell getName] gray
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set frontier $next
    }
}
puts "eco: $clock_cells clock tree cells and [expr {[dict size $kept] - $clock_cells}] Gray bus cells kept"

# Sort the cells by kind and threshold voltage
set cell_name {^(.+?)x([0-9p]+)(f|DC)?_ASAP7_75t_(R|L|SL)$}
set kinds {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp $cell_name [$master getName] -> kind drive tail vt]} {
            dict lappend kinds "$kind $vt" $master
        }
    }
}

# Logic cells that the ECO may size
# Spare cells keep the cells and places of the base layers.
proc logic_cell {inst} {
    return [expr {![dict exists $::kept [$inst getName]] && ![string match spare_* [$inst getName]] &&
        [regexp $::cell_name [[$inst getMaster] getName]] &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}]
}

# Find the drivers whose slew is within the margin of the limit
# Every cell of the kit has the library's default limit at SS. A net counts
# with its worst pin, driver or load.
set slew_limit [expr {[rsz::default_max_slew] * 1e12}]
set slew_margin 0.1
set slew_bound [expr {(1 - $slew_margin) * $slew_limit}]

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {[sta::is_clock $pin]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew < 1e6 && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set worst [expr {max($worst, [net_slew [$iterm getNet]])}]
        }
    }
    return $worst
}

proc slew_drivers {bound} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[logic_cell $inst] && [output_slew $inst] > $bound} {
            lappend found $inst
        }
    }
    return $found
}

# Size up each driver to the smallest cell of its kind that brings the slew
# under the bound, or to the largest where none does
# An RVT cell without a larger size, such as a delay cell, takes the LVT
# cell of its size instead.
proc size_up {drivers} {
    foreach inst $drivers {
        set master [$inst getMaster]
        regexp $::cell_name [$master getName] -> kind drive tail vt
        set before [output_slew $inst]
        set larger {}
        foreach candidate [dict get $::kinds "$kind $vt"] {
            if {[$candidate getArea] > [$master getArea]} {
                lappend larger [list $candidate [$candidate getArea]]
            }
        }
        set candidates [lmap entry [lsort -real -index 1 $larger] {lindex $entry 0}]
        if {![llength $candidates] && $vt eq "R"} {
            set candidates [list [[ord::get_db] findMaster [regsub {_R$} [$master getName] _L]]]
        }
        foreach candidate $candidates {
            $inst swapMaster $candidate
            if {[output_slew $inst] <= $::slew_bound} {
                break
            }
        }
        puts [format "eco: %s %s to %s, slew %.1f to %.1f ps" [$inst getName] [$master getName] \
            [[$inst getMaster] getName] $before [output_slew $inst]]
    }
    return [llength $drivers]
}

# Note each cell, net and wire as routed
proc note_layout {} {
    set ::cells_before {}
    foreach inst [$::block getInsts] {
        dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set ::nets_before {}
    foreach net [$::block getNets] {
        dict set ::nets_before [$net getName] [list [llength [$net getITerms]] [wire_shape $net]]
    }
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Route the changed cells and nets
# New and resized cells are placed among the locked old ones, every net of a
# changed cell is routed again, and the wires of the nets that changed are
# extracted. The other nets keep the extracted wires of the routing stage,
# which agree with the sign-off's.
proc route_changes {} {
    set block $::block
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name] && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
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
        if {[dict exists $::cells_before $name] &&
            [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
        if {[$net getSigType] eq "SIGNAL" && (![dict exists $::nets_before $name] ||
            [lindex [dict get $::nets_before $name] 0] != [llength [$net getITerms]])} {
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
    if {[dict size $touched]} {
        detailed_route -output_drc $::env(RESULT)_drc.rpt -verbose 1
    }
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement

    # Extract the nets whose wires changed
    # The router's own extraction serves these nets alone, since it reads
    # the trunk's wide wires with about 1.7 times the capacitance that the
    # extraction stage and the sign-off give them.
    set changed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] eq "SIGNAL" &&
            (![dict exists $::nets_before $name] || [lindex [dict get $::nets_before $name] 1] ne [wire_shape $net])} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        write_spef -nets $changed $::env(RESULT)_changed.spef
        read_spef $::env(RESULT)_changed.spef
    }
    puts [format "eco: %d nets with new wires, worst setup slack %.1f ps, worst hold slack %.1f ps" [llength $changed] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Return SLVT cells to LVT where the path keeps its margins
# The cells with most setup slack go first. A swap stands where the outputs
# of the cell and the drivers of its inputs keep +40 ps of setup and the hold
# margin, and none of its nets comes within the slew margin. The recovery
# keeps 6 ps more than the repair's setup margin, because the nets routed
# again here are timed on the router's own extraction, which read up to 31 ps
# off the sign-off's on single nets. Recovering down to +34 ps left 4.4% SLVT
# and the sign-off's worst path 1.2 ps over the floor. A swap moves the paths beside
# it by up to a picosecond, so swaps on any path left under the recovery
# margin are taken back afterwards. The cells keep their footprint and pins,
# so no wire changes.
set recovery_margin 40.0

proc swap_pins {inst} {
    set pins {}
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend nets $net
        if {[$iterm isOutputSignal]} {
            lappend pins [sta::db_to_sta_pin $iterm]
        } elseif {[$net getFirstDriverInst] ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend pins [sta::db_to_sta_pin $driver]
                }
            }
        }
    }
    return [list $pins $nets]
}

proc keeps_margins {pins nets} {
    foreach pin $pins {
        if {[get_property $pin slack_max] < $::recovery_margin || [get_property $pin slack_min] < $::hold_margin} {
            return 0
        }
    }
    foreach net $nets {
        if {[net_slew $net] > $::slew_bound} {
            return 0
        }
    }
    return 1
}

proc recover_vt {} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_SL $name] || ![logic_cell $inst] || [$db findMaster [regsub {_SL$} $name _L]] eq "NULL"} {
            continue
        }
        set slack 1e9
        foreach pin [lindex [swap_pins $inst] 0] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend candidates [list $inst $slack]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $entry 0]
        set master [$inst getMaster]
        $inst swapMaster [$db findMaster [regsub {_SL$} [$master getName] _L]]
        if {[keeps_margins {*}[swap_pins $inst]]} {
            dict set ::lvt_swaps [$inst getName] 1
            incr swapped
        } else {
            $inst swapMaster $master
        }
    }

    # Take back the swaps on paths under the setup margin
    set restored 0
    while {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::recovery_margin} {
        set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
        set found 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[dict exists $::lvt_swaps [$inst getName]]} {
                $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
                dict unset ::lvt_swaps [$inst getName]
                incr found
            }
        }
        if {!$found} {
            break
        }
        incr restored $found
    }
    puts [format "eco: %d of %d SLVT cells returned to LVT, %d swaps taken back, worst setup slack %.1f ps" \
        $swapped [llength $candidates] $restored [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Count standard cells and SLVT by unit
# A cell counts under the unit of the registers, SRAMs and ports that it
# drives, or under several where they lie in more than one.
proc unit_of {inst} {
    set name [$inst getName]
    if {[info exists ::units($name)]} {
        return $::units($name)
    }
    if {[regexp {^(u_[a-z_]+|g_lane)\W} $name -> unit]} {
        return [set ::units($name) $unit]
    }
    set ::units($name) {}
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend found {*}[unit_of [$load getInst]]
            }
        }
        foreach port [$net getBTerms] {
            lappend found [expr {[regexp {^dac_} [$port getName]] ? "u_drive_fir" :
                [regexp {^(hrdata|hreadyout|hresp|irq)} [$port getName]] ? "u_ahb_slave" : "other"}]
        }
    }
    return [set ::units($name) [lsort -unique $found]]
}

proc report_units {title} {
    array unset ::units
    set counts {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        set units [unit_of $inst]
        set unit [expr {[llength $units] == 1 ? [lindex $units 0] : [llength $units] ? "several" : "none"}]
        dict incr counts "$unit cells"
        dict incr counts "total cells"
        if {[string match *_SL $master]} {
            dict incr counts "$unit slvt"
            dict incr counts "total slvt"
        }
    }
    set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
    set units [concat [lsearch -all -inline -not -regexp $units {^(several|none|total)$}] {several none total}]
    puts "eco: SLVT by unit, $title"
    puts [format "eco:   %-16s %7s %7s %7s" unit cells SLVT share]
    foreach unit $units {
        if {![dict exists $counts "$unit cells"]} {
            continue
        }
        set cells [dict get $counts "$unit cells"]
        set slvt [expr {[dict exists $counts "$unit slvt"] ? [dict get $counts "$unit slvt"] : 0}]
        puts [format "eco:   %-16s %7d %7d %6.1f%%" $unit $cells $slvt [expr {100.0 * $slvt / $cells}]]
    }
}

report_units "as routed"

# Repair, return SLVT to LVT and size up again
# The first round repairs timing and slew on the routing stage's wires.
# Each round returns SLVT cells to LVT and then looks at the slew again,
# because an LVT cell of the same size drives a slower edge, and a net
# routed again can come close to the limit. Sizing changes the footprint,
# so it routes again, and the next round looks at the new wires.
set lvt_swaps {}
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [slew_drivers $slew_bound]
    puts "eco: round $round, [llength $drivers] drivers within [expr {round(100 * $slew_margin)}]% of the slew limit"
    set repair [expr {$round == 1 && ($pads_swapped || $setup_slack < $setup_margin || $hold_slack < $hold_margin ||
        [llength $hold_pins])}]
    if {$repair || [llength $drivers]} {
        note_layout
        remove_fillers
        global_route -start_incremental

        if {$repair && $setup_slack < $setup_margin} {
            repair_timing -setup -setup_margin $setup_margin
        }
        size_up [slew_drivers $slew_bound]

        # Repair hold, also where a larger driver took it away
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
            unset_dont_use $delay_cells
            repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
            set_dont_use $delay_cells

            # Mend the slew of delay cells left driving long wires
            repair_design -slew_margin 10
        }

        # Delay the listed hold ends
        # Pins that hold repair leaves behind get a delay buffer each.
        if {$repair} {
            foreach pin $hold_pins {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
                    -buffer_name eco_hold -net_name eco_hold_net
            }
        }
        route_changes
    } elseif {$round > 1} {
        break
    }

    recover_vt
    if {![llength [slew_drivers $slew_bound]]} {
        break
    }
}

# Repair hold that the last routing took away
# The last round routes its nets again after its hold repair, and the new
# wires took 5.8 ps of hold at one SRAM write-data pin in one layout, below
# the floor, with no round left to repair it.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    note_layout
    remove_fillers
    global_route -start_incremental
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set_dont_use $delay_cells
    repair_design -slew_margin 10
    route_changes
}

# Report what is left
set drivers [slew_drivers $slew_bound]
set over [slew_drivers $slew_limit]
foreach inst $drivers {
    puts [format "eco: %s (%s) still at %.1f ps" [$inst getName] [[$inst getMaster] getName] [output_slew $inst]]
}
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d drivers within the slew margin, %d over the limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $drivers] [llength $over]]
report_units "after the ECO"

# Write the checkpoint
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
