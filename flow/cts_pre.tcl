# Clock tree set-up

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder, which would give them a tree of their own
set ::vcu_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::vcu_macro_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::vcu_macro_clocks] macro clock pins held back"
