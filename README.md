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
outline, pins and bumps, with spare cells for later metal-only ECOs.

![Routed layout of release 2.0, standard cells coloured by unit](runs/routed_units_2_0.png)

The picture shows the routed layout of release 2.0 (run `release_2_0`) with
the macros named and the standard cells coloured by unit (`make
unit-picture` on the grade's build; full size in
[runs/routed_units_2_0_full.png](runs/routed_units_2_0_full.png)). Release
1.1's layout is in [runs/routed_units.png](runs/routed_units.png), and its IR
maps in [runs/ir_map_VDD.png](runs/ir_map_VDD.png) and
[runs/ir_map_VSS.png](runs/ir_map_VSS.png).

Release 2.0 is built and checked, but not signed off. Every layout, timing,
power and logic check of its sign-off passes at 1.2 GHz, and so does every one
of the project's own checks, but release 1.1's testbench, which is locked for
the grade, fails two items at 0.833 ns for reasons of its own timing (the
release 2.0 section below), so the sign-off is open on them. Releases 1.0 and
1.1 stay signed off. `make signoff` from a clean checkout rebuilt all three and
gave SIGNOFF PASS for releases 1.0 and 1.1 (run `release_2_0`, record in
[runs/release_2_0.rst](runs/release_2_0.rst)).

## Release 2.0 at 1.2 GHz

Every figure comes from release 2.0's whole sign-off in the clean-checkout run
`release_2_0`, judged by the sign-off command with extracted parasitics at the
grade's locked limits, unless the row names another source. Figures that rest
on the SRAM macros' typical-only views are estimates.

| Target | Specification at 1.2 GHz | Release 2.0 | Release 1.1 at 1.0 GHz |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, record included; open on the testbench items at 0.833 ns (bench, goals) and the coverage, mutant and gate-level checks that they stop | SIGNOFF PASS |
| Setup at 0.833 ns in func and mbist, SS, 5% OCV, 30 ps uncertainty | at least 0 | +16.3 ps in func and mbist, +5.75 ns in shift, TNS 0 | +79.9 ps at 1.0 ns |
| Hold at SS, TT and FF | at least 0 | +8.2 ps (FF), +14.0 ps (TT), +22.3 ps (SS) | +7.0 / +14.4 / +24.8 ps |
| Port budgets | as at 1.0 GHz, in ps | met in every mode and corner | met |
| Port-register skew, clock-pin slew at TT | sign-off's bounds, 60 ps slew | 22.9 ps, 23.8 ps | 23 ps, 24.0 ps |
| SLVT share | at most 32% of instances | 0.69% (`make netlist-slvt`) | 0.47% |
| Utilization | 56%, at most 56.5% in the fixed outline | 56.22% (`make utilization`) | 56.13% |
| Outline, pins, bumps | release 1.0's | 195.048 x 162.54 um; LEF equal to release 1.0's on the outline and all 600 pins (`make views-dropin`) | the same |
| Static IR drop at the peak window | 2.4% | 1.23% on VDD and 1.52% on VSS at the peak window's 86.4 mW | 1.04% / 1.27% at 72.2 mW |
| Leakage at SS / TT / FF | reported against release 1.1 | 2.150 / 1.379 / 1.338 mW (`make corner-power`) | 2.147 / 1.377 / 1.336 mW |
| Spare cells | about 1% of instances, in every chain | 55 clusters, 605 instances, 70.6 um2; 55 flip-flops on the clk_core tree and in the core chains (`make spares-list`) | none |
| Clean sweep, full sweep | 256 cycles, one cycle per entry | 256; 2,051 counted for 2,048 entries (open, testbench time rounding) | 256; 2,048 |
| Testbench | release 1.1's twelve runs at 0.833 ns | 11 of 12 pass; `counters` fails one check (open) | 12 of 12 |
| Scan, four-state, BIST on the final netlist | pass | pass: 16 chains with 16,633 flops, spares included | pass |
| Hand-off views read back | model within +2/-10 ps of the block | all six models at SS, TT and FF (`make grade-checks`) | the same |
| Instances | about 50,000 | 63,552 placed (605 spare cells); 51,433 at synthesis | 61,020 placed, 50,532 at synthesis |

## Releases 1.0 and 1.1 at 1.0 GHz

Releases 1.0 and 1.1 are signed off. `make signoff` from a clean checkout of
release 1.1 rebuilt release 1.0 to GDS and its views and gave SIGNOFF PASS for
it, then built release 1.1 by its ECO on that database and gave SIGNOFF PASS for
it, both from the sign-off command at the specification's limits, and every one
of the project's own checks passed on both builds (run `release_1_1`, record in
[runs/release_1_1.rst](runs/release_1_1.rst)). The clean run of release 2.0
(run `release_2_0`) gave both the same figures again, record checks included.

Every figure of release 1.1 comes from its whole sign-off in the clean-checkout
run `release_1_1` (commit b5287ea), judged by the sign-off command with
extracted parasitics, unless the row names another source. Release 1.0's
figures come from the same run, and equal those of its closing build
(`closing_record3`). Figures that rest on the SRAM macros' typical-only views
(their timing, power and the IR drop) are estimates.

| Target | Specification | Release 1.1 | Release 1.0 |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the record, nothing open | SIGNOFF PASS, 29 checks with the record |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack at least 0, and for 1.1 at least release 1.0's less 5 ps | +79.9 ps in func and mbist, +5.8 ns in shift, TNS 0 | +79.4 ps, +5.8 ns in shift |
| Hold at SS, TT and FF, 8 ps uncertainty | slack at least 0, and for 1.1 at least release 1.0's less 5 ps | +7.0 ps (FF), +14.4 ps (TT), +24.8 ps (SS) | the same |
| Port budgets (link 500 ps in, home pipeline 350 ps in and out, poison 550 ps out, viral 500 ps out, APB 4 ns) | met | met in every mode and corner; every port's slack within 0.85 ps of release 1.0's (run `eco_ports`) | met |
| Port-register skew | 50 ps | 23 ps | 23 ps |
| Clock-pin slew at TT | 60 ps | 24.0 ps | 24.0 ps |
| SLVT share | at most 32% of instances | 0.47% (`make netlist-slvt`) | 0.47% |
| Utilization | 56% | 56.13% | 56.09% |
| Outline | 1.2 wide to 1 tall, 31,703.2 um2 at most | 195.048 x 162.54 um (31,703.1 um2), LEF equal to release 1.0's | the same |
| Static IR drop at 1.25 times peak power | 3%, which is 2.4% at the workload's own power | 1.04% on VDD and 1.27% on VSS at the peak window's 72.2 mW, so 1.6% at 1.25 times | the same |
| Memory BIST on the final netlist | passes on every macro | passes on all ten (`make netlist-bist`) | passes |
| Clean sweep | 256 cycles | 256 (`+test=sweep_clean`) | 256 |
| Full-hit sweep | one cycle per entry | 2,048 cycles for 2,048 entries (`+test=sweep_full`) | the same |
| Peak workload | poison port, link and every macro busy every cycle | 923 of 923 cycles for each (`+test=workload`) | the same |
| Instances | about 50,000 | 61,020 placed; the patched RTL synthesizes to 50,532 cells | 49,117 at synthesis, 60,873 placed |
| ECO against release 1.0's layout | ports, pins, outline, placement and clock tree kept | kept; 147 cells added, none removed, resized or moved, 275 nets rerouted (goals 310, 150 and 1,120) | not applicable |
| DRC, LVS, routing | clean | pass; DRC checked 68 of the die's 340 windows | the same |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 100%, 99.2% |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 20 of 20, drawn on the patched RTL | 29 of 30, 20 of 20 |
| Hand-off views read back | model within +2/-10 ps of the block, GDS equal to the LEF | all six models pass at SS, TT and FF (`make eco-checks`) | the same (`make views-check`) |

## Using the repository

The repository builds from its own checkout and the installed tools. `build/`
is created by the build, and may be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: the sign-off command's lock, design and bench checks of release 2.0 and its lock, design, bench, mutant and coverage checks of releases 1.0 and 1.1, side by side with release 2.0's flow through global placement and its checks, the equivalence check, the early sign-off run and the floorplan check |
| `make bench` | Every testbench run in Verilator, as sign-off builds it |
| `make model` | Both protocol models (outside CI) |
| `make place`, `make route`, `make final` | The flow to placement, to detailed routing, and to GDS |
| `make views` | The hand-off views in `build/flow/views`: GDS, LEF, Liberty of the functional and shift modes at SS, TT and FF, netlist, SPEF, the SDC of each mode and a manifest |
| `make views-check`, `make views-check-cases` | Each Liberty model and the LEF read back in a wrapper and timed against the routed block, the GDS held to the LEF, and the damaged views that both must refuse |
| `make views-lef-compare VIEW_LEF_REFERENCE=FILE` | The built LEF held line by line to a reference, such as release 1.0's |
| `make ir-map` | Maps of the static drop of VDD and VSS from sign-off's IR check, delivered in `build/flow/views/ir_map` |
| `make unit-picture` | The routed layout with the standard cells coloured by unit |
| `make signoff` | Everything from a clean checkout: release 1.0 to GDS and its views, its whole sign-off run and the project's own checks, then release 1.1's ECO, its views, its whole sign-off run and its own checks, then release 2.0's layout, views, whole sign-off run and own checks |
| `make grade-final`, `make grade-views` | Release 2.0: release 1.1's sources copied to `build/grade/src`, synthesized at 833 ps and laid out to GDS in the flow variant `1200mhz`, and its hand-off views in `build/grade/views` |
| `make grade-signoff`, `make grade-checks` | Release 2.0's whole sign-off run (`signoff/bolide_vcu_1200mhz.toml`) after its views and equivalence check, and its own checks: netlist checks, utilization, spare listing, leakage and power at each corner against release 1.1's, clock report, IR maps, floorplan IR drop at 1.2 GHz, views read-back and the drop-in comparison with release 1.0's LEF |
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
  with one hit in every bank reads for 258 cycles.
- The APB crossing's ordering argument assumes that the `clk_core` period is no
  longer than the `clk_apb` period, which holds in every mode.
- The pipeline protocol model runs at two lanes of one record, and the models
  leave out the directory lane, the intake buffer, resets and BIST (see the
  protocol models document). One mutant survives, the reset term of a hit
  FIFO entry's clock gate, which no port can show (testbench document). The
  netlist checks run without delays.
- The typical corner is not a sign-off corner. The shift-mode timing models
  leave out, as the read-back does, the delay that the router's timer adds
  where two inputs of a gate on one net switch together. That is some 13 ps at
  SS on `rst_core_n` (integration notes, "Read-back checks").
- Release 1.1's model judges a read-and-clear made in traffic only through the
  sum of the values read and a later plain read at a quiet point, not value by
  value. In every alias read that the bench cut with an APB reset, the core
  had already carried the read out, so the other allowed outcome (the counter
  keeps its value) was never seen. Sign-off's mutants fell once in the
  register file, so three faults of the alias logic were also planted by hand
  and caught (testbench document).
- Release 1.1's goals on cells added, removed and nets rerouted were set from
  the planned edit with fill cells counted, which sign-off does not count, so
  they leave wide room (147 of 310 cells, 275 of 1,120 nets).
- Pads smaller than 16 um are refused by the flow's bump pin step, because the
  west-edge VSS bumps would then cover no VSS strap (run `pad_size`).
- Release 2.0 is not signed off: its sign-off is open on two items of release
  1.1's testbench that fail at 0.833 ns, which is locked for the grade (see
  the release 2.0 section), and on the coverage, mutant and gate-level checks
  that need that run to pass. Release 1.1's coverage and mutants, on the same
  RTL at 1.0 GHz, are the figures that stand for them.
- The plan lists port-register skew among the grade's own scripts, but the
  sign-off command's clocks check measures it, and the project writes no copy
  of a sign-off check, so only sign-off judges it.
- The grade's leakage and power at each corner (`make corner-power`) use the
  timer's default activity, not the workload's, so only the leakage and the
  comparison with release 1.1 at the same activity mean much; sign-off's power
  at the workload is taken at TT alone.
- The spare flip-flops are not marked against repair, because the scan
  stitching, the tree builder and hold repair must connect their pins; no
  repair resizes them, since every scan master is barred from repair. Design
  review findings R6-1 (the next ECO's goals) and R6-2 (alias reads judged by
  sums) stay open.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and derived sizes
- [Interface](doc/interface.rst): ports, formats, registers and conflict outcomes
- [Constraints](doc/constraints.rst), [integration notes](doc/integration.rst)
- [Protocol models](doc/model.rst), [testbench](doc/testbench.rst),
  [macro models](doc/models.rst), [netlist checks](doc/netlist_checks.rst)
- [Release 1.1](doc/release_1_1.rst): the counter aliases and the ECO that builds them
- [Release 2.0](doc/release_2_0.rst): the 1.2 GHz speed grade, its build and its spare cells
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst): every run that decided something, with its figures

## Release 2.0

Release 2.0 is commit ce4318a, and its figures are those of the release 2.0
table above (run `release_2_0`). It lays out release 1.1's RTL, unchanged, at
0.833 ns, from release 1.1's patched sources copied to `build/grade/src`, in its
own flow variant (`1200mhz`), constraints (`constraints/1200mhz`, with the core
period set once in `period.tcl`) and build folder. It keeps release 1.0's
floorplan, grid, bumps and pins, adds 55 clusters of spare cells, runs a pass
of threshold-voltage swaps ahead of the flow's repair and sizes cells down on
paths with slack before global routing. `signoff/bolide_vcu_1200mhz.toml`
signs it off at the grade's locked limits with 2.4 and 1.8 mW per macro.
[doc/release_2_0.rst](doc/release_2_0.rst) describes the grade, and the runs
`grade_trial`, `grade_ir_floorplan`, `grade_closure`, `grade_signoff1` and
`grade_pins` record how it was closed.

The sign-off is open on these items, each listed in `signoff/pending` with its
figure and cause:

- The testbench's `counters` run fails one check at 0.833 ns: the walk of its
  held-port phase has most likely ended by its second STATUS read, because
  APB accesses take 1.2 times as many core cycles. Every counter value read
  matches the model.
- The full sweep counts 2,051 cycles for 2,048 entries: the testbench's clock
  toggles every half period rounded to 1 ps, so it runs at 0.834 ns while the
  testbench divides time by 0.833 ns. The design's `SWEEP_CYCLES` reads 2,012,
  as at 1.0 GHz.
- Coverage and mutants need every run to pass without a mutant, and the
  gate-level check runs `counters` on both netlists, so all three stop on the
  first item.

The testbench is locked for the grade, so none of these is worked round in
it. The RTL needed no change, so the specification names none.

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
