# Timing corners

# Name the corners
# A stage that writes one corner's views sets corners to that one alone.
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner_tags {slow SS fast FF}
set group_dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122}

# Read logic in three Vt, RVT flops and SRAMs for each corner
# The SRAMs have one view, which serves both corners under the derates of
# the constraints.
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    dict for {group date} $group_dates {
        foreach vt {L R SL} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
        }
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Bar cells as in synthesis
# The route stage's size-down pass alone takes the barred x1p and xp sizes.
# The bar keeps synthesis and the placer's repairs on the kit flow's usual
# cells; the size-down pass swaps only cells with slack to spare, and release
# 2.0 routed 2,263 such cells with no violation and passed the sign-off's
# DRC. Held to this list, the pass would leave at least 74.6 um2 more logic,
# over its 7,500 um2 goal.
set_dont_use {DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
