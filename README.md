# Glaslyn-VIU

Glaslyn-VIU is the view interpolation unit of an eight-camera stereo panorama chip, hardened as one ASAP7 hard
macro, `viu`, which the chip stacks four times north to south. Each copy takes two rectified views on its west
edge, splats every source pixel into two columns of a per-view accumulation window held in eight 64x64 two-port
register files, and sends normalized and blended pixels out on its east edge, one every two cycles. An APB slave on
its own clock holds the configuration.

<img src="runs/final/layout_BF_small.png" width="420" alt="Routed block">

Release 1.5 (commit 26c4c9e) is the signed-off release. Its clean build with `make signoff` (run BF) passed every
check but `record`, and the sign-off command's `--record` and `--release` runs then gave SIGNOFF PASS. It takes most
of release 1.4's hold buffers out by mending their causes in the scan order, the clock tree and the route margin,
and its shift constraints clock every scan flop through its open clock gate. The core clock runs at 833 ps (1.2
GHz), a faster grade than the specification's 904 ps (1.106 GHz), in release 1.1's outline with its pins and
280-cycle latency. [runs/runs.rst](runs/runs.rst) lists every release and run and tells you how to rebuild a
release.

## Targets and results

Release 1.4's figures come from run AZ on commit f805410, and release 1.5's from run BF on commit 26c4c9e. Slacks
are the sign-off command's, in `func` with OCV and the specification's uncertainty. Where a release set a target of
its own, it is given in parentheses.

| Target | Specification | Release 1.4 (run AZ) | Release 1.5 (run BF) | Source |
|---|---|---|---|---|
| Core period | 904 ps | 833 ps | 833 ps | `design.json`, sign-off `sdc` |
| core_clk setup | at least 0 at SS (+25 ps) | +25.8 ps SS, +195.0 ps TT, +274.0 ps FF | +25.8 ps SS, +184.8 ps TT, +265.5 ps FF | sign-off `slack` |
| core_clk hold | at least 0 at FF (+5 ps) | +5.2 ps FF, +12.9 ps TT, +15.0 ps SS | +6.2 ps FF, +12.5 ps TT, +16.2 ps SS | sign-off `slack` |
| Shift mode | setup and hold at 10 ns | setup +360.7 ps SS at the status request into its synchronizer (run AV +452.4 ps there), hold +5.2 ps FF | setup +79.8 ps SS on the `apb_presetn` feedthrough, +5,118.3 ps on `core_clk`; hold +6.2 ps FF, from `scan_in[4]` into a gated register; 0 of 4,704 scan flops without a clock | sign-off `slack`, own clock tree script |
| APB forward window | each `_out` 0 to 50 ps after `apb_pclk_out` (+4.8 ps setup SS, +1.3 ps hold FF) | +5.8 ps setup SS, +1.6 ps hold FF; lag 17.9 to 44.3 ps SS, 9.6 to 22.0 ps FF | +5.8 ps setup SS, +1.4 ps hold FF; lag 17.5 to 44.2 ps SS, 9.4 to 21.8 ps FF | sign-off `slack`, own block target script |
| Four stacked copies (APB) | request lag 0 to 50 ps a copy (copy 3 at most 150 ps) | copy 3 lag 71.6 to 139.6 ps SS, 31.5 to 71.8 ps FF; request hold at least +54.7 ps SS, +24.1 ps FF | copy 3 lag 70.4 to 140.7 ps SS, 30.5 to 70.9 ps FF; request hold at least +53.8 ps SS, +18.8 ps FF | own stack script |
| Return chain | 400 ps at SS | 155.0 ps | 153.9 ps | own block target script |
| Clock feedthrough | 150 ps at SS | 43.3 ps | 43.8 ps | own clock tree script |
| Throughput, latency | 1 pixel every 2 cycles, at most 288 cycles | 2.0, 280 | 2.0, 280 | bench `workload` |
| Power on the workload at TT | at most 62 mW (48.64 mW) | 48.64 mW (estimate 48.57 mW) | 48.29 mW (estimate 48.29 to 48.44 mW) | sign-off `power`, power breakdown |
| Insertion and skew, SS | 350 ps, 80 ps (340 ps, 75 ps) | 248.5 to 311.6 ps, 63.1 ps (28.4 and 11.9 ps of margin); gated registers 265.6 to 311.4 ps | 237.7 to 312.6 ps, 74.9 ps (27.4 and 0.1 ps of margin); gated registers 266.5 to 309.7 ps | own clock tree script |
| Insertion and skew, TT | 350 ps, 80 ps (340 ps, 75 ps) | 176.7 to 234.8 ps, 58.1 ps (105.2 and 16.9 ps of margin); gated registers 195.6 to 234.8 ps | 174.3 to 236.7 ps, 62.4 ps (103.3 and 12.6 ps of margin); gated registers 195.1 to 233.7 ps | own clock tree script |
| Insertion and skew, FF | 350 ps, 80 ps (340 ps, 75 ps) | 136.8 to 193.4 ps, 56.5 ps (146.6 and 18.5 ps of margin); gated registers 157.1 to 193.4 ps | 140.0 to 196.1 ps, 56.0 ps (143.9 and 19.0 ps of margin); gated registers 156.2 to 193.8 ps | own clock tree script |
| Clock pin slew at TT | 60 ps | 24.8 ps | 24.5 ps | sign-off `clocks` |
| Clock trunk | LVT on M5 and M6 (at least 90%) | 92.0% at the route stage and in the final block, every one of the 67 trunk nets kept | 69 trunk nets, 92.2% at the route stage and in the final block, every trunk wire kept (69 in the final block, 0 listed) | own block target script |
| Outline | 3:2 at 54% | unchanged; 60% routed with the register files | unchanged; 59% routed with the register files | sign-off `placement` |
| Cells | about 50,000 planned (at most 37,500 placed) | 34,440 synthesized, 39,267 placed | 34,440 synthesized, 36,367 placed | sign-off `size`, `placement` |
| Hold buffers | (at most 1,500; none from a splat generator into the held splat) | 3,728 (2,736 tree, 992 route); 514 from a splat generator into the held splat | 857; 0 from a splat generator into the held splat | `make hold-buffers` |
| SLVT | at most 32% of cells | 23.3% | 24.9% | own block target script |
| Slew | 320 ps at every pin (288 ps) | 263.8 ps at SS, 249.6 ps at FF | 262.8 ps at SS, 258.0 ps at FF | sign-off `electrical` |
| Static IR drop | 2% per rail, 2.0 mW per register file | 0.66% VSS, 0.78% VDD | 0.67% VSS, 0.75% VDD | sign-off `ir` |
| DRC, LVS | clean | 0 DRC violations in the sampled windows, 0 router violations, LVS pass | 0 DRC violations in the sampled windows, 0 router violations, LVS pass | sign-off `drc`, `routing`, `lvs` |
| Liberty against extracted timing | 10 ps or 3% | every arc of both modes within 3.9 ps at SS, 4.3 ps at TT and 4.6 ps at FF | every arc of both modes within 10 ps or 3% (largest -3.7 ps) | own Liberty script |
| Pins, layers | as specified | 330 pins and 87 north and south pairs, no fault; signals on M2 to M6 | 330 pins and 87 north and south pairs, no fault; signals on M2 to M6 | own block target script |

The register file has a typical-only Liberty view, so every timing, power and drop figure that includes it is an
estimate, derated by 10%.

## Open items and limits

The design plan, section Flow, gives the causes of the items that concern the flow.

- Release 1.5's trunk stage stops on DRT-1231 at two pins and routes on its third try (runs BC and BF), which
  the stage's retry does by itself. It allows four.
- The ECO stage's route at the trunk's spacing was shown on copies of run AZ's route (run BD) and has not run in a
  build, because no build since has needed an ECO cell. It takes about twice as long as the route that it replaces.
- Run BF's margins over release 1.4's targets are 0.1 ps for the skew at SS (74.9 ps, set by the splat generators'
  late end and two register file gates of view 1 kept in L) and about 1 ps for setup and the forward window.
- An ECO that must add cells where the block is dense may stop (run AU), and a new cell under a trunk wire makes
  the ECO stage route that trunk net again.
- The ECO stage's `repair_design` misses a net that its own estimate puts under its goal (run AP).
- The route stage's hold margin and the ECO stage's goals rest on run AM's flow-to-sign-off gap of 0.
- The DRC deck runs on 36 of the die's 140 windows, as the sign-off command samples them. The other windows were
  not checked.
- Two mutants that no input can show survive in release 1.4: the readout request register reset to 1, and the
  clock inverted at a readout entry gate. The verification notes give the reasons.
- Scan cannot catch a stuck-at fault on a register file gate's enable pin, and no bench run can show a gate that
  opens more often than asked. The input stage's 293 registers are not gated.
- The four-copy stack is timed from flat netlists of the final block, not from the Liberty views, and the stack
  simulation cannot show a feedthrough lag over budget.
- The specification gives no port budgets for shift mode or the scan ports, so `signoff/viu.toml` applies the
  functional budgets in shift mode too and gives the scan ports 360 ps in and 450 ps out in `func` and 4.0 ns in
  `shift`, as it gives `scan_en` and `test_mode` at the clock gates in `shift`.

## Tools

You need the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`),
OpenROAD, Yosys with its built-in slang reader, Verilator, Icarus Verilog, Python 3.11 and `signoff`, the
sign-off command of this machine, which judges the design against the specification's limits in
`signoff/viu.limits.toml`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, bench cases held to the model, four-state reset check, stack simulation, status window sweep, bench with coverage and mutants through `signoff`, the flow through placement with its checks, early sign-off run and floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan flop swap and placement |
| `make function` | Bench, coverage and mutants on the RTL |
| `make stack-commit` | RTL simulation of four stacked copies through broadcast COMMIT writes |
| `make status-window` | The RTL's status copy windows around an APB reset, swept over release and fall phases and `tuser` offsets, held to the interface specification and the testbench's `status_reset` schedule |
| `make final` | Stitching, clock tree, routing, ECO, feedthrough flavours, final database and GDS |
| `make views` | GDS, netlist, pin order, LEF, Liberty (SS, TT, FF, both modes), SPEF per corner, SDC per mode |
| `make signoff` | Everything, then the sign-off command, the project's own scripts, the power breakdown, the hold buffer table, the stack simulation and the status window sweep |
| `make own-checks` | The project's own sign-off scripts on the final build |
| `make power-breakdown` | The workload power by register file port, unit, class and clock gate, from the sign-off power run |
| `make hold-buffers` | Every hold buffer of the final block by the stage that added it and the path that it sits on, with its workload power |
| `make slack-profile` | The failing or near-failing `core_clk` endpoints of a database by unit and cause (`PROFILE_DB`, `PROFILE_SPEF`, `PROFILE_MARGIN`) |
| `make cases` | Regenerate the bench cases from the reference model |

## Layout of the repository

The RTL is in `rtl/` with the register file's model in `models/`, the reference model in `model/`, the testbenches
in `tb/` with their cases in `tests/cases/`, the constraints in `constraints/`, the flow's stages in `flow/`, the
project's own scripts in `scripts/` and `checks/`, the sign-off configuration in `signoff/`, the documents in
`doc/` and the run records in `runs/`.
