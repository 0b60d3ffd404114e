# Routing

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] wires.tcl]

# Time gates as the sign-off does
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

# Read the constraints on the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]

# Ease the lower layers
# Detailed routing needs most room on M2 to M4, where the cells' pins and the
# SRAMs' M4 pins are reached, so these keep more tracks free than the upper
# layers, which carry the long wires and the clock trunk.
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

# Route globally
global_route -congestion_report_file $::env(RESULT)_congestion.rpt -verbose

# Repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing

# Repair setup and hold
# Setup is repaired with 3 ps over the +32.8 ps floor, since the extracted
# wires have read setup within 3 ps of this estimate. Hold is repaired here
# first, on the global routes. This estimate read hold within 1 ps of the
# sign-off's extraction at the median and 4 ps optimistic at the 5th
# percentile, so the margin is the floor of +14.8 ps rounded up, and the
# ECO stage mends the ends that the extraction finds under it. The delay
# cells are freed for hold alone, since one of them stands in for a chain of
# two to four buffers, and hold repair may not take setup under the floor.
set setup_margin 36.0
set hold_margin 15.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $delay_cells

# Repair slew with the scan ports free
# Slew is repaired last, since hold repair can leave a delay cell driving a
# long wire. The timer gives no slew to the nets behind a port under case analysis, so
# the scan enable and mode trees would keep weak drivers on long wires, which
# sign-off judges like any other net. The ports are freed for this repair and
# held at 0 again after it, as the functional constraints hold them. A tenth
# of each slew limit is kept in hand for the extracted wires.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Repair antennas
# The kit's technology LEF has no antenna rules, so nothing is found and no
# cell is added. The step stays so that rules in a later LEF are met.
repair_antennas -ratio_margin 10
check_antennas

# Route in detail
detailed_route -output_drc $::env(RESULT)_drc.rpt -verbose 1

# Fill the rows
# The taps stay where the floorplan put them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Write the checkpoint
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
