# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm test_se] getNet]

# Replace each DFFHQN by the SDFH of the same drive and Vt, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable

  # Load the flop's own data until the chains are stitched
  [$scan findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "Scan swap: $swapped flops replaced"

# Stop on any flop left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]
      && ![string match ICG* [$master getName]]} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
