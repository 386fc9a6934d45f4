# Shift-mode endpoints

# Read the slow corner's cells and the macros
set lib_dir $::env(VCU_PLATFORM)/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*] \
               [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]] {
  read_liberty $lib
}

# Load the netlist and the shift-mode constraints
puts "shift check: $::env(VCU_NETLIST) with $::env(VCU_SDC)"
read_verilog $::env(VCU_NETLIST)
link_design bolide_vcu
read_sdc $::env(VCU_SDC)

# List every endpoint that no clock reaches as a timed check
check_setup -verbose -unconstrained_endpoints
puts "shift check: done"
