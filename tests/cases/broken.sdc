# Broken constraints

# Read the functional constraints
source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Bound a register that does not exist
set_max_delay 700 -to [get_pins no_such_register/D]

# Leave the DAC valid output untimed
unset_output_delay -clock core_clk [get_ports dac_valid]
