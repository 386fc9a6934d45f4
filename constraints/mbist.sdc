# BOLIDE-VCU constraints, mbist mode

set vcu_mode mbist
source [file join [file dirname [info script]] bolide_vcu.sdc]
