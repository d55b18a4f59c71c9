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
     - Synthesis at 833 ps and the flow's repair
     - Run AF shows them repaired without RTL changes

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
