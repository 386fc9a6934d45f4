# BOLIDE-VCU sign-off configuration

include = "signoff/bolide_vcu.limits.toml"
design = "design.json"

# Port budgets that the limits leave open, and the functional budgets in shift mode, in ns as in the SDC
[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "viral_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "hp_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "poison_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test ports take a fifth of the period of the clock that captures them
[[timing.port]]
name = "test_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# The tester drives the resets to the registers in shift mode; elsewhere they are asynchronous
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[files]
synth = "build/flow/synth/bolide_vcu.v"
def = "build/flow/6_final.def"
gds = "build/flow/orfs/results/asap7/bolide_vcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# The kit ships an OR-writing model of one macro and an empty stub of the other
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/vcu_macro_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/vcu_macro_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# Each bump feeds the grid where its own net's M9 and M8 straps nearest to its centre cross
[power]
mode = "func"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5
sources.VDD = [["M9", 2.5, 2.5], ["M9", 2.5, 102.5], ["M9", 52.5, 52.5], ["M9", 52.5, 152.5],
               ["M9", 102.5, 2.5], ["M9", 102.5, 102.5], ["M9", 152.5, 52.5], ["M9", 152.5, 152.5]]
sources.VSS = [["M9", 7.5, 47.5], ["M9", 7.5, 147.5], ["M9", 47.5, 7.5], ["M9", 47.5, 97.5],
               ["M9", 97.5, 47.5], ["M9", 97.5, 147.5], ["M9", 147.5, 7.5], ["M9", 147.5, 97.5]]
