# Spare cell listing

set kinds {
  nand2 NAND2* nor2 NOR2* inv0 INV* inv1 INV* aoi AOI* oai OAI* mux {AO22* MUX*} xor XOR2* buf BUF*
  flop SDFH* tie TIELO*
}
set failures {}

proc fail {reason} {
  global failures
  lappend failures $reason
  puts "spares: FAIL $reason"
}

proc stop {} {
  global failures
  puts "spares: FAIL [llength $failures] failures, first: [lindex $failures 0]"
  exit 1
}

# The instance and pin that drive a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a net reaches back through buffers, hold buffers and inverters, and the number of
# those stages
proc source_port {net} {
  set stages 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $stages]
    }
    set iterm [driver $net]
    if {$iterm eq "" || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [list "" $stages]
    }
    set net [[[$iterm getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "" $stages]
    }
    incr stages
  }
  return [list "" $stages]
}

# The scan flop or scan input port that feeds a scan input, through buffers, hold buffers and
# inverters
# Repair may turn a scan buffer into a pair of inverters, so both are followed.
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[string match test_si* [$bterm getName]] ? [$bterm getName] : ""}]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "QN"} {
      return [[$iterm getInst] getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[[$iterm getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Read the layout
if {![info exists ::env(VCU_DEF)] || $::env(VCU_DEF) eq ""} {
  fail "VCU_DEF is not set"
  stop
}
if {[info exists ::env(VCU_PLATFORM)] && $::env(VCU_PLATFORM) ne ""} {
  set platform $::env(VCU_PLATFORM)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  fail "neither VCU_PLATFORM nor FLOW_HOME is set"
  stop
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef {*}[lsort [glob -nocomplain $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] \
  $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef]
foreach file [list {*}$lefs $::env(VCU_DEF)] {
  if {![file exists $file]} {
    fail "no file $file"
    stop
  }
}
puts "spares: reading $::env(VCU_DEF)"
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(VCU_DEF)
} message]} {
  fail "cannot read the layout: $message"
  stop
}

if {[catch {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the spares by name
  set clusters {}
  set masters {}
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} $name -> cluster kind]} {
      fail "unexpected spare name $name"
      continue
    }
    set master [$inst getMaster]
    dict incr masters [$master getName]
    dict set clusters $cluster $kind $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  if {![dict size $clusters]} {
    fail "no spare cells (no instance named spare_*)"
    stop
  }

  # Counts by master
  puts "spares: $count instances in [dict size $clusters] clusters, [format %.2f $area] um2"
  foreach master [lsort [dict keys $masters]] {
    puts [format "spares:   %-24s %4d" $master [dict get $masters $master]]
  }

  # Check each cluster
  foreach cluster [lsort -integer [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    set missing {}
    dict for {kind patterns} $kinds {
      if {![dict exists $members $kind]} {
        lappend missing $kind
        continue
      }
      set master [[[dict get $members $kind] getMaster] getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $master]} {
          set matched 1
        }
      }
      if {!$matched} {
        fail "spare_${cluster}_$kind is a $master"
      }
    }
    if {[llength $missing]} {
      fail "cluster $cluster lacks [join $missing {, }]"
      continue
    }
    foreach kind [dict keys $members] {
      if {![dict exists $kinds $kind]} {
        fail "spare_${cluster}_$kind is not of the mix"
      }
    }

    # Position, as the centre of the members
    set sum_x 0.0
    set sum_y 0.0
    dict for {kind inst} $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [dict size $members]
    set tie [dict get $members tie]
    set tie_net [[$tie findITerm L] getNet]
    if {$tie_net eq "NULL"} {
      fail "spare_${cluster}_tie drives no net"
      continue
    }

    # Logic inputs on the cluster's tie, outputs open
    dict for {kind inst} $members {
      if {$kind in {tie flop}} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL" || $net ne $tie_net} {
            fail "[$inst getName] $pin is not on spare_${cluster}_tie"
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          fail "[$inst getName] $pin is not open"
        }
      }
    }

    # Check the flop's tied data, its clock from the clk_core tree, and its scan pins
    set flop [dict get $members flop]
    set flop_name [$flop getName]
    if {[[$flop findITerm D] getNet] ne $tie_net} {
      fail "$flop_name D is not on spare_${cluster}_tie"
    }
    set clock_net [[$flop findITerm CLK] getNet]
    set clock_text "no clock"
    if {$clock_net eq "NULL"} {
      fail "$flop_name CLK is open"
    } else {
      lassign [source_port $clock_net] port stages
      set clock_text "[$clock_net getName] ($stages buffers from $port)"
      if {$port ne "clk_core"} {
        fail "$flop_name CLK ([$clock_net getName]) does not reach clk_core through buffers"
      } elseif {$stages == 0} {
        fail "$flop_name CLK is on the clk_core port net, not on a tree buffer"
      }
    }
    set enable_net [[$flop findITerm SE] getNet]
    if {$enable_net eq "NULL" || [lindex [source_port $enable_net] 0] ne "test_se"} {
      fail "$flop_name SE does not reach test_se"
    }
    set scan_net [[$flop findITerm SI] getNet]
    set previous [expr {$scan_net eq "NULL" ? "" : [scan_source $scan_net]}]
    if {$previous eq ""} {
      fail "$flop_name SI is not fed by a scan flop or a scan input"
    }
    puts [format "spares: cluster %3d at (%.2f, %.2f) um, %d cells, flop clock %s, scan in from %s" $cluster \
            [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}] $size $clock_text $previous]
  }
} message]} {
  fail "listing stopped: $message"
}

if {[llength $failures]} {
  stop
}
puts "spares: PASS [dict size $clusters] clusters, $count instances, [format %.2f $area] um2"
exit 0
