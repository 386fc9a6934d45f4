# Power grid

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
lassign [vcu_core] core_lx core_ly core_ux core_uy
lassign [vcu_die] die_lx die_ly die_ux die_uy

# Strap sizes, set from the floorplan IR analysis at 1.25 times the peak power
set m5 [list 0.12 2.7]
set m6 [list 0.288 2.7]
set m7 [list 0.544 5.4]
set top_width 1.6
set top_pitch 10.0

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the whole core
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $m5 0] -spacing 0.072 -pitch [lindex $m5 1] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width [lindex $m6 0] -spacing 0.096 -pitch [lindex $m6 1] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [lindex $m7 0] -spacing 0.128 -pitch [lindex $m7 1] -offset 1.0

# Alternate VDD and VSS every 5 um on M8 and M9 (pdngen offsets reach the strap's centre line), so that each bump has a strap of its own net within 2.5 um
# of its centre (7.5 um at the west and south edges)
set half [expr {$top_pitch / 2}]
set centre [expr {$half / 2}]
set spacing [expr {$half - $top_width}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $spacing -pitch $top_pitch \
  -offset [expr {$centre - $core_ly}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $spacing -pitch $top_pitch \
  -offset [expr {$centre - $core_lx}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts wider than pdngen's default, which breaks the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 supply bars join the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
