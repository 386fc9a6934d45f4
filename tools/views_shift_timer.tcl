# Shift-mode model timer settings

# Time the inputs of a gate one by one, as openroad does in the read-back. laypnr otherwise adds a
# delay for inputs that carry one net and switch together, and the reset bypass gate (OA222x2, A2
# and C1 both on the buffered rst_core_n) then cost the model 13.70 ps of setup slack at SS.
set_joint_inputs 0
