# Leakage and power at one corner

# Inputs come from the environment, so that make can point at any build
foreach name {VCU_PLATFORM VCU_DEF VCU_SDC VCU_SPEF VCU_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: FAIL, $name is not set"
    exit 1
  }
}
foreach name {VCU_DEF VCU_SDC VCU_SPEF} {
  if {![file exists $::env($name)]} {
    puts "power: FAIL, no file $::env($name)"
    exit 1
  }
}
set platform $::env(VCU_PLATFORM)
set corner $::env(VCU_CORNER)
if {$corner ni {SS TT FF}} {
  puts "power: FAIL, corner '$corner' is not SS, TT or FF"
  exit 1
}

# Read one corner's cells and the routed design
# The macros have a typical view only, which serves every corner.
puts "power: reading the $corner corner and $::env(VCU_DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_*.lib*] {
  if {![string match *FAKE* $lib] && ![string match *_SRAM_* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_def $::env(VCU_DEF)
read_sdc $::env(VCU_SDC)
read_spef $::env(VCU_SPEF)
set_propagated_clock [all_clocks]

# Count the instances without a Liberty cell, which would leave power out
set missing 0
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  if {[$inst liberty_cell] eq "NULL"} {
    set name [get_property $inst ref_name]
    if {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
      incr missing
    }
  }
}
if {$missing} {
  puts "power: FAIL, $missing instances have no Liberty cell at $corner"
  exit 1
}

# Power with the timer's default activity: inputs switch once in ten cycles and the rest follows
set_power_activity -input -activity 0.1
set totals [sta::design_power [sta::cmd_scene]]
lassign $totals internal switching leakage total
if {$leakage <= 0 || $total <= 0} {
  puts "power: FAIL, no power reported at $corner"
  exit 1
}
puts [format "power: %s leakage %.3f mW, total %.2f mW (internal %.2f, switching %.2f) with default activity" \
        $corner [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
