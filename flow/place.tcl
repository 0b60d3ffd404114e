# Placement

set place_density 0.62
set setup_margin 20

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] wires.tcl]

# Place for timing
global_placement -timing_driven -density $place_density

# Put each synchronizer's first stage beside its second
# The placer pulls a first stage toward its source in the other domain, 50 um
# from its own domain's logic in one layout, which lengthens the settling
# path between the two stages and takes it out of reach of its domain's
# spare cells. A first stage farther than a few microns from its second is
# moved to the second's side, and legalization follows below.
set pair_distance 5.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*_sync)\.capture(.*)$} $name -> prefix suffix]} {
        continue
    }
    set second [$block findInst $prefix.q$suffix]
    if {$second eq "NULL"} {
        error "place: $name has no second stage"
    }
    lassign [$inst getLocation] x y
    lassign [$second getLocation] second_x second_y
    if {abs($x - $second_x) + abs($y - $second_y) > $pair_distance * $dbu} {
        $inst setLocation [expr {$second_x - [[$inst getMaster] getWidth]}] $second_y
        incr moved
    }
}
puts "place: $moved synchronizer first stages moved beside their second"
estimate_parasitics -placement

# Buffer the ports
# The clock ports are left to the tree builder.
set port_buffer BUFx2_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer long and heavy nets
# Scan enable and scan mode are held by case analysis in the functional
# constraints, so they are buffered here on purpose to give scan a tree.
repair_design -case_ports

# Buffer the ports that buffer_ports leaves out
# The scan ports are held by case analysis, so they get their buffer here,
# in front of the tree that repair_design built from them. These buffers are
# set dont_touch, because setup repair removes buffers on constant nets.
# Unread inputs stay bare.
set clock_ports {core_clk hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    incr added
}
puts "place: $added ports buffered by hand"

# Repair setup
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
check_placement -verbose

# Report the placed design
estimate_parasitics -placement
report_design_area
report_cell_usage > $::env(RESULT)_cells.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(RESULT)_setup.txt
report_worst_slack -max
report_tns

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
