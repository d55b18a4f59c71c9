Hold shift from the global routes to the extracted wires, run AZ
================================================================

The route stage repairs hold at FF on the global routes' estimate with a 15 ps margin and then routes in detail.
Run AZ's routed block read -0.6 ps on its extracted wires after that repair. This record measures, on run AZ's
databases, how far each hold endpoint moved between the global routes' estimate and the extracted wires, by path
class, and where the core clock's register groups arrive at the tree stage, on the global routes and on the
extracted wires. ``scripts/hold_shift.tcl`` made every figure below.

States timed
------------

The global routes' state no longer exists in run AZ's build, so a scratch copy of the route stage was run on a
copy of run AZ's ``6_cts.odb`` at 4 threads. The copy is ``flow/scripts/route.tcl`` cut after its
"After repair on global routes" report. It writes the database, the estimate as SPEF
(``estimate_parasitics -global_routing -spef_file``) and the hold endpoints from the same session. Its netlist
equals run AZ's ``7_1_route.odb``, which was made at 8 threads: the same 42,180 instances with the same masters,
locations and orientations, the same pins on all 39,632 nets, and the same 3,728 hold buffers (2,736 from the tree
stage and 992 from the route stage). A second run gave a byte-identical SPEF. Run AZ's ``7_route.odb`` differs
from its ``7_1_route.odb`` only by fillers, so the endpoints of the two states are the same pins.

.. list-table::
   :header-rows: 1

   * - State
     - Database
     - Wires
   * - Tree stage estimate
     - ``6_1_cts_tree.odb``
     - Placement estimate with clock wires on M5, as the tree stage's repair estimates them
   * - Global routes
     - Scratch ``7_0_global.odb``
     - The route stage's own estimate in its session, or read back from its SPEF
   * - Extracted wires
     - ``7_route.odb``
     - ``7_route.spef`` read at both corners, as the ECO stage reads it

Every state is timed with both corners loaded, as every stage of the flow times it. The timer then gives the late
arrival at SS and the early arrival at FF. The late arrival at FF comes from a second session with the FF
libraries alone. A hold endpoint's launch arrival is read at its launching clock pin and checked against the path:
the path's clock skew and required time together give back the 8 ps hold uncertainty on every endpoint of every dump.

Shift by path class
-------------------

The shift is the extracted slack less the slack on the global routes' estimate, both at FF. The base is the
route stage's own session, which is what its repair saw. Every endpoint under 40 ps in either state is compared
(no endpoint under 40 ps in one state was missing from the other's dump to 60 ps). The clock part is the change of
the capture arrival less the change of the launch arrival and of the reconvergence credit, and the data part is
the change of the data delay less the change of the hold time, so that the shift is the data part less the clock
part. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - 1%
     - Median
     - Clock part, median
     - At the margin (15 to 20 ps on the estimate): endpoints, worst, 1%
   * - Scan link (SI)
     - 3,009
     - -8.82
     - -4.66
     - -0.98
     - -0.07
     - 900, -6.79, -4.15
   * - D pin of other registers
     - 1,208
     - -9.71
     - -5.81
     - -1.50
     - -0.11
     - 38, -9.71, -9.71
   * - Gated bank engine register (D or SI)
     - 2,805
     - -12.21
     - -7.66
     - -1.06
     - -0.08
     - 971, -9.77, -7.62
   * - Register file input
     - 605
     - -12.67
     - -8.75
     - -4.23
     - +2.16
     - 191, -8.19, -7.75
   * - Clock gate enable
     - 13
     - -7.03
     - -7.03
     - -3.38
     - +0.30
     - none
   * - Input port
     - 141
     - -13.57
     - -13.49
     - -5.90
     - -19.72
     - 3, -7.94, -7.94

The whole core clock tree comes about 35 ps earlier at SS and 16 ps earlier at FF on the extracted wires than on
the global routes' estimate, nearly alike for every group, so the clock part is small. The register file clock pins
move about 2 ps less than their launching registers, which is the clock part of that class. The data part carries
the shift, because the extracted data wires are mostly faster than the estimate. The input ports' clock and data
parts are large and cancel in part: the port delays count from the mean register arrival when the constraints are
read, so the route stage keeps the placement estimate's values, while the extracted timing takes its own.

.. list-table::
   :header-rows: 1

   * - Worst endpoint
     - Estimate
     - Extracted
     - Shift
     - Clock part
     - Data part
   * - ``u_readout/view0_request_address[4]$_DFF_P_/SI``
     - 35.98
     - 27.17
     - -8.82
     - -0.13
     - -8.95
   * - ``normalize_lane[0].u_normalize/out_empty$_DFF_P_/SI`` (at the margin)
     - 16.43
     - 9.64
     - -6.79
     - +1.84
     - -4.95
   * - ``view0_bank[1].u_bank/request_address[3]$_DFF_P_/D``
     - 18.56
     - 8.85
     - -9.71
     - -4.59
     - -14.30
   * - ``view1_bank[2].u_bank/held_green[6]$_DFF_P_/D``
     - 41.81
     - 29.61
     - -12.21
     - +0.60
     - -11.61
   * - ``view0_bank[2].u_bank/held_blue[8]$_DFF_P_/D`` (at the margin)
     - 19.53
     - 9.76
     - -9.77
     - -0.67
     - -10.45
   * - ``view0_bank[2].u_bank/u_sram/u_macro/wdata_in[3]``
     - 40.25
     - 27.59
     - -12.67
     - +1.03
     - -11.64
   * - ``view0_bank[3].u_bank/u_sram/u_macro/wdata_in[40]`` (at the margin)
     - 16.81
     - 8.63
     - -8.19
     - +4.30
     - -3.89
   * - ``view1_bank[0].u_bank/select_copy[0].u_write_clock_gate/gate_cell/ENA``
     - 45.82
     - 38.79
     - -7.03
     - +4.36
     - -2.66
   * - ``delayed_data[1][10]$_DFF_P_/SE`` (from ``scan_en``)
     - 47.17
     - 33.59
     - -13.57
     - -15.60
     - -29.17

Run AZ's -0.6 ps is not a shift that the margin missed. ``view1_bank[1].u_bank/held_weight[1]$_DFF_P_/D`` stood
at +4.1 ps on the global routes after the repair (RSZ-0064, "Unable to repair all hold checks within margin"),
although setup through it has +375 ps at SS, and it moved by -4.6 ps to -0.56 ps. It is the only endpoint under
+5 ps on the extracted wires, the apb ``_out`` feedthroughs aside. The repair left 13 such endpoints under 15 ps,
among them ``held_weight[1]`` and ``held_red[1]`` of three view 1 banks (+4.1 to +9.3 ps), all launched by the
splat generator.

The route stage's hold margin
-----------------------------

The margin must cover the shift of the endpoints that the repair leaves at the margin, plus the 5 ps goal. Among
the endpoints at 15 to 20 ps on the estimate, the gated bank engine registers set it with -9.77 ps, and one D pin
(-9.71 ps) matches it, so a single margin is 14.8 ps: the present 15 ps. Run AY's 10 ps would leave those
endpoints near +0.2 ps. Where the classes can take margins of their own, they are:

.. list-table::
   :header-rows: 1

   * - Class
     - Margin
     - Set by
   * - Scan links
     - 12 ps
     - -6.79 ps at the margin (-8.82 ps over all, at 36 ps on the estimate)
   * - Register file inputs
     - 13.5 ps
     - -8.19 ps at the margin
   * - Clock gate enables
     - 12 ps
     - -7.03 ps over all (none at the margin)
   * - Gated bank engine registers and other D pins
     - 15 ps
     - -9.77 and -9.71 ps at the margin
   * - Input ports
     - 13 ps
     - -7.94 ps at the margin

Over every endpoint the worst shifts are larger: -12.67 ps on a register file input and -12.21 ps on a held splat
D pin, both at about 40 ps on the estimate, and -13.57 ps on ``scan_en`` paths at 47 ps. A margin of 17.7 ps
(18.6 ps with the ports) would cover them if such long paths ever came down to the margin.

Clock arrivals by group
-----------------------

Arrivals of the core clock in ps, as min, mean and max. The held splat registers are those behind the
``u_held_clock_gate`` clones, the other gated bank registers those behind ``u_write_clock_gate`` and
``u_entry_clock_gate`` clones. The global routes' SS and FF early arrivals are the route stage's session; its FF late
arrivals are the estimate read back from its SPEF, which reads about 1 ps earlier at FF (2 ps at SS).

.. list-table::
   :header-rows: 1

   * - Group (pins)
     - State
     - SS late
     - FF early
     - FF late
   * - Splat generators (734)
     - Tree stage
     - 279.0 / 284.5 / 292.7
     - 130.9 / 134.7 / 139.9
     - 151.5 / 155.9 / 162.1
   * -
     - Global routes
     - 284.2 / 289.5 / 298.7
     - 133.0 / 136.6 / 143.7
     - 152.9 / 157.2 / 165.9
   * -
     - Extracted
     - 248.5 / 253.1 / 260.3
     - 117.5 / 120.9 / 126.2
     - 136.8 / 141.0 / 147.7
   * - Held splat (632)
     - Tree stage
     - 297.2 / 311.4 / 325.3
     - 146.6 / 153.5 / 162.1
     - 173.9 / 183.4 / 196.2
   * -
     - Global routes
     - 300.5 / 320.8 / 337.1
     - 147.5 / 159.4 / 171.1
     - 173.8 / 189.9 / 202.1
   * -
     - Extracted
     - 266.1 / 285.8 / 300.7
     - 131.6 / 143.3 / 154.5
     - 157.7 / 173.7 / 186.0
   * - Other gated bank registers (928)
     - Tree stage
     - 297.3 / 316.9 / 333.5
     - 145.4 / 157.1 / 167.4
     - 171.0 / 186.9 / 201.8
   * -
     - Global routes
     - 302.4 / 326.3 / 347.2
     - 148.3 / 163.1 / 176.8
     - 174.0 / 193.2 / 208.7
   * -
     - Extracted
     - 268.0 / 291.0 / 311.7
     - 133.1 / 146.8 / 160.8
     - 158.3 / 177.0 / 193.7
   * - Other ``core_clk`` SDFH registers (2,193)
     - Tree stage
     - 290.3 / 310.2 / 339.7
     - 138.6 / 151.3 / 172.9
     - 159.4 / 176.2 / 206.8
   * -
     - Global routes
     - 294.3 / 317.1 / 346.9
     - 139.6 / 154.7 / 176.9
     - 159.7 / 179.1 / 210.7
   * -
     - Extracted
     - 261.7 / 281.5 / 311.9
     - 125.6 / 138.8 / 160.0
     - 145.1 / 162.9 / 192.5
   * - Register file ``rclk`` and ``wclk`` (16)
     - Tree stage
     - 264.2 / 281.3 / 318.4
     - 129.8 / 140.2 / 157.5
     - 151.4 / 166.5 / 185.6
   * -
     - Global routes
     - 265.5 / 286.5 / 323.9
     - 129.7 / 143.2 / 160.9
     - 150.8 / 169.7 / 189.7
   * -
     - Extracted
     - 234.1 / 254.0 / 289.9
     - 115.6 / 128.3 / 145.3
     - 136.6 / 154.7 / 173.1

The scan registers' window at SS is 279.0 to 339.7 ps (60.7 ps) on the tree stage's estimate and 248.5 to 311.9 ps
(63.4 ps) on the extracted wires. The register file pins of ``7_route.odb`` start at 234.1 ps. The two reset
synchronizers are left out of the groups (291.1 ps at SS, extracted).

From the tree stage's estimate to the extracted wires, pin by pin, the splat generators come 31.4 ps earlier at
SS (29.0 to 34.6 ps), 13.8 ps at FF early and 15.0 ps at FF late, and the held splat 25.6 ps at SS (14.0 to
35.4 ps), 10.2 ps at FF early and 9.7 ps at FF late (-1.5 to 19.7 ps). The held splat thus loses about 6 ps at SS
and 4 ps of hold at FF against the splat generators from the estimate to the extraction, and up to about 14 ps
between its latest-moving clones and the earliest-moving splat generators.

The held splat against the splat generators
-------------------------------------------

The launching registers of each held splat clone were found from the fan-in of its registers' D and SI pins: 251
splat generator registers launch into the 56 clones, over 2,221 paths to 669 endpoints (632 D pins and 37 scan
links). On the extracted wires each clone's earliest register arrives 12.9 to 33.5 ps after its earliest launching
register at FF (early arrivals), and its late arrival, which hold uses, 39.0 to 64.7 ps after. Each path's slack
without its hold buffers is its slack less the delay of each run of hold buffers from the run's first input to the
pin that it feeds, which keeps the driver's wire, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Endpoints short of +5 ps with no buffer, extracted
     - Worst without buffers
     - After a move at FF of 0 / 10 / 20 / 30 / 40 / 50 ps
   * - D pins (632)
     - -27.96 ps, ``view0_bank[3].u_bank/held_red[10]$_DFF_P_/D``
     - 431 / 217 / 49 / 5 / 0 / 0
   * - Scan links (37)
     - -45.00 ps, ``u_splat_view0/first_address[0]`` to ``view0_bank[0].u_bank/held_blue[10]$_DFF_P_/SI``
     - 37 / 37 / 34 / 29 / 9 / 0

Every functional path from the splat generators into the held splat reaches +5 ps at FF with no buffer if the
splat generators' leaves come 33.0 ps later at FF or each held clone comes earlier by its own need, 0 to 33.0 ps
(median 16.6 ps). The scan links need 50.0 ps, which is the chain order's work rather than the tree's. On the tree
stage's estimate the same count gives 18.4 ps for the D pins, so an aim taken on that estimate falls about 15 ps
short. The effect at SS below scales each FF move by the group's own ratio of SS late to FF arrival (2.09 for the
launching splat generators, 1.59 to 1.69 for the held clones), which is an estimate and not a timed hanging.

.. list-table::
   :header-rows: 1

   * - Move (extracted wires)
     - At SS
     - Scan register window at SS
     - Paths that the move works against
   * - Splat generators 33.0 ps later at FF
     - About 69 ps later: 317.5 to 329.3 ps
     - 261.7 to 329.3 ps, 67.6 ps; insertion 329.3 ps
     - Hold into the splat generators (323 endpoints, worst +15.5 ps): 1 D and 74 SI under +5 ps after 30 ps,
       56 and 86 after 40 ps. Setup launched by them: worst +125.7 ps at SS, none under +25 ps
   * - Held clones earlier, each by its own need (0 to 33.0 ps at FF)
     - Held splat 241.1 to 279.3 ps
     - 241.1 to 311.9 ps, 70.9 ps
     - Hold launched by the held splat (827 endpoints, worst +9.7 ps): 129 D and 149 SI under +5 ps after 20 ps,
       314 and 223 after 30 ps
   * - Splat generators 50.0 ps later at FF, scan links included
     - 353.2 to 364.9 ps
     - 261.7 to 364.9 ps, 103.2 ps; insertion 364.9 ps
     -
   * - Held clones earlier by 0 to 50.0 ps at FF, scan links included
     - Held splat 206.8 to 279.3 ps
     - 206.8 to 311.9 ps, 105.1 ps
     -
   * - Splat generators brought to the other scan registers' mean at SS (31.5 ps, 15.1 ps at FF)
     - 280.0 to 291.8 ps
     - 261.7 to 311.9 ps, 50.2 ps
     - 116 D and 36 SI held splat endpoints still short without buffers

Moving the splat generators later is the cheaper of the two. It fits the 75 ps skew bar and the 340 ps insertion
bar by the estimate, it also lifts the block's worst ``core_clk`` setup path
(``u_cdc/active_factor_step[2]`` into ``u_splat_view1/scene_factor.step_high[19]``, +25.4 ps at SS), and most of the
hold that it takes is on scan links into the splat generators, which the chain order can take. An earlier held
splat takes hold from 278 of its own output paths at 20 ps, 129 of them on D pins. Neither move reaches the 37 scan links from the splat generators into the held splat within the window.

Not checked
-----------

- The slack without buffers is estimated by taking the buffer runs' delay out of each path. The driver's load
  change and the route stage's other moves on these paths (5 splat generator registers became SLVT at the route
  stage) are not modelled.
- The SS figures of each move are scaled from FF, not timed. A hanging must be timed at both corners.
- The global routes' estimate read back from its SPEF is 0.7 to 2.4 ps earlier at SS than in the route stage's
  session, and its slacks differ by up to 2.4 ps on registers and 9.5 ps at input ports, where the port delays are
  taken again. The shift uses the session's values.
- With both corners loaded, hold at FF differs by up to 2.2 ps from the FF corner alone on paths through cells whose
  FF and SS views list different arcs (STA-1111, for example the held splat into the write register), the one-corner
  figure being lower. The flow's stages all time both corners. The sign-off command's own figure for these paths was
  not read.
- The apb ``_out`` feedthroughs are left out of the classes. With both corners loaded, their generated clock takes
  the slow corner's latency at FF, so 50 of them read negative here, and the ECO stage judges them one corner at a
  time.
- Only run AZ was measured. The shift of paths repaired at another margin, after another chain order or on a moved
  tree was not measured, and why the repair left ``held_weight[1]`` at +4.1 ps was not found.

Commands
--------

The scratch copy of the route stage stays in the build folder (``build/scratch/route_global.tcl``): the lines of
``flow/scripts/route.tcl`` up to its "After repair on global routes" report, with ``set_thread_count 4``, followed
by the list of hold buffers, ``estimate_parasitics -global_routing -spef_file``, ``write_db`` and the endpoint dump
with ``HOLD_SHIFT_PARASITICS=loaded``. Every other figure comes from these runs, from the worktree:

.. code-block:: text

   HOLD_SHIFT_DB=build/flow/7_route.odb HOLD_SHIFT_PARASITICS=build/flow/7_route.spef \
     HOLD_SHIFT_OUT=build/shift/extracted HOLD_SHIFT_BASE=build/shift/global_session \
     openroad -no_init -exit scripts/hold_shift.tcl
   HOLD_SHIFT_DB=build/flow/7_0_global.odb HOLD_SHIFT_PARASITICS=build/flow/7_0_global_CORNER.spef \
     HOLD_SHIFT_OUT=build/shift/global HOLD_SHIFT_BASE=build/shift/global_session ...
   HOLD_SHIFT_DB=build/flow/6_1_cts_tree.odb HOLD_SHIFT_PARASITICS=placement HOLD_SHIFT_ENDPOINTS=0 \
     HOLD_SHIFT_OUT=build/shift/tree ...
   HOLD_SHIFT_CORNERS=fast ... (the same three databases, outputs *_ff)
   HOLD_SHIFT_PARASITICS=none HOLD_SHIFT_ENDPOINTS=0 HOLD_SHIFT_OUT=build/shift/extracted \
     HOLD_SHIFT_BASE=build/shift/tree ...

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
   * - ``HOLD_SHIFT_DB``, ``HOLD_SHIFT_PARASITICS``
     - Database, and a SPEF file (``CORNER`` stands for ``slow`` or ``fast``), ``placement``, ``loaded`` or ``none``
   * - ``HOLD_SHIFT_OUT``, ``HOLD_SHIFT_BASE``
     - Prefix of this run's dumps, and of the dumps that it is compared with
   * - ``HOLD_SHIFT_CORNERS``
     - ``slow fast`` (default) or one of them
   * - ``HOLD_SHIFT_LIMIT``, ``HOLD_SHIFT_DUMP_LIMIT``, ``HOLD_SHIFT_MARGIN``
     - 40 ps compared, 60 ps dumped, 15 ps repair margin
   * - ``HOLD_SHIFT_ENDPOINTS``, ``HOLD_SHIFT_CLONES``
     - 0 skips the endpoint dump or the held splat report
