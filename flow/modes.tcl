# Timing modes

# Read the functional constraints
read_sdc -mode func $::env(SDC_FILE)

# Read the scan shift constraints for its own hold at the fast corner
set shift_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
if {[file exists $shift_sdc]} {
    read_sdc -mode shift $shift_sdc
    if {"shift_fast" ni [lmap scene [sta::scenes] {$scene name}]} {
        define_scene shift_fast -mode shift -liberty [lmap library [get_libs {*_FF_* fake*}] {get_name $library}]
    }
}
