# Hand-off view settings

# Timer settings of the shift-mode models
VIEW_SHIFT_TIMER := tools/views_shift_timer.tcl
