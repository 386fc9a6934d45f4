# BOLIDE-VCU release 3.0 sign-off configuration: the compact derivative at 1.0 GHz

include = "signoff/bolide_vcu_compact.limits.toml"
design = "build/compact/src/design.json"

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

# Release 3.0's build folder and the layout stage that the checks read; -D stage=3_3_place_gp reads
# the placed design
[vars]
flow = "build/compact"
stage = "6_final"

[files]
synth = "$flow/synth/bolide_vcu.v"
def = "$flow/$stage.def"
gds = "$flow/orfs/results/asap7/bolide_vcu/compact/6_final.gds"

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

# Clock-domain crossings and asynchronous inputs

# Each raw reset reaches only its own two-stage synchronizer while test_mode is 0
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
to = ["u_core_reset_sync.stage", "u_apb_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "the resets are asserted and released asynchronously, and each passes a two-stage synchronizer in its own domain"

# In shift mode the scan enable is free, so the synchronizers' data paths count there too
[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb.u_sync_core.stage"]
modes = ["shift"]
reason = "in shift mode the reset bypass gives the tester's rst_apb_n to the APB registers, and it enters the core domain only through the two-stage u_apb.u_sync_core, as the synchronized APB reset does in the functional mode"

# Synthesis builds each reset bypass (test_mode ? rst : synchronized) as one OA222 with the
# consensus term (rst | synchronized), so the raw reset reaches the core's reset register and the
# APB registers through a term that test_mode = 0 leaves redundant. The gate's output then equals
# the synchronized reset, and no edge of the raw reset passes it.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["rst_n"]
modes = ["func", "mbist"]
reason = "the bypass gate's consensus term is redundant while test_mode is 0, so rst_n takes only u_core_reset_sync.q"

[[crossing]]
scheme = "other"
from = ["rst_apb_n"]
modes = ["func", "mbist"]
reason = "the bypass gate's consensus term is redundant while test_mode is 0, so the APB registers and u_apb.u_sync_core take only u_apb_reset_sync.q"

# Handshake toggles and reset flags, each into a two-stage synchronizer of the receiving domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_ack_toggle", "u_apb.core_reset_flag"]
to = ["u_apb.u_sync_apb.stage"]
reason = "the core's acknowledge toggle and its reset flag enter the APB domain through u_apb.u_sync_apb"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req_toggle", "u_apb.apb_core_flag_ack", "u_apb_reset_sync.q"]
to = ["u_apb.u_sync_core.stage"]
reason = "the APB request toggle, the acknowledge of the core reset flag and the synchronized APB reset enter the core domain through u_apb.u_sync_core"

# Held request and answer, loaded only when the synchronized toggle says they are stable
[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_addr_held", "u_apb.apb_wdata_held", "u_apb.apb_write_held"]
reason = "held from the APB setup phase until the acknowledge returns, and taken by the core only through u_apb.u_gate_core_req, which core_accept opens after u_apb.u_sync_core shows a new request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rsp_rdata", "u_apb.core_rsp_err"]
reason = "loaded before the acknowledge toggle and read by the APB side only after u_apb.u_sync_apb shows that toggle"

# Inputs that the interface guide leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte offsets of 32-bit registers, and bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
         "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field at these bits of the write data"

[[allow]]
what = "unread_input"
names = ["hp_req_data[47]", "hp_req_data[48]", "hp_req_data[49]", "hp_req_data[50]", "hp_req_data[51]",
         "hp_req_data[52]", "hp_req_data[53]", "hp_req_data[54]", "hp_req_data[55]", "hp_req_data[56]",
         "hp_req_data[57]", "hp_req_data[58]", "hp_req_data[59]", "hp_req_data[60]", "hp_req_data[61]",
         "hp_req_data[62]", "hp_req_data[63]", "hp_req_data[64]", "hp_req_data[65]", "hp_req_data[66]",
         "hp_req_data[67]", "hp_req_data[68]", "hp_req_data[69]", "hp_req_data[70]", "hp_req_data[71]",
         "hp_req_data[72]", "hp_req_data[73]", "hp_req_data[74]", "hp_req_data[75]", "hp_req_data[76]",
         "hp_req_data[77]", "hp_req_data[78]", "hp_req_data[79]", "hp_req_data[80]", "hp_req_data[81]",
         "hp_req_data[82]", "hp_req_data[83]", "hp_req_data[84]", "hp_req_data[85]", "hp_req_data[86]",
         "hp_req_data[87]", "hp_req_data[88]", "hp_req_data[89]", "hp_req_data[90]", "hp_req_data[91]",
         "hp_req_data[92]"]
reason = "neither a directory write nor a tracker allocation has a field at bits 92:47 of a home pipeline request, and fields not listed are ignored"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# The power window is the peak workload, which the workload run marks with two figures. The nets
# are fed at their block pins, the M9 strap segments under each bump's pad.
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5
