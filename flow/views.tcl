# Block views

# Load one corner and one mode
# With several corners in one session the fast model would take the slow
# clock-to-output delays, so every view is written in a session of its own.
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
read_spef $::env(SPEF)

# Time gates as the sign-off does
# A tool may time a gate whose inputs share one net otherwise than the
# sign-off's timer, which would shift the model's arcs from the block's.
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

# Read the mode's constraints on the built tree
# The port budgets then count from this corner's mean clock arrival, as in
# sign-off, which times one corner a session.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the constraints as read
# Every budget is written as a number, so the file sources nothing.
write_sdc $::env(RESULT).sdc
puts "views: wrote $::env(RESULT).sdc"

# Write the timing model
# The model session reads constraints without port drivers, because a
# driving cell on a clock port is counted into every arc of the model.
if {[info exists ::env(MODEL)]} {
    write_timing_model -library_name $::env(DESIGN)_$::env(MODE)_$::env(CORNER) \
        -cell_name $::env(DESIGN) $::env(RESULT).lib
    puts "views: wrote $::env(RESULT).lib"
}

# Write the abstract once
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    puts "views: wrote $::env(LEF)"
}

# Write the pin order once
# Edges run west, north, east and south, each in the order of the pins
# along it: north to south on the side edges, west to east on the others.
if {[info exists ::env(PINS)]} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
            set key [list 0 [expr {-$y}]]
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set key [list 1 $x]
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set key [list 2 [expr {-$y}]]
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set key [list 3 $x]
        } else {
            error "views: [$bterm getName] is not on the die edge"
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        lappend rows [list {*}$key [format "%s,%s,%s,%.3f,%.3f" $edge [$bterm getName] $layer $x $y]]
    }
    set table [open $::env(PINS) w]
    puts $table "edge,port,layer,x_um,y_um"
    foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $rows]]] {
        puts $table [lindex $row 2]
    }
    close $table
    puts "views: wrote [llength $rows] pins to $::env(PINS)"
}
