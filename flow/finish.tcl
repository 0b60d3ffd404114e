# Final layout

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] wires.tcl]

# Read the constraints on the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]

# Check the routed layout
check_placement
check_antennas
drt::check_drc -output_file $::env(RESULT)_drc.rpt

# Write the database, layout and netlist
# Fill and taps carry no logic, so the netlist leaves them out.
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULT).v

