# Floorplan IR drop at 1.25 times the estimated peak power

# Reads the first placed database, whose grid is the floorplan's, gives every instance an estimated
# power and feeds each supply at its bump pads only. Environment: VCU_PEAK_MW (peak power estimate),
# VCU_IR_OUT (folder for reports), and the flow's own variables.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source [file join [file dirname [info script]] .. flow layer_rc.tcl]

# Take the kit's sheet (ohm a square) and cut (ohm a cut) resistances, which sign-off's drop
# analysis also uses, in place of the database's, which leave M8 and M9 near zero
set kit_ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
              M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer ohms} $kit_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Legalize in memory only, so that every cell sits on a rail
detailed_placement

set block [ord::get_db_block]
set out $::env(VCU_IR_OUT)
file mkdir $out
set corner slow
set supply 0.7
set factor 1.25
set peak_mw $::env(VCU_PEAK_MW)
set limit_pct 3.0
# Each macro draws its Liberty power at the workload plus the specification's 2.0 or 1.5 mW, as
# sign-off's power check adds them; the peak window measured 4.83 and 4.34 mW (run peak_window)
set macro_mw {fakeram_256x64 4.83 fakeram7_128x64 4.34}
# Take another clock rate's figures from the environment
if {[info exists ::env(VCU_MACRO_MW)]} {
  set macro_mw $::env(VCU_MACRO_MW)
}

# Give each macro its figure, and share the rest of the peak among the cells by area
set macro_total 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_mw [$master getName]]} {
    set macro_total [expr {$macro_total + [dict get $macro_mw [$master getName]]}]
  } elseif {![$master isFiller] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set cell_mw [expr {$peak_mw - $macro_total}]
puts [format "ir: peak %.1f mW, macros %.1f mW, cells %.1f mW, all times %.2f" $peak_mw $macro_total $cell_mw $factor]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_mw [$master getName]]} {
    set mw [dict get $macro_mw [$master getName]]
  } elseif {![$master isFiller] && [$master getType] eq "CORE"} {
    set mw [expr {$cell_mw * [$master getWidth] * double([$master getHeight]) / $cell_area}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * $factor * 1e-3}] -corner $corner
}

# Feed each net at its M9 pins only, the strap segments under the bump pads, as sign-off does:
# points of 1.6 um along each segment
proc write_sources {net_name file volts} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set handle [open $file w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set lx [ord::dbu_to_microns [$box xMin]]
        set ly [ord::dbu_to_microns [$box yMin]]
        set ux [ord::dbu_to_microns [$box xMax]]
        set uy [ord::dbu_to_microns [$box yMax]]
        set size [expr {min($ux - $lx, $uy - $ly)}]
        set steps [expr {max(1, int(ceil(max($ux - $lx, $uy - $ly) / $size)))}]
        for {set step 0} {$step < $steps} {incr step} {
          set fraction [expr {($step + 0.5) / $steps}]
          set x [expr {($ux - $lx) > ($uy - $ly) ? $lx + $fraction * ($ux - $lx) : ($lx + $ux) / 2}]
          set y [expr {($ux - $lx) > ($uy - $ly) ? ($ly + $uy) / 2 : $ly + $fraction * ($uy - $ly)}]
          puts $handle [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts]
          incr count
        }
      }
    }
  }
  close $handle
  if {!$count} {
    error "$net_name has no pins on M9"
  }
  puts "ir: $count $net_name source points"
}

set failed 0
foreach {net volts} [list VDD $supply VSS 0.0] {
  write_sources $net $out/$net.src $volts
  set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
  analyze_power_grid -net $net -corner $corner -vsrc $out/$net.src -voltage_file $out/$net.voltage.csv

  # Take the worst pin from the voltage file
  set handle [open $out/$net.voltage.csv]
  gets $handle
  set worst 0.0
  set pins 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      error "unparsed line in $net.voltage.csv: $line"
    }
    set worst [expr {max($worst, abs($voltage - $volts))}]
    incr pins
  }
  close $handle
  if {!$pins} {
    error "no pins in $net.voltage.csv"
  }
  set pct [expr {100.0 * $worst / $supply}]
  set ok [expr {$pct <= $limit_pct}]
  puts [format "ir: %s worst drop %.1f mV, %.2f%% of %.2f V over %d pins, limit %.1f%%: %s" \
          $net [expr {$worst * 1000}] $pct $supply $pins $limit_pct [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    incr failed
  }
}
exit [expr {$failed ? 1 : 0}]
