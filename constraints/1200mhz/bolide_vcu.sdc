# BOLIDE-VCU constraints, 1.2 GHz speed grade

# The same constraints as release 1.0's, with the core period taken from period.tcl beside this
# file, and every bound derived from it.

# The mode file sets vcu_mode (func, shift, mbist or flow) before it sources this one, and the
# views file also sets vcu_views.
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl
if {![info exists vcu_core_period]} {
  source [file join [file dirname [info script]] period.tcl]
}

# Clocks
if {$vcu_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $vcu_core_period
}
set apb_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Apply 10% to the SRAM macros, which have only a typical timing view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Test modes
if {$vcu_mode eq "func"} {
  # Hold the test inputs at their functional values: scan, reset bypass and BIST off.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports test_se]
  set_case_analysis 0 [get_ports test_mbist]
} elseif {$vcu_mode eq "shift"} {
  # Shift with the reset synchronizers bypassed, as the tester drives both resets. The scan enable
  # stays free: held at 1, it leaves the conditional fall arc as the only arc from CLK to GCLK of
  # every ASAP7 clock gate, so the timer would lose the rising edge behind each gate and with it
  # the checks of every gated register.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$vcu_mode eq "mbist"} {
  # Run BIST at core speed with scan off.
  set_case_analysis 1 [get_ports test_mbist]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports test_se]
} else {
  # Keep the reset bypass off in the layout flow, and leave test_se and test_mbist free so that
  # shift paths are repaired for hold and the BIST start is timed.
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
# The timing views leave the drivers out, since a timing model counts the clock port's driver
# into every arc and the parent brings its own.
if {![info exists vcu_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_apb}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

set core_io [at_mean_arrival clk_core]
set apb_io [at_mean_arrival clk_apb]

# Link intake and viral
set link_in [get_ports {link_valid link_data[*]}]
set_input_delay {*}$core_io -max 500 $link_in
set_input_delay {*}$core_io -min 0 $link_in
set link_out [get_ports {link_credit link_rst_n viral_active viral_sockets[*] viral_failed[*]}]
set_output_delay {*}$core_io -max 500 $link_out
set_output_delay {*}$core_io -min 0 $link_out

# Home pipeline
set hp_in [get_ports {hp_req_valid hp_req_data[*] hp_rsp_ready}]
set_input_delay {*}$core_io -max 350 $hp_in
set_input_delay {*}$core_io -min 0 $hp_in
set hp_out [get_ports {hp_req_ready hp_rsp_valid hp_rsp_data[*] hp_rst_n}]
set_output_delay {*}$core_io -max 350 $hp_out
set_output_delay {*}$core_io -min 0 $hp_out

# Poison channel
set_input_delay {*}$core_io -max 550 [get_ports poison_credit]
set_input_delay {*}$core_io -min 0 [get_ports poison_credit]
set poison_out [get_ports {poison_valid poison_data[*] poison_rst_n}]
set_output_delay {*}$core_io -max 550 $poison_out
set_output_delay {*}$core_io -min 0 $poison_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_io -max 4000 $apb_in
set_input_delay {*}$apb_io -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_io -max 4000 $apb_out
set_output_delay {*}$apb_io -min 0 $apb_out

# Test ports, a fifth of the period of the clock that captures them
set test_budget [expr {$core_period / 5}]
set apb_test_budget [expr {$apb_period / 5}]
set test_core_in [get_ports {test_mode test_se test_mbist test_si[0] test_si[1] test_si[2] test_si[3] test_si[4] test_si[5] test_si[6] test_si[7] test_si[8] test_si[9] test_si[10] test_si[11] test_si[12] test_si[13] test_si[14]}]
set_input_delay {*}$core_io -max $test_budget $test_core_in
set_input_delay {*}$core_io -min 0 $test_core_in
set_input_delay {*}$apb_io -max $apb_test_budget [get_ports {test_si[15]}]
set_input_delay {*}$apb_io -min 0 [get_ports {test_si[15]}]
set test_core_out [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5] test_so[6] test_so[7] test_so[8] test_so[9] test_so[10] test_so[11] test_so[12] test_so[13] test_so[14] test_mbist_done test_mbist_fail}]
set_output_delay {*}$core_io -max $test_budget $test_core_out
set_output_delay {*}$core_io -min 0 $test_core_out
set_output_delay {*}$apb_io -max $apb_test_budget [get_ports {test_so[15]}]
set_output_delay {*}$apb_io -min 0 [get_ports {test_so[15]}]

# Resets
if {$vcu_mode eq "shift"} {
  # The tester drives both resets straight to the registers through the bypass.
  set_input_delay {*}$core_io -max $test_budget [get_ports rst_core_n]
  set_input_delay {*}$core_io -min 0 [get_ports rst_core_n]
  set_input_delay {*}$apb_io -max $apb_test_budget [get_ports rst_apb_n]
  set_input_delay {*}$apb_io -min 0 [get_ports rst_apb_n]
} elseif {$vcu_mode eq "flow"} {
  # Time the resets for hold as the tester drives them in shift mode, so that the layout flow
  # repairs the paths into the synchronizers' first stages. Setup keeps the functional bound.
  set_input_delay {*}$core_io -max 0 [get_ports rst_core_n]
  set_input_delay {*}$core_io -min 0 [get_ports rst_core_n]
  set_input_delay {*}$apb_io -max 0 [get_ports rst_apb_n]
  set_input_delay {*}$apb_io -min 0 [get_ports rst_apb_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
} else {
  # Bound each raw reset to one core period up to its synchronizer's first stage. It is
  # asynchronous to both clocks, so hold has no meaning there.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
  set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
}

# Crossings between clk_core and clk_apb
# The two clocks are asynchronous. Bound every path between them to one core period, so that a
# handshake toggle never overtakes the data that it qualifies, and drop hold across them. In shift
# mode the core period is 10 ns, which also covers the tester's 2 ns on rst_apb_n into u_sync_core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The same bound holds from the core side, for the acknowledge toggle and the read data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
