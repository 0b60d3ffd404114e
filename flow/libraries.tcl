# Cell and SRAM views

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# Read slow corner logic in three Vt
foreach group {AO OA SIMPLE INVBUF} {
    foreach vt {L R SL} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
}

# Read RVT flops and clock gates
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read SRAM views
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells as in synthesis
# Scan flops stay free, since the scan swap and sizing need them.
# The route stage's size-down pass alone takes the barred x1p and xp sizes.
# The bar keeps synthesis and the placer's repairs on the kit flow's usual
# cells; the size-down pass swaps only cells with slack to spare, and release
# 2.0 routed 2,263 such cells with no violation and passed the sign-off's
# DRC. Held to this list, the pass would leave at least 74.6 um2 more logic,
# over its 7,500 um2 goal.
set_dont_use {DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
