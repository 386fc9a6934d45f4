# BOLIDE-VCU constraints, 1.2 GHz speed grade, shift-mode timing views

set vcu_mode shift
set vcu_views 1
source [file join [file dirname [info script]] bolide_vcu.sdc]

# Free the scan enable, so that its own arcs reach the model. Held at 1, it leaves the conditional
# fall arc as the only arc from CLK to GCLK of every ASAP7 clock gate, so the timer loses the rising
# edge behind each gate and with it the checks of the gated registers and of most scan inputs.
unset_case_analysis [get_ports test_se]
