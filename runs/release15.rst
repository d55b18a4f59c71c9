Release 1.5: hold recovery in the scan order, the clock tree and the route margin
===============================================================================

Release 1.4 (run AZ) met hold with 3,728 hold buffers, 9.5% of its placed cells. The run record Hold buffers of
run AZ tables them by stage and path: 1,883 on scan links, 884 at register file inputs, 493 between registers and
468 behind input ports. Release 1.5 mends the causes in the flow after the clock tree and keeps the RTL, the
constraints and the testbenches. Run BA is the set of stage trials on run AZ's own tree database. Run BB is a clean
build of an early candidate (1497d3a) and run BC the clean build of the release commit.

The changes
-----------

- The scan order stage orders every chain again once the tree is built, in groups of one clock net, on each link's
  estimated hold slack at FF against the route stage's margin (the plan, section Scan stitching).
- The aim stage puts two clock buffers ahead of the splat generators' gate, so that they launch into the held
  splat no earlier than it captures, gives three late held splat clones the SL flavour and the splat generator
  leaves that still launch short paths the R flavour (the plan, section Hold repair).
- The tree stage repairs hold with the kit's HB delay cells, which it frees for that repair alone, and the route
  stage repairs hold with ``BUFx2`` to one 15 ps margin, the worst measured shift near the margin and the 5 ps goal
  (the run record Hold shift from the global routes to the extracted wires).
- The ECO stage gives the R flavour only to a register file gate more than 70 ps ahead of the latest core clock pin
  at SS, and keeps it only while setup and hold keep their goals.

Run BA: stage trials on run AZ's tree
-------------------------------------

Each trial took run AZ's ``6_1_cts_tree.odb`` through the new stages, the tree stage's repair and the route stage's
repair on the global routes, and stopped before the detailed route. The run record Hold buffers of run AZ, section
What each fix removes, gives every trial's counts. Three findings changed the flow:

- The scan order alone took the tree stage's repair from 2,736 to 1,544 buffers. On run AZ's tree a link inside one
  clock net keeps at least 14.7 ps of hold at FF, and only links between nets fail.
- An HB4xp67 gives about 36 ps at FF, so the delay cells cut the tree stage's count to 861 for the same paths. In
  the route stage they stopped the repair after 10 cells, because each costs 73 ps at SS and the repair keeps the
  25 ps setup goal, so the route stage keeps ``BUFx2``.
- A per-pin guard of 2.7 ps more hold uncertainty on the gated, register file and input port clock pins raised the
  count to 1,217, against 869 with one 15 ps margin, because a scan link into a gated register then had to reach
  16.7 ps.

The first scan order took the worst setup path at the tree stage from +20.1 to +8.4 ps, on a bank engine's write
register whose flop led a 40 um scan link into the clock crossing. The order now weighs each micrometre past 20 um
five times, and setup came back to +20.1 ps.

The aim on the tree stage's estimate:

.. code-block:: text

   Splat generator clock with no delay: ... splat generator to held splat hold -13.4 ps at FF
   Splat generator clock with 1 delay buffers: splat generators 302.1 to 315.8 ps (mean 307.6) at SS ... -1.0 ps at FF
   Splat generator clock with 2 delay buffers: splat generators 325.6 to 339.3 ps (mean 331.1) at SS ... 11.7 ps at FF
   Splat generator clock with 3 delay buffers: splat generators 349.0 to 362.7 ps (mean 354.5) at SS ... 24.4 ps at FF
   Splat generator clock back to 2 delay buffers, past the window: ...

The window's late end at SS was 339.7 ps on that estimate, so two buffers fit and a third does not. A held clone
one net nearer the root came out ahead of the window's early end at SS in every case, and none moved.

Run BB: clean build of 1497d3a
------------------------------

Run BB built the candidate with the per-pin guard, at 8 threads from an empty build folder, 22:07 to about 23:40.
The sign-off command passed every check but ``record``, where the cell area (5,204.2 um2) fell out of release 1.4's
recorded bounds, and the project's own scripts, the stack simulation and the scan shift simulation on every chain
passed.

.. code-block:: text

   SIGNOFF FAIL viu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   SCAN SHIFT PASS
   OWN CHECKS PASS
   PASS  core_clk skew                      75.5 ps, earliest 234.4 ps at view1_bank[3].u_bank/u_sram/u_macro/rclk, limit 80 ps

It held 1,217 hold cells (652 HB4xp67 from the tree stage, 565 ``BUFx2`` from the route stage, none from the ECO
stage), 36,731 placed cells and 48.31 mW on the workload, with setup +29.6 ps at SS and hold +8.3 ps at FF. It
missed release 1.4's 75 ps skew target at SS by 0.5 ps. The splat generators were no longer the window's early end,
and view 1's register file clock pins led it by up to 26 ps. The ECO stage had kept every leading gate in L:

.. code-block:: text

   view1_bank\[3\].u_bank/u_sram/u_macro/rclk at 234.4 ps: gate kept in L, R would cost setup or hold
   Register file gates given the R flavour: 0

The stage reaches that step before its setup swaps, with setup at 24.3 ps, and it kept a swap only while setup held
its 25 ps goal. Run again on run BB's route with a floor of the goal or the present setup, it swapped ten gates and
left hold at +3.7 ps. With the swap limited to gates more than 70 ps ahead of the latest pin, a 0.1 ps tolerance
on the setup floor and hold held to its goal in the same way, it swapped four gates, moved view1_bank[3]'s read
clock from 234.3 to 250.3 ps and left setup at +29.5 ps and hold at +7.1 ps, which went into the release commit.

Eight ``BUFx2`` in run BB sat on paths from a splat generator register into the held splat, all added by the route
stage: on its extracted wires the splat generators arrived at 294.4 to 307.5 ps at SS and 142.3 to 152.2 ps at FF,
the held splat at 268.0 to 302.8 ps and 133.0 to 154.5 ps, and the worst path between them, with those buffers,
held +15.3 ps at FF.
The leaf flavour step of the aim stage, added after run BB started, takes that path to the 15 ps margin on the
tree stage's estimate.

Run BC: build of the release candidate
--------------------------------------

Run BC started as a clean build of f9a94b0 with an empty build folder at 00:03 and reached the route stage's
detailed route unchanged. Two earlier starts of the same run were stopped within minutes, when the fixes above
went in.

.. code-block:: text

   Splat generator leaves given the R flavour: 2 (clkbuf_leaf_41_splat_clock, clkbuf_leaf_40_splat_clock)
   Splat generator clock: 2 delay buffers, hold into the held splat 16.6 ps at FF against an aim of 15.0 ps
   Scan links from a splat generator into the held splat under the goal: 0
   Scan links at FF on the placement estimate against 15.0 ps: failing 17, at goal 4549, under goal 138
   Hold repair 1: delay cells given back as BUFx2 for setup: 1
   Hold repair 2: delay cells given back as BUFx2 for setup: 0
   [INFO RSZ-0032] Inserted 196 hold buffers.

The resizer's lines read 153 and 2 insertions, and the tree stage's database holds 661 hold cells (660
``HB4xp67`` and the one given back as ``BUFx2``), with setup at +20.7 ps at SS on its estimate. The route stage
added 196 ``BUFx2`` at its 15 ps margin. The trunk stage then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin normalize_lane\[1\].u_normalize/sum\[0\]\[34\]$_DFF_P_/D does not have access point
   Error: route_trunk.tcl, 46 DRT-1231

That is the failure that the ECO stage already mends by taking up the stopped pin's net and routing again, and the
trunk stage now does the same (2c0b60c). The build was carried on from its route stage's database with that
commit checked out (``make -o build/flow/7_1_route.odb signoff``), which also holds the ECO route of run BD.
Run BC is therefore not a clean build of one commit and cannot be a release run.

Run BD: ECO route trials beside the trunk
-----------------------------------------

Run BD, made on copies of run AZ's route alongside runs BB and BC, tried the ECO stage's new route, which holds the
kept trunk wires FIXED and frames them with obstruction strips, against the old route with the rule lifted. The run
record ECO route trials beside the clock trunk gives the method, the named nets and the logs:

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule lifted, as before
     - Trunk held and framed
   * - Ten nets beside the trunk routed again
     - 0 markers, 41 faults in 7 nets, 14 min 04 s
     - 0 markers, 0 faults, 67 of 67 trunk paths unchanged, 25 min 23 s
   * - 20 hold buffers beside four trunk nets, 101 nets routed, swaps off
     - 0 markers, 32 faults in 7 nets, one kept net changed, 14 min 30 s
     - 0 markers, 0 faults, 67 of 67 trunk paths unchanged, 0 other nets changed, 25 min 47 s

The ECO stage of run BC, on its own route, added no cell and routed no net, so the new route did not run there.

The carried-on build took three routes in the trunk stage, the first two stopped by DRT-1231 at the normalizer pin
above and at ``view1_bank[2].u_bank/merge_address[1]`` SI. Its ECO stage added no cell, routed no net, gave the R
flavour to three register file gates of view 1 and found nothing to swap for setup or hold. ``make signoff`` then
passed every check but ``record`` (the cell area, 5,178.2 um2, fell out of release 1.4's recorded bounds), and every
one of the project's own scripts, the scan shift simulation on every chain among them:

.. code-block:: text

   SIGNOFF FAIL viu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   SCAN SHIFT PASS
   OWN CHECKS PASS
   PASS core_clk skew                      74.9 ps, earliest 237.7 ps at view1_bank[2].u_bank/u_sram/u_macro/wclk, limit 80 ps
   Buffers on paths from a splat generator register into a held splat register: 0 (0.000 mW)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AZ
     - Run BC
   * - Hold buffers in the final block
     - 3,728 (2,736 tree, 992 route)
     - 857 (661 tree, 196 route, 0 ECO)
   * - By class: scan link, register to register, register file input, input port
     - 1,883, 493, 884, 468
     - 142, 91, 453, 171
   * - From a splat generator into the held splat
     - 514
     - 0
   * - Their workload power
     - 0.521 mW
     - 0.086 mW
   * - Placed cells
     - 39,267
     - 36,367
   * - Power on the workload at TT
     - 48.64 mW
     - 48.29 mW
   * - ``core_clk`` setup at SS, hold at FF
     - +25.8 ps, +5.2 ps
     - +25.8 ps, +6.2 ps
   * - Skew at SS, TT and FF
     - 63.1, 58.1 and 56.5 ps
     - 74.9, 62.4 and 56.0 ps
   * - Splat generators and held splat at SS after the route
     - 248.5 to 260.3 ps, 266.1 to 300.7 ps (run AZ's route)
     - 295.5 to 312.6 ps, 266.8 to 298.2 ps
   * - The same at FF, early arrivals
     - 117.5 to 126.2 ps, 131.6 to 154.5 ps
     - 142.7 to 152.1 ps, 132.1 to 152.9 ps
   * - Worst hold from the splat generators into the held splat at FF after the route
     - under 0 without its buffers
     - +14.3 ps with no buffer
   * - Register file read to merge, setup at SS
     - +39.4 ps
     - +25.8 ps (the worst path, ``view1_bank[2]``'s read data into its write register)

The scan links lost 1,741 buffers, the register file inputs 431, the paths between registers 402 and the input
ports 297, against the estimate's 2,859 for the committed trial (869 left); 857 are left. The power fell by 0.35 mW,
the top of the estimate's 0.2 to 0.35 mW. Setup at SS is the same +25.8 ps, now on a register file read, because
the splat generators arrive later and the worst path of run AZ, into a splat generator's factor register, gained
from it. The skew at SS rose to 74.9 ps, 0.1 ps under release 1.4's target: the splat generators now set the
window's late end at 312.6 ps, two of their leaves in R by 2 ps, and two register file gates of view 1 stayed in L,
because R would cost setup or hold, at 237.7 and 240.0 ps.

Run BC is not a release run, and release 1.4 stays the release until a clean build of main repeats these figures.
The stages before the trunk stage repeat exactly at 8 threads, as runs BB and BC's trial on the same tree show.

Run BF: the release run
-----------------------

Run BF built 26c4c9e in a clean clone with an empty build folder, ``make signoff`` at 8 threads. It differs from
the code of run BC only in the shift constraints and the own clock tree check, which no stage before the views
reads. Its trunk stage stopped twice on DRT-1231 at the same two pins as run BC's and routed on the third try
without help, and every figure of run BC came out again: 36,367 placed cells, 857 hold buffers (660 HB4xp67, 197
BUFx2), 48.29 mW, setup +25.8 ps and hold +6.2 ps on ``core_clk``, skew 74.9, 62.4 and 56.0 ps at SS, TT and FF.
The small layout picture is byte-identical to run BC's.

.. code-block:: text

   SIGNOFF FAIL viu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   SCAN SHIFT PASS
   STACK COMMIT PASS
   STATUS WINDOW PASS

The ``record`` item failed on the cell area (5,178.2 against 5,372.6 um2) and on three figures that the new shift
constraints move: 36 exceptions (34), 444 excepted endpoints (440) and the longest ``set_max_delay``, 11.033 ns
(1.033 ns), the bound of ``scan_en`` into the APB gates. The sign-off command's ``--record`` run then gave
SIGNOFF PASS and wrote ``runs/signoff.csv``, and its ``--release`` run gave SIGNOFF PASS.
