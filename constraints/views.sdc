# BOLIDE-VCU constraints, timing views

set vcu_mode func
set vcu_views 1
source [file join [file dirname [info script]] bolide_vcu.sdc]
