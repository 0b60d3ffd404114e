# Port drive and load

# Drive every input alike
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output alike
set_load 5 [all_outputs]

# Load the mean clock arrival procedures
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the flow sets clock_tree_built and reads this file again after it.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl
