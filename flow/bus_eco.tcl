# Host bus ECO

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]

# Note the cells, pins and wires of the start
# A net's wire is known by its full path data, so a wire moved by a track
# counts as rerouted.
proc layout_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins {}
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set path {}
            for {set i 0} {$i < [$wire length]} {incr i} {
                lappend path [$wire getOpcode $i] [$wire getData $i]
            }
            dict set wires [$net getName] $path
        }
    }
    return [list $cells $pins $wires]
}
lassign [layout_state] cells_before pins_before wires_before

# Open an incremental global route
global_route -start_incremental

# Edit the netlist
source [file join [file dirname [info script]] bus_eco_logic.tcl]

# Find where each new cell would sit best
# Each cell aims at the mean of the centres of its nets, a net's centre
# being the mean of the other cells on it. New cells join in from the
# second round on, so the aims settle in a few rounds.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set aims {}
foreach round {1 2 3 4 5 6} {
    set next_aims {}
    foreach name [dict keys $new_cells] {
        set sums {0 0 0}
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set points {}
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[$inst getName] eq $name} {
                    continue
                }
                if {[dict exists $new_cells [$inst getName]]} {
                    if {[dict exists $aims [$inst getName]]} {
                        lappend points [dict get $aims [$inst getName]]
                    }
                } else {
                    lappend points [center $inst]
                }
            }
            if {[llength $points]} {
                set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                lassign $sums sum_x sum_y count
                set sums [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
            }
        }
        lassign $sums sum_x sum_y count
        dict set next_aims $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set aims $next_aims
}

# Put a cell in place of the fillers nearest its aim
# The cell goes into a run of abutting fillers in one row, flush with the
# start or the end of one of them, so at most one filler is cut. The fillers
# under it are removed, and the fill step closes what is left of a cut one.
proc place_in_fill {name aim_x aim_y} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach 4000
    while {$reach <= 40000} {
        set rows {}
        foreach filler [$block getInsts] {
            if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
                continue
            }
            lassign [$filler getLocation] x y
            if {abs($x - $aim_x) < $reach && abs($y - $aim_y) < $reach} {
                dict lappend rows $y [list $x [[$filler getMaster] getWidth] [$filler getName] [$filler getOrient]]
            }
        }
        set best {}
        dict for {y fillers} $rows {
            set fillers [lsort -integer -index 0 $fillers]
            set runs {}
            set run {}
            foreach filler $fillers {
                if {[llength $run] && [lindex $run end 0] + [lindex $run end 1] != [lindex $filler 0]} {
                    lappend runs $run
                    set run {}
                }
                lappend run $filler
            }
            lappend runs $run
            foreach run $runs {
                set start [lindex $run 0 0]
                set end [expr {[lindex $run end 0] + [lindex $run end 1]}]
                foreach filler $run {
                    lassign $filler x filler_width
                    foreach left [list $x [expr {$x + $filler_width - $width}]] {
                        if {$left < $start || $left + $width > $end} {
                            continue
                        }
                        set cost [expr {abs($left + $width / 2.0 - $aim_x) + abs($y + $height / 2.0 - $aim_y)}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $left $y [lindex $filler 3] $run]
                        }
                    }
                }
            }
        }
        if {[llength $best] && [lindex $best 0] <= $reach} {
            break
        }
        set reach [expr {$reach * 2}]
    }
    if {![llength $best]} {
        error "bus_eco: no run of fillers fits $name"
    }
    lassign $best cost left y orient run
    set removed {}
    foreach filler $run {
        lassign $filler x filler_width filler_name
        if {$x < $left + $width && $x + $filler_width > $left} {
            odb::dbInst_destroy [$block findInst $filler_name]
            lappend removed $filler_name
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    place_inst -name $name -location [list [expr {double($left) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient -status PLACED
    puts [format "bus_eco: %s at (%.3f, %.3f) um, %.3f um from its aim, in place of %s" \
        $name [expr {double($left) / $dbu}] [expr {double($y) / $dbu}] [expr {$cost / $dbu}] $removed]
}

# Place the new cells in the fill
foreach name [dict keys $new_cells] {
    place_in_fill $name {*}[dict get $aims $name]
}
global_connect

# Take the wires off every net whose pins changed
lassign [layout_state] cells_edited pins_edited
set touched {}
dict for {name pins} $pins_edited {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "bus_eco: [llength $touched] nets with new pins: [lsort $touched]"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(RESULT)_drc.rpt -verbose 1
if {[file size $::env(RESULT)_drc.rpt]} {
    error "bus_eco: the router left violations in $::env(RESULT)_drc.rpt"
}

# Fill what is left of the cut fillers
filler_placement -prefix BUS_ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Check the layout
check_placement
set antennas [check_antennas]
set opens [check_wiring]
if {$antennas || $opens} {
    error "bus_eco: $antennas antenna violations and $opens wiring faults"
}
puts "bus_eco: placement legal, no antenna violation, no wiring fault"

# Count the changes against the start
lassign [layout_state] cells_after pins_after wires_after
set added {}
set moved {}
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[dict get $cells_before $name] ne $place} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]
set rerouted {}
dict for {name path} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $path} {
        lappend rerouted $name
    }
}
dict for {name path} $wires_before {
    if {![dict exists $wires_after $name]} {
        lappend rerouted $name
    }
}
puts "bus_eco: cells added [llength $added]: [lsort $added]"
puts "bus_eco: cells removed [llength $removed]: [lsort $removed]"
puts "bus_eco: cells moved [llength $moved]: [lsort $moved]"
puts "bus_eco: nets rerouted [llength $rerouted]: [lsort $rerouted]"

# Refuse a result that moved or removed other cells
set lost [lmap name $removed {
    if {[string match FILLER* [lindex [dict get $cells_before $name] 0]]} continue
    set name
}]
if {[llength $moved] || [llength $lost]} {
    error "bus_eco: moved [llength $moved] and removed [llength $lost] cells that are not fillers"
}

# Write the checkpoint
write_db $::env(RESULT).odb
