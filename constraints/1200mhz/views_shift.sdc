# BOLIDE-VCU constraints, 1.2 GHz speed grade, shift-mode timing views

set vcu_mode shift
set vcu_views 1
source [file join [file dirname [info script]] bolide_vcu.sdc]

