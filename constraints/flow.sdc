# BOLIDE-VCU constraints, flow mode

set vcu_mode flow
source [file join [file dirname [info script]] bolide_vcu.sdc]
