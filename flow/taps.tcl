# Rows and taps

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set tap TAPCELL_ASAP7_75t_L

# Cut the rows around the macros
cut_rows -halo_width_x $::vcu_row_halo -halo_width_y $::vcu_row_halo

# Remove rows too short to hold a tap pair, so no cell can land out of a tap's reach
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[vcu_um [expr {[$box xMax] - [$box xMin]}]] < $::vcu_min_row} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Taps: removed $removed rows shorter than $::vcu_min_row um"

tapcell -distance 25 -tapcell_master $tap -endcap_master $tap
