# Glaslyn-VIU

Glaslyn-VIU is the view interpolation unit of an eight-camera stereo panorama chip, hardened as one ASAP7 hard
macro, `viu`, at 904 ps (1.106 GHz). Each copy takes two rectified views on its west edge, splats every source
pixel into two columns of a per-view accumulation window held in eight 64x64 two-port register files, and sends
normalized and blended pixels out on its east edge, one every two cycles. An APB slave on its own clock holds the
configuration. The chip stacks four copies north to south.

<img src="runs/final/layout.png" width="420" alt="Routed block">

The block is **not signed off**. It is routed to GDS with every hand-off view. In the full sign-off run on the
final database (run T) the verdict is SIGNOFF OPEN: 28 checks pass, slack among them at every corner and mode
with the APB forward window, and the only open check is one scan input's slew. `signoff/pending` lists it with
the misses of the project's own scripts.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 904 ps, setup at SS, hold at FF | core_clk setup +23.9 ps at SS, hold +4.8 ps at FF, extracted wires, one corner a session | T, flow corner report |
| APB forward window | each `_out` 0 to 50 ps after `apb_pclk_out` | worst slack +1.5 ps at SS, TT and FF; lag 20.0 to 48.3 ps at SS, 9.5 to 25.1 ps at FF | T, window stage and own block target script |
| Clock feedthrough | at most 150 ps at SS | 48.6 ps | T, own clock tree script |
| Return chain | 400 ps pin to pin at SS | 278.1 ps | T, own block target script |
| Throughput | 1 pixel every 2 cycles | 2.0 cycles per pixel | bench `workload` |
| Latency | at most 288 cycles, fixed | 280 cycles for every pixel | bench `workload` and every run |
| Insertion delay, skew | 350 ps, 80 ps | SS 244.1 to 287.5 ps, skew 43.4 ps; FF 138.8 to 169.6 ps, skew 30.8 ps | T, own clock tree script |
| Clock trunk | LVT on M5 and M6 | 91.6% of the trunk's wire on M5 and M6 | T, own block target script |
| Outline | 3:2 at 54% | 138.672 x 92.448 um, 53.6% at the floorplan, 59.4% routed with the register files | E, T |
| Cells | about 50,000 planned | 36,040 synthesized, 39,297 placed and routed | T |
| SLVT | at most 32% of cells | 24.0% | T |
| Pin edges, twins, layers | as specified | 330 pins, 87 north/south pairs, no fault; signals on M2 to M6 | T |
| Static IR drop | 2% per rail, 2.0 mW per register file | 1.34% (9.4 mV) on VSS, 1.16% on VDD | T, sign-off `ir` |
| DRC, LVS | clean | 0 DRC violations in the sampled windows, 0 router violations, LVS pass | T |
| Liberty against extracted timing | 10 ps or 3% | every arc within 4.7 ps at SS, TT and FF | T, own script |
| Four stacked copies (APB) | one 5 ns cycle | **missed**: forward lag at copy 3 up to 157.6 ps against 150 ps, and -4.7 ps of hold at copy 3's APB registers; the bottom copy's read path has 3,548.6 ps of slack | T, own stack script |

Run T is the final database of this repository's flow, recorded in [runs/signoff.rst](runs/signoff.rst), and
every run is listed in [runs/runs.rst](runs/runs.rst). The register file has a typical-only Liberty view, so
every timing, power and drop figure that includes it is an estimate (derated by 10%).

## Tools

You need the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`),
OpenROAD, Yosys with its built-in slang reader, Verilator, Icarus Verilog, Python 3.11 and `signoff`, the
sign-off command of this machine, which judges the design against the specification's limits in
`signoff/viu.limits.toml`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, the bench cases held to the model, the bench with coverage and mutants through `signoff`, the flow through placement with its own checks, the early sign-off run and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan flop swap and placement, each stage rerun when its inputs change |
| `make function` | Bench, coverage and mutants on the RTL |
| `make final` | Everything after placement: stitching, clock tree, routing, ECO, feedthrough flavours, final database and GDS |
| `make views` | LEF, Liberty for SS, TT and FF, SPEF and SDC by mode, from the final database |
| `make signoff` | Everything, then the sign-off command and the project's own scripts |
| `make own-checks` | The project's own sign-off scripts on the final build |
| `make cases` | Regenerate the bench cases from the reference model |

## Status

- The RTL is frozen at commit fe61571. The specification, reference model, testbench (11 runs), constraints of
  both modes, the flow to GDS and the hand-off views are complete, and `make signoff` runs the sign-off command
  and the project's own scripts on the rebuilt block.
- Open: one slew limit. The scan input of `u_splat_view1/target_colour[19]` sees a 353.3 ps edge at SS against
  the 320 ps limit, on a scan net that the ECO stage's full route made long.
- The APB forward window closed in run T, after eight structures and routing schemes (runs J to T in
  [runs/backend.rst](runs/backend.rst)). Each long feedthrough wire now runs on its pin's M5 track under guides
  that the ECO stage draws, between blockages that keep other wires off the neighbouring tracks.
- Open: the four-copy stack. The forward lag adds to 157.6 ps at copy 3, against 150 ps, although each copy stays
  within its 0 to 50 ps, and the request into copy 3 has -4.7 ps of hold at its APB registers in the flat timing
  of four copies at SS, against +5.7 ps of APB hold for the block alone.
- OpenROAD's `write_timing_model` writes no arc from a clock input, so the view stage takes the `apb_pclk_in` to
  `apb_pclk_out` arc from a second model written without clocks, and it reads the SPEF again with the port loads
  at zero before each model, because the tool otherwise counts each output load twice.
- Three mutants survive in control logic (17 of 20 caught, bar 14); the verification notes give the reason for
  each.
- The specification gives no port budgets for shift mode or for the scan ports. `signoff/viu.toml` adds them:
  the functional budgets apply in shift mode too, and the scan ports get 360 ps in and 450 ps out in `func` and
  4.0 ns in `shift`.
- The DRC deck runs on 36 of the die's 140 windows, as the sign-off command samples them; the other windows were
  not checked.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation model of the register file macro |
| `model/` | Reference model, its unit tests and the case generator |
| `tb/` | Self-checking testbench |
| `tests/cases/` | Bench cases written by the generator |
| `constraints/` | SDC by mode |
| `flow/` | Synthesis settings and the flow's Tcl stages |
| `scripts/` | Floorplan and scan check |
| `checks/` | The project's own sign-off scripts |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Plan, interface, pin order, review table, verification, integration |
| `runs/` | Run table and records |
