# BOLIDE-VCU constraints, 1.2 GHz speed grade, flow mode

set vcu_mode flow
source [file join [file dirname [info script]] bolide_vcu.sdc]
