# BOLIDE-VCU constraints, 1.2 GHz speed grade, func mode

set vcu_mode func
source [file join [file dirname [info script]] bolide_vcu.sdc]
