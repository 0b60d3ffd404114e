# Delays of a routed layout

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tag $::env(CORNER)

# Read the technology, the cells in three Vt and the SRAMs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}

# Read the corner's logic in three Vt, RVT flops and the SRAM views
foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    foreach vt {L R SL} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout
if {[file extension $::env(LAYOUT)] eq ".odb"} {
    read_db $::env(LAYOUT)
} else {
    read_def $::env(LAYOUT)
}

# Read the port drive and load
# The functional constraints are left out, because their derates would
# widen every delay.
read_sdc $::env(PORT_CONSTRAINTS)

# Read the sign-off's wires
read_spef $::env(SPEF)
report_parasitic_annotation

# Time the asynchronous set and clear of the reset synchronizers
# These arcs are off by default and would be written as zero delays.
set sta_preset_clear_arcs_enabled 1

# Write the delays
write_sdf -divider . -digits 4 -no_timestamp $::env(RESULT)
puts "sdf: [file size $::env(RESULT)] bytes written to $::env(RESULT)"
