# Release 1.1: route the nets that the edit touched, leaving every other wire where it can stay

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_ECO_IN).odb $::env(VCU_ECO_IN).sdc
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Nets of the cells that the edit and its repair added
set touched {}
foreach report {eco_1_edit eco_3_repair} {
  set file [open $::env(VCU_ECO_REPORTS)/$report.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] ne "added"} continue
    set inst [$block findInst [lindex $line 1]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  close $file
}
puts "ECO: [dict size $touched] nets touched"

# Take the wires off the touched nets and route them again, first globally, then in detail
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # Reconnect one pin so that the incremental global route takes up the net
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
set unguided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "ECO: $unguided touched nets have no global route"
}

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(VCU_ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# Record the touched nets; the router may also move wires of other nets to make way, and sign-off's
# frozen check counts every net whose wiring differs from the start
set file [open $::env(VCU_ECO_REPORT) w]
dict for {name net} $touched {
  puts $file "rerouted $name"
}
close $file
check_antennas
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(VCU_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).sdc
