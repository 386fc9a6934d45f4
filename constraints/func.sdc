# BOLIDE-VCU constraints, func mode

set vcu_mode func
source [file join [file dirname [info script]] bolide_vcu.sdc]
