# BOLIDE-VCU constraints, 1.2 GHz speed grade, mbist mode

set vcu_mode mbist
source [file join [file dirname [info script]] bolide_vcu.sdc]
