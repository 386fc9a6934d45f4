# Shift check case: the shift-mode constraints with the scan enable held at 1 again
source $::env(VCU_SHIFT_SDC)
set_case_analysis 1 [get_ports test_se]
