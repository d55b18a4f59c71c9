# Glaslyn-VIU

Glaslyn-VIU is the view interpolation unit of an eight-camera stereo panorama chip, hardened as one ASAP7 hard
macro, `viu`, at 904 ps (1.106 GHz). Each copy takes two rectified views on its west edge, splats every source
pixel into two columns of a per-view accumulation window held in eight 64x64 two-port register files, and sends
normalized and blended pixels out on its east edge, one every two cycles. An APB slave on its own clock holds the
configuration. The chip stacks four copies north to south.

<img src="runs/final/layout.png" width="420" alt="Routed block">

Release 1.1 is the code of commit 5c9a7c0, with run AE's figures recorded in the commit after it. It gates the clock
of each register file port with that port's read or write enable, which takes the power on the sign-off workload
from 82.4 mW to 48.1 mW at the same clock, outline, modes, port budgets and targets. `make signoff` on a clean
checkout of commit 98f5660, with an empty build folder and the locked limits beside it (run AE), rebuilt the block
from synthesis to GDS and the hand-off views. The sign-off command passed every check but `record`, which still held
release 1.0's figures (power 48.05 mW against 82.44 mW), and every one of the project's own scripts passed. A
`--record` run then wrote run AE's figures to `runs/signoff.csv`, and `signoff run signoff/viu.toml --release` on
the same build gave SIGNOFF PASS with 30 checks passed. Commit 5c9a7c0 only adds the ECO stage's swap list to the
inputs of the window stage, which a clean build runs anyway. [runs/signoff.rst](runs/signoff.rst) records the runs,
and [runs/power.rst](runs/power.rst) the power breakdown behind the change. Nothing is open in `signoff/pending`.

Release 1.0 is commit 2b90624 (run AA). To rebuild it, check out that commit in a working tree of its own with an
empty build folder and run `make signoff` there. Every stage then reruns from that commit's files.

## Targets and results

Every figure comes from run AE on commit 98f5660.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 904 ps, setup at SS, hold at FF | core_clk setup +7.5 ps at SS, hold +4.3 ps at FF | sign-off `slack` |
| APB forward window | each `_out` 0 to 50 ps after `apb_pclk_out` | worst slack +5.1 ps setup at SS, +1.5 ps hold at FF; lag 17.6 to 44.9 ps at SS, 9.5 to 23.4 ps at FF | sign-off `slack`, own block target script |
| Four stacked copies (APB) | one 5 ns cycle, request lag 0 to 50 ps a copy | lag at copy 3 67.6 to 144.5 ps at SS and 28.6 to 77.2 ps at FF (limit 150); request hold at least +54.0 ps at SS, +22.2 ps at FF; bottom copy's read path 3,829.1 ps of slack | own stack script |
| Broadcast COMMIT | every copy on the same frame outside the 2 us before a frame start | every write outside the interval loaded in all four copies on one frame | stack simulation |
| Clock feedthrough | at most 150 ps at SS | 43.6 ps | own clock tree script |
| Return chain | 400 ps pin to pin at SS | 237.8 ps | own block target script |
| Throughput | 1 pixel every 2 cycles | 2.0 cycles per pixel | bench `workload` |
| Latency | at most 288 cycles, fixed | 280 cycles for every pixel | bench `workload` and every run |
| Power on the workload at TT | at most 62 mW, 25% below release 1.0 | 48.1 mW (82.4 mW in release 1.0), 30.5 mW of it in the register files | sign-off `power`, power breakdown |
| Insertion delay, skew | 350 ps, 80 ps | SS 243.8 to 308.9 ps, skew 65.1 ps; TT 176.5 to 226.3 ps, skew 49.8 ps; FF 138.1 to 180.5 ps, skew 42.5 ps | own clock tree script |
| Clock pin slew at TT | 60 ps | 41.1 ps | sign-off `clocks` |
| Outline | 3:2 at 54% | 138.672 x 92.448 um (12,820 um2), as in release 1.0; 53.6% at the floorplan, 59.8% routed with the register files | floorplan, sign-off `placement` |
| Cells | about 50,000 planned | 36,056 synthesized, 39,874 placed and routed | sign-off `size`, `placement` |
| SLVT | at most 32% of cells | 23.7% | own block target script |
| Slew | 320 ps at every pin | worst 287.1 ps at SS; worst scan net 247.1 ps at SS | sign-off `electrical`, flow corner report |
| Pin edges, twins, layers | as specified | 330 signal pins, 87 north and south pairs, no fault; signals on M2 to M6 | own block target script, sign-off `routing` |
| Clock trunk | LVT on M5 and M6 | 90.5% of the trunk's wire on M5 and M6 (at least 90%) | own block target script |
| Static IR drop | 2% per rail, 2.0 mW per register file | 0.64% (4.5 mV) on VSS, 0.87% (6.1 mV) on VDD | sign-off `ir` |
| DRC, LVS | clean | 0 DRC violations in the sampled windows, 0 router violations, LVS pass | sign-off `drc`, `routing`, `lvs` |
| Liberty against extracted timing | 10 ps or 3% | every arc of both modes within 4.9 ps at SS, TT and FF | own Liberty script |

The register file has a typical-only Liberty view, so every timing, power and drop figure that includes it is an
estimate, derated by 10%. Every run is listed in [runs/runs.rst](runs/runs.rst).

## Open items and limits

- The DRC deck runs on 36 of the die's 140 windows, as the sign-off command samples them. The other windows were
  not checked.
- One mutant survives in control logic (19 of 20 caught, bar 14). The verification notes give the reason.
- A stuck-at fault on the enable pin of a register file's clock gate cannot be caught by scan, because
  `test_mode` holds the gates open in test. No bench run can show a gate that opens more often than asked, which
  only the power run sees.
- The macro pins are the latest clock pins of the block, about one gate delay after their leaf (skew 65.1 ps at
  SS against 41.7 ps in release 1.0, limit 80).
- Clock gates on the bank engines' registers were tried (run AC) and dropped, because the tree builder did not
  balance their branches. They would save about 3 mW more.
- The four-copy stack is timed from flat netlists of the final block, not from the Liberty views.
- The stack simulation takes fixed feedthrough delays at the ends of their budgets, so it cannot show a lag over
  budget, which the stack timing checks instead.
- The specification gives no port budgets for shift mode or for the scan ports. `signoff/viu.toml` adds them:
  the functional budgets apply in shift mode too, and the scan ports get 360 ps in and 450 ps out in `func` and
  4.0 ns in `shift`.

## Tools

You need the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`),
OpenROAD, Yosys with its built-in slang reader, Verilator, Icarus Verilog, Python 3.11 and `signoff`, the
sign-off command of this machine, which judges the design against the specification's limits in
`signoff/viu.limits.toml`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, the bench cases held to the model, the four-state reset check, the stack simulation, the bench with coverage and mutants through `signoff`, the flow through placement with its own checks, the early sign-off run and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan flop swap and placement, each stage rerun when its inputs change |
| `make function` | Bench, coverage and mutants on the RTL |
| `make stack-commit` | RTL simulation of four stacked copies through broadcast COMMIT writes |
| `make final` | Everything after placement: stitching, clock tree, routing, ECO, feedthrough flavours, final database and GDS |
| `make views` | GDS, netlist, pin order, LEF, Liberty for SS, TT and FF in both modes, SPEF for each corner and SDC for each mode, from the final database |
| `make signoff` | Everything, then the sign-off command, the project's own scripts and the power breakdown |
| `make own-checks` | The project's own sign-off scripts on the final build |
| `make power-breakdown` | The workload power by register file port, unit, class and clock gate, from the sign-off power run |
| `make cases` | Regenerate the bench cases from the reference model |

## Notes on the flow

- The RTL of release 1.0 was frozen at commit fe61571. Release 1.1 changes it only by the register file clock
  gates, which the plan lists among its changes after the freeze. The specification, reference model, testbench
  (12 runs), constraints of both modes, the flow to GDS and the hand-off views are complete.
- The outline is fixed at release 1.0's, so the footprint and pin positions do not move between releases.
- Each scan chain starts and ends beside its ports on the east edge. The stitching stage splits every
  scan-enable leaf of more than 24 SE pins, and the route stage repairs slew to 15% inside the limit, so that no
  scan net comes within 10% of the limit ([runs/backend.rst](runs/backend.rst), runs X to AA).
- The ECO stage reroutes every net. Misses that only the new route shows are fixed after it with threshold
  flavour swaps, which keep every wire: setup on the worst path, hold on the worst hold path (on its launching
  register where the path has no data cell), clock leaves whose edge passes 60 ps at SS, and drivers of signal
  nets whose slew passes 288 ps at SS.
- The four-copy stack is timed from the final netlist with the port wires of each abutment joined, and the
  window stage chooses the feedthrough flavours on both the block's constraints and one hop of a three-copy
  stack. The plan derives the window of one hop.
- OpenROAD's `write_timing_model` writes no arc from a clock input, so the view stage takes the `apb_pclk_in` to
  `apb_pclk_out` arc from a second model written without clocks, and it reads the SPEF again with the port loads
  at zero before each model, because the tool otherwise counts each output load twice. OpenSTA does not time a
  generated clock again after a cell swap in its source path, so the window stage times each flavour of the
  clock's feedthrough driver in a session of its own.
- The flow is deterministic at 8 threads. A build in a separate working tree from the stitching stage (run Z)
  and the clean build of run AA gave the same global routes and the same sign-off figures, and so did run AD's
  rebuild from the ECO stage and the clean build of run AE.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation model of the register file macro |
| `model/` | Reference model, its unit tests and the case generator |
| `tb/` | Self-checking testbench and the four-copy stack testbench |
| `tests/cases/` | Bench cases written by the generator |
| `constraints/` | SDC by mode |
| `flow/` | Synthesis settings and the flow's Tcl stages |
| `scripts/` | Floorplan and scan check, power breakdown |
| `checks/` | The project's own sign-off scripts |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Plan, interface, pin order, review table, verification, integration |
| `runs/` | Run table and records |
