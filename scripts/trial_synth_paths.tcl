# Latest path of each unit in a synthesized netlist

# Check the inputs
foreach name {PLATFORM_DIR DESIGN NETLIST SDC OUT TAG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "synth_paths: FAIL $name is not set"
        exit 1
    }
}
foreach name {NETLIST SDC} {
    if {![file isfile $::env($name)]} {
        puts "synth_paths: FAIL $::env($name) is missing"
        exit 1
    }
}

# Read the slow corner views
# The flow's corner script also bars cells, which needs a linked design, so
# the same views are read here.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
dict for {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    foreach vt {L R SL} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# Read the netlist
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Time with ideal clocks and no wires
# The clocks stay ideal, since the netlist has no tree, and the port budgets
# count from the clock edge.
set ::clock_tree_built 0
read_sdc $::env(SDC)
puts "synth_paths: $::env(NETLIST) under $::env(SDC)"

# Sort the endpoints by unit
# A unit is the first level of the instance name, with the lanes taken
# together and the output ports given to the unit that drives them.
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+|g_lane)[.\[]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^dac_} $name]} {
        return u_drive_fir
    }
    if {[regexp {^(hreadyout|hresp|hrdata|irq)} $name]} {
        return u_ahb_slave
    }
    return other
}

set pins [dict create]
foreach pin [sta::endpoints] {
    if {![get_property $pin is_port] && [get_property $pin direction] ne "input"} {
        continue
    }
    dict lappend pins [unit_of [get_full_name $pin]] $pin
}

# Write the latest path into each unit
set path [file join $::env(OUT) synth_paths_$::env(TAG).tsv]
set table [open $path w]
puts $table "# netlist $::env(NETLIST)"
puts $table "# constraints $::env(SDC)"
puts $table [join {unit endpoints slack_ps arrival_ps depth startpoint endpoint} \t]
foreach unit [lsort [dict keys $pins]] {
    set found [find_timing_paths -to [dict get $pins $unit] -path_delay max -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $found]} {
        puts $table [join [list $unit [llength [dict get $pins $unit]] none none none - -] \t]
        continue
    }
    set path_end [lindex $found 0]
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set depth 0
    set arrival 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
        incr depth -1
    }
    puts $table [join [list $unit [llength [dict get $pins $unit]] [format %.1f $slack] [format %.1f $arrival] $depth \
        [get_full_name $start] [get_full_name [get_property $path_end endpoint]]] \t]
    puts "synth_paths: $unit [format %.1f $slack] ps over $depth cells"
}
close $table
puts "synth_paths: wrote $path"
