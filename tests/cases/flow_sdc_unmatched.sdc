# Constraint on a port that does not exist

set vcu_mode flow
source [file join [file dirname [info script]] .. .. constraints bolide_vcu.sdc]

# Misspell a link intake port
set_input_delay 500 -clock clk_core [get_ports {link_dta[0]}]
