# BOLIDE-VCU compact derivative sign-off limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 instances, since synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% of the supply at 1.25 times the peak workload's power. Static drop is linear in current,
# so the limit at the workload's own power is 3% / 1.25.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7, M8 and M9 carry power only
top_layer = "M7"

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets outside the block, in the functional and BIST modes

[[timing.port]]
name = "link_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "hp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "poison_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "viral_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput

# Cycles from the first to the last walk read of a sweep with no hits, both included, with no other traffic
[[goal]]
figure = "bench_sweep_clean_cycles"
max = 256

# Cycles from the first to the last poison write of a sweep in which every entry hits, both included,
# with each poison credit returned in the next cycle, per directory entry
[[goal]]
figure = "sweep_full_cycles_per_entry"
value = "bench_sweep_full_cycles / bench_directory_entries"
max = 1.0

# A smaller outline, 1.2 wide to 1 tall: at most seven eighths of release 1.0's 31,703.2 um2
[[goal]]
figure = "die_area_um2"
max = 27740.3

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.199
max = 1.201
