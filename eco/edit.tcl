# Release 1.1 edit: read-and-clear counter aliases as inserted gates

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_ECO_IN).odb $::env(VCU_ECO_IN).sdc
set block [ord::get_db_block]
set db [ord::get_db]

set ::eco_cells {}
set ::eco_moved {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Registers give QN only, so logic below is written on the inverted outputs
proc register_qn {name} {
  return [pin_net [find_inst $name] QN]
}

# Add one gate: inputs are {PIN NET} pairs, and the output drives a new net
proc add_gate {master name inputs} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_$name]
  set net [odb::dbNet_create $block eco_${name}_net]
  foreach {pin in} $inputs {
    [$inst findITerm $pin] connect $in
  }
  [$inst findITerm Y] connect $net
  lappend ::eco_cells $inst
  return $net
}

# Move the given sink pins from their net to another
proc move_sinks {sinks net} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]
                || [string match fakeram* $master]}]
}

# Registers and ICGs whose next state the logic behind one pin reaches
proc reached_registers {sink} {
  set found {}
  set seen {}
  set queue [list [$sink getInst]]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[dict size $seen] > 2000} {
      error "ECO: the cone behind [[$sink getInst] getName] is too large to classify"
    }
    if {[is_register $inst]} {
      lappend found [string map {\\ ""} [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach next [$net getITerms] {
        if {[$next isInputSignal] && [lsearch -exact {SI SE} [[$next getMTerm] getName]] < 0} {
          lappend queue [$next getInst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Sinks of a register output, scan input pins left on the chain
proc functional_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Inverted outputs of the access registers
set write_n [register_qn {u_apb.acc_write$_DFF_P_}]
set valid_n [register_qn {u_apb.acc_valid$_DFF_P_}]
set reset_n [register_qn {rst_n$_DFF_P_}]
for {set bit 2} {$bit <= 11} {incr bit} {
  set addr_n($bit) [register_qn "u_apb.core_addr\[$bit\]\$_DFF_P_"]
}
set addr6_sinks [functional_sinks $addr_n(6)]

# Decode the word of a plain counter or its alias: address bits 11:7 zero, bit 5 set, bits 4:2 below 6
set high_zero [add_gate AND5x1_ASAP7_75t_L addr_high_zero \
  [list A $addr_n(11) B $addr_n(10) C $addr_n(9) D $addr_n(8) E $addr_n(7)]]
set low_below_6 [add_gate OR2x2_ASAP7_75t_L addr_low_below_6 [list A $addr_n(4) B $addr_n(3)]]
set addr5 [add_gate INVx1_ASAP7_75t_L addr5 [list A $addr_n(5)]]
set counter_word [add_gate AND3x1_ASAP7_75t_L counter_word [list A $high_zero B $addr5 C $low_below_6]]

# Let the register file see an alias as its plain counter, so that its read data and its refusal of
# writes follow the plain offset's, by clearing address bit 6 on a counter word
set addr6_mapped [add_gate OR2x2_ASAP7_75t_L addr6_mapped [list A $addr_n(6) B $counter_word]]
move_sinks $addr6_sinks $addr6_mapped

# Decode an alias read of each counter in the cycle in which it is carried out: valid, a read,
# address bits 11:7 zero, bits 6 and 5 set, bits 4:2 the counter's number, and no reset, which
# takes precedence over the clear
set running [add_gate INVx1_ASAP7_75t_L reset_released [list A $reset_n]]
set read_high [add_gate AND3x1_ASAP7_75t_L read_high [list A $write_n B $addr_n(11) C $addr_n(10)]]
set read_mid [add_gate AND3x1_ASAP7_75t_L read_mid [list A $addr_n(9) B $addr_n(8) C $addr_n(7)]]
set read_alias [add_gate NOR3x1_ASAP7_75t_L read_alias [list A $valid_n B $addr_n(6) C $addr_n(5)]]
for {set bit 2} {$bit <= 4} {incr bit} {
  set addr($bit) [add_gate INVx1_ASAP7_75t_L addr$bit [list A $addr_n($bit)]]
}
for {set counter 0} {$counter < 6} {incr counter} {
  set select [list D $running]
  foreach bit {2 3 4} pin {A B C} {
    if {($counter >> ($bit - 2)) & 1} {
      lappend select $pin $addr($bit)
    } else {
      lappend select $pin $addr_n($bit)
    }
  }
  set number [add_gate AND4x1_ASAP7_75t_L number_$counter $select]
  set clear($counter) [add_gate AND4x2_ASAP7_75t_L clear_$counter \
    [list A $read_high B $read_mid C $read_alias D $number]]
  set keep($counter) [add_gate INVx2_ASAP7_75t_L keep_$counter [list A $clear($counter)]]
}

# Increments of the corrected and uncorrectable word counters, from the registers that hold them
foreach counter {0 1} source {corr_count uncorr_count} {
  for {set bit 0} {$bit < 4} {incr bit} {
    set increment($counter,$bit) [add_gate INVx1_ASAP7_75t_L increment_${counter}_$bit \
      [list A [register_qn "$source\[$bit\]\$_DFF_P_"]]]
  }
}

# A counter of one event a cycle opens its clock gate exactly on its event outside reset, and a
# clear comes only outside reset, so its gate enable serves as its increment. This leaves the
# event's register, which drives the poison port for CNT_POISON, without a new load.
foreach counter {2 3 5} {
  set increment($counter,0) [pin_net [find_inst "u_regs.u_counter\[$counter\].u_gate.u_icg"] ENA]
}

# Synthesized responses: two walk lanes and an allocation a cycle, summed from their registers
set synth_0_n [register_qn {u_trk[0].u_ctrl.s4_synth$_DFF_P_}]
set synth_1_n [register_qn {u_trk[1].u_ctrl.s4_synth$_DFF_P_}]
set synth_2_n [register_qn {u_hp_req.synth_valid$_DFF_P_}]
set synth_pair [add_gate XOR2x1_ASAP7_75t_L synth_pair [list A $synth_0_n B $synth_1_n]]
set increment(4,0) [add_gate XNOR2x1_ASAP7_75t_L increment_4_0 [list A $synth_pair B $synth_2_n]]
set synth_carry_n [add_gate MAJx2_ASAP7_75t_L synth_carry_n [list A $synth_0_n B $synth_1_n C $synth_2_n]]
set increment(4,1) [add_gate INVx1_ASAP7_75t_L increment_4_1 [list A $synth_carry_n]]

# On a clear, load each counter with its increment alone, and open its clock gate
for {set counter 0} {$counter < 6} {incr counter} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set register [find_inst "u_regs.u_counter\[$counter\].value\[$bit\]\$_DFF_P_"]
    set pin [$register findITerm D]
    set next [pin_net $register D]
    if {[info exists increment($counter,$bit)]} {
      set loaded [add_gate AO22x1_ASAP7_75t_L next_${counter}_$bit \
        [list A1 $clear($counter) A2 $increment($counter,$bit) B1 $keep($counter) B2 $next]]
    } else {
      set loaded [add_gate AND2x2_ASAP7_75t_L next_${counter}_$bit [list A $keep($counter) B $next]]
    }
    move_sinks [list $pin] $loaded
  }

  set gate [find_inst "u_regs.u_counter\[$counter\].u_gate.u_icg"]
  set enable_pin [$gate findITerm ENA]
  set enable [add_gate OR2x2_ASAP7_75t_L enable_$counter [list A [pin_net $gate ENA] B $clear($counter)]]
  move_sinks [list $enable_pin] $enable
}

# Release 1.1's ID: revision bit 0 set on a read of word 0 outside reset
set low_zero [add_gate AND5x1_ASAP7_75t_L addr_low_zero \
  [list A $addr_n(6) B $addr_n(5) C $addr_n(4) D $addr_n(3) E $addr_n(2)]]
set id_read [add_gate AND4x1_ASAP7_75t_L id_read [list A $high_zero B $low_zero C $write_n D $running]]
set rdata0 [find_inst {u_regs.acc_rdata[0]$_DFF_P_}]
set rdata0_pin [$rdata0 findITerm D]
set id_bit [add_gate OR2x2_ASAP7_75t_L id_revision [list A [pin_net $rdata0 D] B $id_read]]
move_sinks [list $rdata0_pin] $id_bit

# Check the edit against the registers that the comparison of the two syntheses found changed:
# each must lie behind a moved pin or a new gate
set reached {}
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend reached {*}[reached_registers $iterm]
    }
  }
}
set reached [lsort -unique $reached]
set file [open $::env(VCU_ECO_CHANGED)]
set changed [split [string trim [read $file]] \n]
close $file
set missed {}
foreach name $changed {
  if {[lsearch -exact $reached $name] < 0} {
    lappend missed $name
  }
}
puts "ECO: [llength $changed] changed registers, [llength $reached] registers behind the edit"
if {[llength $changed] == 0 || [llength $missed] > 0} {
  error "ECO: changed registers that the edit does not reach: [llength $missed] ([lrange $missed 0 9])"
}

# Supplies of the new cells, and the record of the edit
global_connect
set file [open $::env(VCU_ECO_REPORT) w]
foreach inst $::eco_cells {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach pin $::eco_moved {
  puts $file "moved $pin"
}
close $file
puts "ECO: [llength $::eco_cells] cells added, [llength $::eco_moved] pins moved"
orfs_write_db $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(VCU_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).sdc
