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
# make estimate-error compares every end's slack on this estimate with the
# extracted wires of the same layout. Setup read 12.2 ps better extracted at
# the median and at most 6.5 ps worse, so setup is repaired to the +32.8 ps
# floor with that 6.5 ps and a little more, and on the failing paths alone,
# since a repair of every path took the SLVT share to 27% at 888.9 ps. At
# 800 ps a margin of the floor and 3 ps left the multiplier stages under
# +39.3 ps on the estimate, short of what routing in detail asks. Hold read 0.7 ps worse extracted at
# the median and 3.4 ps worse at the 5th percentile, so hold is repaired here
# to the +14.8 ps floor rounded up. The ECO stage mends the ends that the
# extraction finds under either floor. The delay cells are freed for hold alone, since
# one of them stands in for a chain of two to four buffers, and hold repair
# may not take setup under the margin.
set setup_margin 40.0
set hold_margin 15.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -setup -setup_margin $setup_margin -few_cells

# Keep the Gray pointer buses as they are
# Their bound is on the skew between bits, which no slack shows, so the
# registers, buffers and nets from each Gray register to its synchronizer
# are left out of the sizing below.
set block [ord::get_db_block]
set gray_cells {}
set gray_nets {}
foreach inst [$block getInsts] {
    if {![regexp {_gray\\?\[} [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} {
        continue
    }
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            lappend gray_cells [$cell getName]
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                lappend gray_nets [$net getName]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set frontier $next
    }
}
puts "route: [llength $gray_cells] cells and [llength $gray_nets] nets of the Gray buses kept"

# Size down cells with slack to spare
# A logic cell whose output has over 100 ps of setup slack on the global
# routes takes the smallest cell of its kind and threshold voltage, barred
# x1p and xp sizes included (see the dont-use list), if the slack stays over
# 70 ps, twice the floor. Registers, clock gates, buffers, inverters and
# spare cells keep their sizes. The threshold was 130 ps at 888.9 ps, and
# at 800 ps the lower one keeps the area goal in reach.
set spare 100.0
set keep 70.0
set kinds {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(.+?)x([0-9p]+)(f|DC)?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind drive tail vt]} {
            dict lappend kinds "$kind $vt" $master
        }
    }
}
set tried 0
set sized 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getName] in $gray_cells || [$master isBlock] ||
        ![regexp {^(.+?)x([0-9p]+)(f|DC)?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind drive tail vt] ||
        [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP|HB|BUF|CKINV|INV|TIE)} $kind]} {
        continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq "NULL" || [[$output getNet] getName] in $gray_nets} {
        continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $spare || $slack > 1e5} {
        continue
    }
    set smallest $master
    foreach candidate [dict get $kinds "$kind $vt"] {
        if {[$candidate getArea] < [$smallest getArea] && [$candidate getWidth] <= [$master getWidth]} {
            set smallest $candidate
        }
    }
    if {$smallest eq $master} {
        continue
    }
    incr tried
    $inst swapMaster $smallest
    if {[get_property $pin slack_max] < $keep} {
        $inst swapMaster $master
    } else {
        incr sized
    }
}
puts "route: $sized of $tried cells sized down"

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

# Take out buffers and inverters that drive nothing
# Rebuilt logic can leave an inverter behind whose loads moved to another
# net, eight of them in one layout.
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
            incr unloaded
        }
    }
}
puts "route: $unloaded unloaded buffers and inverters taken out"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Write every end's slack on this estimate
# The ECO stage writes the same from the extracted wires, and the two set
# the repair margins of this stage.
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 > $::env(RESULT)_setup_ends.txt
report_checks -path_delay min -format end -group_path_count 100000 -endpoint_path_count 1 > $::env(RESULT)_hold_ends.txt

# Stop at the global routes for a trial
# A trial of another grade is judged on the global routes, so it writes its
# layout and the wires' estimate here and leaves detailed routing out.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    estimate_parasitics -global_routing -spef_file $::env(RESULT).spef
    write_db $::env(RESULT).odb
    write_def $::env(RESULT).def
    exit
}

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
