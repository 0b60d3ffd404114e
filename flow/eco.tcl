# Timing ECO

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Read the constraints on the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]

# Read the sign-off parasitics where a sign-off run left them
# They count only if they describe this layout. A net that they cover in
# part shows that an earlier ECO changed it, and the routed wires are then
# extracted here with the same rules.
set scenes [lmap scene [sta::scenes] {$scene name}]
set spef_read 0
foreach scene $scenes {
    set spef [file join $::env(ECO_SPEF_DIR) [expr {[string match *fast $scene] ? "FF" : "SS"}].spef]
    if {[file exists $spef]} {
        read_spef -corner $scene $spef
        incr spef_read
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {$spef_read == [llength $scenes] && [regexp {Found 0 partially unannotated} $annotation]} {
    puts "eco: parasitics of the sign-off run"
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RESULT)_extracted.spef
    read_spef $::env(RESULT)_extracted.spef
    puts "eco: parasitics extracted from the routed wires"
}

# Count the violations left
# Hold is repaired below a margin of 5 ps, since sign-off reads hold a few
# ps worse than this session.
set hold_margin 5.0
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
set hold_pins {}
if {[info exists ::env(ECO_HOLD_PINS)]} {
    set hold_pins $::env(ECO_HOLD_PINS)
}

if {$setup_slack < 0 || $hold_slack < $hold_margin || [llength $hold_pins]} {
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
    if {$setup_slack < 0} {
        repair_timing -setup
    }
    if {$hold_slack < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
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
