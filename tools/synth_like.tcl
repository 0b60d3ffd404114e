# Synthesis like an earlier build

set out_dir [lindex $argv 0]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read slow corner cells
# Only the RVT sequential library is read, so every flop and clock gate is RVT.
foreach group {AO OA SIMPLE INVBUF} {
    foreach vt {L R SL} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read SRAM views last
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin
# Scan cells come in by the layout flow's swap, and the x1p and xp cells are
# barred as in the platform to ease routing.
set_dont_use {DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the design
read_rtl -top $::env(DESIGN) -parameter TAPS=$::env(TAPS) -include $::env(RTL_INCLUDE) {*}$::env(RTL_FILES)

# Keep registers as written
# The sign-off register check pairs the netlist with the RTL, so no register
# may be merged away or stored inverted. Choices whose arms agree are built
# as gates where a four-state simulation of the netlist would need them.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# Apply functional constraints
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# Build and report
# With SYNTH_LIKE the operators are built as in the run that wrote that
# choices file, wherever the RTL is the same. Without it, a small change of
# the RTL draws the whole netlist anew, which could not then be proved
# against a layout of the earlier netlist in useful time.
if {[info exists ::env(SYNTH_LIKE)]} {
    synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $out_dir/stages
}
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt

# Write netlist, register record and choices
write_netlist $out_dir/$::env(DESIGN).v
write_register_record $out_dir/registers.tsv
report_choices > $out_dir/choices.txt
