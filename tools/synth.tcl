# Synthesis of BOLIDE-VCU

set top $::env(VCU_TOP)
set out $::env(VCU_NETLIST)
set stages $::env(VCU_STAGES)
set_thread_count $::env(VCU_THREADS)

# Read the slow corner, standard cells first so that they set the units
foreach lib $::env(VCU_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VCU_LEFS) {
  read_lef $lef
}
set_wire_rc -layers {M2 M3}

# Bar cells without a scan twin, falling-edge and asynchronous flops, and the platform's weak cells
set_dont_use $::env(VCU_DONT_USE)

# Keep every register of the text, with its own polarity, so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(VCU_RTL)
read_sdc -read_dir /opt/signoff $::env(VCU_SDC)

synthesize -stages $stages
report_results
report_cell_usage > [file rootname $out].cells.rpt
report_checks -path_count 20 > [file rootname $out].timing.rpt
write_netlist $out
