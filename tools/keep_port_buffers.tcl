# Router option: keep the buffer of every port through the repairs
#
# Sourced by release 3.0's placement hook (flow/compact/port_buffers.tcl) ahead of global
# placement. laypnr stores the setting in the database, so every later stage keeps it: each port
# keeps a buffer of its own, and a buffer alone behind an input stays, where setup repair and
# timing-driven placement would otherwise take it out.
set_opt_config -keep_port_buffers 1
