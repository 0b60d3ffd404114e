# Power grid

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# Straps on M7 under the M9 straps
# M7 stays at 0.544 um, under the rule's widest of 0.64 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.256 -pitch 10.8 -offset 1.5

# Mesh on M8 and M9
# Each M8 strap lies over an M6 strap of its own net, so that M6, M7 and M8
# meet in one stack wherever an M7 strap crosses. The M9 pairs stand 10.8 um
# apart and start 1.5 um into the core, so that both nets pass over the
# elastic buffers on the west edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 1.5

# Join the layers
# The cut pitches keep the V6 cuts 46 nm apart and the V8 cuts 74 nm, over
# the deck's 45 and 57 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Find each SRAM cell and orientation
set sram_kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set sram_kinds [list [$master getName] [$inst getOrient]] [expr {[$master getWidth] / double($dbu)}]
    }
}

# SRAM grids
# Dense M5 straps cross every M4 supply bar of an SRAM within half a micron,
# and M6 straps at twice the core density carry them to the core's M7. The
# M5 straps keep 0.3 um clear of the signal pins, which lie on the east edge
# after MY and on the west edge at R0. The halo keeps the core straps 0.7 um
# off an SRAM. It must stay under half the 1.5 um gap between two elastic
# buffers, since overlapping halos leave a supply bar without its vias.
set sram_halo 0.7
set sram_strap_step 0.54
dict for {kind width} $sram_kinds {
    lassign $kind cell orient
    if {$orient eq "MY"} {
        set offset [expr {fmod($width - 0.4, $sram_strap_step)}]
        if {$offset < 0.3} {
            set offset [expr {$offset + $sram_strap_step}]
        }
    } else {
        set offset 0.4
    }
    set grid sram_${cell}_$orient
    define_pdn_grid -name $grid -macro -cells "^$cell\$" -orient $orient -voltage_domains CORE -halo $sram_halo
    add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing [expr {$sram_strap_step - 0.216}] \
        -pitch [expr {2 * $sram_strap_step}] -offset $offset
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.513
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

# Check both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
