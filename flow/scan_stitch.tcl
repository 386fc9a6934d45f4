# Scan chains by location

set block [ord::get_db_block]
set band_height 10.0
set sync_pattern $::env(VCU_SYNC_PATTERN)

proc vcu_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name the clock port behind a clock pin, through gates and buffers
proc vcu_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [vcu_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

proc vcu_centre {inst} {
  set box [$inst getBBox]
  return [list [vcu_um [expr {([$box xMin] + [$box xMax]) / 2}]] [vcu_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc vcu_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Collect the scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [vcu_clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk_core clk_apb}} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

# Readers of a net, scan inputs aside
proc vcu_readers {net} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend readers $iterm
    }
  }
  return $readers
}

# The flop that a first stage feeds alone, through buffers and inverters
proc vcu_follower {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set readers [vcu_readers $net]
    if {[llength $readers] != 1} {
      return ""
    }
    set reader [lindex $readers 0]
    set master [[$reader getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$reader getMTerm] getName] eq "D"} {
      return [$reader getInst]
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      return ""
    }
    set net [[[$reader getInst] findITerm Y] getNet]
  }
  return ""
}

# Keep each synchronizer's first stage just ahead of the stage that it feeds, so that no chain ends on it
# and the first stage feeds nothing else
proc vcu_units {insts pattern} {
  set follower {}
  set taken {}
  foreach inst $insts {
    if {![string match $pattern [$inst getName]]} continue
    set next [vcu_follower $inst]
    if {$next eq ""} {
      error "synchronizer stage [$inst getName] feeds more than one flop"
    }
    dict set follower $inst $next
    dict set taken $next 1
  }
  set units {}
  foreach inst $insts {
    if {[dict exists $taken $inst] && ![dict exists $follower $inst]} continue
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    lappend units $unit
  }
  return $units
}

# Order units in a snake over horizontal bands
proc vcu_snake_sorted {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign [vcu_centre [lindex $unit 0]] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list [expr {$band * 100000.0 + ($band % 2 ? -$x : $x)}] $unit]
  }
  return [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
}

# Split ordered units into chains of nearly equal flop counts
proc vcu_split {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  set index 1
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$index < $count && $done >= double($total) * $index / $count} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

proc vcu_place_near {inst target} {
  set box [$target getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Drop the tie-off, or the buffer behind it, that drove a scan output before stitching
proc vcu_free_output {net} {
  set driver [vcu_driver $net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  $driver disconnect
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
      vcu_free_output $input
      odb::dbNet_destroy $input
    }
  }
}

proc vcu_stitch {chain index} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  # Scan input port through a buffer to the first flop
  set si_port [[$block findBTerm "test_si\[$index\]"] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buf_$index"]
  set net [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm A] connect $si_port
  [$buffer findITerm Y] connect $net
  vcu_place_near $buffer [lindex $chain 0]

  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Last flop through a buffer to the scan output port
  set so_port [[$block findBTerm "test_so\[$index\]"] getNet]
  vcu_free_output $so_port
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buf_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $so_port
  vcu_place_near $buffer [lindex $chain end]
}

set core_count $::env(VCU_SCAN_CHAINS_CORE)
set chains [vcu_split [vcu_snake_sorted [vcu_units [dict get $flops clk_core] $sync_pattern] $band_height] $core_count]
set apb_chain {}
foreach unit [vcu_snake_sorted [vcu_units [dict get $flops clk_apb] $sync_pattern] $band_height] {
  lappend apb_chain {*}$unit
}
lappend chains $apb_chain

set index 0
foreach chain $chains {
  vcu_stitch $chain $index
  puts "Scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}

# Tie the new buffers to the supplies
global_connect
