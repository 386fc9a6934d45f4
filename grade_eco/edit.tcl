# Release 2.2 edit: first-error logging on the grade's spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_ECO_IN).odb $::env(VCU_ECO_IN).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

# The cell that drives a pin, and a check that a pin is on the net that the plan names
proc driver_of {inst pin} {
  return [driver [pin_net $inst $pin]]
}

proc expect_net {inst pin name} {
  set net [pin_net $inst $pin]
  if {[$net getName] ne $name} {
    error "ECO: [$inst getName]/$pin is on [$net getName], the plan expects $name"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers, clock gates and flip-flops of the design that the plan reads or changes
set valid_reg [find_inst {u_regs.error_log_valid$_DFF_P_}]
set uncorr_reg [find_inst {uncorr_valid$_DFF_P_}]
set status_reg [find_inst {u_regs.error_status[1]$_DFF_P_}]
set log_gate [find_inst u_regs.u_gate_error_log.u_icg]
foreach bit {0 1 4 8 9} {
  set rdata($bit) [find_inst "u_regs.acc_rdata\[$bit\]\$_DFF_P_"]
}

# Nets that the new logic reads: register outputs (QN), the decodes of the read multiplexer and of the
# ERR_STATUS write, and the synchronous reset, each checked at a pin that the plan names
set status_d [driver_of $status_reg D]
set net(write_es_n) [expect_net $status_d B3 _022770_]

# The ERR_STATUS write decode is a NAND2xp33 that already drives four loads, so the new logic takes its
# own copy of that NAND from the decode's two inputs
set status_nand [driver $net(write_es_n)]
set net(status_word) [expect_net $status_nand A _018651_]
set net(write_valid) [expect_net $status_nand B _018704_]
set net(uncorr) [expect_net $status_d A1 _018725_]
set net(uncorr_n) [pin_net $uncorr_reg QN]
set net(valid_n) [pin_net $valid_reg QN]
set net(wdata4_n) [pin_net [find_inst {u_apb.acc_wdata[4]$_DFF_P_}] QN]
set net(count1_n) [pin_net [find_inst {uncorr_count[1]$_DFF_P_}] QN]
set net(count2_n) [pin_net [find_inst {uncorr_count[2]$_DFF_P_}] QN]
set net(count3) [expect_net [find_inst _057636_] Y _022583_]
set log_or [driver_of $log_gate ENA]
set net(reset_n) [expect_net $log_or A net5405]
set net(reset) [expect_net $valid_reg D net4447]

# Read acc_wdata[1] behind the gate that ands it with rst_n, whose net stays on M1 to M5, and not at
# the register, whose net also runs on M6. The reset term changes nothing, since the reset also
# forces every register that arm reaches.
set wdata1_gate [find_inst _055808_]
expect_net $wdata1_gate A [[pin_net [find_inst {u_apb.acc_wdata[1]$_DFF_P_}] QN] getName]
expect_net $wdata1_gate B [$net(reset_n) getName]
set net(wdata1_reset) [pin_net $wdata1_gate Y]

# Decodes and terms of the read multiplexer
set read4_or [driver_of [driver_of $rdata(4) D] A]
set net(term4) [expect_net $read4_or A3 _022240_]
set net(status_n) [expect_net [find_inst _057262_] A1 _022203_]
set read1_nor [driver_of $rdata(1) D]
set net(products1) [expect_net $read1_nor A _022218_]
set net(zero) [expect_net $read1_nor B _022210_]
set read8_and [driver_of [driver_of $rdata(8) D] A]
set net(id_n) [expect_net $read8_and E _022199_]
set read0_term [driver_of [driver_of [driver_of $rdata(0) D] A] D]
expect_net $read0_term C1 _022199_
set read9_and [driver_of [driver_of $rdata(9) D] A]
expect_net $read9_and E _022234_
set net(id) [expect_net [find_inst _057256_] A _018696_]
set net(config) [expect_net [find_inst _057291_] A _018656_]

# New logic, in order. Each gate: name, function, input nets, and the pins that its output takes over.
# Functions map onto the spare kinds below.
set gates {
  wdata1_n  inv   {wdata1_reset}                   {}
  write_n   nand2 {status_word write_valid}        {}
  arm       nor2  {write_n wdata1_n}               {}
  valid_d   nor2  {reset_n uncorr_n}               {valid_reg D}
  log_open  ao22  {uncorr valid_n arm arm}         {log_or B}
  keep      nor2  {valid_n arm}                    {}
  many      nand2 {count1_n count2_n}              {}
  event_n   aoi21 {uncorr keep many}               {}
  clear4    nor2  {write_n wdata4_n}               {}
  hold      oai21 {overflow_n clear4 event_n}      {}
  over_d    ao22  {reset hold reset count3}        {overflow D}
  term4_n   oai21 {status_n overflow_n term4}      {}
  term4_new inv   {term4_n}                        {read4_or A3}
  read1     aoi21 {products1 id_n zero}            {rdata1 D}
  read9     nor2  {id config}                      {read9_and E}
  one       one   {}                               {read0_term C1 read8_and E}
}

# Spare kinds that can serve each function, with the pins that take the inputs
set forms {
  nor2  {{nor2 {A B}} {aoi {A1 A2 B} {0 0 1}}}
  nand2 {{nand2 {A B}} {oai {A1 A2 B} {0 0 1}}}
  aoi21 {{aoi {A1 A2 B}}}
  oai21 {{oai {A1 A2 B}}}
  ao22  {{mux {A1 A2 B1 B2}}}
  inv   {{inv0 {A}} {inv1 {A}}}
  one   {{inv0 {}} {inv1 {}}}
}

set sink_inst [dict create valid_reg $valid_reg log_or $log_or read4_or $read4_or rdata1 $rdata(1) \
  read9_and $read9_and read0_term $read0_term read8_and $read8_and]

# Free spare cells by cluster and kind
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    dict set free $cluster $kind $inst
  }
}
if {[dict size $free] == 0} {
  error "ECO: no spare cells in the database"
}

# Take the spare flop nearest the logic for dir_uncorr_over; its clock and scan pins stay
proc nearest {kinds x y} {
  upvar free free
  set best ""
  set best_distance 0
  dict for {cluster cells} $free {
    foreach kind $kinds {
      if {![dict exists $cells $kind]} continue
      lassign [location [dict get $cells $kind]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $cluster $kind]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare of kind $kinds"
  }
  lassign $best cluster kind
  set inst [dict get $free $cluster $kind]
  dict unset free $cluster $kind
  return [list $inst $kind $best_distance]
}

proc centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

set ::eco_moved {}
set ::eco_touched {}
set ::eco_rewired {}
proc touch {net} {
  dict set ::eco_touched [$net getName] $net
}

# A net that is new or loses a pin is routed again from scratch; one that only gains a pin keeps its
# wires, and the router adds a branch
proc rewire {net} {
  dict set ::eco_rewired [$net getName] $net
}

# Spare logic is dont_touch, which stops reconnection, so the flag is lifted for the move and put back
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    rewire $old
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  touch $net
  lappend ::eco_moved "[$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]"
}

lassign [centre [list $valid_reg $status_reg $log_gate $rdata(4)]] x y
lassign [nearest flop $x $y] flop kind distance
set net(overflow_n) [pin_net $flop QN]
dict set sink_inst overflow $flop
puts [format "ECO: overflow  flop   %-18s %6.2f um from the error registers" [$flop getName] [expr {double($distance) / $dbu}]]
set used [list [list overflow flop [$flop getName]]]

# Place each gate on the nearest free spare that can serve it, measured from the cells that drive its
# inputs on existing nets and the cells whose pins it takes over. Functions that only one spare kind
# serves choose first, so that the forms which stand in for NOR2 and NAND2 don't take their cells.
set order {}
foreach {name function inputs sinks} $gates {
  lappend order [list $name $function $inputs $sinks [llength [dict get $forms $function]]]
}
# A gate's anchors are the cells that drive its inputs, found through the new gates above it, and the
# cells whose pins it takes over
proc anchors_of {name} {
  upvar #0 gates gates net net sink_inst sink_inst
  set anchors {}
  foreach {gate function inputs sinks} $gates {
    if {$gate ne $name} continue
    foreach input $inputs {
      if {[info exists net($input)]} {
        lappend anchors [driver $net($input)]
      } else {
        lappend anchors {*}[anchors_of $input]
      }
    }
    foreach {sink pin} $sinks {
      lappend anchors [dict get $sink_inst $sink]
    }
  }
  return $anchors
}

foreach item [lsort -integer -index 4 $order] {
  lassign $item name function
  set anchors [anchors_of $name]
  if {![llength $anchors]} {
    error "ECO: gate $name joins no cell of the design"
  }
  lassign [centre $anchors] x y
  set kinds [lmap form [dict get $forms $function] {lindex $form 0}]
  set choice($name) [nearest $kinds $x $y]
}

# Connect the gates in the order of the list, since each may read the ones above it
foreach {name function inputs sinks} $gates {
  lassign $choice($name) inst kind distance
  foreach form [dict get $forms $function] {
    if {[lindex $form 0] eq $kind} {
      set pins [lindex $form 1]
      set picks [expr {[llength $form] > 2 ? [lindex $form 2] : [lsearch -all $pins *]}]
    }
  }
  foreach pin $pins index $picks {
    move_pin $inst $pin $net([lindex $inputs $index])
  }
  set output [odb::dbNet_create $block "eco22_$name"]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch $kept
  touch $output
  rewire $output
  set net($name) $output
  foreach {sink pin} $sinks {
    move_pin [dict get $sink_inst $sink] $pin $output
  }
  lappend used [list $name $function [$inst getName]]
  puts [format "ECO: %-9s %-6s %-18s %6.2f um from its nets' cells" $name $function [$inst getName] \
          [expr {double($distance) / $dbu}]]
}

# Check the edit against the comparison of the two releases' syntheses: each changed register must lie
# behind a new gate, and the one register that only release 2.2 has is the spare flop
proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]
}

proc reached_registers {inst} {
  set found {}
  set seen {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
      lappend found [string map {\\ ""} [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach next [[$iterm getNet] getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] ni {SI SE}} {
          lappend queue [$next getInst]
        }
      }
    }
  }
  return $found
}

set reached {}
foreach item $used {
  lappend reached {*}[reached_registers [find_inst [lindex $item 2]]]
}
set reached [lsort -unique $reached]
set file [open $::env(VCU_ECO_CHANGED)]
set changed [split [string trim [read $file]] \n]
close $file
set added_register {u_regs.uncorr_overflow$_DFF_P_}
set missed {}
foreach name $changed {
  set name [string map {\\ ""} $name]
  if {$name eq $added_register} continue
  if {$name ni $reached} {
    lappend missed $name
  }
}
if {$added_register ni [lmap name $changed {string map {\\ ""} $name}]} {
  lappend missed "$added_register (not in the list)"
}
puts "ECO: [llength $changed] changed registers, [llength $reached] registers behind the edit"
if {[llength $missed] > 0} {
  error "ECO: changed registers that the edit does not reach: [llength $missed] ([lrange $missed 0 9])"
}

# Take the wires off every new net and every net that lost a pin; the route step routes them again
dict for {name item} $::eco_rewired {
  set wire [$item getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Record of the edit: spares used, pins moved and nets touched
set file [open $::env(VCU_ECO_REPORT) w]
foreach item $used {
  lassign $item name function spare
  set inst [find_inst $spare]
  lassign [location $inst] x y
  puts $file [format "used %s %s %s %.3f %.3f" $spare $name $function [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach pin $::eco_moved {
  puts $file "moved $pin"
}
foreach name [lsort [dict keys $::eco_touched]] {
  puts $file "touched $name"
}
close $file
set names_file [open $::env(VCU_ECO_REPORTS)/eco22_registers.txt w]
puts $names_file "[$flop getName] $added_register"
close $names_file
set touched_file [open $::env(VCU_ECO_REPORTS)/eco22_touched.txt w]
puts $touched_file [join [lsort [dict keys $::eco_touched]] \n]
close $touched_file
set rewired_file [open $::env(VCU_ECO_REPORTS)/eco22_rewired.txt w]
puts $rewired_file [join [lsort [dict keys $::eco_rewired]] \n]
close $rewired_file
set branched_file [open $::env(VCU_ECO_REPORTS)/eco22_branched.txt w]
puts $branched_file [join [lsort [lmap name [dict keys $::eco_touched] {
  expr {[dict exists $::eco_rewired $name] ? [continue] : $name}
}]] \n]
close $branched_file
puts "ECO: [llength $used] spare cells used, [llength $::eco_moved] pins moved, [dict size $::eco_touched] nets touched,\
  [dict size $::eco_rewired] of them new or losing a pin"

# Spare cells left for a later ECO, by kind
set left {}
dict for {cluster cells} $free {
  dict for {kind inst} $cells {
    dict incr left $kind
  }
}
set total 0
dict for {kind count} $left {
  incr total $count
}
puts "ECO: $total spare cells left: [join [lmap kind [lsort [dict keys $left]] {format %s=%d $kind [dict get $left $kind]}] {, }]"
orfs_write_db $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(VCU_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).sdc
write_def $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).def
