Release 1.4: the bank engines' registers behind clock gates
============================================================

Release 1.3 (run AV) drew 51.25 mW on the workload at TT, and its breakdown showed the bank engines' 1,936 registers
on the free-running core clock, 2.73 mW at their clock pins, while their outputs change in about 9% of cycles.
Release 1.4 puts each engine's held splat (79 bits), write register (64 bits, one gate for each of its five
fields) and readout entry (52 bits) behind clock gates and builds the gates into the core clock tree as leaf
drivers. Run AW is the build of the checkout on which the tree stage was worked out, carried on from its route
stage, and run AX is the clean build of the release commit.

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
