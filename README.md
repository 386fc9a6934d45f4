# BOLIDE-VCU

BOLIDE-VCU is the viral and poison containment unit of one home agent slice of a
server processor. It holds the slice's directory of remote-owned lines (2,048
entries in eight 256x64 SRAM macros) and its table of outstanding snoops (256
entries in two 128x64 macros). When a socket fails, it sweeps both in parallel,
poisons every line that the failed socket owned with a write to the memory
controller, and answers every snoop that the failed socket will never answer.
It is one flat block on ASAP7 at 1.0 GHz, with about 50,000 cells, ten SRAM
macros and a power grid fed from its own bumps. Release 1.1 adds a
read-and-clear alias of each of its six event counters, built as a functional
ECO on release 1.0's routed layout. Release 2.0 is the 1.2 GHz speed grade: a
new layout of release 1.1's function, a drop-in part with release 1.0's
outline, pins and bumps, with spare cells for later metal-only ECOs. Release
2.1 changes no layout: its testbench runs exactly at any core period, so one
testbench judges all three configurations. Release 2.2 keeps the first
uncorrectable word in `ERR_LOG` and flags the others, made on release 2.0's
routed layout with 17 of its spare cells, so only metal and via masks change.
Release 3.0 is the compact derivative: release 2.2's function at 1.0 GHz in
an outline 12.5% smaller (182.412 by 152.01 um), with its own pins and bump
map.

![Routed layout of release 3.0, standard cells coloured by unit](runs/routed_units_3_0.png)

The picture shows the routed layout of release 3.0 after its third pass of
repairs (run `release_3_0_repair3`), with the macros named and the standard cells
coloured by unit (`make compact-unit-picture`; full size in
[runs/routed_units_3_0_full.png](runs/routed_units_3_0_full.png)). Release
2.0's layout is in [runs/routed_units_2_0.png](runs/routed_units_2_0.png),
release 1.1's in [runs/routed_units.png](runs/routed_units.png), and its IR
maps in [runs/ir_map_VDD.png](runs/ir_map_VDD.png) and
[runs/ir_map_VSS.png](runs/ir_map_VSS.png).

The picture of release 2.2 below shows its ECO alone. The layout is release
2.0's, and release 2.2 rebuilds the three earlier layouts byte for byte.

Sign-off of release 3.0 after its third pass of repairs: `make compact-signoff
THREADS=8` from a clean clone of commit f19bc68, with an empty home and the
locked files beside it (run `release_3_0_repair3`, record in
[runs/release_3_0_repair3.rst](runs/release_3_0_repair3.rst)), built release
3.0 from nothing to a DEF equal byte for byte to the working build's (run
`repair3_record`) and gave SIGNOFF PASS for `bolide_vcu_compact` (29 checks)
with its lock and record checks passing. Every own check of release 3.0
passed, and the run ended with `compact-signoff: 0 steps failed` after 127
minutes. Releases 1.0 to 2.2 were not
built again: the second and third passes change release 3.0's patches, make
file, flow variant and test cases, and add one tool hook that only release
3.0's flow reads, so their sign-off stands on the clean run of commit 5889497
(run `release_3_0_repair`: `make signoff THREADS=8`, SIGNOFF PASS for all five
configurations, `bolide_vcu` 29 checks, `bolide_vcu-eco` 30,
`bolide_vcu_1200mhz` 29, `bolide_vcu_1200mhz-eco` 30, with every own check
passing, in 144 minutes; record in
[runs/release_3_0_repair.rst](runs/release_3_0_repair.rst)). `signoff run signoff/bolide_vcu_compact.toml --release` on the working build
then passed with nothing pending (run `repair3_bars`). CI
(`.ci/run`) from a fresh clone of commit f19bc68 with no home, beside the
clean run's own checks: 9 passed, 0 failed, in 42 minutes, over the
20-minute aim on the shared machine.

Release 2.2's sign-off: `make signoff` from a clean clone of release 2.2 (run `release_2_2`,
record in [runs/release_2_2.rst](runs/release_2_2.rst)) rebuilt releases 1.0,
1.1 and 2.0 with DEFs equal to release 2.1's and gave SIGNOFF PASS for
`bolide_vcu` (29 checks), `bolide_vcu-eco` (30) and `bolide_vcu_1200mhz` (29,
its record check passing), with every own check of the three passing.
Release 2.2's own step, the last, rebuilt its ECO to the working build's DEF
byte for byte and gave SIGNOFF PASS for `bolide_vcu_1200mhz-eco` (30 checks,
the record among them), and every own check of release 2.2 passed; the run
ended with `signoff: 0 steps failed` after 227 minutes. `signoff run
signoff/bolide_vcu_1200mhz_eco.toml --release` on the same build then passed
with nothing pending (run `release_2_2_bars`). `--release` was not run again
for releases 1.0, 1.1 and 2.0, whose layouts equal release 2.1's, where it
passed with release 2.1's testbench (run `release_2_1_bars`).

## Release 3.0

Release 3.0's figures come from the working-build run `repair3_record`
(`make compact-signoff` with `--record`) of the sources of commit fcfad14, whose
clean run `release_3_0_repair3` from commit f19bc68 built the same DEF byte for
byte (records in [runs/release_3_0_repair3.rst](runs/release_3_0_repair3.rst)). Figures that rest
on the SRAM macros' typical-only views are estimates.

What changed: the outline, from release 1.0's 31,703 um2 to 27,728 um2, at the
same 1.2 to 1, and eight repairs, listed below. The RTL is release 2.2's with
the repairs of faults 1 to 3 and 6 to 8 (`compact/rtl.patch`; `ID` reads
`32'h5643_0202`), the constraints and clocks are release 1.0's, and the
layout is new, in its own flow variant (`flow/compact/`,
`compact/compact.mk`). The sizes were derived before the outline was set
(specification, section "Release 3.0: the compact derivative"), and a trial
of release 2.2's RTL synthesized at 1.0 ns in the new outline with release
1.0's floorplan rules (run `compact_trial`) showed no reason to move the macro
field, the density or the straps. The floorplan scripts find every macro,
channel and band from the outline, so releases 1.0 to 2.2 rebuild unchanged.
The pins keep release 1.0's order along each edge, scaled to the new edges,
and the bumps keep their sixteen points, the north row now cut by the
outline. The layout carries 55 spare clusters (605 cells) of the grade's mix, every port
keeps its buffer through the repairs, each net behind an input buffer that
spans over 80 um gets one repeater, and repair swaps threshold voltage before
it sizes up. Release 3.0 is not a drop-in for
releases 1.0 to 2.2 (integration notes, section "Release 3.0").

The repairs. Each is laid out with the rest of release 3.0, which has no ECO
and no metal change, so no script or patch of one is retired. The RTL
repairs and their tests are patches on release 2.2's sources
(`compact/rtl.patch`, `compact/tb.patch`), which `make compact-src` applies.
The constraint and flow repairs are in files that every release reads. The
interface guide states each repaired rule, with what releases 1.0 to 2.2 do
instead.

| Fault | Repair | Test: fails before, passes after | Releases 1.0 to 2.2 |
| --- | --- | --- | --- |
| 1. An allocation accepted while the response queue is full reaches the pending map late, and a response that waited across a `FAIL_CLR` answers a new snoop | `hp_req_ready` also needs a free queue slot that no accepted allocation holds; a response that waited in the intake buffer across a `FAIL_CLR` of its socket is dropped and counted | `alloc_slot`, inside run `backpressure` | keep the fault: `alloc_slot` fails on their RTL (`make compact-faults-kept`) |
| 2. An allocation transferred one or four edges before the edge that carries out a BIST start is lost | `STATUS.idle` counts a request from its transfer edge, and an allocation through the cycle of its map write, so the start is refused | `bist_request`, inside run `bist` | keep the fault: `bist_request` fails on their RTL |
| 3. At `WALK_LANES` 6 or 10 a bank loads writes of another, and `CONFIG`, `ERR_LOG` and `BIST_STATUS` read as at 8 | the bank field takes bit 102 as its bit 3 at 10 lanes, and each lane compares all four bits; `CONFIG`, `ERR_LOG`'s four-bit bank and `BIST_STATUS`'s twelve failing-macro bits follow `WALK_LANES` | `lanes`, inside run `ecc`, and alone at 6 and 10 lanes (`make compact-bench-lanes`) | keep the fault, which shows at 6 and 10 lanes: `lanes` fails at 10 on their RTL, and at 6 on release 2.2's (run `repair_record`); they are built at 8, where it does not show |
| 4. Shift-mode sign-off left the registers behind the 153 clock gates untimed | the shift mode leaves `test_se` free, so every clock gate passes its rising edge | `make shift-check`: no unconstrained endpoint in shift mode; with `test_se` held at 1 again (its case), 14,331 on the routed netlist | mended: every release reads these constraints; with every register timed, shift-mode setup is +5.80, +5.80, +5.75 and +5.75 ns for releases 1.0, 1.1, 2.0 and 2.2, and shift-mode hold equals the functional mode's (run `release_3_0_repair`) |
| 5. Release 3.0's clock tree stage was kept after an edit of its hook | each stage's stamp holds every script that the stage runs, found from the layout settings (`flow/stage_scripts.py`) | `make stamp-check`, which failed on the earlier stage rules for release 3.0's clock tree stage | mended: one set of stage rules builds every release, and releases 1.0 to 2.2 rebuild byte for byte |
| 6. An allocation transferred behind a directory write that waits for poison room reaches the pending map only when poison credits return, so a socket that fails meanwhile is answered by the allocation, or, cleared meanwhile, never | the request buffer takes no request behind a directory write whose bank's home register is busy in the next cycle, and `hp_req_ready` is low while a home register holds a write that waits for poison room | `poison_room`, inside run `backpressure`: before the repair entry 123, transferred at edge 1191, is answered for socket 3 by its allocation after the failure at edge 1408, and in the clear case never | keep the fault: `poison_room` fails on their RTL (`make compact-faults-kept`) |
| 7. A `FAIL_CLR` write that names a live socket drops that socket's responses waiting in the intake buffer (release 3.0's own, from fault 1's repair) | only the sockets that the write removes from the mask load the count of buffered responses that are dropped | `clear_live`, inside run `backpressure`: before the repair 8 of 24 responses of socket 2 are dropped and counted | do not have the fault: `clear_live` shows no mismatch of its own on their RTL |
| 8. An allocation transferred while responses are held back waits in its tracker lane while the lane offers its turns to a walk read that gets no response slot, so its pending bits are not live within eight cycles (release 3.0's own: its bound holds while responses are held back) | a walk read that the lane offers hands the next turn to a waiting allocation, whether or not the read found a slot | `lane_turn`, inside run `backpressure`: before the repair entry 56, transferred at edge 935, is answered for socket 3 by its allocation after the failure at edge 1038 | do not keep the bound while responses are held back, and reserve no slot: `lane_turn` shows no mismatch of its own on their RTL |

| Target | Specification | Release 3.0 (run `repair3_record`) |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the record, and again from a clean clone (run `release_3_0_repair3`) with every own check passing; `--release` passes with nothing pending (run `repair3_bars`) |
| Die area, aspect | at most 27,740.3 um2, 1.2 to 1 | 27,728.4 um2 (182.412 x 152.01 um), 1.200 |
| Utilization | 64.6% planned for release 3.0 (56% for releases 1.0 to 2.2) | 64.87% |
| Setup at SS, 5% OCV, 30 ps uncertainty | at least 0 | +123.1 ps, +5.81 ns in shift with every register timed |
| Hold at FF, TT and SS | at least 0 | +5.0 / +13.8 / +21.7 ps, the same in shift |
| Static IR drop at the peak window | 2.4% at the workload's own power | 1.06% / 1.28% at 72.5 mW |
| Testbench | every run | 12 of 12 runs with the six new tests on the RTL at 1.0 ns, 24 of 24 on both netlists; `lanes` also at 6 and 10 lanes |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100%, 99.74%; 29 of 30, 20 of 20 |
| Wirelength, overflow after global routing | routes clean | 571,172 um, 34 (DRC clean) |
| SLVT share of logic cells | at most 32% | 0.98% (631 cells) |
| Instances | about 50,000 | 64,152 placed; 51,535 at synthesis |

The figures of earlier layouts of release 3.0 are in the runs' table
([runs/README.rst](runs/README.rst)). The worst setup path (+123.1 ps) runs
from input `link_valid`, through its input buffer and the repeater behind it,
to the intake's count of queued messages (`u_intake.queued[4]`); the worst
fast-corner hold path (+5.0 ps) runs from directory lane 0's address register
to its macro's `addr_in[6]`. The one mutant
that survives is the reset term of a hit FIFO entry's clock gate, the survivor
of every earlier release, which no port can show (testbench document).

Closed in release 3.0: the compact outline at its die-area goal, its sizes,
trial, floorplan, flow, sign-off configuration, own checks, views and
integration notes; the eight repairs above with their tests; the testbench's
nine hand changes, each failed by the bench on release 3.0's sources after the
third pass at 1.0 ns (run `repair3_hand`);
review findings R12-1, R12-2, R12-3, R13-1 to R13-4 and DR-14. Open: R12-4 and
the weaknesses under "Known limitations".

## Release 2.2

Release 2.2's figures come from commit 390ba5a: its sign-off run
`release_2_2_full2` on the working build, and `make signoff` from a clean
clone of it, brought to 27edb3c (record rows, documents and one misplaced own
check removed) before its release 2.2 step (run `release_2_2`, record in
[runs/release_2_2.rst](runs/release_2_2.rst)). Figures that rest on the SRAM
macros' typical-only views (their timing, power and the IR drop) are
estimates.

What changed: `ERR_LOG` holds the first uncorrectable word since the log was
armed, a write of a one to `ERR_STATUS[1]` arms it, `ERR_STATUS[4]` flags the
words that it does not take, and `ID` reads `32'h5643_0202` (interface guide,
section "Error log", which also states the edge at which a walk's word takes
effect). It is a metal-only ECO of the 1.2 GHz grade: the RTL, testbench and
model changes are patches in `grade_eco/`, and a scripted edit rewires 17
spare cells of release 2.0's routed database, chosen by distance, with no
cell added, removed, moved, resized or swapped. Only the 43 touched nets are
routed, with every other net held, and no other net's wiring changed, clock
nets included. Eight mask layers change: V1 to V4 and M2 to M5 (runs
`release_2_2_plan`, `release_2_2_try1`, [doc/release_2_2.rst](doc/release_2_2.rst)).
The shared testbench also gained the checks of the review of release 2.1
(run `tb_2_2`).

![Release 2.2: the spare cells used, by cluster, and the wiring that the ECO added](runs/release_2_2_eco.png)

| Target | Specification | Release 2.2 (ECO at 1.2 GHz) | Release 2.0 at 1.2 GHz | Release 1.1 at 1.0 GHz | Release 1.0 at 1.0 GHz |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the record, nothing open (run `release_2_2`) | SIGNOFF PASS, 29 checks with the record | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks |
| Setup at SS, 5% OCV, 30 ps uncertainty | at least 0 | +17.0 ps at 0.833 ns, +5.75 ns in shift | +16.3 ps at 0.833 ns | +79.9 ps | +79.4 ps |
| Hold at FF, TT and SS | at least 0 | +8.2 / +13.9 / +22.2 ps | +8.2 / +14.0 / +22.3 ps | +7.0 / +14.4 / +24.8 ps | the same as 1.1 |
| Static IR drop at 1.25 times peak power | 2.4% at the workload's own power (grade) | 1.23% / 1.52% at 86.5 mW | 1.23% / 1.52% at 86.5 mW | 1.04% / 1.27% at 72.2 mW | the same as 1.1 |
| ECO against the start layout | ports, pins, outline, placement, base layers and clock tree kept | kept; 0 cells added, removed, resized or moved; 43 nets rerouted (goal at most 47); M6 to M9 and V5 to V9 unchanged | not applicable | kept; 147 cells added, 275 nets rerouted | not applicable |
| Spare cells | about 1% of instances (grade) | 588 left of 605 | 605 | none | none |
| Testbench on RTL and both netlists | every run passes | 12 of 12 at 0.833 ns, the error log cases in `ecc` | 12 of 12 | 12 of 12 | 11 of 11 |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100%, 99.7%; 29 of 30, 20 of 20 | the same | the same | 100%, 99.2%; 29 of 30, 20 of 20 |
| Utilization, instances, SLVT | 56% (grade at most 56.5%), about 50,000, at most 32% | 56.22%, 63,552 placed, 0.69% | the same | 56.13%, 61,020, 0.47% | 56.09%, 60,873, 0.47% |
| Outline, pins | release 1.0's | 195.048 x 162.54 um; the LEF equals the pin contract | the same | the same | the same |

Each layer that release 2.2 leaves unchanged is held by a check. Sign-off's
frozen check holds the base layers (`base_layers`) and M6 to M9 with V5 to V9
(`layers`) against release 2.0's DEF. M1 is held only by the project's own
per-layer comparison of the two GDS files (`make grade-eco-masks`, with its
failing case), since sign-off counts a new V1 cut on a cell's M1 pin as M1
wiring. That comparison also shows every base layer and M6 to M9 unchanged,
and V1 to V4 and M2 to M5 changed. `make grade-eco-wiring` holds every net
but the 43 touched ones, clock nets included, to release 2.0's wiring.

Closed in release 2.2: the first-error log and its specification, model,
testbench cases and hand changes; design review findings R10-1 to R10-4 and
R11-1 to R11-3, and R6-1 with release 2.2's goals. Open: the weaknesses under
"Known limitations".

## Release 2.1

Release 2.1 is commit 22c6dc7, and every figure below comes from its clean
run `release_2_1`, judged by the sign-off command with extracted parasitics,
unless the row names another source. Figures that rest on the SRAM macros'
typical-only views (their timing, power and the IR drop) are estimates.

What changed: the testbench has a 1 fs time step, runs `clk_core` at exactly
`+period_ns` and counts cycles as `clk_core` edges, and its APB clock never
meets a core edge. It judges every `STATUS` read of a walk against the walk's
last read, every access around a core reset against a stated window, and
every read-and-clear in traffic at the core edge that carries it out. Its
held-port phase holds the walk by the design's own state. The interface guide
states these rules. The grade's pins come from a pin contract generated from
release 1.0's LEF, and the SLVT count is traced after each repair step. No
RTL, constraint or layout changed, and every layout figure equals release
2.0's (BOLIDE-VCU testbench, section "Release 2.1").

| Target | Specification | Release 2.0 layout at 1.2 GHz | Release 1.1 at 1.0 GHz | Release 1.0 at 1.0 GHz |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record, nothing open | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 (for 1.1 also at least release 1.0's less 5 ps) | +16.3 ps at 0.833 ns in func and mbist, +5.75 ns in shift | +79.9 ps, +5.8 ns in shift | +79.4 ps, +5.8 ns in shift |
| Hold at FF, TT and SS, 8 ps uncertainty | at least 0 | +8.2 / +14.0 / +22.3 ps | +7.0 / +14.4 / +24.8 ps | the same as 1.1 |
| Port budgets (link 500 ps in, home pipeline 350 ps in and out, poison 550 ps out, viral 500 ps out, APB 4 ns) | met | met in every mode and corner | met | met |
| Port-register skew, clock-pin slew at TT | sign-off's bounds, 60 ps slew | 22.9 ps, 23.8 ps | 23.0 ps, 24.0 ps | 23.2 ps, 24.0 ps |
| SLVT share | at most 32% of instances | 0.69%, traced step by step (`make grade-slvt-trace`) | 0.47% | 0.47% |
| Utilization | 56% (the grade at most 56.5%) | 56.22% (`make utilization`) | 56.13% | 56.09% |
| Outline, pins | 1.2 wide to 1 tall, fixed at RTL freeze | 195.048 x 162.54 um; both LEFs equal the pin contract on the outline and all 600 pins (`make views-dropin`) | the same | the same |
| Static IR drop at 1.25 times peak power | 3%, which is 2.4% at the workload's own power | 1.23% on VDD, 1.52% on VSS at the peak window's 86.5 mW | 1.04% / 1.27% at 72.2 mW | the same as 1.1 |
| Memory BIST on the final netlist | passes on every macro | passes (`make netlist-bist`) | passes | passes |
| Clean sweep, full sweep | 256 cycles, one cycle per entry | 256; 2,048 for 2,048 entries at 0.833 ns | 256; 2,048 | 256; 2,048 |
| Peak workload | poison port, link and every macro busy every cycle | 923 of 923 cycles, over 768.9 ns | 923 of 923 | 923 of 923 |
| Testbench on RTL and both netlists | every run passes | 12 of 12 at 0.833 ns; also at 0.9 and 1.0 ns on the RTL | 12 of 12 | 11 of 11 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 100%, 99.7% | 100%, 99.2% |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Spare cells | about 1% of instances, in every chain (grade) | 55 clusters, 605 instances, 70.6 um2 (`make spares-list`) | none | none |
| ECO against release 1.0's layout | ports, pins, outline, placement and clock tree kept | not applicable | kept; 147 cells added, 275 nets rerouted | not applicable |
| Leakage at SS / TT / FF | reported against release 1.1 (grade) | 2.150 / 1.379 / 1.338 mW (`make corner-power`) | 2.147 / 1.377 / 1.336 mW | not taken |
| DRC, LVS, routing | clean | pass; DRC checked 68 of the die's 340 windows | the same | the same |
| Hand-off views read back | model within +2/-10 ps of the block, GDS equal to the LEF | all six models at SS, TT and FF | the same | the same |
| Instances | about 50,000 | 63,552 placed; 51,433 at synthesis | 61,020 placed; 50,532 at synthesis | 60,873 placed; 49,117 at synthesis |

Closed in release 2.1: both testbench items that kept release 2.0 open, and
the coverage, mutant and gate-level checks that they stopped; design review
findings R6-2, R8-1 to R8-3 and R9-1 to R9-5. The new testbench found no fault
of the design. Open: R6-1 (the next ECO's goals), and the weaknesses below.

## Using the repository

The repository builds from its own checkout and the installed tools. `build/`
is created by the build, and may be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: the sign-off command's lock, design and bench checks of releases 2.0 and 2.2, its lock and design checks of release 3.0, and its lock, design, bench, mutant and coverage checks of releases 1.0 and 1.1, all with nothing open, side by side with the testbench's APB phase case, release 2.0's twelve runs at 0.9 ns, release 3.0's tests of its repairs (`make compact-ci-bench`), and the flows of releases 2.0 and 3.0 through global placement with their checks, the equivalence check, the early sign-off run and the floorplan check (release 3.0's with its pin order case) |
| `make bench` | Every testbench run in Verilator, as sign-off builds it |
| `make bench-design BENCH_DESIGN=FILE BENCH_PERIOD=NS` | The runs of another design file's sources (such as `build/grade/src/design.json`) at a chosen core period |
| `make bench-phase-case`, `make bench-hand-changes` | The testbench refusing an APB clock phase on a core edge, and the hand changes of release 1.1's RTL in `tests/cases/bench/` that it must catch |
| `make pin-contract`, `make pin-contract-check` | The grade's pin contract generated from release 1.0's LEF, and the check that the committed one still matches it |
| `make slvt-trace`, `make grade-slvt-trace` | The SLVT count after each repair step of a build |
| `make model` | Both protocol models (outside CI) |
| `make place`, `make route`, `make final` | The flow to placement, to detailed routing, and to GDS |
| `make views` | The hand-off views in `build/flow/views`: GDS, LEF, Liberty of the functional and shift modes at SS, TT and FF, netlist, SPEF, the SDC of each mode and a manifest |
| `make views-check`, `make views-check-cases` | Each Liberty model and the LEF read back in a wrapper and timed against the routed block, the GDS held to the LEF, and the damaged views that both must refuse |
| `make views-lef-compare VIEW_LEF_REFERENCE=FILE` | The built LEF held line by line to a reference, such as release 1.0's |
| `make ir-map` | Maps of the static drop of VDD and VSS from sign-off's IR check, delivered in `build/flow/views/ir_map` |
| `make unit-picture` | The routed layout with the standard cells coloured by unit |
| `make signoff` | Everything from a clean checkout: the sources and syntheses of every release, then the layouts, views and equivalence checks in two lanes side by side (releases 1.0, 1.1 and 3.0; releases 2.0 and 2.2), then the five whole sign-off runs one at a time, each release's own checks running beside the next release's run; logs of the lanes and checks in `build/signoff/logs` |
| `make compact-final`, `make compact-views` | Release 3.0: release 2.2's patched sources copied to `build/compact/src` at 1.0 ns, synthesized and laid out to GDS in the flow variant `compact`, and its hand-off views in `build/compact/views` |
| `make compact-signoff`, `make compact-checks` | Release 3.0 alone from its sources: synthesis, layout, views, equivalence check, its whole sign-off run (`signoff/bolide_vcu_compact.toml`; `SIGNOFF_ARGS=--record` renews its record rows), and its own checks: netlist checks, SLVT trace, shift-mode endpoint check and stamp check with their cases, the tests of its repairs at 6 and 10 lanes and on the RTL of releases 1.0 to 2.2 (`make compact-bench-lanes`, `make compact-faults-kept`), utilization, floorplan and pin order with their cases, spares, clock report, IR maps, unit picture, floorplan IR drop and views read-back |
| `make compact-trial`, `make compact-final-equiv-case` | Release 3.0's trial in its outline with release 1.0's floorplan rules, through global routing; and its routed netlist proved equal to release 2.2's RTL and refused against release 2.0's |
| `make grade-final`, `make grade-views` | Release 2.0: release 1.1's sources copied to `build/grade/src`, synthesized at 833 ps and laid out to GDS in the flow variant `1200mhz`, and its hand-off views in `build/grade/views` |
| `make grade-signoff`, `make grade-checks` | Release 2.0's whole sign-off run (`signoff/bolide_vcu_1200mhz.toml`) after its views and equivalence check, and its own checks: netlist checks, utilization, spare listing, leakage and power at each corner against release 1.1's, clock report, IR maps, floorplan IR drop at 1.2 GHz, views read-back and the drop-in comparison with release 1.0's LEF |
| `make grade-eco-final`, `make grade-eco-views` | Release 2.2: the patches in `grade_eco/` applied to a copy of the grade's sources in `build/grade_eco/src`, its synthesis and changed registers, the edit of the spare cells on a copy of release 2.0's routed database, the routing of the touched nets with every other net held, and GDS and views |
| `make grade-eco-plan`, `make grade-eco-equiv-case` | Release 2.2's timing through each rewired spare before routing, and the routed netlist proved equal to the patched RTL and refused against release 2.0's |
| `make grade-eco-signoff`, `make grade-eco-checks`, `make grade-eco-hand-changes` | Release 2.2's whole sign-off run (`signoff/bolide_vcu_1200mhz_eco.toml`) and its own checks: netlist checks, the edit's case, the wiring and mask comparisons with their cases, the grade's utilization, clock, power, IR-map, view and drop-in checks, and the picture; and its four hand changes |
| `make grade-trial` | Release 1.1's netlist placed and routed globally at 0.833 ns on release 1.0's floorplan, before any change for the grade |
| `make eco-final` | Release 1.1: the patches in `eco/` applied to a copy, the patched RTL synthesized in `build/eco`, its changed registers found, and the ECO steps on a copy of release 1.0's routed database to GDS |
| `make eco-equiv`, `make eco-equiv-case` | The ECO's routed netlist proved equal to the patched RTL, and the same check refusing it against release 1.0's RTL |
| `make eco-signoff` | Release 1.1's views, its whole sign-off run (`signoff/bolide_vcu_eco.toml`) and its own checks (`make eco-checks`) |
| `make netlist-checks` | Scan shift through every chain, the four-state check after reset, BIST on the final netlist and the SLVT share |
| `make clock-report` | Clock insertion delay and skew at the registers and macros of the routed design |

These tools must be installed: the `signoff` command (the project's sign-off,
configured in `signoff/`), the OpenROAD flow scripts with the ASAP7 platform,
Verilator, Yosys, KLayout and OpenROAD. The synthesis, layout, simulation and
equivalence tools that the team uses, with their versions and the step that
each one runs, are listed in [tools/README.rst](tools/README.rst). Everything
that names them lives in `tools/`.

The block has one level, so flat timing across a hierarchy does not apply. No
item is open because of a fault of the sign-off command, so no own check stands
in for one of its checks.

## Known limitations

- Macro timing, macro power and every IR figure rest on the macros' typical-only
  views, so they are estimates. Sign-off's DRC checked 68 of the die's 340
  windows.
- Fast-corner hold is +7.0 ps, set by the flow's hold repair margin of 8 ps.
- The IR figures assume bump pads of 16 um whose vias land on every M9 strap of
  their net under the pad (the block's supply pins). With a point feed of
  1.6 um at each bump's centre the drop was 2.3% at the peak window's power
  (run `peak_window`).
- The hit FIFO is five entries deep, the least that a clean sweep needs. A hit
  whose poison write waits in the pair merge can cost a read slot, so a walk
  with one hit in every bank reads 257 or 258 cycles (258 with the hits at one
  index in every bank, 257 with them at different indices, on the 8-lane
  build).
- The APB crossing's ordering argument assumes that the `clk_core` period is no
  longer than the `clk_apb` period, which holds in every mode.
- The pipeline protocol model runs at two lanes of one record, and the models
  leave out the directory lane, the intake buffer, resets and BIST (see the
  protocol models document). In releases 1.0 to 2.2 one mutant survives, the
  reset term of a hit FIFO entry's clock gate, which no port can show
  (testbench document); in release 3.0's draw it survives too (29 of 30, run
  `repair3_record`). The netlist checks run without delays.
- The typical corner is not a sign-off corner. The shift-mode timing models
  leave out, as the read-back does, the delay that the router's timer adds
  where two inputs of a gate on one net switch together. That is some 13 ps at
  SS on `rst_core_n` (integration notes, "Read-back checks").
- The testbench judges each read-and-clear in traffic at its carry-out edge,
  exactly for `CNT_POISON`, `CNT_RSP_DROPPED` and `CNT_SWEEPS`, but only
  within bounds for `CNT_SYNTH`, `CNT_CORR` and `CNT_UNCORR`, whose counting
  edge no port always shows, so an interval fault in those three alone could
  pass. In every alias read that the bench cut with an APB reset, the core had
  already carried the read out, so the other allowed outcome (the counter
  keeps its value) was never seen. The testbench ran with seed 1 only. The
  reset window was not measured for a core reset that falls while the
  previous acknowledgement is still seen, for which the interface guide gives
  no window, and no run had a walk whose measure fits more than one start, so
  that path of the walk check is untried (run `tb_2_2`).
- Release 1.1's goals on cells added, removed and nets rerouted were set from
  the planned edit with fill cells counted, which sign-off does not count, so
  they leave wide room (147 of 310 cells, 275 of 1,120 nets).
- Pads smaller than 16 um are refused by the flow's bump pin step, because the
  west-edge VSS bumps would then cover no VSS strap (run `pad_size`).
- The plan lists port-register skew among the grade's own scripts, but the
  sign-off command's clocks check measures it, and the project writes no copy
  of a sign-off check, so only sign-off judges it.
- The grade's leakage and power at each corner (`make corner-power`) use the
  timer's default activity, not the workload's, so only the leakage and the
  comparison with release 1.1 at the same activity mean much; sign-off's power
  at the workload is taken at TT alone.
- The spare flip-flops are not marked against repair, because the scan
  stitching, the tree builder and hold repair must connect their pins; no
  repair resizes them, since every scan master is barred from repair.
- Release 2.2's error log cases aim their writes by the crossing rule for
  simulation without delays, and walk only an idle block from a `FAIL_SET`
  write; elsewhere the model orders words by index, which holds while the
  lanes run in step. Walks started by a failure message, extended walks and
  walks with hits near the words are not aimed. After an arming write with no
  word in its cycle, `ERR_LOG`'s bank and index show the last word found,
  logged or not, as the interface guide states.
- Release 2.2 changes M5 and V4 by one branch each, where two nets that only
  gained a pin run on M5 near the new pins (run `release_2_2`). Equivalence
  pairs the spare flip-flop with its RTL register by renaming it in the checked
  copy of the netlist only. Its setup figure moved by 0.7 ps on a path that the
  edit does not touch, because the port budgets' reference register moved
  (run `release_2_2`, section "Setup outside the touched nets"); a later
  metal-only ECO can move every port budget by such a step.
- The error log's arming and clearing writes are aimed on one kind of walk only
  (review finding R12-4), and release 3.0's tests add nothing there.
- Release 3.0's tests of its repairs judge held responses by the eight-edge
  rule only, aim BIST starts at allocations with background 0 only, and run
  every run but `lanes` at 8 lanes only (testbench document, section
  "Release 3.0: the compact derivative"). `poison_room` holds one bank's home
  register with the poison credits withheld and aims at no other cause of a
  held write, and `clear_live` clears one live socket at one depth of the
  intake buffer. `lane_turn` holds one allocation in tracker lane 0 behind
  allocation answers; an allocation held while the other lane's reads take the
  freed slots, or in random traffic with responses held back, is not aimed at,
  and the bench times a transfer to its map write only by the eight-edge rule
  at a failure. The bench's reference model takes a failure message's mask
  change at the intake's shortest path.
- The 1.2 GHz grade's area recovery before global routing
  (`flow/1200mhz/grt_pre.tcl`) runs before the flow's routing stage bars its
  weak cells, so it may have used them; releases 2.0 and 2.2 were not checked
  for barred cells, nor rebuilt (run `repair3_recover`).
- Release 3.0 routes 4.6% more wire than release 1.1 in its smaller outline
  (run `repair3_record`). Before its repairs it routed 4.8% more, all of
  the increase on M3 and M5 to M7, starting in placement (5.5% more
  half-perimeter wirelength, all of it vertical) and not in the router; the
  likeliest cause, the macro field's larger share of the smaller outline, was
  read from the layout pictures and not measured net by net (run
  `release_3_0`). That split was not measured again after the repairs. Its CI runs the lock and design checks of the sign-off
  command, its flow through global placement and its six new tests
  (`make compact-ci-bench`); its bench, coverage and mutant checks in the
  sign-off command run in `make signoff`. Release 3.0's density by unit counts
  each unnamed gate of the flat netlist with the unit that its nets reach
  first, an approximation.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and derived sizes
- [Interface](doc/interface.rst): ports, formats, registers and conflict outcomes
- [Constraints](doc/constraints.rst), [integration notes](doc/integration.rst)
- [Protocol models](doc/model.rst), [testbench](doc/testbench.rst),
  [macro models](doc/models.rst), [netlist checks](doc/netlist_checks.rst)
- [Release 1.1](doc/release_1_1.rst): the counter aliases and the ECO that builds them
- [Release 2.0](doc/release_2_0.rst): the 1.2 GHz speed grade, its build and its spare cells
- [Release 2.2](doc/release_2_2.rst): the first-error log and its metal-only ECO
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst): every run that decided something, with its figures

## Release 2.0

Release 2.0 is commit ce4318a (run `release_2_0`). It lays out release 1.1's
RTL, unchanged, at 0.833 ns, from release 1.1's patched sources copied to
`build/grade/src`, in its own flow variant (`1200mhz`), constraints
(`constraints/1200mhz`, with the core period set once in `period.tcl`) and
build folder. It keeps release 1.0's floorplan, grid, bumps and pins, adds 55
clusters of spare cells, runs a pass of threshold-voltage swaps ahead of the
flow's repair and sizes cells down on paths with slack before global routing.
`signoff/bolide_vcu_1200mhz.toml` signs it off at the grade's locked limits
with 2.4 and 1.8 mW per macro. [doc/release_2_0.rst](doc/release_2_0.rst)
describes the grade, and the runs `grade_trial`, `grade_ir_floorplan`,
`grade_closure`, `grade_signoff1` and `grade_pins` record how it was closed.

Release 2.0's own sign-off was open on release 1.1's testbench at 0.833 ns:
its 1 ps step ran the clock at 0.834 ns, so the full sweep counted 2,051
cycles, and the walk of its held-port phase ended before the second STATUS
read (run `tb_trace_2_0`). Release 2.1's testbench removed both, and the same
layout is signed off in run `release_2_1`.

## Release 1.1

Release 1.1 is commit b5287ea, and its figures are those of the table above
(run `release_1_1`). It adds a read-and-clear alias of each of the six event
counters at `0x060` to `0x074` and reads `ID` as `32'h5643_0101`; nothing else
changes at the ports or registers (interface guide, section "Counters"). It is
built as a functional ECO: the RTL, testbench and design-file changes are
patches in `eco/`, applied to a copy in `build/eco/src`; the patched RTL is
synthesized in its own folder; a register-by-register comparison of the two
syntheses gives the 119 changed registers; and the ECO adds 147 gates to a copy
of release 1.0's routed database in its own flow variant, places them with
every start cell locked, repairs and routes only the new nets, and writes GDS
and views. `signoff/bolide_vcu_eco.toml` signs it off with the same locked
limits, a frozen table on release 1.0's layout and its own goals.

Release 1.0 is still built and signed off as before: `make` builds it,
`make views` writes its views, and `signoff run signoff/bolide_vcu.toml` signs
it off; its `rtl/`, `tb/`, constraints, flow and ECO stage are unchanged. `make
signoff` does both, release 1.0 first.

Closed in release 1.1: the counter aliases with their specification, model,
bench run and design review rows R5-1 to R5-5; a shift-mode timing model at
each corner, read back like the functional ones (R4-1); the pad-size rows of
the peak-window record, now withdrawn, since the flow refuses those pads
(R4-2). Open: the limitations above, none of which is a miss against a limit.
`signoff run signoff/bolide_vcu_eco.toml --release` on the same build passed
with nothing open (run `release_1_1_bars`).

## Release 1.0

Release 1.0 is commit eaa3cdf, and its figures are those of the table above.
`signoff run signoff/bolide_vcu.toml --release` on the closing build (run
`release_1`) and `make signoff` from a clean checkout of eaa3cdf (run
`release_1_0`) both gave SIGNOFF PASS, with nothing open in
`signoff/pending`. Later commits add only run records and documents. The views are
built by `make views`, read back by `make views-check`, and listed in the
integration notes.

Closed since the last sign-off: sign-off's power is taken over the peak
workload's window, the workload keeps every port and macro busy in that
window, the bumps feed the grid over their pads, the equivalence proof treats
the reference's unknown values strictly, two of three mutant survivors are
caught, the clock and reset pins lie inside the outline, and the views come
with their read-back checks and the IR map. Open: the limitations listed
above, none of which is a miss against a limit.

## RTL freeze

The RTL is frozen at commit cb65696. It has not changed since. The equivalence
reference once reported three reads past the end of an array, in the poison
queue's pair merge and the register FIFO's head select; those reads were in
the RTL before commit c86e278, which preceded the freeze, and synthesis and the
reference report none on the frozen RTL. From here on an RTL change needs a
reason from a report, a review finding or a failing test. The die outline that
56% utilization and 1.2 to 1 give from the final pass's placed area is
195.048 um wide and 162.54 um tall, a die of 31,703 um2 with a core of
30,935 um2.
