# BOLIDE-VCU constraints, 1.2 GHz speed grade, shift mode

set vcu_mode shift
source [file join [file dirname [info script]] bolide_vcu.sdc]
