Back-end runs F and G
=====================

Run F stitched the scan chains of placement run E and built the clock tree. Run G was the first routing attempt.
Both ran with 8 threads.

Scan and clock tree
-------------------

The stitching stage made eight chains by location: chains 0 to 6 with 616 ``core_clk`` flops each and chain 7 with
217 ``apb_pclk`` flops. The four reset-synchronizer flops are in no chain, and every synchronizer's first stage is
followed by its second stage in the chain. ``build/flow/scan_chains.txt`` lists each chain's order.

The tree uses BUFx12 LVT buffers with clock wires estimated on M5, and the register files' clock pins are moved to
the nearest flop's leaf net after the tree. Measured one corner at a time on the tree:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 265.6 to 313.1
     - 47.6
   * - FF
     - 147.3 to 174.9
     - 27.5

After the SDC was read again with the tree built, repair at both corners gave +20.7 ps of setup at SS and +8.2 ps
of hold at FF on ``core_clk``, with 2,847 hold buffers, most of them on scan shift paths:

.. code-block:: text

   [INFO RSZ-0046] Found 1262 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2847 hold buffers.
   Cells: 39086, 24.1% SLVT

The warning comes from the APB forward window. Timed one corner at a time, the forward data outputs lead
``apb_pclk_out`` by up to 64 ps at SS and 27 ps at FF. With both corners loaded the flow reads -91 ps at FF,
because that session mixes the corners on the generated clock, so the flow's repair cannot settle it. Trials on
scratch copies (a buffer at each north pin, the tree fed from its own buffer) brought the forward paths within
2 ps of each other, but the window left at SS after derates is about 10 ps wide. Widening it needs stronger
drivers on both paths, as an ECO.

First routing attempt
---------------------

Global routing had no overflow on any layer, with 20.9% of the resources used and M2 at 38%. Detailed routing
went from 8,711 violations after its first pass to 163 after its fourteenth, where it stayed. The remaining markers
were "Rect Only" rules on M4 and M5 along the clock trunk. On ASAP7, M4 to M6 allow only 1, 5 or 9 times the
minimum width, so the trunk's double-width rule drew illegal wires. The run was stopped, and the trunk rule is now
double spacing at minimum width. The same run would also have stopped after routing, because the filler placement
needs fillers of every Vt flavour (DPL-0050), which the routing and ECO stages now give.

The second attempt used both fixes. Its detailed routing went from 8,711 violations after the first pass to 819
after the second and 707 during the third, with no Rect Only markers, and then the process ended with no message
in its log, 40% into the third pass. No routed database was written. The next attempt starts again from the clock
tree database of run F.

Routed block (run I)
--------------------

Run I repeated the second attempt from the same clock tree database, from a shell of its own, and finished in
26 minutes at 8 threads. Global routing again had no overflow. Detailed routing converged in five passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8711.
   [INFO DRT-0199]   Number of violations = 819.
   [INFO DRT-0199]   Number of violations = 481.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 171700 um.
   Cells: 39293, 24.0% SLVT

The routing stage's own timing, with the extracted wires and both corners in one session, gave core_clk +10.7 ps
of setup at SS and +8.8 ps of hold at FF. The same session read -92.9 ps of hold on ``apb_pclk_fwd``, which is
the mixed-corner reading of the forward window and not a figure to sign off. The second attempt's end is thus
not explained by the design, and the process was most likely stopped from outside.

Not met or not run: the architecture's double-width trunk, which the kit does not allow; the APB forward window,
which the engineering change stage rebuilds; the trunk is not yet held to M5 and M6 alone.

Feedthrough rebuild, first engineering change (run J)
------------------------------------------------------

Run J rebuilt the APB feedthroughs on the routed block of run I: every forward driver and the clock's driver
became a ``BUFx6f`` LVT cell in the top row under its north pin, each request bit got an ``HB1xp67`` LVT delay
cell, and the register inputs and the APB tree hung behind buffers of their own. Routing only the nets that the
change touched stopped in the second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin normalize_lane\[0\].u_normalize/_6713_/A does not have access point

The stage now routes every signal net again along the kept global routes, which took 25 minutes and ended with
no violation. Timed one corner at a time with the extracted wires, the window still failed:

.. code-block:: text

   SS  apb_pclk_fwd  setup   +3.2 ps   hold -25.9 ps
   FF  apb_pclk_fwd  setup  +19.9 ps   hold -25.8 ps

Two faults caused this. The 21 forward buffers that the stitching stage had added were named with brackets
(``feed_apb_pwdata_out[31]``), which STA reads as a bit of a bus, so their nets lost their parasitics (STA-1648
and STA-1650 on reading the SPEF). The long M5 wires at minimum width also differed by a factor of three in
capacitance (7.4 to 22.7 fF), depending on their neighbours, which spread the lag over about 24 ps. The
stitching stage now names those cells without brackets, the long wires get five times the minimum width, and the
delay cell became ``HB1xp67`` RVT, whose delay falls less from SS to FF.

A sign-off run on a copy of this database passed placement, size, macros, equivalence, LVS, gate-level
simulation, routing, electrical, corners, sdc, exceptions and constrained. It failed on the window, on the lost
parasitics, on 80 ECO cells whose supply pins global_connect had skipped (they were marked dont-touch at the
time), on the unlisted crossings and padding inputs, on one shift-mode hold miss across a crossing, on ten clock
pins at 62.7 ps of slew at TT (limit 60 ps), and on the DRC rule M7.W.2: the via stacks between the M6 and M9
straps drew M7 pads 1.2 um wide, against a maximum of 0.64 um. Each has a fix in the stage that caused it; the
power grid fix needs the whole flow again from the grid (run L).


Wide feedthrough wires (run K)
------------------------------

Run K repeated the change with the fixes above and with the long forward wires at five times the minimum width
on M5 (0.12 um, which the width table allows). With twice the spacing as well, the incremental global route
stopped at once:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (195, 35) usage=2682 limit=2600

With the width alone, detailed routing reached 153 violations after its sixth pass and stayed there, every one a
Rect Only marker on M5 where a wide wire met a via or a pin. This is the rule that broke the double-width trunk
in run G, so the run was stopped. Wide wires are not usable on M5 with this router, and the spread of coupling
has to be narrowed with spacing and taken up per net instead (run L).

Grid fix and matched feedthrough wires (runs L and M)
-----------------------------------------------------

Run L rebuilt the flow from the power grid, whose M6 to M9 via stacks now keep four columns of cuts, so that
each M7 pad is 0.63 um wide. Placement, the clock tree and routing gave the same figures as runs E, F and I
(WNS +53.2 ps placed, 39,086 cells after the tree, 0 router violations after five passes in 29 minutes), because
only vias above M6 changed.

The engineering change of run L blocked M5 between every pair of neighbouring APB pins, so that each long wire
kept its own track. Detailed routing stopped at 352 violations on M5 (343 metal spacing, 9 shorts): several pin
tracks run into an M5 supply strap inside the core, and the blockages left those wires no way around it. The run
was stopped. Run M leaves the gaps on both sides of each strap open (67 gaps blocked, 19 open) and routed to 0
violations in 33 minutes. The window stage then timed every output with each flavour of its delay cell and
driver and of the clock's driver, one corner to a session:

.. code-block:: text

   Clock driver L  worst output -14.79 ps
   Clock driver R  worst output -14.98 ps
   Clock driver SL worst output -14.63 ps
   Window: clock driver SL, worst slack -14.63 ps over both corners

The final block, timed one corner at a time with its extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core_clk setup / hold (ps)
     - +21.3 / +15.2
     - +250.3 / +3.1
   * - apb_pclk_fwd window setup / hold (ps)
     - -5.7 / +4.1
     - +24.1 / -13.3
   * - Core clock insertion, skew (ps)
     - 251.4 to 297.0, 45.6
     - 145.5 to 175.5, 30.0

Most outputs chose the slowest pair (RVT delay cell and driver), which shows that the lag is short at FF
throughout, and the spread between outputs is still about 18 ps. The extracted wire delays of the long nets
differ by more than their capacitance does: at FF, ``apb_pwdata_out[31]`` has 13.1 fF and 14.8 ps of wire
delay, ``apb_pclk_out`` 17.1 fF and 32.8 ps, ``apb_paddr_out[7]`` 19.5 fF and 31.7 ps. Reading the routed wires
gave the cause. Although every long net is a clock net on the clock layers M4 to M6, some of them, the clock's
own among them, run their 90 um on M3, which has the higher resistance:

.. code-block:: text

   apb_pclk_out        M3 90.8 um   M5  0.0 um
   apb_paddr_out[7]    M3 90.2 um   M5  0.0 um
   apb_pwdata_out[31]  M3  0.8 um   M5 89.8 um
   apb_paddr_out[2]    M3  0.8 um   M5 89.8 um

Wire delay is the same at every corner while the delay cell's falls by half from SS to FF, so with the clock's
wire on M3 the lag that suits SS setup is too short for FF hold on every output whose wire is on M5. Three
structures have now missed the window (runs J, K and M). The next attempt should hold every long net to one
layer, for example by drawing the M5 run of each as a fixed wire before detailed routing, and then trim the
flavours again.

The double-spaced clock trunk of the final block (68 nets) has 1,541 um of wire on M4, 1,045 um on M5, 108 um
on M6, 263 um on M3 and 36 um on M2, read from the routed wires of run M. The architecture puts the trunk on M5
and M6; the flow gives every clock net M4 to M6, so that target is not met.


Clock trunk layers and guided feedthrough wires (run N)
-------------------------------------------------------

Global routing experiments on the database of run M found why the long wires left M5. When a net's own layers
have no capacity left in a global-routing cell, the global router moves that stretch to any layer that has some,
outside the net's layer range. The M5 blockages between the pins, with the quarter of every layer kept back for
the detailed router, left the pin columns about one M5 track a cell, and crossing clock nets took it:

.. list-table::
   :header-rows: 1

   * - Global route on the run M database
     - Long feedthrough nets with more than 10 um of M3 guide
   * - As run M built it
     - 20 of 86 APB nets
   * - No adjustment on M5
     - 5, three of them forward outputs
   * - No M5 blockages
     - 2, neither a forward output

The engineering change stage now blocks the whole pin columns, pin tracks included, for the global router, so
that no other net is given M5 there, then draws each long wire's guides itself (every layer in its driver's row,
M5 down the pin's column, M4 and M5 at the south pin), and only then puts back the narrower blockages between the
pins for the detailed router. Two other nets kept M5 guides in fully blocked columns. The flow also gives the
clock layers as M5 and M6, which the global router applies to every clock net that drives no register. Run R gives the trunk's layers below.

Two faults of run N remained. The detailed router put 36 of the 51 long wires on M3 after all, although their
guides held M5 only. The cause was found in run Q below. Second, setup at SS fell from +28.0 ps before the route to -51.7 ps after it. The worst path
crosses a register file: the net from
``view1_bank[0].u_bank/_1349_`` joins pins 12 um apart on either side of the macro, and had 63.5 um of wire in
run N's routing stage and 108.5 um after the full route of the change (M2 52 um, M3 53 um), with a 285 ps edge at
its driver. The stage now swaps flavours on the rerouted, extracted block (``repair_timing -sequence vt_swap``),
which keeps every cell's outline and pins and so every wire.

.. code-block:: text

   fail setup/func/SS: -0.051656 ns, view1_bank[0].u_bank/pending_address_match to write_data[48]
   fail output_setup/func/SS: -0.004934 ns, apb_pwdata_in[12] to apb_pwdata_out[12]
   fail output_hold/func/TT: -0.001244 ns, apb_pwrite_in to apb_pwrite_out
   fail output_hold/func/FF: -0.008257 ns, apb_pwrite_in to apb_pwrite_out

The Liberty views were also corrected in this run. ``write_timing_model`` sets the port loads aside while it
times the outputs, but the driver models already reduced from the SPEF keep them, so every output arc counted its
load twice (33.5 ps on ``m_axis_tdata[30]`` at SS). The view stage now sets the output loads to zero and reads
the SPEF again before it writes the model. The tool also writes no arc from a clock input, so a second model
written without clocks gives the ``apb_pclk_in`` to ``apb_pclk_out`` arc. The Liberty script had read each output
table at the constraint load alone, while a timer adds the pin's own capacitance, which it now does. On run N
every rising-edge arc agrees within 3.0 ps, and two feedthrough tables miss, both on ``apb_pwdata_out[2]``, whose
wire is mostly on M3 (-12.9 ps at FF against 10 ps). On the views of run M the corrected script fails, as it
should: 110 of 154 rising-edge tables are outside 10 ps or 3%, up to 33.9 ps. The LEF abstract now blocks M7
only at the 413 landing pads of the supply via stacks.

Runs O and P stopped the blockages four rows below the core's top edge, so that the two nets of a pin could pass
each other there, and run P also moved each driver to the third row, below the buffer and the delay cell that
the input net feeds, so that the two nets of a pin meet end to end on the pin's track. Detailed routing of both
stayed between 98 and 134 metal spacing violations on M5 for twenty passes, and both were stopped. Run Q kept the
blockages over the whole height with the drivers in the third row and stopped at 268 violations, every one a
metal spacing on M5:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 268.
   Viol/Layer          M5
   Metal Spacing      268

Each pin track stood 48 nm from the blockages on either side. M5's spacing table asks 72 nm from any shape wider
than 25 nm, and a blockage counts as wide metal to the detailed router, so no wire on a blocked pin's track could
meet the rule. Run L had stopped on 343 such markers, and in runs M and N the router escaped them by moving wires
to M3. Run R stands the blockages three wire widths off each wire's edge (84 nm from the track).

Feedthrough wires on M5 (runs R and S)
--------------------------------------

Run R stood the blockages 84 nm off each pin track and routed to 0 violations in five passes, in 20 minutes at 8
threads. Fifty of the 51 long wires run at least 85 um of their 90 um on M5, and ``apb_psel_out[0]`` runs 79 um on
M5 and 11 um on M3. The window stage then closed the window at all three corners:

.. code-block:: text

   Clock driver L  worst output   1.52 ps
   Clock driver R  worst output   1.34 ps
   Clock driver SL worst output   1.43 ps
   Window: clock driver L, worst slack 1.52 ps over three corners

The flavour repair after the route did not serve. ``repair_timing -sequence vt_swap`` raised the worst setup slack
from -36.9 ps, but it destroyed the wires of every net on the three cells that it kept swapped, and the sign-off
run on run R found those 22 nets open and several thousand spacing markers on M2 to M5 that run N did not have.
Run S swaps the cells itself: it reads the worst setup path, gives every combinational cell on it the SLVT
flavour with ``swapMaster``, which keeps the routed wires, and repeats until the worst path has 5 ps of slack or
no cell on it can change. On the database of run R the loop took setup from +23.9 to +40.8 ps with 34 swaps when
asked for 40 ps, to test it.

Run S made 13 swaps and took setup at SS from -36.9 to +23.9 ps, and its sign-off run found every slack met, the
window included (+1.65 ps of setup at SS and +1.52 ps of hold at FF). Its routing and DRC checks failed all the
same, with 16,260 minimum-area markers on M2 and 2,293 corner-spacing markers on M3, and 22 nets of run R were
no longer open. The sign-off command named the cause:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage of runs R and S extracted the wires before it wrote its database, to choose the swaps, so the
saved wires had lost the patches that the detailed router adds for minimum area and corners. Run T writes the
database first, chooses the swaps on the extracted copy in memory, and leaves them in a list that the window
stage applies to the saved database.

Run T made the same 13 swaps, and its sign-off run passed routing, DRC and LVS with every slack met (see
``signoff.rst``). One scan input, ``u_splat_view1/target_colour[19]/SI``, is left at 353.3 ps of slew at SS
against the 320 ps limit; its net needs a buffer in a further round of the ECO.

Scan chain ends and the four-copy stack (runs U and V)
-------------------------------------------------------

The one slew miss of run T was the entry of chain 1. The stitching stage cut one serpentine of the core flops
into seven equal shares, so each chain began wherever its share began, and chain 1 began at
``u_splat_view1/target_colour[19]``, 128 um west of its ``scan_in`` pin on the east edge. The placement estimate
kept the wire under the limit, and the full route of the ECO stage did not. Chains 0, 5 and 7 also began 81 to
116 um from their pins. Run U turns the serpentine at the east edge after every second strip and cuts the core
chains at the east turn nearest to an equal share, so that every core chain starts and ends beside its ports.
The APB flops lie along one band with a group of 36 holding-register flops far to the west, so chain 7 runs out
along the lower half of the band and back along the upper half. The chains now hold 477 to 771 flops.

.. code-block:: text

   Chain 1 on core_clk: 646 flops, from normalize_lane\[1\].u_normalize/high_sum\[0\]\[1\]$_DFF_P_ to ...
   Chain 7 on apb_pclk: 217 flops, from u_cdc/status_early_tuser\[0\]$_SDFFE_PP0P_ to ...

The worst scan input of run U, 299.8 ps, was no longer a chain end but a functional net of fanout 20 driven by a
``SDFHx1`` output, which the scan input shares. It met the limit by 20 ps, less than the tenth that the slew
target asks, and run V repairs slew in the ECO stage to 10% below the limit before the full route.

The four-copy stack check of run T had two faults of its own. It launched the request at the stack's clock
port, 201 ps ahead of copy 0's APB registers, although the chip balances the master with those registers and
the block's port budgets count from them. That alone made the hold of the request negative at every copy
(-106.4 ps at copy 0, -4.7 ps at copy 3); only copy 3 was reported. It also read each copy's SPEF alone, which
ends each port wire at its pin, so the loads in the copy below saw the driver's own edge (21 ps) with no wire
delay:

.. code-block:: text

   9.3   21.0   24.8   57.7 v copy0/output221/Y (BUFx6f_ASAP7_75t_L)
         21.0    0.0   57.7 v copy1/apb_pwrite_in_delay/A (HB1xp67_ASAP7_75t_R)

The check now clocks the master at the copy 0 register nearest the mean arrival, joins the two wires of each
abutment into one network, and reports every copy at SS and FF. On the database of run T it then passes hold
everywhere (at least +65.7 ps at SS) and fails the lag at SS, by more than before: 100.5 ps at copy 2 and
156.4 ps at copy 3. The joined wire gives the delay cell of the copy below a 33 ps edge instead of the 13 ps of
the constraints' ``BUFx2``, and ``apb_pwdata_in[31]`` gains about 7 ps of lag a hop (55.7 ps against the
block's 48.3 ps). The window stage of run U therefore also times one hop in a stack of three copies of the ECO
netlist, for every flavour pair, and keeps the pair whose worst slack over both windows is largest.

Run U's sign-off run failed the window hold at FF all the same:

.. code-block:: text

   fail output_hold/func/FF: -0.001089 ns (at least 0), apb_pwdata_in[0] to apb_pwdata_out[0]

The window stage had chosen the R flavour for the clock's driver on a worst slack of +1.34 ps. It swapped that
driver inside one session, and OpenSTA does not time the generated clock on ``apb_pclk_out`` again after a swap
in its source path, so every R and SL figure had the latency of L. Timed in a session of its own, the same
database gives a worst slack of -0.03 ps with L, -0.54 ps with R and +1.49 ps with SL. Run V times each flavour
of the clock's driver in its own session. Run U's sign-off run also found three clock pins at 60.5 ps against
60 ps at TT, all on one leaf whose edge is mostly wire (64.8 ps at SS). The ECO stage upsized leaves above 72 ps
at SS, on the assumption that SS is a third slower than TT; run V upsizes those above 60 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T
     - Run U
     - Run V
     - Run W
   * - Worst scan input slew at SS (ps), limit 320
     - 353.3
     - 299.8
     - 253.7
     - 299.8
   * - Next four scan input slews at SS (ps)
     - 256.6, 254.8, 247.5, 246.4
     - 252.5, 251.0, 250.3, 246.9
     - 249.5, 244.4, 244.3, 242.9
     - 252.5, 251.0, 250.3, 246.9
   * - Window at SS and FF, sign-off constraints (ps)
     - +1.65, +1.52
     - +8.75, -1.09
     - +4.05, +1.48
     - +4.81, +1.49
   * - Stack lag at copies 1, 2, 3 at SS (ps)
     - 17.3-46.0, 44.5-100.5, 71.5-156.4
     - 9.6-39.3, 25.1-84.1, 40.4-130.0
     - 13.9-42.9, 37.2-93.2, 60.1-142.0
     - 14.4-42.3, 41.8-94.7, 69.0-143.7
   * - Stack lag at copies 1, 2, 3 at FF (ps)
     - 6.7-22.9, 18.7-54.4, 30.4-85.8
     - 4.2-20.7, 11.7-48.4, 18.8-76.1
     - 6.1-20.9, 17.3-48.9, 28.4-76.9
     - 6.2-20.4, 17.4-47.7, 28.6-74.9
   * - Worst request hold in the stack, SS and FF (ps)
     - +65.7, +28.5
     - +63.0, +29.5
     - +58.0, +25.8
     - +63.3, +29.7
   * - Clock pin slew at TT (ps), limit 60
     - at most 60
     - 60.5
     - 86.6
     - at most 60

The run T column of the stack is the corrected check on run T's database (the check as it stood reported -4.7 ps
of hold at copy 3 and a lag of 68.9 to 157.6 ps there).

Run V met the window and the stack at both corners, and its scan inputs stayed 66 ps under the limit. The slew
repair before the full route had added six buffers on three nets, and the full route then came out different
in one channel of view 1's first register file: clock leaf 205 went from 55 um of wire on M2 to M4 in the routed
block to about 98 um on M2 and M3, 86.6 ps at TT, and a scan path between two of its flops lost its hold:

.. code-block:: text

   fail slew/func/TT: 86.644 ps (at most 60), view1_bank[0].u_bank/write_data[45]$_DFFE_PP_/CLK; 4 of 4533 pins over
   fail hold/func/FF: -0.000655 ns (at least 0), view1_bank[0].u_bank/write_data[42]$_SDFFCE_PN0P_/QN to
        view1_bank[0].u_bank/write_data[43]$_SDFFCE_PN0P_/SI

A direct QN to SI path has no cell whose flavour could slow it, and a leaf's wire is only known after the full
route. Run W therefore repairs before the route only what violates, which gives the route of run U again, and
fixes the two kinds of miss after it with swaps that keep every wire: a clock leaf still on BUFx12 whose slowest
sink passes 60 ps at SS takes the SL flavour, and a data cell on the worst hold path takes the next slower
flavour while setup keeps its 5 ps margin.

Run W made the route of run U again, as planned, and gave leaf 205 the SL flavour after it (64.8 ps at SS
before the swap). No hold swap was needed (hold +3.4 ps after the 13 setup swaps). The window stage timed each
flavour of the clock's driver in its own session and chose SL:

.. code-block:: text

   Clock leaf clknet_leaf_205_core_clk_regs at 64.8 ps: driver to SL
   After 13 flavour swaps: setup 28.2 ps, hold 3.4 ps
   Clock driver L  worst output  -0.04 ps
   Clock driver R  worst output  -0.55 ps
   Clock driver SL worst output   1.48 ps
   SIGNOFF PASS viu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its sign-off run and the project's scripts pass (see ``signoff.rst``). The scan input of
``normalize_lane[1].u_normalize/held_sum[0][9]`` stays at 299.8 ps, within the 320 ps limit but not 10% below
it. Its net is the output of ``scale[17]``, a ``SDFHx1`` that drives 19 functional loads, and it needs a stronger
flop or a buffer before the route; the repair that run V made before the route gave this margin but moved a clock
leaf, so it was not kept.

Slew margin on the global routes (runs X and Y)
-----------------------------------------------

The scan input of run W was slow on the global routes already. Timed on run W's clock tree database with the
global routes of its route stage, before any repair at that point, the two worst scan inputs read 314.3 and
304.5 ps at SS, and ``repair_design`` left both alone because they were under the 320 ps limit. Its routed
value of 299.8 ps is 5 ps under that estimate, so the cause was the repair's target and not the route.

The same session showed the scan-enable tree at the edge too. Its leaves, which the corner report had not
listed because it read only SI pins, were at 287.1 ps in run W. The corner report now lists the SE pins of the
scan flops and clock gates with the SI pins.

Run X repaired slew on the global routes to 10% inside the limit (``repair_design -slew_margin 10``), which
cleared every scan input (the worst 269.6 ps on the global routes) for 62 buffers on 38 nets. Its routed
block, read before the ECO stage, showed the scan-enable leaves 3 ps over their global-route estimate:

.. code-block:: text

   Scan net slews at SS: 9086 pins, worst five:
     290.9 ps  u_splat_view1/clamp_colour[7]$_DFF_P_/SE
     290.8 ps  u_input/view1_pixel[7]$_DFFE_PP_/SE

Run X was stopped there. On the same global routes a 15% margin took the worst scan-enable leaf to 265.8 ps
for 20 more buffers on 10 nets, and run Y is the full build with that margin.

Run Y, a clean build of commit 9a4614c with the 15% margin, met every slack and gave ``OWN CHECKS PASS``, but its
sign-off run failed ``electrical`` on a functional net:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst view1_bank[0].u_bank/_1933_/B 0.3245 ns (at most 0.32)
   SIGNOFF FAIL viu (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

The net is the output of an ``AOI22x1`` with three loads and 17.9 fF, most of it wire. The ECO stage routes every
net again, and its full route had lengthened this one after the last repair. The flow's own extraction put it
just under the 320 ps limit, so the ECO stage, which repairs only what violates, left it. The scan-enable leaves
of run Y read 287.9 ps at SS and 287.8 ps at FF on the final block. A slew that does not change with the
corner is the wire's, and the leaves that reached it drive up to 72 SE pins each.

Two changes followed, both on the cause. The stitching stage splits every scan-enable leaf of more than 24 SE
pins by x into groups behind copies of its buffer, so that no leaf carries a long wire through its cluster (221
buffers). The ECO stage, after its full route, gives the SL flavour to the driver of every signal net whose
slowest input pin passes 288 ps at SS, 90% of the limit. A flavour swap keeps the cell's outline and every wire.
Registers are left out, as in the setup swaps. Run Z made the split from the stitching stage on in a separate
working tree. Its routed block, before the ECO stage, had no scan net over 258.7 ps at SS:

.. code-block:: text

   Scan net slews at SS: 9086 pins, worst five:
     258.7 ps  normalize_lane[0].u_normalize/out_red[6]$_SDFF_PP1_/SI
     249.5 ps  u_splat_view1/target_second_weight[0]$_DFF_P_/SI

The ECO stage of run Z found the same ``AOI22x1`` net at 324.1 ps on its own extraction and gave its driver the SL
flavour, after which the net read 245.4 ps and no pin of the block passed 280 ps at SS:

.. code-block:: text

   Net view1_bank\[0\].u_bank/_1178_ at 324.1 ps: driver AOI22x1_ASAP7_75t_R to SL
   Slow net drivers given the SL flavour: 1
   After 10 flavour swaps: setup 26.8 ps, hold 5.5 ps

Its sign-off run then stopped in every check that reads the netlist, because the split buffers and their nets
had been given the same names:

.. code-block:: text

   ERROR: Cannot add cell `\scan_enable_split_1' because a signal with the same name was already created
   fail SS: 221 of 39790 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_split_189, ...

The buffers are now ``scan_enable_buffer_N`` and their nets ``scan_enable_leaf_N``. With the names changed in a
copy of run Z's final database, its sign-off run gave SIGNOFF PASS with 29 checks passed (the lock check does
not apply in that working tree). The worst slew of the block was 269.5 ps at SS, and the worst scan net 255.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run W
     - Run Y
     - Run Z
   * - Worst scan input (SI) at SS (ps), limit 320
     - 299.8
     - at most 287.5
     - 255.1
   * - Worst scan-enable pin (SE) at SS (ps)
     - 287.1
     - 287.9
     - at most 243.4
   * - Worst slew of any pin at SS, sign-off extraction (ps)
     - 299.8
     - 324.5
     - 269.5
   * - Window setup at SS and hold at FF (ps)
     - +4.81, +1.49
     - +4.90, +1.49
     - +4.68, +1.46
   * - core_clk skew at SS (ps), limit 80
     - 40.2
     - 41.5
     - 41.7
   * - Placed cells
     - 39,363
     - 39,391
     - 39,500

Run AA, the release run, built commit 2b90624 from a clean checkout. Its global routes, ECO swaps, window choice
and every sign-off figure equal run Z's, with the new names, and ``make signoff`` gave SIGNOFF PASS with 30
checks and ``OWN CHECKS PASS`` (see ``signoff.rst``). The shift-mode session of the Liberty script, given the
functional views instead of the shift views of run W's database, failed as it should (82, 42 and 40 tables outside
the tolerance in the clock-to-output, setup and hold arcs), and with the shift views it passes.

Register file clock gates (runs AB to AE)
-----------------------------------------

Release 1.1 gives each register file port a clock gate (see the plan's list of changes after the freeze and the
run record *Power on the workload*). The tree stage hangs each gate, instead of the macro pin, on the leaf of the
nearest flop of the free-running core clock.

Run AB built the first version and was stopped after the tree stage. The RTL's ``ICGx1`` drove each macro clock
pin, which loads it with 25 fF, and the macro pins came out 240 ps behind the flops at SS:

.. code-block:: text

    481.86 source latency view0_bank[3].u_bank/u_sram/u_macro/rclk ^
   -238.11 target latency view0_bank[3].u_bank/write_data[52]$_DFFE_PP_/CLK ^

On run AB's tree with placement parasitics, the gate's delay to the macro pin at SS was 190 ps for ``ICGx1``,
85 ps for ``ICGx2``, 57 ps for ``ICGx4`` and 35 ps for ``ICGx8DC``. The placement stage now gives the sixteen
gates ``ICGx8DC`` before it puts them beside their pins. The leaves near the macros arrive close to the mean of
all flops, so the macro pins then sit about one gate delay after the mean, inside the flops' spread.

Run AC added clock gates on three register groups of each bank engine and was stopped after the tree stage,
because the tree builder did not balance the 24 new gated branches (skew 240 ps at SS, 113 ps with
``-balance_levels``). The run record *Power on the workload* gives the figures. Those gates were dropped. Run
AC also showed that the floorplan sized the die from the synthesized area, and the outline is now fixed.

Run AD, a clean build of commit cf95b0a, met every target but one. Its full ECO route left a hold miss at FF that
the ECO stage could not fix, because the path has no data cell:

.. code-block:: text

   Rerouted block: setup -87.9 ps, hold -3.5 ps
   After 18 flavour swaps: setup 7.5 ps, hold -3.5 ps
   After 0 hold swaps: setup 7.5 ps, hold -3.5 ps
   fail hold/func/FF: -0.00353 ns (at least 0), view1_bank[2].u_bank/write_data[31]$_DFFE_PP_/QN to
     view1_bank[2].u_bank/held_green[3]$_DFFE_PP_/SI

The launching register's QN drives the next scan input directly, and the capture flop's clock arrives 12.3 ps
late over its leaf wire at FF. The ECO stage now gives the launching register of such a path the next slower
flavour, kept only if setup keeps its 5 ps margin. On run AD's extracted ECO database that swap alone took hold to
+4.3 ps with setup at +7.5 ps.

Run AD's final corner reports time each gate's enable at the gate's own clock pin, with OCV:

.. code-block:: text

   Gate view1_bank[2].u_bank/u_sram/u_write_clock_gate/gate_cell (ICGx8DC_ASAP7_75t_L): clock 252.8 ps at the
     gate, 291.5 ps at wclk, enable slack 503.9 ps setup, 244.1 ps hold
   Startpoint: view1_bank[2].u_bank/write_enable$_SDFF_PP0_
               144.2    1.7  522.8 ^ view1_bank[2].u_bank/u_sram/u_write_clock_gate/gate_cell/ENA
                24.3    1.7 1120.1 ^ view1_bank[2].u_bank/u_sram/u_write_clock_gate/gate_cell/CLK
                       -94.2 1026.7   library setup time
                              503.9   slack (MET)

Every enable meets setup by at least 503.9 ps at SS and hold by at least 128.3 ps at SS and 60.7 ps at FF. The gate
adds 37 to 39 ps at SS, 26 ps at TT and 20 ps at FF, and the macro pins are the latest clock pins of the block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops and macro pins (ps)
     - Mean (ps)
     - Macro pins (ps)
     - Skew (ps), limit 80
   * - SS
     - 243.8 to 308.9
     - 265.3
     - 284.7 to 308.9
     - 65.1
   * - TT
     - 176.5 to 226.3
     - 192.3
     - 206.2 to 226.3
     - 49.8
   * - FF
     - 138.1 to 180.5
     - 151.7
     - 162.3 to 180.5
     - 42.5

The skew grew from run AA's 41.7 ps at SS to 65.1 ps, because the macro pins now follow their leaf by the gate.
Hanging the gates one level up the tree would balance them better. It was not tried, because it would put a gate's
clock pin on trunk nets, whose wire the trunk target holds to M5 and M6. The clock trunk kept 90.5% of its wire on M5 and M6 (run AA 90.2%), and
the worst clock pin slew at TT fell from 58.6 to 41.1 ps. In run AA it was at ``write_address[3]`` of a bank
engine, on a leaf that also drove two macro pins of 25 fF each, which now hang on the gates.

Run AE, the release run of release 1.1, built commit 98f5660 from a clean checkout. Its ECO stage made the same
choices as run AD's rebuild from the ECO stage:

.. code-block:: text

   After 18 flavour swaps: setup 7.5 ps, hold -3.5 ps
   Hold path without a data cell: launching register view1_bank\[2\].u_bank/write_data\[31\]$_DFFE_PP_ to SDFHx1_ASAP7_75t_R
   After 2 hold swaps: setup 7.5 ps, hold 4.0 ps

Sign-off then read +4.3 ps of hold at FF on that path, and every figure of run AE equals the rebuild's (see
``signoff.rst``).

That rebuild first ran on 98f5660 in run AD's folder and changed nothing after the ECO stage, because the ECO stage
writes its database before it chooses the swaps, and the window stage's stamp did not include the swap list. Its
sign-off read the old final database and showed the same -3.5 ps. Commit 5c9a7c0 adds the swap list to the window
stage's inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AA (release 1.0)
     - Run AE (release 1.1)
   * - Power on the workload at TT (mW), target 62
     - 82.44
     - 48.05
   * - core_clk setup at SS, hold at FF (ps)
     - +26.8, +4.7
     - +7.5, +4.3
   * - Window setup at SS, hold at FF (ps)
     - +4.68, +1.46
     - +5.13, +1.51
   * - core_clk skew at SS, TT, FF (ps), limit 80
     - 41.7, 33.6, 30.0
     - 65.1, 49.8, 42.5
   * - Clock pin slew at TT (ps), limit 60
     - 58.6
     - 41.1
   * - Clock trunk on M5 and M6, target 90%
     - 90.2%
     - 90.5%
   * - Static drop on VSS, VDD
     - 1.34%, 1.16%
     - 0.64%, 0.87%
   * - Worst slew of any pin at SS (ps), limit 320
     - 269.5
     - 287.1
   * - Placed cells
     - 39,500
     - 39,874

