# Power grid

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(INPUT)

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
# The M5 straps also cross the SRAMs' M4 supply bars. The M6 straps of the
# two nets lie half a pitch apart, so each M8 strap covers M6 of its own net
# alone.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# Mesh on M8 and M9
# Each M8 strap is centred on an M6 strap of the same net, four M6 pitches apart.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.5 -pitch 21.6 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.7

# Join the layers
# M7 carries no straps, so M6 reaches M9 through stacked vias alone, which
# pass M8 only where an M8 strap of the same net lies. The cut pitches keep
# the V6 to V8 cuts at the spacing that the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The core's M5 straps pass over each SRAM and join its M4 bars.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
