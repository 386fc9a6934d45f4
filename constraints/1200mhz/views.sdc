# BOLIDE-VCU constraints, 1.2 GHz speed grade, timing views

set vcu_mode func
set vcu_views 1
source [file join [file dirname [info script]] bolide_vcu.sdc]

# Bound the raw resets to every clocked register with the clock latency counted. A Liberty setup
# arc counts from the block's clock pin, so the model can't carry -ignore_clock_latency, and the
# bound would also end at the bypass mux that case analysis closes, which no model arc can stand for.
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_apb_n}]
set_max_delay $core_period -from [get_ports {rst_core_n rst_apb_n}] -to [all_clocks]
