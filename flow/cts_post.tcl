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

# Upsize the tree buffer of each clock net that reaches clock gates over 30 um apart, whose slew the
# tree builder leaves over the limit. Buffering those wires instead delays the gated branches behind
# them and puts port registers off the mean arrival.
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver ""
  set gates 0
  set box {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
    }
    lassign [$inst getLocation] x y
    if {![llength $box]} {
      set box [list $x $y $x $y]
    }
    lassign $box lx ly ux uy
    set box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x)}] [expr {max($uy, $y)}]]
  }
  if {$driver eq "" || !$gates || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign $box lx ly ux uy
  set span [ord::dbu_to_microns [expr {$ux - $lx + $uy - $ly}]]
  if {$span <= 30} continue
  puts [format "Clock tree: %s (%s) drives %d clock gates over %.0f um, now %s" [$driver getName] \
          [[$driver getMaster] getName] $gates $span [$strong_buffer getName]]
  $driver swapMaster $strong_buffer
}

# Drive each SRAM clock pin from a buffer of its own beside the nearest ungated leaf buffer of the
# register tree, on that buffer's input net, so that the macro is clocked with the registers and the
# leaf keeps its own load and slew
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
set index 0
foreach item $::vcu_macro_clocks {
  lassign $item inst net_name
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net buffer
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set source [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [$inst getName] on [$buffer getName] ([[$best getMaster] getName]) from [$source getName]"
  incr index
}
global_connect

# Put each chain in order of clock leaf before hold repair
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time the port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(VCU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
