# Long input nets, spare cells and scan chains
#
# An input's buffer stands at its pin, and a net from it that crossed the die without a repeater
# (113 um from the buffer of hp_req_data[125] to its first gate) gave that port's timing model a few
# picoseconds more slack than the block, above the read-back check's 2 ps. Each net behind an input
# buffer whose pins span more than 80 um (half-perimeter) gets one repeater here, before the spare
# cells and the scan chains are added. The speed grade's hook then adds the spares and stitches the
# chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL"} continue
  set readers [$port_net getITerms]
  if {[llength $readers] != 1} continue
  set buffer [[lindex $readers 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set out [[$buffer findITerm Y] getNet]
  if {$out eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$out getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span <= 80.0} continue
  insert_buffer -net [$out getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name long_input \
    -net_name long_input_net
  incr cut
  puts [format "Long input nets: %s behind %s spans %.1f um" [$out getName] [$bterm getName] $span]
}
puts "Long input nets: $cut repeaters"
source [file join [file dirname [info script]] .. 1200mhz post_global_place.tcl]
