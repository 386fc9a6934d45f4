# Output without a delay

# Take the output delay off one viral port, so that its path ends unconstrained
unset_output_delay -clock clk_core [get_ports viral_active]
