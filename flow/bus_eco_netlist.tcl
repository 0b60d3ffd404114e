# Host bus ECO on the synthesized netlist

# Read the views and the netlist
source [file join [file dirname [info script]] libraries.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Make the same edit as on the routed layout
source [file join [file dirname [info script]] bus_eco_logic.tcl]

# Write the patched netlist
write_verilog $::env(RESULT)
