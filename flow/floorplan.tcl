# Floorplan

set core_width 218.7
set core_height 121.5
set core_margin 2.16
set bank_channel 6.0
set macro_halo [expr {$bank_channel / 2}]
set tap_distance 25

source [file join [file dirname [info script]] libraries.tcl]

# Read technology, cells and SRAMs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}

# Read the netlist
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and SRAM area
# Each flop is counted at the area of the scan flop that replaces it after
# the floorplan, so the starting utilization includes scan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [$db findMaster [regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_}]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]

# Fix the outline of the RTL freeze
# The core keeps the size that the frozen netlist gave at 53% and 1.8:1, so
# that a later netlist changes the utilization and not the outline.
set site_width 0.054
set row_height 0.270
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Find the SRAMs
set lane_buffers [dict create]
set capture_banks [dict create]
set reference_banks [dict create]
set profile_rams {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeregfile_32x46 {
            # Take the lane from the port that clocks the write side
            set clock_ports [lmap bterm [[[$inst findITerm wclk] getNet] getBTerms] {$bterm getName}]
            if {![regexp {^rx_clk([0-3])$} [lindex $clock_ports 0] -> lane]} {
                error "floorplan: $name is not written on a lane clock"
            }
            dict set lane_buffers $lane $inst
        }
        fakeram_256x64 {
            # Take block and bank from the instance path
            set bank [lindex [regexp -all -inline {[0-9]+} $name] end]
            if {![regexp {(cap|ref)} $name -> kind] || $bank eq ""} {
                error "floorplan: cannot tell the block and bank of $name"
            }
            if {$kind eq "cap"} {
                dict set capture_banks $bank $inst
            } else {
                dict set reference_banks $bank $inst
            }
        }
        fakeram7_64x256 {
            lappend profile_rams $inst
        }
    }
}
if {[dict size $lane_buffers] != 4 || [dict size $capture_banks] != 4 ||
    [dict size $reference_banks] != 4 || [llength $profile_rams] != 1} {
    error "floorplan: expected 4 elastic buffers, 4 + 4 banks and 1 profile SRAM"
}

# Leave the west edge to the elastic buffers
# The buffers stand above the capture row while four of them fit there; on
# a lower core the capture row moves east of the buffers instead.
set bank_master [$db findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set buffer_master [$db findMaster fakeregfile_32x46]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set lane_bottom [expr {$core_bottom + $bank_height + $bank_channel}]
set capture_left $core_left
if {$core_top - $lane_bottom < 4 * $buffer_height} {
    set lane_bottom $core_bottom
    set capture_left [expr {$core_left + $site_width * ceil(($buffer_width + $bank_channel) / $site_width)}]
}

# Place the capture banks along the south edge, west half
# Pins face east, each into the channel before the next bank.
foreach bank {0 1 2 3} {
    set x [expr {$capture_left + $bank * ($bank_width + $bank_channel)}]
    place_macro -macro_name [[dict get $capture_banks $bank] getName] -location [list $x $core_bottom] -orientation MY
}
set capture_row_right [expr {$capture_left + 4 * $bank_width + 3 * $bank_channel}]

# Place the reference banks along the south edge, east half
# Pins face west, each into the channel after the bank before.
foreach bank {0 1 2 3} {
    set x [expr {$core_right - (4 - $bank) * $bank_width - (3 - $bank) * $bank_channel}]
    place_macro -macro_name [[dict get $reference_banks $bank] getName] -location [list $x $core_bottom] -orientation R0
}
set reference_row_left [expr {$core_right - 4 * $bank_width - 3 * $bank_channel}]

# Place the elastic buffers on the west edge
# Lane 0 is northmost and every buffer's pins face east into its lane logic.
set lane_pitch [expr {($core_top - $lane_bottom) / 4.0}]
foreach lane {0 1 2 3} {
    set band_top [expr {$core_top - $lane * $lane_pitch}]
    set y [expr {$core_bottom + $row_height * round(($band_top - ($lane_pitch + $buffer_height) / 2 - $core_bottom) / $row_height)}]
    place_macro -macro_name [[dict get $lane_buffers $lane] getName] -location [list $core_left $y] -orientation MY
}

# Place the profile SRAM at the north edge, left of centre
# Its pins face east into the coefficient registers of the drive filter.
set profile_master [$db findMaster fakeram7_64x256]
set profile_width [expr {[$profile_master getWidth] / double($dbu)}]
set profile_height [expr {[$profile_master getHeight] / double($dbu)}]
set profile_right [expr {$core_left + 0.45 * $core_width}]
set x [expr {$core_left + $site_width * round(($profile_right - $profile_width - $core_left) / $site_width)}]
set y [expr {$core_bottom + $row_height * floor(($core_top - $profile_height - $core_bottom) / $row_height)}]
place_macro -macro_name [[lindex $profile_rams 0] getName] -location [list $x $y] -orientation MY
set profile_right [expr {$x + $profile_width}]

# Fix every SRAM
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Cut rows around the SRAMs and add taps
# Half a channel of halo on every side leaves no row between two banks.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Place the pins
source [file join [file dirname [info script]] pins.tcl]

# Write the floorplan
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
