# Port buffers that the repairs keep
#
# Sourced ahead of global placement. Every port gets its buffer here, as the flow's own buffering
# step would give it, and each of these buffers is kept from removal and resizing: otherwise
# timing-driven placement and setup repair may take a port's buffer out and leave the port on
# logic, which the electrical rules of sign-off refuse. The flow's own buffering step is skipped.

set_dont_use $::env(DONT_USE_CELLS)

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports

set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added] == 0} {
  error "port_buffers: no port buffer was inserted"
}
set_dont_touch [get_cells $added]
set ::env(DONT_BUFFER_PORTS) 1
puts "Port buffers: [llength $added] inserted and kept from removal"
