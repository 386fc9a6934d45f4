# Clock arrival at registers and macros

# Inputs come from the environment, so that make can point at any build
foreach name {VCU_PLATFORM VCU_DEF VCU_SDC VCU_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock: FAIL, $name is not set"
    exit 1
  }
}
foreach name {VCU_DEF VCU_SDC VCU_SPEF} {
  if {![file exists $::env($name)]} {
    puts "clock: FAIL, no file $::env($name)"
    exit 1
  }
}
set platform $::env(VCU_PLATFORM)

# Read the slow corner and the routed design
puts "clock: reading the slow corner and $::env(VCU_DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_*.lib*] {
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

# Apply an optional damage script, for the check's own failing case
if {[info exists ::env(VCU_DAMAGE)] && $::env(VCU_DAMAGE) ne ""} {
  puts "clock: applying $::env(VCU_DAMAGE)"
  source $::env(VCU_DAMAGE)
}
report_wns > /dev/null

# Summarize one group of clock pins in ps
proc summarize {label pins} {
  if {[llength $pins] == 0} {
    puts "clock: FAIL, no clock pins for $label"
    exit 1
  }
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    # A pin that no clock reaches reads an arrival of zero, not an unknown.
    if {![string is double -strict $arrival] || $arrival < 1.0 || $arrival > 1e6} {
      puts "clock: FAIL, no clock arrival at [get_full_name $pin] ($label)"
      exit 1
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  puts [format "clock: %-22s %6d pins  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
    $label [llength $values] $low $mean $high [expr {$high - $low}]]
  return $mean
}

# Registers of each clock, then the macros on the core clock
foreach clock {clk_core clk_apb} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {![string match *u_macro* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set mean($clock) [summarize "$clock registers" $pins]
}
set macro_mean [summarize "clk_core macros" [get_pins *u_macro/clk]]
puts [format "clock: macros against clk_core registers, mean offset %+.1f ps" [expr {$macro_mean - $mean(clk_core)}]]
puts "clock: PASS, arrivals at the slow corner with extracted parasitics"
