# Clock tree completion and repair

set block [ord::get_db_block]

# True when a net reaches the clock port through buffers only, with no clock gate between
proc vcu_ungated {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Hang each SRAM clock pin on the nearest ungated leaf of the register tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks || ![vcu_ungated $net clk_core]} continue
  lappend leaves [list $net [$driver getInst]]
}
if {![llength $leaves]} {
  error "no ungated leaf of clk_core found for the SRAM clocks"
}
foreach item $::vcu_macro_clocks {
  lassign $item inst net_name
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net buffer
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts "Clock tree: [$inst getName] on [$best getName]"
}

# Put each chain in order of clock leaf before hold repair
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time the port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(VCU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
