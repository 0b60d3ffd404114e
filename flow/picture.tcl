# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(INPUT)

# Draw cells, SRAMs and signal wires
# The M8 and M9 mesh would cover the rest, so it is left out.
save_image -width 640 -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(RESULT)
