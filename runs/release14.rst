Release 1.4: the bank engines' registers behind clock gates
============================================================

Release 1.3 (run AV) drew 51.25 mW on the workload at TT, and its breakdown showed the bank engines' 1,936 registers
on the free-running core clock, 2.73 mW at their clock pins, while their outputs change in about 9% of cycles.
Release 1.4 puts each engine's held splat (79 bits), write register (64 bits, one gate for each of its five
fields) and readout entry (52 bits) behind clock gates and builds the gates into the core clock tree as leaf
drivers. Run AW is the build of the checkout on which the tree stage was worked out, carried on from its route
stage. Runs AX and AY were clean builds of two candidates, stopped in their ECO stages, and run AZ is the clean
build of the release commit f805410.

The change in the bank engine
-----------------------------

The held splat takes its clock from a gate enabled by ``splat_valid``, each field of the write register from a
gate enabled by the field's own ``load_write`` copy, and the readout entry from a gate enabled by
``merge_readout``. The load-or-hold multiplexers in front of the held splat and the write register are gone,
which takes about 25 um2 of cells from each engine (synthesis: 161.7 against 186.4 um2). Every valid bit, write
enable, request, merge and sweep register stays on the free-running clock. The enables of the write register and
readout entry gates are registers. The held splat's enable is the OR of the splat generator's two bank hit
registers, timed at the gate's clock pin like any other setup path.

On the RTL the twelve bench runs pass unchanged, with 2.0 cycles per pixel and a latency of 280 cycles, and the
mutant checks pass at both bars. The draw leaves two survivors:

.. code-block:: text

   survivor 30 (all): rtl/viu_clock_gate.sv:10: ...select_copy[0].u_write_clock_gate.clock inverted at pin CLK of
       view1_bank[1].u_bank.u_entry_clock_gate.gate_cell
   survivor 95 (control): rtl/viu_bank.sv:76: bit 0 of a constant inverted in 'if (reset) begin', in the logic of
       view1_bank[3].u_bank.request_readout

The second is release 1.3's. The first loads the readout entry at the falling edge of its enable's cycle, half a
cycle early, which a simulation without delays cannot tell apart. Both are listed in the verification notes.

Gated leaves in the clock tree
------------------------------

The wrapper's ``ICGx1`` into a group of 79 registers would give a 329 ps edge at SS, so each gate is cut into
clones of at most 12 registers, about one leaf's load (the tree builder's leaves average 10.5 sinks), each at the
centre of its registers: 7 for the held splat, 2, 2, 2, 1 and 1 for the write register's fields and 5 for the
readout entry, 160 in all. The clones are ``ICGx5_ASAP7_75t_L``, whose clock pin is 2.06 fF at SS against
1.16 fF for a ``BUFx12`` input and 5.56 fF for the DC gates. The tree stage's log gives each try's arrivals at the
registers on its own estimate at SS.

.. list-table::
   :header-rows: 1

   * - Try
     - Other core clock registers
     - Gated registers
     - Cause
   * - Tree built without the gated registers, each clone on the parent of its nearest free-running leaf, then
       moved by arrival
     - 208.8 to 424.4 ps (APB registers included)
     - 290.7 to 418.2 ps
     - The tree had 778 sinks and few trunk nets in the bank channels. Up to 21 clones joined one net, and the
       moves chased their own load
   * - Tree built with the gated registers on it, each clone on the input net of the leaf buffer that drove
       most of its registers
     - 277.3 to 326.3 ps before the moves (gated ones included)
     - the same
     - The moves took the held splat's clones one level up, to 251 ps, aiming at the splat generators' mean
   * - The held splat's clones ``ICGx8DC``, moves only for a gain over 5 ps
     - 278.0 to 345.4 ps
     - 276.6 to 346.5 ps
     - 21 clones on ``clknet_4_2_0_core_clk_regs``, which also drives about 14 leaf buffers
   * - The clones of a trunk net on buffers of their own, six to a buffer
     - 278.0 to 318.3 ps
     - 278.3 to 310.5 ps
     - 34 buffers on the trunk nets' input nets. No clone moved
   * - Leaves left with only dummy loads removed with them
     - 276.4 to 314.1 ps
     - 278.3 to 310.5 ps
     - 79 buffers and 67 dummy loads removed. This is the release's tree stage

The own clock tree script, run on the clock tree stage's database with estimated wires (the same estimate on run
AV's database gave 288.2 to 406.5 ps, 118.3 ps of skew at SS), gave:

.. code-block:: text

   SS  note: bank engine gated registers 314.7 to 384.5 ps (1560 pins), all core_clk pins 278.6 to 392.6 ps
       core_clk skew 114.1 ps
   TT  gated 239.7 to 304.6 ps, all 200.8 to 311.6 ps, skew 110.8 ps
   FF  gated 199.4 to 263.5 ps, all 158.0 to 269.7 ps, skew 111.7 ps

The script's new item holds every bank engine gate to the free-running clock through buffers alone. On a copy of
the clock tree database with one readout entry clone hung on the held splat gate's output it failed:

.. code-block:: text

   FAIL bank engine gates on the free-running clock 160 gates with 1561 registers, 1 behind another gate or off core_clk
        view0_bank\[0\].u_bank/u_entry_clock_gate/gate_cell_1 is clocked from view0_bank\[0\].u_bank/u_held_clock_gate/gate_cell

Hold into the held splat
------------------------

Without the multiplexer the held splat's 38 disparity bits of each engine are fed straight from the splat
generators' registers. The route stage's hold repair on the global routes, at its 10 ps margin and with 25 ps of
setup kept, added 310 hold buffers in run AW against 71 in run AV, before the detailed route, so that the ECO
stage did not have to add any.

The trunk spacing of the ECO stage's route
------------------------------------------

The ECO stage lifts the trunk's double-spacing rule for its detailed route, so a new wire can run at the default
spacing beside a kept trunk wire without a marker. After its route the stage now measures every wire of the nets
that it routed against the trunk's wires at the rule's spacing (0.036 um on M1 to M3, 0.048 um on M4 and M5,
0.064 um on M6) and stops on a fault. On a copy of run AV's ECO database with 1 um of M5 added to
``u_blend/_0140_``, 0.024 um beside a trunk wire:

.. code-block:: text

   Trunk spacing fault: u_blend/_0140_ beside trunk net clknet_4_12_0_readout_clock on M5, 0.0240 um apart (0.048 um needed) at (110.484, 58.934)
   Trunk spacing faults 1 (shorts 0, nets without wire 0) in 6 routed nets beside 74 trunk nets of 10517 rectangles, checked in 0.36 s
   Error: check_nets.tcl, 15 trunk spacing: routed wires break the clock_trunk spacing, as listed above

The same six nets on the untouched copy gave no fault. Ten nets near the trunk, taken up and routed again on run
AV's route as the ECO stage routes them, came out with no marker and 24 faults in 6 of the 10 nets, so an ECO
that routes beside the trunk will stop. All 40,601 nets of run AV's route, made with the rule in force, give 136
faults in 48 nets, all on M2 at 0.018 to 0.036 um, 134 of them at the trunk's own clock buffer pins. The check
measures metal only (segments, via enclosures and patches), with one spacing a layer.

Run AW
------

Run AW is the build of the checkout on which the tree stage was worked out, with the tree stage's fourth try
(the leaves with only dummy loads kept). It ran from synthesis to the route stage on that checkout and from the
ECO stage to sign-off on the release candidate's ECO stage. Its ECO stage added no cell, routed no net and gave
three launching registers the R flavour for hold:

.. code-block:: text

   Routed block: setup 28.6 ps, hold 3.7 ps, 0 slew and 0 capacitance violations
   Trunk spacing: no net routed, nothing checked
   Nets: 39084 kept, 0 routed again because touched, 0 routed again for access, 0 removed, 0 changed by the router untouched
   After 3 hold swaps: setup 28.6 ps, hold 5.2 ps

``make signoff`` passed every check but ``record`` (``SIGNOFF FAIL viu (not signed off): 29 passed; failed:
record``), and every own script passed. It met every release 1.4 target but one: the skew at SS was 78.7 ps
against 75 ps.

.. code-block:: text

   SS  note: bank engine gated registers 266.3 to 309.3 ps (1560 pins), all core_clk pins 237.4 to 316.0 ps
       PASS core_clk skew  78.7 ps, earliest 237.4 ps at view1_bank[0].u_bank/u_sram/u_macro/rclk, limit 80 ps
   TT  gated 194.8 to 232.6 ps, all 172.3 to 238.0 ps, skew 65.7 ps
   FF  gated 155.9 to 191.2 ps, all 136.8 to 196.4 ps, skew 59.6 ps

The gated registers sat inside the other registers' window at every corner. The early end was set by the
register files of view 1, which the tree stage hangs by its own estimate:

.. code-block:: text

   view0_bank[0..3] rclk   263.8  263.0  255.7  257.0 ps
   view1_bank[0..3] rclk   237.4  247.6  242.5  238.6 ps
   flops                   4489, 248.4 to 316.0 ps, mean 280.3 ps     (SS, sign-off extraction)

The ECO stage now gives the R flavour to a register file gate whose macro pin leads the earliest flop at SS,
which keeps the gate's outline and wires and makes it about 17 ps slower, where setup keeps its goal and hold
stays met. The later macro pin takes hold from the paths into the register file (``ren_in`` of
``view1_bank[0]`` fell from +8.3 to +1.8 ps), and the hold swaps that follow take it back on the data side. On
run AW's route the stage then moved all eight gates of view 1:

.. code-block:: text

   view1_bank\[0\].u_bank/u_sram/u_macro/rclk at 237.4 ps, earliest flop 248.4 ps: gate to R, now 254.0 ps
   ...
   Register file gates given the R flavour: 8
   After 0 setup swaps: setup 29.1 ps, hold 0.8 ps
   After 34 hold swaps: setup 29.1 ps, hold 5.1 ps

The power on the workload was 49.30 mW, the estimate's 49.32 mW for a tree that keeps the dummy-only leaves.

Run AX
------

Run AX was a clean build of commit 6e13118, which removes the leaves left with only dummy loads but has no
register file gate swap. It was stopped in its ECO stage, because its route stage's extraction already showed the
same early register files at SS:

.. code-block:: text

   view1_bank[0..3] rclk   238.2  246.9  290.4  233.9 ps
   flops                   4489, 248.8 to 310.9 ps, mean 279.3 ps     (SS, route stage extraction)

That is 77.0 ps of skew against 75 ps. Run AY, the clean build of the commit with the swap, had started beside it.

Run AY
------

Run AY was a clean build of commit 47c733c, the register file gate swap on top of run AX's commit. Up to the route
stage it repeated run AX exactly. Its routed block had less hold than run AW's:

.. code-block:: text

   Routed block: setup 25.6 ps, hold -0.2 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 21 hold buffers.
   54 nets touched by the change and 100 routed again for access to 27 new or changed cells, of 38907 routed signal nets

The router cleared its markers, and the new spacing check then stopped the stage:

.. code-block:: text

   Trunk spacing fault: view0_bank\[0\].u_bank/select_copy\[0\].write_clock_1 beside trunk net clknet_3_6_0_splat_clock on M4, 0.0240 um apart (0.048 um needed) at (36.011, 61.620)
   Trunk spacing fault: u_splat_view0/net3619 beside trunk net clknet_3_7_0_splat_clock on M5, 0.0240 um apart (0.048 um needed) at (26.772, 65.936)
   Trunk spacing faults 93 (shorts 0, nets without wire 0) in 154 routed nets beside 67 trunk nets of 9471 rectangles, checked in 0.33 s
   Error: eco.tcl, 358 trunk spacing: routed wires break the clock_trunk spacing, as listed above

Two causes came together. The ECO stage added buffers for hold as soon as hold failed, although flavour swaps keep
every wire, and the route stage had repaired hold on the global routes to only 10 ps, while the detailed route took
up to 10 ps from the scan paths between gated bank engine registers. The ECO stage now swaps flavours for hold
first and adds buffers only where hold still fails. Run on run AY's route, it then added no cell and routed no
net:

.. code-block:: text

   Before the route, 4 hold swaps: setup 25.6 ps, hold 2.3 ps
   0 nets touched by the change and 0 routed again for access to 0 new or changed cells, of 38907 routed signal nets
   Register file gates given the R flavour: 7
   After the route, 3 hold swaps: setup 26.1 ps, hold 2.3 ps

Hold stopped at +2.3 ps, short of the 5 ps target, on scan paths from a register's output to the next scan input
whose launching register was already RVT. The route stage therefore repairs hold to 15 ps on the global routes.
The register file swaps gave 249.8 to 264.9 ps at the seven moved macro pins against the earliest flop at
248.8 ps.

Run AZ, the release run
-----------------------

Run AZ built commit f805410 from a clean checkout, with an empty build folder and the locked limits beside it,
from 17:00:57 to 18:26:43 at 8 threads on the whole machine. Its clock tree database is byte-identical to runs
AX's and AY's. The route stage's hold repair at 15 ps added 992 hold buffers on the global routes (291 at 10 ps in
run AY), and the detailed route ended with no violation. The ECO stage:

.. code-block:: text

   Routed block: setup 25.4 ps, hold -0.6 ps, 0 slew and 0 capacitance violations
   Before the route, 1 hold swaps: setup 25.4 ps, hold 5.1 ps
   0 nets touched by the change and 0 routed again for access to 0 new or changed cells, of 39608 routed signal nets
   Trunk spacing: no net routed, nothing checked
   view1_bank\[3\].u_bank/u_sram/u_macro/rclk at 234.0 ps, earliest flop 248.5 ps: gate to R, now 250.0 ps
   Register file gates given the R flavour: 5
   After the route, 6 hold swaps: setup 25.8 ps, hold 5.2 ps

``make signoff`` passed every check but ``record``, whose power, synthesized cells and wire length moved out of
release 1.3's bounds, and every own script. ``--record`` and ``--release`` followed (runs/signoff.rst).

.. code-block:: text

   SIGNOFF FAIL viu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   record power_mw 48.643, recorded as 51.251 (within 1.03)
   OWN CHECKS PASS
   STACK COMMIT PASS
   STATUS WINDOW PASS

The own clock tree script, with the gated registers apart:

.. code-block:: text

   SS  note: bank engine gated registers 265.6 to 311.4 ps (1560 pins), all core_clk pins 248.5 to 311.6 ps
       PASS core_clk skew  63.1 ps, earliest 248.5 ps at u_splat_view1/target_disparity[7]$_DFF_P_/CLK
   TT  gated 195.6 to 234.8 ps, all 176.7 to 234.8 ps, skew 58.1 ps
   FF  gated 157.1 to 193.4 ps, all 136.8 to 193.4 ps, skew 56.5 ps

The worst paths and pins of the sign-off command:

.. code-block:: text

   setup/func/SS   +25.8 ps  u_cdc/active_factor_step[2] to u_splat_view1/scene_factor.step_high[19]
   hold/func/FF    +5.2 ps   view1_bank[0].u_bank/write_data[56] to view1_bank[0].u_bank/u_sram/u_macro/wdata_in[56]
   output_setup/func/SS +5.8 ps apb_pwdata_in[15] to apb_pwdata_out[15]
   output_hold/func/FF  +1.6 ps apb_pwdata_in[18] to apb_pwdata_out[18]
   slew/func/SS    263.8 ps  view0_bank[2].u_bank/_1640_/A
   slew/func/FF    249.6 ps  normalize_lane[1].u_normalize/_6998_/B
   slew/func/TT (clock pins) 24.8 ps  view1_bank[2].u_bank/read_entry[2]$_DFF_P_/CLK

The gates and their share of the clock's edges, from ``runs/power/breakdown_AZ.txt`` (one engine shown, the other
seven alike):

.. code-block:: text

   Clock gate                                                         Registers  Passed fraction
   view0_bank[0].u_bank/u_held_clock_gate/gate_cell ... gate_cell_6     11 or 12      0.1851
   view0_bank[0].u_bank/select_copy[0..4].u_write_clock_gate/...         7 to 12      0.1851
   view0_bank[0].u_bank/u_entry_clock_gate/gate_cell ... gate_cell_4    10 or 11      0.0966

The held splat's registers arrive after the splat generators' at FF (157.1 to 185.7 ps against 136.8 to
147.7 ps), against the review's aim. Hold there is met by the route stage's hold buffers.

Targets of release 1.4, run AV against run AZ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Run AV
     - Run AZ
     - Met
   * - ``core_clk`` setup at SS at least +25 ps
     - +29.9 ps
     - +25.8 ps
     - yes
   * - Hold at FF at least +5 ps
     - +5.7 ps
     - +5.2 ps
     - yes
   * - Shift mode, clock gating checks
     - met
     - met (sign-off ``slack``, 42 of 42 items)
     - yes
   * - Clock pin slew at TT at most 60 ps
     - 19.3 ps
     - 24.8 ps
     - yes
   * - Worst slew at SS and FF at most 288 ps
     - 264.7 and 212.6 ps
     - 263.8 and 249.6 ps
     - yes
   * - Skew at most 75 ps at every corner
     - 70.5, 62.7, 60.2 ps
     - 63.1, 58.1, 56.5 ps (11.9, 16.9, 18.5 ps of margin)
     - yes
   * - Insertion at most 340 ps at every corner
     - 326.0, 246.2, 203.3 ps
     - 311.6, 234.8, 193.4 ps (28.4, 105.2, 146.6 ps of margin)
     - yes
   * - Gated registers' window
     -
     - 265.6 to 311.4, 195.6 to 234.8, 157.1 to 193.4 ps
     - reported
   * - Trunk at least 90% on M5 and M6, kept
     - 91.4%, every wire kept
     - 92.0% at route and final, 67 trunk nets, none changed
     - yes
   * - Window setup at SS at least +4.8 ps, hold at FF at least +1.3 ps
     - +5.66, +1.41 ps
     - +5.75, +1.62 ps
     - yes
   * - Long wires on their M5 guides
     - 45 of 51 on track
     - 45 of 51 on track, the same six strap-bound
     - yes
   * - Stack copy 3 lag at most 150 ps
     - 138.7 ps SS, 73.0 ps FF
     - 139.6 ps SS, 71.8 ps FF
     - yes
   * - Return chain at most 400 ps
     - 170.6 ps
     - 155.0 ps
     - yes
   * - Power at most 49.75 mW
     - 51.25 mW
     - 48.64 mW (estimate 48.57 mW)
     - yes
   * - Static IR drop at most 2% per rail
     - 0.89% VSS, 0.97% VDD
     - 0.66% VSS, 0.78% VDD
     - yes
   * - SLVT at most 32%
     - 25.9%
     - 23.3%
     - yes
   * - Liberty within 10 ps or 3%
     - 4.9, 5.3, 5.5 ps
     - 3.9, 4.3, 4.6 ps
     - yes
   * - Pins, twins, layers, outline
     - pass
     - unchanged, pass
     - yes
   * - Bench, coverage, mutants, gate-level bench
     - 12 of 12, 529 of 529 lines, 30 of 30 and 19 of 20, 24 of 24
     - 12 of 12, 529 of 529 lines, 183 of 186 branches, 29 of 30 and 19 of 20, 24 of 24
     - yes
   * - DRC, LVS, router
     - clean
     - clean
     - yes
   * - ECO stage's rerouted nets well under 2%
     - 0 of 40,601
     - 0 of 39,608
     - yes
   * - Register file read to merge at SS
     - +44.8 ps
     - +39.4 ps
     - reported

What moved against run AV, and why: setup at SS because the clock tree moved and the crossing's step register
now sets the worst path; hold at FF because of the register file swaps, which the hold swaps took back to the
goal; power, the registers' share (7.74 to 5.85 mW) and the tree's (6.11 to 5.34 mW) by the gates, against
0.35 mW more for the gates themselves; the skew and insertion because the gated registers stand inside the window
and the register file pins behind the earliest flop; the cells because the multiplexers are gone.
