# BOLIDE-VCU

BOLIDE-VCU is the viral and poison containment unit of one home agent slice of a
server processor. It holds the slice's directory of remote-owned lines (2,048
entries in eight 256x64 SRAM macros) and its table of outstanding snoops (256
entries in two 128x64 macros). When a socket fails, it sweeps both in parallel,
poisons every line that the failed socket owned with a write to the memory
controller, and answers every snoop that the failed socket will never answer.
It is one flat block on ASAP7 at 1.0 GHz, with about 50,000 cells, ten SRAM
macros and a power grid fed from its own bumps.

![Routed layout, standard cells coloured by unit](runs/routed_units.png)

The picture shows the routed layout of the closing build (run
`closing_record3`) with the macros named and the standard cells coloured by
unit (`make unit-picture`; full size in
[runs/routed_units_full.png](runs/routed_units_full.png), and the IR maps in
[runs/ir_map_VDD.png](runs/ir_map_VDD.png) and
[runs/ir_map_VSS.png](runs/ir_map_VSS.png)).

The block is signed off. `make signoff` from a clean checkout of release 1.0
rebuilt it to GDS and its views and gave SIGNOFF PASS from the sign-off command
at the specification's limits, and every one of the project's own checks
passed on the same build (run `release_1_0`, record in
[runs/release_1_0.rst](runs/release_1_0.rst)).

## Targets and results

Every figure comes from the whole sign-off run `closing_record3` on the closing
build (commit 7eb5cfa), judged by the sign-off command with extracted
parasitics, unless the row names another source. The clean-checkout run
`release_1_0` repeated them within the record check's 2%. Figures that rest on
the SRAM macros' typical-only views (their timing, power and the IR drop) are
estimates.

| Target | Specification | Result |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed and the record check in `release_1_0`, nothing open |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +79.4 ps in func and mbist, +5.8 ns in shift, TNS 0 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +7.0 ps (FF), +14.4 ps (TT), +24.8 ps (SS) |
| Port budgets (link 500 ps in, home pipeline 350 ps in and out, poison 550 ps out, viral 500 ps out, APB 4 ns) | met | met in every mode and corner |
| Port-register skew | 50 ps | 23 ps |
| Clock-pin slew at TT | 60 ps | 24.0 ps |
| SLVT share | at most 32% of instances | 0.47% (286 of 60,873 placed cells, `make netlist-slvt`) |
| Utilization | 56% | 56.09% |
| Outline | 1.2 wide to 1 tall, 31,703.2 um2 at most | 195.048 x 162.54 um (31,703.1 um2) |
| Static IR drop at 1.25 times peak power | 3%, which is 2.4% at the workload's own power | 1.04% on VDD and 1.27% on VSS at the peak window's 72.2 mW, so 1.6% at 1.25 times |
| Memory BIST on the final netlist | passes on every macro | passes on all ten (`make netlist-bist`) |
| Clean sweep | 256 cycles | 256 (`+test=sweep_clean`) |
| Full-hit sweep | one cycle per entry | 2,048 cycles for 2,048 entries (`+test=sweep_full`) |
| Peak workload | poison port, link and every macro busy every cycle | 923 of 923 cycles for each (`+test=workload`) |
| Instances | about 50,000 | 49,117 cells at synthesis, 60,873 placed |
| DRC, LVS, routing | clean | pass; DRC checked 68 of the die's 340 windows |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 20 of 20 |
| Hand-off views read back | model within +2/-10 ps of the block, GDS equal to the LEF | all six models pass at SS, TT and FF, the shift-mode ones within +0.72/-0.55 ps (`make views-check`, run `views_shift_2`) |

## Using the repository

The repository builds from its own checkout and the installed tools. `build/`
is created by the build, and may be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: the sign-off command's lock, design, bench, mutant and coverage checks, then the flow through global placement with its checks, the equivalence check, the early sign-off run and the floorplan check |
| `make bench` | Every testbench run in Verilator, as sign-off builds it |
| `make model` | Both protocol models (outside CI) |
| `make place`, `make route`, `make final` | The flow to placement, to detailed routing, and to GDS |
| `make views` | The hand-off views in `build/flow/views`: GDS, LEF, Liberty of the functional and shift modes at SS, TT and FF, netlist, SPEF, the SDC of each mode and a manifest |
| `make views-check`, `make views-check-cases` | Each Liberty model and the LEF read back in a wrapper and timed against the routed block, the GDS held to the LEF, and the damaged views that both must refuse |
| `make views-lef-compare VIEW_LEF_REFERENCE=FILE` | The built LEF held line by line to a reference, such as release 1.0's |
| `make ir-map` | Maps of the static drop of VDD and VSS from sign-off's IR check, delivered in `build/flow/views/ir_map` |
| `make unit-picture` | The routed layout with the standard cells coloured by unit |
| `make signoff` | Everything from a clean checkout to GDS and the views, then the whole sign-off run and the project's own checks |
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

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and derived sizes
- [Interface](doc/interface.rst): ports, formats, registers and conflict outcomes
- [Constraints](doc/constraints.rst), [integration notes](doc/integration.rst)
- [Protocol models](doc/model.rst), [testbench](doc/testbench.rst),
  [macro models](doc/models.rst), [netlist checks](doc/netlist_checks.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst): every run that decided something, with its figures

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
