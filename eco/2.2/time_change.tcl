# Timing of the changed nets

# Read the layout with one corner
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
read_spef $::env(SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report every pin of the changed nets in picoseconds, the kit's unit
# The nets are those that the ECO stage created or gave new pins, read from
# its log, so a tap shows the slack that the rest of its net keeps.
set names {}
set log [open $::env(ECO_LOG)]
while {[gets $log line] >= 0} {
    if {[regexp {^clip_eco: \d+ nets with changed pins: (.*)$} $line -> list]} {
        set names $list
    }
}
close $log
if {![llength $names]} {
    error "time_change: no list of changed nets in $::env(ECO_LOG)"
}

set out [open $::env(RESULT) w]
puts $out "# mode $::env(MODE)\n# corner $::env(CORNER)\n# parasitics $::env(SPEF)"
puts $out "net\tpin\tdirection\tsetup_ps\thold_ps\tslew_ps"
foreach name $names {
    if {[regexp {^spare_g\d+_(hi|lo)$} $name]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set values {}
        foreach property {slack_max slack_min slew_max} {
            set value [get_property $pin $property]
            lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.1f $value] : "-"}]
        }
        puts $out [join [list $name [get_full_name $pin] [get_property $pin direction] {*}$values] \t]
    }
}
close $out
puts "time_change: wrote $::env(RESULT)"
