# Glaslyn-VIU

Glaslyn-VIU is the view interpolation unit of an eight-camera stereo panorama chip, hardened as one ASAP7 hard
macro, `viu`. Release 1.4 clocks it at 833 ps (1.2 GHz), a faster speed grade than the specification's 904 ps
(1.106 GHz), in release 1.1's outline and with its pins and 280-cycle latency. Each copy takes two rectified views on
its west edge, splats every source pixel into two columns of a per-view accumulation window held in eight 64x64
two-port register files, and sends normalized and blended pixels out on its east edge, one every two cycles. An APB
slave on its own clock holds the configuration. The chip stacks four copies north to south.

<img src="runs/final/layout_AZ_small.png" width="420" alt="Routed block">

Release 1.4 is signed off and is the release. Its code is commit f805410. It puts each bank engine's held splat,
write register and readout entry behind clock gates and builds the gates into the core clock tree as leaf drivers,
which takes 2.61 mW from release 1.3 on the workload (48.64 against 51.25 mW), with every target of release 1.3
kept. The core period is set once, as the core clock's `period_ns` in `design.json` (0.833), and the constraints of
both modes, synthesis, the flow, the views and both testbenches read it. `make signoff` on a clean checkout of
f805410, with an empty build folder and the locked limits beside it (run AZ), rebuilt the block from synthesis to
GDS and the hand-off views, passed every check of the sign-off command but `record`, whose figures it moved, and
every one of the project's own scripts. `signoff run --record` then gave SIGNOFF PASS, and `signoff run --release`
on that build gave SIGNOFF PASS too. [runs/release14.rst](runs/release14.rst) records the work and runs AW to AZ,
and [runs/signoff.rst](runs/signoff.rst) the release runs.

To build a release, check out its commit in a working tree of its own with an empty build folder and run
`make signoff` there: release 1.4 is commit f805410 (run AZ, 833 ps, SIGNOFF PASS), release 1.3 is commit cf8e444
(run AV, 833 ps, SIGNOFF PASS), release 1.2 is commit e243b35 (run AM, 833 ps, SIGNOFF PASS), release 1.1 is commit
5c9a7c0 (run AE, 904 ps, SIGNOFF PASS) and release 1.0 is commit 2b90624 (run AA, 904 ps, SIGNOFF PASS).

## Targets and results

Release 1.3's figures come from run AV on commit cf8e444, and release 1.4's from run AZ on commit f805410.
Slacks are the sign-off command's, in `func` with OCV and the specification's uncertainty. Where release 1.4 set a
target of its own, it is given in parentheses.

| Target | Specification | Release 1.3 (run AV) | Release 1.4 (run AZ) | Source |
|---|---|---|---|---|
| Core period | 904 ps | 833 ps | 833 ps | `design.json`, sign-off `sdc` |
| core_clk setup | at least 0 at SS (+25 ps) | +29.9 ps SS, +170.3 ps TT, +202.8 ps FF | +25.8 ps SS, +195.0 ps TT, +274.0 ps FF | sign-off `slack` |
| core_clk hold | at least 0 at FF (+5 ps) | +5.7 ps FF, +11.3 ps TT, +15.5 ps SS | +5.2 ps FF, +12.9 ps TT, +15.0 ps SS | sign-off `slack` |
| Shift mode | setup and hold at 10 ns | setup +5,602 ps SS, hold +5.7 ps FF | setup +360.7 ps SS at the status request into its synchronizer (run AV +452.4 ps there), hold +5.2 ps FF | sign-off `slack` |
| APB forward window | each `_out` 0 to 50 ps after `apb_pclk_out` (+4.8 ps setup SS, +1.3 ps hold FF) | +5.7 ps setup SS, +1.4 ps hold FF; lag 17.6 to 44.3 ps SS, 9.4 to 22.4 ps FF | +5.8 ps setup SS, +1.6 ps hold FF; lag 17.9 to 44.3 ps SS, 9.6 to 22.0 ps FF | sign-off `slack`, own block target script |
| Four stacked copies (APB) | request lag 0 to 50 ps a copy (copy 3 at most 150 ps) | copy 3 lag 70.3 to 138.7 ps SS, 30.0 to 73.0 ps FF; request hold at least +56.6 ps SS, +24.6 ps FF | copy 3 lag 71.6 to 139.6 ps SS, 31.5 to 71.8 ps FF; request hold at least +54.7 ps SS, +24.1 ps FF | own stack script |
| Return chain | 400 ps at SS | 170.6 ps | 155.0 ps | own block target script |
| Clock feedthrough | 150 ps at SS | 43.7 ps | 43.3 ps | own clock tree script |
| Throughput, latency | 1 pixel every 2 cycles, at most 288 cycles | 2.0, 280 | 2.0, 280 | bench `workload` |
| Power on the workload at TT | at most 62 mW (49.75 mW) | 51.25 mW | 48.64 mW (estimate 48.57 mW) | sign-off `power`, power breakdown |
| Insertion and skew, SS | 350 ps, 80 ps (340 ps, 75 ps) | 255.6 to 326.0 ps, 70.5 ps | 248.5 to 311.6 ps, 63.1 ps (28.4 and 11.9 ps of margin); gated registers 265.6 to 311.4 ps | own clock tree script |
| Insertion and skew, TT | 350 ps, 80 ps (340 ps, 75 ps) | 183.5 to 246.2 ps, 62.7 ps | 176.7 to 234.8 ps, 58.1 ps (105.2 and 16.9 ps of margin); gated registers 195.6 to 234.8 ps | own clock tree script |
| Insertion and skew, FF | 350 ps, 80 ps (340 ps, 75 ps) | 143.1 to 203.3 ps, 60.2 ps | 136.8 to 193.4 ps, 56.5 ps (146.6 and 18.5 ps of margin); gated registers 157.1 to 193.4 ps | own clock tree script |
| Clock pin slew at TT | 60 ps | 19.3 ps | 24.8 ps | sign-off `clocks` |
| Clock trunk | LVT on M5 and M6 (at least 90%) | 91.4% at the route stage and in the final block, every trunk wire kept | 92.0% at the route stage and in the final block, every one of the 67 trunk nets kept | own block target script |
| Outline | 3:2 at 54% | 138.672 x 92.448 um; 60.6% routed with the register files | unchanged; 60% routed with the register files | sign-off `placement` |
| Cells | about 50,000 planned | 36,853 synthesized, 40,329 placed | 34,440 synthesized, 39,267 placed | sign-off `size`, `placement` |
| SLVT | at most 32% of cells | 25.9% | 23.3% | own block target script |
| Slew | 320 ps at every pin (288 ps) | 264.7 ps at SS, 212.6 ps at FF | 263.8 ps at SS, 249.6 ps at FF | sign-off `electrical` |
| Static IR drop | 2% per rail, 2.0 mW per register file | 0.89% VSS, 0.97% VDD | 0.66% VSS, 0.78% VDD | sign-off `ir` |
| DRC, LVS | clean | 0 DRC violations in the sampled windows, 0 router violations, LVS pass | the same | sign-off `drc`, `routing`, `lvs` |
| Liberty against extracted timing | 10 ps or 3% | every arc of both modes within 4.9 ps at SS, 5.3 ps at TT and 5.5 ps at FF | every arc of both modes within 3.9 ps at SS, 4.3 ps at TT and 4.6 ps at FF | own Liberty script |
| Pins, layers | as specified | 330 pins and 87 north and south pairs, no fault; signals on M2 to M6 | the same | own block target script |

The worst `core_clk` path of run AZ at SS runs from the active interpolation step in the clock crossing into a
splat generator's factor register, at +25.8 ps. Register file reads into the merge have +39.4 ps at SS (own query on
the sign-off extraction; run AV +44.8 ps). The ECO stage gave five register file gates of view 1 the R flavour,
which moved their macro pins from 234.0 to 242.4 ps up to 250.0 to 259.6 ps, behind the earliest flop.
The ECO stage of run AZ added no cell and routed no net again, so every one of the 39,608 signal nets keeps the
route stage's wire. It made seven hold swaps and those five gate swaps.

The register file has a typical-only Liberty view, so every timing, power and drop figure that includes it is an
estimate, derated by 10%. Every run is listed in [runs/runs.rst](runs/runs.rst).

## Open items and limits

- Release 1.4's margins over its own targets are small in places: `core_clk` setup +25.8 ps at SS against
  +25 ps, hold +5.2 ps at FF against +5 ps, and the forward window +5.8 ps of setup at SS and +1.6 ps of hold at
  FF against +4.8 and +1.3 ps. The window is a choice among three threshold flavours each for the delay cell,
  the driver and the clock's driver, so it moves in steps of about 1 ps.
- The held splat's registers arrive after the splat generators' at FF (run AZ: 157.1 to 185.7 ps against 136.8
  to 147.7 ps), although the tree stage aims them no later, because the routed splat generator tree came about
  30 ps earlier than the tree stage's estimate (run AW). Hold on those paths is met by the route stage's hold
  buffers (992 in run AZ, at a 15 ps margin), and the ECO stage added no cell.
- The tree stage hangs the register file gates by its estimate, and five of view 1's came out up to 14.5 ps
  ahead of the earliest flop at SS in run AZ. The ECO stage's R flavour on those gates moved them behind it. The
  register-file-read-to-merge slack is +39.4 ps at SS, against +44.8 ps in run AV.
- The ECO stage's route through kept wires is fragile where the route stage left the block dense. On run AU's
  build, the route of four new cells stopped with DRT-1231 on a bank engine's pin, and once that net was routed
  again too, it ended with ten markers in a normalizer under the APB strip after 57 passes. The release needs no
  new cell, so the ECO stage adds buffers only where slew passes 288 ps or hold fails, routes again only then,
  stops on any marker that its route leaves, and routes a net on which DRT-1231 stops again, at most four times.
  An ECO that has to add cells in those corners may fail.
- The ECO stage's `repair_design` on the extracted wires does not see a net over its goal that its own estimate
  puts under it (run AP: 304.9 ps at SS against 272 ps). The driver swap after the route mends such a net where
  its driver is not a register.
- The route stage's hold repair and the ECO stage's goals rest on run AM's flow-to-sign-off gap, which was 0 for
  setup, hold and slew. In run AZ the ECO stage's final setup (+25.8 ps) and hold (+5.2 ps) equal sign-off's.
- The DRC deck runs on 36 of the die's 140 windows, as the sign-off command samples them. The other windows were
  not checked.
- Mutants that no input can show survive: in release 1.2 a bank's held register with its output inverted, a
  readout request register reset to 1, and a normalizer sum bit stuck at 0 that is never 1, in release 1.3
  the readout request register alone, and in release 1.4 that register and the clock inverted at a readout entry
  gate, which loads the entry half a cycle early with the same value. The verification notes give the reasons.
- A stuck-at fault on the enable pin of a register file's clock gate cannot be caught by scan, because
  `test_mode` holds the gates open in test. No bench run can show a gate that opens more often than asked, which
  only the power run sees.
- The input stage's 293 registers, at 17% output activity, stay on the free-running clock. They were not gated,
  because the estimate for the bank engines met the power target alone, and their load enable is the input
  stream's `tvalid`, which would reach a gate 360 ps into the cycle.
- The ECO stage's check of routed wires against the trunk's double spacing stops the stage on a fault. On run
  AV's route, ten nets near the trunk routed again as the ECO stage routes them gave 24 faults, and the route
  stage's own route has 136 such gaps in 48 nets at the trunk's buffer pins, made with the rule in force. Run AY's
  ECO stage stopped there (93 faults in 154 nets), so the ECO stage now mends hold by swaps before it adds any
  buffer. An ECO that must route beside the trunk will still stop, and the trunk rule would have to stay on for
  its route.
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
| `make ci` | The test command: model unit tests, the bench cases held to the model, the four-state reset check, the stack simulation, the status window sweep, the bench with coverage and mutants through `signoff`, the flow through placement with its own checks, the early sign-off run and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan flop swap and placement, each stage rerun when its inputs change |
| `make function` | Bench, coverage and mutants on the RTL |
| `make stack-commit` | RTL simulation of four stacked copies through broadcast COMMIT writes |
| `make status-window` | The status copy windows of the RTL around an APB reset, swept over release and fall phases and `tuser` offsets, held to the interface specification's windows, with the testbench's `status_reset` schedule held to them |
| `make final` | Everything after placement: stitching, clock tree, routing, ECO, feedthrough flavours, final database and GDS |
| `make views` | GDS, netlist, pin order, LEF, Liberty for SS, TT and FF in both modes, SPEF for each corner and SDC for each mode, from the final database |
| `make signoff` | Everything, then the sign-off command, the project's own scripts, the power breakdown, the stack simulation and the status window sweep |
| `make own-checks` | The project's own sign-off scripts on the final build |
| `make power-breakdown` | The workload power by register file port, unit, class and clock gate, from the sign-off power run |
| `make slack-profile` | The failing or near-failing `core_clk` endpoints of a database by unit and cause (`PROFILE_DB`, `PROFILE_SPEF`, `PROFILE_MARGIN`) |
| `make cases` | Regenerate the bench cases from the reference model |

## Notes on the flow

- The RTL of release 1.0 was frozen at commit fe61571. Release 1.1 adds the register file clock gates, release 1.2
  retimes four path classes within their stages, release 1.3 gives the bank engine per-field select copies, and
  release 1.4 gates the bank engines' held splat, write register and readout entry, as the plan lists among its
  changes after the freeze. The specification, reference model, testbench (12 runs),
  constraints of both modes, the flow to GDS and the hand-off views are complete.
- The outline is fixed at release 1.0's, so the footprint and pin positions do not move between releases.
- Each scan chain starts and ends beside its ports on the east edge. The stitching stage splits every
  scan-enable leaf of more than 24 SE pins, and the route stage repairs slew to 15% inside the limit, so that no
  scan net comes within 10% of the limit ([runs/backend.rst](runs/backend.rst), runs X to AA).
- The route stage builds the APB feedthroughs in their final form and routes with their M5 blockages and
  guides, so its route is the block's final one. After the detailed route of every net, it takes up the wires of
  the 74 clock trunk nets and the 51 long feedthrough wires and routes them again on their guides beside the
  kept wires, which keeps the trunk on M5 and M6 and the long wires on their pin tracks.
- The bank engines' gates are leaf drivers of the core clock tree. The tree is built with their registers on
  the free-running clock, each gate is cut into clones of at most 12 registers at the centre of their registers,
  and each clone takes the input net of the leaf buffer that drove most of them. Leaves left with only dummy loads
  are removed, and the clones of one trunk net get buffers of their own, six to a buffer. The plan gives the
  method and its reasons.
- The ECO stage works on that route's extracted wires at both corners: SL swaps of clock leaves whose edge
  passes 60 ps at SS, bank engine gates included (a wider buffer or gate only where SL is not enough, with its
  parent net routed again and listed), the R flavour on a register file gate whose macro pin leads every flop at
  SS, buffers only on nets over the 288 ps slew target, setup repair only where setup fails, threshold flavour swaps for hold, and hold buffers only where
  hold still fails after them, with 25 ps of setup kept. It routes again only the nets whose cells were
  added, moved or given another footprint and the nets whose M1 and M2 wires lie over such a cell, keeps every
  other wire, and stops on any marker that its route leaves. After that route, a net over 272 ps gets the SL
  flavour on its driver, and threshold flavour swaps aim at +25 ps setup and +5 ps hold, each kept only while
  the other goal holds. The swaps keep every wire.
- The router reads the trunk's own wires back with 437 double-spacing markers at clock buffer pins, which it
  allowed when it made them, and would rip the trunk up to mend them. The ECO stage therefore lifts the rule
  from the kept trunk nets for its route and gives it back after, and the kept trunk wires lose the rule's
  marks on their segments, though not their shapes ([runs/release13.rst](runs/release13.rst)).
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
  rebuild from the ECO stage and the clean build of run AE, runs AG and AH and the clean builds of runs AI and
  AM, and run AU's build, carried forward through four commits, and the clean build of run AV. Runs AX, AY and AZ,
  clean builds of three commits that differ only after the clock tree stage, gave byte-identical clock tree
  databases.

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
| `scripts/` | Floorplan and scan check, power breakdown, slack profile |
| `checks/` | The project's own sign-off scripts |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Plan, interface, pin order, review table, verification, integration |
| `runs/` | Run table and records |
