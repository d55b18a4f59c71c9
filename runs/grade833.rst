Release 1.2 at 833 ps
=====================

Release 1.2 closes the block at a core period of 833 ps, in release 1.1's outline and with its pins and latency.
The period is set once, as the core clock's ``period_ns`` in ``design.json``, which the constraints of both modes,
synthesis, the flow stages, the views and the bench read.

Profile of release 1.1 at 833 ps
--------------------------------

``make slack-profile`` (``scripts/slack_profile.tcl``) times a database at SS in ``func`` with OCV and the
specification's uncertainty and sorts every failing ``core_clk`` endpoint by unit and first matching cause: a net of
16 loads or more on the path (select fanout), eight arithmetic cells or more (arithmetic structure), 60 um or more
between the registers or a third of the delay on wires (distance), a capture clock 20 ps or more before the launch
clock (clock skew), a stage of 120 ps slew or more (cell size), or none of these (logic depth).

On release 1.1's routed database (run AE) with its sign-off SS parasitics, read at 833 ps without any repair, 323
endpoints fail:

.. code-block:: text

   unit               cause                  count     worst
   bank engine        select fanout            236     -63.5  write_enable (QN, fanout 9) to write_data[28]
   bank engine        arithmetic structure      34     -38.0  u_splat_view1/disparity[0] to held_disparity_high[11]
   splat generator    cell size                 15     -28.8  factor_disparity[3] to shift[9]
   splat generator    arithmetic structure       1     -23.5  shift[0] to target_second_valid
   clock crossing     select fanout              8     -22.4  bank sweeping (fanout 70, 99.7 um) to active_factor_step[4]
   normalizer         cell size                  6     -18.1  high_carry[0][19] to out_green[1]
   splat generator    select fanout             14     -14.2  target_second_weight[3] to second_green[10]
   splat generator    logic depth                2      -4.5
   input stage        select fanout              4      -3.7
   normalizer         select fanout              3      -3.4

A register file read into the merge register failed too (-17.4 ps at ``view1_bank[0]``), with 505 ps of logic and
setup after the macro's 240 ps. Its macro clock pin came 296.0 ps after the edge and the capturing flop's 217.8 ps,
because the gate hung on the leaf of the nearest flop and the macro pin followed that leaf by the gate.

Run AF synthesized release 1.1's RTL with ABC's target at 833 ps and ran the flow to the route, to see what the
flow's own repair makes of it. With ideal clocks the placed block had +50.1 ps and no endpoint within 40 ps of
failing. With the tree built and wires estimated, no ``core_clk`` endpoint failed before repair, and 523 came within
60 ps (worst first):

.. code-block:: text

   bank engine        select fanout            314       2.0  u_splat_view0/first_column[0] (fanout 45) to held_blue[1]
   readout            select fanout              7       7.8
   splat generator    arithmetic structure       8      13.4  u_input/view1_pixel[38] to step_high[12]
   splat generator    select fanout             14      19.0
   splat generator    logic depth                8      19.1
   splat generator    cell size                 19      20.3
   input stage        distance                  23      24.8  bank sweeping (114.2 um) to off_slot_count[1]
   input stage        select fanout             41      25.5  active_factor_step[0] (fanout 18) to accumulator[23]
   bank engine        clock skew                42      25.9  macro rdata_out[63] to write_data[30], skew 46.1 ps
   normalizer         cell size                 14      29.0
   ... eight more classes between 30.4 and 59.5 ps, among them bank engine cell size (11 endpoints, 42.3 ps,
       write_enable to write_data[23]) and arithmetic structure (6, 45.5 ps, disparity[0] to held_disparity_low[12])

The repair after the tree left +20.4 ps with the scan controls free, and the route stage +24.4 ps after extraction.
In ``func`` with the scan controls held, 23 endpoints remained within 30 ps of failing, the worst +17.8 ps on the
merge select.

Fixes
-----

Each class got its fix at its cause, in the stage that the path report names:

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Expected gain
   * - Bank engine merge selects (236 endpoints)
     - Register the two forwarding selects from the next write enable and clear, so that the write enable's late
       QN no longer drives the 64 loads of each select
     - The select arrives a register and a buffer tree after the edge, about 70 ps earlier than through the write
       enable's decode, which takes the worst path from -63.5 ps to the register file read path
   * - Disparity bounds (34)
     - Register the tolerance bounds in the splat's T + 6 stage
     - The adder leaves the path into the banks' held bounds, about 100 ps
   * - Sweep done into the active set (8, and 23 near misses)
     - Count the 64-cycle sweep in the input stage
     - The 100 um AND of eight done signals leaves the frame start
   * - Splat crossbar select (314 near misses)
     - Register a one-hot bank hit per bank and the second target's address a stage ahead
     - The two-bit compare and the incrementer leave the crossbar path, about 40 ps
   * - Register file read to the merge (clock skew class)
     - Hang each register file gate on the tree net that puts its macro pin 30 ps before the mean flop arrival
     - 78 ps late to 30 ps early at SS, about 100 ps on the read path
   * - Splat and normalizer arithmetic and cell size classes
     - ABC maps for 833 ps, the period it reads from ``design.json``, and the placement and tree stages repair and
       size the cells on the failing paths at that period
     - Run AF shows them repaired without RTL changes. They failed by up to 28.8 ps on release 1.1's netlist read
       at 833 ps, had +13.4 ps (the splat's step products) and +29.0 ps (the normalizer) on run AF's tree before
       its repair, and none came within 30 ps of failing in ``func`` after run AF's route
   * - Distance (one bank engine endpoint in run AF)
     - None. The floorplan already puts each bank engine in the channel at its macro's pins, and the crossbar's
       registered selects now leave the band in a register
     - The one endpoint had +57.7 ps

Run AG
------

Run AG built commit 6389c63, which has every fix above, from an empty build folder. The placed block had +52.7 ps
with ideal clocks. The tree stage hung the sixteen register file gates on the level-two nets of the tree and put
the macro pins at 239.5 to 283.2 ps against an aim of 264.7 ps, from a mean flop arrival of 294.7 ps. With the tree
built and before repair, eight ``core_clk`` endpoints failed: the enables of the readout and splat clock gates from
the core reset synchronizer (-71.7 and -42.8 ps), and four paths from the active tolerance into the new bounds
registers (-9.4 ps). The repair after the tree left +22.0 ps.

After the route, with extraction, the macro pins at SS arrive at 226.8 to 246.9 ps and the flops at 262.7 to
297.3 ps (mean 279.7 ps), so the register files lead the mean by 33 to 53 ps and the spread of every clock pin is
70.5 ps. In ``func`` with the scan controls held, no ``core_clk`` endpoint is within 30 ps of failing, against 23 in
run AF. The ECO stage read setup +35.7 ps and hold +5.4 ps on the routed block.

Its ECO stage rerouted every net, as it does, and the new route moved a hold path of a bank's ``write_address[3]``,
whose QN drives a normalizer's scan input directly, from +5.4 to -2.1 ps at FF. That register was already RVT, the
slowest flavour the swaps use, so no swap could mend it, and the sign-off run failed hold in both modes at FF:

.. code-block:: text

   fail hold/func/FF: -0.00212 ns (at least 0), view0_bank[3].u_bank/write_address[3]$_DFF_P_/QN to
     normalize_lane[0].u_normalize/sum[0][40]$_DFF_P_/SI; 7 of 9840 endpoints miss, by 0.004675 ns in all

Its own block target script also found the clock trunk at 89.7% on M5 and M6 against 90%. The route stage had left
197 um of trunk wire below M5, and the ECO stage's route 326 um, most of it on one readout tree net under the APB
strip, where the global route blocks M5 between the APB pins (60.6 um on M3 and M4). Every other check passed, with
``core_clk`` setup at +21.7 ps at SS and 50.83 mW on the workload.

Commit 5cf5d4f gives hold 10 ps of margin before the ECO stage's route, so that the route's shift cannot take a
path below zero.

Run AH
------

Run AH made run AG's ECO stage again with that change, from run AG's routed database, and ran every later stage and
the sign-off. The hold repair added 59 buffers before the route. The new route left setup at -21.3 ps, which nine
SLVT swaps took to +9.5 ps, and hold at +5.7 ps:

.. code-block:: text

   Routed block: setup 35.7 ps, hold 5.4 ps, 0 slew and 0 capacitance violations
   Rerouted block: setup -21.3 ps, hold 5.7 ps
   After 9 flavour swaps: setup 9.5 ps, hold 5.7 ps
   After 0 hold swaps: setup 9.5 ps, hold 5.7 ps

The clock trunk came out at 91.7% on M5 and M6 (263 um below M5). The sign-off run passed every check but
``record``, which held release 1.1's figures, and the four items that waited on the testbench's
``status_reset`` run of that time. ``OWN CHECKS PASS``. The worst ``core_clk`` path at SS now starts at a bank engine's
registered forwarding select, a single-drive scan flop whose QN carries 19 fF, and runs through the depth test into
the merge register:

.. code-block:: text

   Startpoint: view1_bank[3].u_bank/use_write_data$_DFF_P_
   Endpoint: view1_bank[3].u_bank/write_data[3]$_DFFE_PP_
        5   19.0097    0.2451    0.1570    0.4323 ^ view1_bank[3].u_bank/use_write_data$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       29   29.2563    0.1524    0.0669    0.4992 v view1_bank[3].u_bank/_1282_/Y (INVx3_ASAP7_75t_SL)
       49   43.5903    0.0948    0.0474    0.8720 v view1_bank[3].u_bank/place1467/Y (BUFx5_ASAP7_75t_L)
                                           0.0095   slack (MET)

Run AI built commit 5cf5d4f from a clean checkout with an empty build folder and the locked limits beside it. Its
stages up to the route equal run AG's, and its ECO stage, final netlist and every sign-off figure equal run AH's.
Run AM, the release run of release 1.2, built commit e243b35, which has the same RTL and flow and the renewed
testbenches, and repeated every layout figure of run AI with SIGNOFF PASS (the run record Release sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AE (release 1.1, 904 ps)
     - Run AG (833 ps)
     - Run AH (833 ps)
   * - core_clk setup at SS, hold at FF (ps)
     - +7.5, +4.3
     - +21.7, -2.1
     - +9.5, +5.7
   * - Window setup at SS, hold at FF (ps)
     - +5.13, +1.51
     - +4.6, +1.3
     - +4.8, +1.3
   * - Skew at SS, TT, FF (ps), limit 80
     - 65.1, 49.8, 42.5
     - 74.5, 63.1, 57.0
     - 71.6, 59.9, 53.7
   * - Clock trunk on M5 and M6, target 90%
     - 90.5%
     - 89.7%
     - 91.7%
   * - Power on the workload (mW), target 62
     - 48.05
     - 50.83
     - 50.83
   * - Placed cells, SLVT
     - 39,874, 23.7%
     - 38,998, 26.1%
     - 39,057, 26.1%

The testbench at 833 ps
-----------------------

Up to run AL the testbench built the ``status_reset`` run from a table of cycles chosen for 904 ps, with APB resets
from cycles 200, 523, 17,094 and 33,692 for 4, 2,941, 2,946 and 2,939 APB cycles. At 833 ps the second reset ended
at cycle 18,180, after the third was due at 17,094, so the APB domain stayed in reset to the end of the run and
seven reads of ``STATUS`` never completed. Runs AG to AL therefore failed that run on the RTL, and coverage, mutants
and the gate-level bench, which wait for every run to pass, stayed open with it. The stack testbench made its core
clock from two equal half periods at a resolution of 1 ps, so those runs simulated the stack at 832 and 834 ps. The
testbench now derives the ``status_reset`` schedule from both periods and builds the same table at 904 ps
(Verification, section The status_reset schedule), and the stack testbench runs at 833 ps itself.

Per-field copies of the bank engine's selects (runs AJ to AL)
-------------------------------------------------------------

Run AI's worst ``core_clk`` path (+9.5 ps at SS) started at a bank engine's ``use_write_data`` flop, whose
inverter drove 29 loads. Its worst slew, 314.7 ps at FF against 320, was not on a select but at the far end of
``merge_splat``'s net, the write register's load enable of 66 loads on one BUFx6f, 17 um from its driver:

.. code-block:: text

   Net view0_bank[0].u_bank/net2095   SS: pin capacitance 24.95-34.05 fF, wire 16.00 fF
                                      FF: pin capacitance 31.36-41.98 fF, wire 16.00 fF
   place2127/Y (BUFx6f_ASAP7_75t_SL)  SS: slew 60.6 ps    FF: slew 16.2 ps
   _2256_/A at the far end            SS: 280.5 ps (fall), 293.5 ps    FF: 309.6 ps (fall), 314.7 ps

The buffer switches faster at FF, but the far pins' slew is set by the wire, whose resistance is the same at both
corners, and the FF library gives the input pins about 26% more capacitance. The ECO stage repaired slew only
against the limit itself, on the routed estimate, which read 304.0 ps at FF and 290.9 ps at SS for that pin.

The bank engine now keeps one copy of ``use_write``, ``use_read`` and the load enable for each of the five entry
fields, each in an ``always_ff`` block with ``keep`` so that Yosys's register merging leaves them apart (80 select
flops and 40 load flops in the synthesized netlist). The change is cycle-equal, and the bench's latency is 280.
Run AJ built it from a clean folder. At the tree it had 135 endpoints within 60 ps of failing against AI's 183, and
the bank engine's worst moved from +30.1 to +46.3 ps. After the ECO stage ``core_clk`` had +19.0 ps at SS, but two
targets failed:

- The ECO stage's full reroute took a normalizer select (``scale[2]``, 34 loads on one BUFx2) from 247.7 ps on the
  old route to 364.7 ps at SS, and 19 pins passed 320 ps. The swaps after the reroute give faster flavours to L and
  R drivers only, and this one was already SL.
- The clock spread at SS was 89.3 ps against 80. Every flop arrived from 250 to 321.4 ps, and only the register
  file pins, aimed 30 ps ahead of the mean, came earlier, from 232.1 ps.

Run AK took AJ's route through an ECO stage that repairs slew 15% inside the limit on its new global routes, with
every other cell locked, before the detailed route. The repair found 9 nets and added 16 buffers, and the worst
slew fell to 260.0 ps at SS and 194.9 ps at FF. Setup rose to +30.5 ps at SS. The spread stayed at 88.2 ps,
because the tree was AJ's.

Run AL is the clean build of commit 286849a, which also halves the register file lead to 15 ps.
Every sign-off check of run AL passed but the four items that wait on ``status_reset``, and so did every own
script but one: the clock trunk had 89.7% of its wire on M5 and M6 against the target of 90% (M2 40 um, M3 128 um,
M4 161 um, M5 1,273 um, M6 1,604 um). The trunk's share depends on the ECO stage's full reroute, as in runs AG
(89.7%) and AH (91.7%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AI (released)
     - Run AJ
     - Run AK
     - Run AL
   * - core_clk setup at SS, hold at FF (ps)
     - +9.5, +5.7
     - +19.0, +5.0
     - +30.5, +4.5
     - +30.8, +5.1
   * - Window setup at SS, hold at FF (ps)
     - +4.8, +1.3
     - +5.0, +1.4
     - +5.1, +1.4
     - +4.9, +1.4
   * - Worst slew at SS, FF (ps), limit 320, goal 288
     - 293.5, 314.7
     - 364.7, 316.2
     - 260.0, 194.9
     - 261.1, 213.3
   * - Skew at SS (ps), limit 80
     - 71.6
     - 89.3
     - 88.2
     - 64.7
   * - Insertion at SS, TT, FF (ps), limit 350
     - 298.4, 223.3, 182.8
     - 321.4, 242.2, 199.8
     - 321.3, not read, not read
     - 320.5, 240.8, 198.0
   * - Clock trunk on M5 and M6, target 90%
     - 91.7%
     - 91.1%
     - not read
     - 89.7%
   * - Power (mW), target 62; IR drop VDD, VSS
     - 50.83; 0.88%, 0.81%
     - 51.22; 0.97%, 0.88%
     - 51.23; 0.97%, not read
     - 51.28; 0.97%, 0.88%
   * - Placed cells, SLVT
     - 39,057, 26.1%
     - 39,611, 26.5%
     - 39,627, not read
     - 40,392, 25.9%

Release 1.2 keeps run AI's layout, because run AL misses the trunk target, so the RTL and the flow of the release
stay those of commit 5cf5d4f. The per-field copies, the 15 ps lead and the slew repair on the new global routes are
in commits 4743564 and 286849a. Run AI's worst slews, 293.5 ps at SS and 314.7 ps at FF, stay above 90% of the
limit at both corners, because its ECO stage repairs slew against the limit itself and on the old routes. Run AL
shows that the repair on the new global routes holds both corners inside 288 ps. The figures of run AK marked
"not read" were not taken from its reports.
