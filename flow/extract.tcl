# Wire extraction

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(INPUT)

# Give the cuts the platform's via resistances
# The technology LEF has none, so the vias would be extracted as shorts.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read this file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULT)
