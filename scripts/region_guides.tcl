# Route guides of a global-route layout

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/corners.tcl
read_db $::env(INPUT)
source $flow_dir/wires.tcl

# Time gates as the routing stage does
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

# Read the constraints on the built tree
set ::clock_tree_built 1
source $flow_dir/modes.tcl
set_propagated_clock [all_clocks]

# Take the layer adjustments of the routing stage
# They are read from the stage script itself and written out with the
# guides, so that the capacities of the map follow any change there.
set adjustments {}
set stage [open $flow_dir/route.tcl]
foreach line [split [read $stage] \n] {
    if {[regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)\s*$} $line -> layers value]} {
        set_global_routing_layer_adjustment $layers $value
        lappend adjustments "$layers $value"
    }
}
close $stage
if {![llength $adjustments]} {
    error "region_guides: no layer adjustment found in $flow_dir/route.tcl"
}
set table [open $::env(RESULT)_adjustments.txt w]
puts $table [join $adjustments \n]
close $table
puts "region_guides: adjustments [join $adjustments {, }]"

# Route globally and write the guides
# Overflow is allowed, so that a congested layout still gets its map, and
# the map's report gives the overflow from this log.
global_route -guide_file $::env(RESULT).guide -congestion_report_file $::env(RESULT)_congestion.rpt \
    -allow_congestion -verbose
puts "region_guides: guides written to $::env(RESULT).guide"
