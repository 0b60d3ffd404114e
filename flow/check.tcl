# Placed design checks

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set failures {}

# Read the constraints and keep what they say
# Every warning while the SDC is read counts, because a query that matches
# nothing is only a warning there.
set sdc_log $::env(RESULT)_sdc.log
log_begin $sdc_log
read_sdc $::env(SDC_FILE)
log_end
set channel [open $sdc_log]
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} [read $channel]]
close $channel
if {[llength $warnings]} {
    lappend failures "constraints: [llength $warnings] warnings, first: [lindex $warnings 0]"
}
puts "check: constraints read"

# Find unconstrained endpoints and unclocked registers
estimate_parasitics -placement
set setup_log $::env(RESULT)_setup.log
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
log_end
set channel [open $setup_log]
set text [read $channel]
close $channel
if {[regexp -line {^.*(Warning|WARNING).*$} $text found]} {
    lappend failures "timing setup: $found"
}
puts "check: timing setup checked"

# Check the SRAMs
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "sram: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "sram: $name leaves the core"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "sram: $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}
puts "check: [llength $macros] SRAMs checked"

# Check the placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
puts "check: placement checked"

# Check every supply pin and both grids
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid: $message"
    }
}
puts "check: supplies checked"

# Report and fail
set report [open $::env(RESULT).txt w]
foreach failure $failures {
    puts $report $failure
    puts "check: FAIL $failure"
}
close $report
if {[llength $failures]} {
    error "check: [llength $failures] failures"
}
puts "check: all passed"
