# BOLIDE-VCU constraints, shift-mode timing views

set vcu_mode shift
set vcu_views 1
source [file join [file dirname [info script]] bolide_vcu.sdc]

