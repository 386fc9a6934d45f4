# Pin placement by interface

source [file join [file dirname [info script]] geometry.tcl]

lassign [vcu_die] die_lx die_ly die_ux die_uy
set block [ord::get_db_block]

proc vcu_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Macro rows decide where the poison queue and the trackers sit
vcu_macro_plan
lassign $::vcu_poison_gap_x gap_lx gap_ux

# Put the core clock and reset at the north centre
# place_pin centres a pin on its location, so each stands half its length inside the edge to end on it
set centre [expr {($die_lx + $die_ux) / 2}]
set pin_top [expr {$die_uy - 0.2}]
place_pin -pin_name clk_core -layer M5 -location [list $centre $pin_top] -pin_size {0.024 0.4}
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$centre + 1.008}] $pin_top] -pin_size {0.024 0.4}

# North: link intake over the west half, viral over the east half
set link [vcu_ports {link_*}]
set viral [vcu_ports {viral_*}]
set_io_pin_constraint -pin_names $link -region top:[expr {$die_lx + 5}]-[expr {$centre - 5}]
set_io_pin_constraint -pin_names $viral -region top:[expr {$centre + 5}]-[expr {$die_ux - 5}]

# West: home pipeline request and response
set_io_pin_constraint -pin_names [vcu_ports {hp_*}] -region left:[expr {$die_ly + 5}]-[expr {$die_uy - 5}]

# South: poison channel at the queue's gap between the south pairs
set poison [vcu_ports {poison_*}]
set_io_pin_constraint -pin_names $poison -region bottom:[expr {$gap_lx - 20}]-[expr {$gap_ux + 20}]

# East: APB, test, and the APB clock and reset
set east [vcu_ports {apb_* test_* clk_apb rst_apb_n}]
set_io_pin_constraint -pin_names $east -region right:[expr {$die_ly + 5}]-[expr {$die_uy - 5}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 0.192
