# BOLIDE-VCU

BOLIDE-VCU is the viral and poison containment unit of one home agent slice of a
server processor. It holds the slice's directory of remote-owned lines (2,048
entries in eight 256x64 SRAM macros) and its table of outstanding snoops (256
entries in two 128x64 macros). When a socket fails, it sweeps both in parallel,
poisons every line that the failed socket owned with a write to the memory
controller, and answers every snoop that the failed socket will never answer.
It is one flat block on ASAP7 at 1.0 GHz, with about 50,000 cells, ten SRAM
macros and a power grid fed from its own bumps.

![Routed layout](runs/routed_final_pass.png)

The block is signed off. `make signoff` from a clean checkout of commit
4ab4203 rebuilt it to GDS and gave SIGNOFF PASS from the sign-off command at
the specification's limits, and the project's own checks passed on the same
build (run `clean_signoff`, record in
[runs/clean_signoff.rst](runs/clean_signoff.rst)). The clock report, added
after that commit, ran on the layout of run `final_pass`, which has the same
figures.

## Targets and results

All figures come from the run `final_pass` (layout of RTL commit cb65696,
flow of commits a4ab728 and ed477be), judged by the sign-off command with
extracted parasitics, unless the row names another source. The run
`clean_signoff` gave the same figures. Figures that rest on
the SRAM macros' typical-only views (their timing, power and the IR drop) are
estimates.

| Target | Specification | Result |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (29 with the record check in `clean_signoff`), no check open |
| Setup at 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +119 ps in func and mbist, +5.8 ns in shift, TNS 0 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +6.5 ps (FF), +13.6 ps (TT), +19.6 ps (SS) |
| Port budgets (link 500 ps in, home pipeline 350 ps in and out, poison 550 ps out, viral 500 ps out, APB 4 ns) | met | met in every mode and corner |
| Port-register skew | 50 ps | 22 ps |
| Clock-pin slew at TT | 60 ps | 25.4 ps |
| SLVT share | at most 32% of instances | 0.4% (216 of 60,038 placed cells); 0.18% of logic cells by `make netlist-slvt` |
| Utilization | 56% | 55.98% |
| Outline | 1.2 wide to 1 tall | 195.048 x 162.54 um |
| Static IR drop at 1.25 times peak power | 3%, which is 2.4% at the workload's own power | 2.03% on VDD and 2.06% on VSS at the workload's 61.4 mW, so about 2.6% at 1.25 times |
| Memory BIST on the final netlist | passes on every macro | passes on all ten (`make netlist-bist`) |
| Clean sweep | 256 cycles | 256 (`+test=sweep_clean`) |
| Full-hit sweep | one cycle per entry | 2,048 cycles for 2,048 entries (`+test=sweep_full`) |
| Instances | about 50,000 | 49,117 cells at synthesis, 60,038 placed |
| DRC, LVS, routing | clean | pass; DRC checked 68 of the die's 340 windows |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.4% of branches |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 |


## Using the repository

The repository builds from its own checkout and the installed tools. `build/`
is created by the build, and may be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: the sign-off command's lock, design, bench, mutant and coverage checks, then the flow through global placement with its checks, the equivalence check, the early sign-off run and the floorplan check |
| `make bench` | Every testbench run in Verilator, as sign-off builds it |
| `make model` | Both protocol models (outside CI) |
| `make place`, `make route`, `make final` | The flow to placement, to detailed routing, and to GDS |
| `make views` | The hand-off views in `build/flow/views`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own netlist checks |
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
- The margins are small in two places: fast-corner hold is +6.5 ps, and IR drop
  is 0.34 points inside its limit.
- The hit FIFO is five entries deep, the least that a clean sweep needs. A hit
  whose poison write waits in the pair merge can cost a read slot, so a walk
  with one hit in every bank reads for 258 cycles.
- The APB crossing's ordering argument assumes that the `clk_core` period is no
  longer than the `clk_apb` period, which holds in every mode.
- The pipeline protocol model runs at two lanes of one record, and the models
  leave out the directory lane, the intake buffer, resets and BIST (see the
  protocol models document). Three mutant survivors are explained in the
  testbench document. The netlist checks run without delays.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and derived sizes
- [Interface](doc/interface.rst): ports, formats, registers and conflict outcomes
- [Constraints](doc/constraints.rst), [integration notes](doc/integration.rst)
- [Protocol models](doc/model.rst), [testbench](doc/testbench.rst),
  [macro models](doc/models.rst), [netlist checks](doc/netlist_checks.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst): every run that decided something, with its figures

## RTL freeze

The RTL is frozen at commit cb65696. From here on an RTL change needs a
reason from a report, a review finding or a failing test. The die outline that
56% utilization and 1.2 to 1 give from the final pass's placed area is
195.048 um wide and 162.54 um tall, a die of 31,703 um2 with a core of
30,935 um2.
