# BOLIDE-VCU constraints, shift mode

set vcu_mode shift
source [file join [file dirname [info script]] bolide_vcu.sdc]
