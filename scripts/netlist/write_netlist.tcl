# Netlist of a layout DEF

set lef_dir $::env(VCU_PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL SRAM} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_def $::env(VCU_DEF)

# Drop taps, fillers and decaps, which have no function and no Liberty view
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "netlist: $dropped physical-only cells left out"

write_verilog $::env(VCU_VERILOG)
puts "netlist: wrote $::env(VCU_VERILOG)"
