# Block views

# Load one corner and one mode
# With several corners in one session the fast model would take the slow
# clock-to-output delays, so every view is written in a session of its own.
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
read_spef $::env(SPEF)

# Read the constraints without the port drivers
# A driving cell on the clock ports would be counted into every arc of the
# model, so the views are written from a copy of the constraints without it.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name $::env(DESIGN)_$::env(MODE)_$::env(CORNER) \
    -cell_name $::env(DESIGN) $::env(RESULT).lib

# Write the abstract once
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
