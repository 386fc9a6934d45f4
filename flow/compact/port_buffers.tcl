# Port buffers that the repairs keep
#
# Sourced ahead of global placement, before the flow's own buffering step. Timing-driven placement
# and setup repair may take a port's buffer out and leave the port on logic, which the electrical
# rules of sign-off refuse. The router's own setting that keeps every port's buffer through the
# repairs is in the tools folder, beside the other tool-specific files.
source [file join [file dirname [info script]] .. .. tools keep_port_buffers.tcl]
