ECO route trials beside the clock trunk
======================================

The ECO stage keeps the route stage's wires and routes again only the nets that its cells touched. The clock
trunk carries the ``clock_trunk`` rule (double spacing: 0.036 um on M1 to M3, 0.048 um on M4 and M5, 0.064 um
on M6), and the stage's trunk spacing check measures every wire that it routed against every trunk
wire at that spacing. Until now the stage lifted the rule from the kept trunk nets for its detailed route,
because the router reads the trunk's own wires back with 437 markers at clock buffer pins and would rip the
trunk up to mend them (release 1.3, runs AN and AT). With the rule lifted, the router put new wires at the
default spacing beside the trunk, and the check stopped run AY's ECO stage: 21 hold buffers, 154 routed nets,
93 faults. The route stage's hold margin of 15 ps was set so that the ECO stage would add no buffer.

The figures below come from ``runs/eco_route_trial.tcl``, which is their generator. Each trial read a copy of
run AZ's ``7_route.odb`` (and ``7_route.spef`` for the hold trial) in a build folder of its own and ran at 4
threads. The databases of runs AV and AY are no longer on the machine, so every trial was made on run AZ's route.
A trial is run from the repository root, for example
``TRIAL=hold ROUTE_METHOD=keep openroad -no_init -exit runs/eco_route_trial.tcl``, where ``TRIAL`` is ``types``,
``pins``, ``check``, ``nets`` or ``hold`` and ``ROUTE_METHOD`` is ``keep`` (the ECO stage's route) or ``lift``
(the rule lifted, as before).

How the route keeps the trunk's spacing
---------------------------------------

``detailed_route_keeping_trunk`` now routes with the trunk held and framed:

- Every kept trunk wire is rewritten with the FIXED wire type for the route, with its points, vias, patches and
  rule marks unchanged. The router neither rips up nor rewrites a FIXED wire, and it checks no fixed shape
  against another, so the 437 markers of the trunk at its own pins do not arise.
- The router does not apply a fixed wire's rule, so each kept trunk rectangle on M2 to M6 is framed by
  obstructions as wide as the default spacing (the rule's spacing less the default one). A new wire at the
  default spacing from the frame is at the rule's spacing from the trunk. Each side of a frame is a separate
  strip no wider than the layer's minimum width, because the router holds a wider obstruction to the 0.072 um
  wide-metal spacing of M4 to M6 (a first try with whole grown rectangles left 1,009, 408 and 135 Metal Spacing
  markers on M4, M5 and M6 after the first pass).
- A kept wire of another net that comes within the rule's spacing of a frame is made FIXED too, so that the
  router leaves it where it is. These are mostly the nets at the trunk's own pins.
- After the route, or after a stopped route, every wire gets the ROUTED type back and the obstructions are
  removed. The round trip gives back the same wire data (``TRIAL=types``: 39,608 routed nets, 0 differ).

At a trunk pin, such as a leaf buffer's input, the trunk's own wire stays as the route stage made it, and the
frame covers the M2 around its access via, so a new wire keeps the full spacing on M2 there too. The kept wires
that the route stage already put at the default spacing there stay fixed and unchanged. M1 is not framed,
because it holds the pins, so a new via's M1 enclosure on a pin next to a trunk pin can still come closer. A
leaf buffer that the stage widens changes a pin of its trunk net, which is then routed again with its rule and
listed, as before.

The trunk spacing check now counts a gap at a trunk pin apart. The router itself narrows the rule to the default
width and spacing where a trunk net enters one of its own cell pins, on M1 and M2 within three M1 pitches of the
pin's access, so that the wire can reach the pin between its neighbours. A gap on M1 or M2 inside the box of a
trunk pin (the pin's shapes grown by 0.108 um) is listed as ``Trunk spacing at a trunk pin`` and counted. Any
other gap, any short, and any routed net without a wire still stops the stage.

The route stage's own wires at the trunk pins
---------------------------------------------

On run AZ's route, every routed signal net measured against the trunk (``TRIAL=pins``):

.. code-block:: text

   Trunk spacing at a trunk pin: delayed_data\[1\]\[29\] beside trunk net clknet_4_11_0_readout_clock on M2, 0.0180 um apart (0.036 um needed) at (134.712, 49.743)
   Trunk spacing faults 0 (shorts 0, nets without wire 0), gaps at trunk pins 128 in 43 nets, in 39541 routed nets beside 67 trunk nets of 9519 rectangles, checked in 15.36 s

Every gap of the route stage lies at a trunk pin, on M2, next to 25 of the 67 trunk nets. 108 of the 128 are at
0.018 um, the default spacing. 10 of the 43 nets are clock leaves driven by the same buffers whose inputs are on
the trunk, and 33 are signal nets of neighbouring cells. Before this change the check would have counted all 128
as faults.

The check seen to fail
----------------------

``TRIAL=check`` checked all 39,541 routed signal nets three times on one copy:

.. list-table::
   :header-rows: 1

   * - Copy
     - Faults
     - Gaps at trunk pins
     - Result
   * - Untouched
     - 0
     - 128 in 43 nets
     - passed
   * - 0.036 um of M2 added to ``u_splat_view0/_1620_``, 0.018 um below the M2 of ``core_clk`` at its pin
       ``delaybuf_0_core_clk/A``
     - 0
     - 131 in 44 nets
     - passed
   * - 1 um of M5 added to the same net, 0.020 um east of the longest M5 trunk segment
       (``clknet_2_1_0_core_clk_regs`` at y = 53.214 um, away from its pins)
     - 1
     - 131 in 44 nets
     - stopped

.. code-block:: text

   Trunk spacing fault: u_splat_view0/_1620_ beside trunk net clknet_2_1_0_core_clk_regs on M5, 0.0200 um apart (0.048 um needed) at (40.306, 53.214)
   Trunk spacing faults 1 (shorts 0, nets without wire 0), gaps at trunk pins 131 in 44 nets, in 39541 routed nets beside 67 trunk nets of 9519 rectangles, checked in 15.40 s
   Check with a gap beside the long trunk segment stopped: trunk spacing: routed wires break the clock_trunk spacing, as listed above

Ten nets beside the trunk
-------------------------

``TRIAL=nets`` took up the ten signal nets of run AZ's route with the longest wire within a pitch beyond the
rule's spacing of a trunk wire on M3 to M6 (8.2 to 15.9 um each, among them ``u_splat_view0/_0116_``,
``view1_splat_red[25]``, ``u_readout/net1590`` and ``scan_enable_leaf_39``), routed them globally and then in
detail as the ECO stage does, once with the rule lifted as before and once with the trunk held and framed:

.. list-table::
   :header-rows: 1

   * - Route of the ten nets
     - Markers
     - Trunk spacing faults
     - Trunk nets with the same path
     - Other kept nets changed
     - Detailed route
   * - As the route stage left them
     - 0
     - 0
     - 67 of 67
     - (none routed)
     - (none)
   * - Rule lifted (before)
     - 0
     - 41 in 7 nets (M3 13, M5 13, M6 15)
     - 67 of 67
     - 0 of 39,531
     - 14 min 04 s
   * - Trunk held and framed (now)
     - 0
     - 0
     - 67 of 67
     - 0 of 39,531
     - 25 min 23 s

.. code-block:: text

   Trunk spacing fault: u_splat_view0/_0116_ beside trunk net clknet_3_7_0_splat_clock on M6, 0.0320 um apart (0.064 um needed) at (40.548, 81.776)
   Trunk spacing faults 41 (shorts 0, nets without wire 0), gaps at trunk pins 0 in 0 nets, in 10 routed nets beside 67 trunk nets of 9519 rectangles, checked in 0.20 s
   Route keeping trunk: 67 trunk nets and 1289 nets beside them held fixed, 35876 obstructions
   Detailed route (keep) of 10 nets: 0 markers, 25 min 23 s
   Trunk spacing faults 0 (shorts 0, nets without wire 0), gaps at trunk pins 0 in 0 nets, in 10 routed nets beside 67 trunk nets of 9519 rectangles, checked in 0.23 s

Hold buffers beside the trunk
-----------------------------

``TRIAL=hold`` swapped no flavour. It added 20 ``BUFx2_ASAP7_75t_R`` hold buffers (``insert_buffer``), five
beside each of four trunk nets in the bank channels and at the mouth of view 0's first channel. Each buffer
drives one D or SI pin of a register within 1.5 um of the trunk net's M1 to M3 wires, next to its leaf buffers,
and was placed at that pin. The new cells were legalized with every other cell locked. Five buffers of the first
placement landed under a trunk net's M1 or M2 (three of ``clknet_4_7_0_core_clk_regs``, one each of
``clknet_4_2_0_core_clk_regs`` and ``clknet_4_13_0_core_clk_regs``). The ECO stage routes such a trunk net again
and lists it, so these were taken out and the next register inputs were used. The touched nets and the nets with
M1 or M2 over the new cells were then found, taken up and routed as the ECO stage does.

.. list-table::
   :header-rows: 1

   * - Trunk net beside the buffers
     - Buffered nets (driving the register pin)
   * - ``clknet_3_6_0_splat_clock``
     - ``view0_bank[0].u_bank/_0184_`` (``u_splat_view0/disparity_high[0]`` SI, 0.034 um from the trunk),
       ``u_splat_view0/_0001_`` (``disparity_high[0]`` D), ``u_splat_view0/_0229_`` (``shift_disparity[0]``
       SI), ``u_splat_view0/factor_disparity[0]`` (``shift_disparity[0]`` D), ``u_splat_view0/_0102_``
       (``target_first_column[5]`` SI)
   * - ``clknet_4_7_0_core_clk_regs``
     - ``view0_bank[0].u_bank/_0249_`` and ``_0008_`` (``select_copy[2].use_read`` SI and D),
       ``net3657`` (``view0_bank[0]`` ``read_entry[48]`` SI), ``view0_bank[1].u_bank/_0040_``
       (``sweep_address[0]`` SI), ``view0_bank[0].u_bank/_0269_`` (``request_splat`` D)
   * - ``clknet_4_2_0_core_clk_regs``
     - ``net4584`` and ``view1_bank[0].u_bank/_0008_`` (``select_copy[1].use_read`` SI and D), ``net3713``
       (``view1_bank[1]`` ``read_entry[21]`` SI), ``view1_bank[0].u_bank/_0094_`` (``read_entry[22]`` SI),
       ``net4599`` (``view1_bank[1]`` ``held_weight[4]`` SI)
   * - ``clknet_4_13_0_core_clk_regs``
     - ``view0_bank[3].u_bank/_0250_`` and ``_0280_`` (``select_copy[1].load_write`` SI and D), ``net5141``
       and ``view0_bank[3].u_bank/old_entry[21]`` (``read_entry[21]`` SI and D),
       ``view0_bank[3].u_bank/_0131_`` (``view0_bank[2]`` ``held_blue[9]`` SI)

.. code-block:: text

   20 hold buffers, 20 new or changed cells, 44 nets touched, 57 routed again for access, trunk nets among them: 0
   Route keeping trunk: 67 trunk nets and 1284 nets beside them held fixed, 35876 obstructions
   Detailed route (keep) of 101 nets: 0 markers, 25 min 47 s
   Trunk spacing faults 0 (shorts 0, nets without wire 0), gaps at trunk pins 0 in 0 nets, in 101 routed nets beside 67 trunk nets of 9519 rectangles, checked in 0.35 s
   Trunk nets with the same path: 67 of 67 (67 routed now)
   Other kept nets changed by the router: 0 of 39460

The 44 touched nets are the 20 buffers' input and output nets and four nets that kept the name of a buffer's
output net when that buffer was taken out again. The router passes ran 166, 5, 3, 1, 1 and 0 markers. The same
buffers routed with the rule lifted:

.. list-table::
   :header-rows: 1

   * - Route of the 101 nets
     - Markers
     - Trunk spacing faults
     - Gaps at trunk pins
     - Trunk nets with the same path
     - Other kept nets changed
     - Detailed route
   * - Rule lifted (before)
     - 0
     - 32 in 7 nets (M3 12, M4 12, M5 5, M6 3)
     - 3 in 1 net
     - 67 of 67
     - 1 (``net3650``)
     - 14 min 30 s
   * - Trunk held and framed (now)
     - 0
     - 0
     - 0
     - 67 of 67
     - 0
     - 25 min 47 s

What was not run or checked
---------------------------

- The ECO stage itself was not run on a route where it adds cells. The trials repeat its route steps in their
  generator (legalize, touched and access nets, global route, the detailed route with the DRT-1231 retry, the
  marker count and the check) with the same procedures for the route, the check and the wire paths, but not
  the stage's own code around them. The stage itself, run with this change on a copy of run AZ's route at 4
  threads, adds no cell there, prints ``Trunk spacing: no net routed, nothing checked`` and writes a database and
  a swap list identical to run AZ's. No route of the trials stopped with DRT-1231, so neither the stage's retry
  nor its stop on markers was reached with the trunk framed.
- The framed route takes about twice as long as the route with the rule lifted (25 min 47 s against 14 min
  30 s for the 101 nets, both at 4 threads), and each pass of the router over the whole block uses about twice
  the processor time. The cause was not found. Framing only the trunk within 5 um of the nets to route (12,440
  instead of 35,876 obstructions and 525 instead of 1,289 fixed nets for the ten nets) gave 25 min 11 s against
  25 min 23 s, and 26 min 40 s for the 101 nets, so that restriction was not kept.
- The nets held fixed beside the frames (1,284 in the hold trial) cannot be moved to make room for a new wire.
  A crowded change could therefore leave markers that the router would have cleared with the rule lifted. That
  did not happen here.
- The check's box at a trunk pin is grown from the pin's shapes, not from the router's access points, so it is a
  little larger than the region where the router narrows the rule.
- A new cell under a trunk net's M1 or M2 still makes the ECO stage take that trunk net up, route it again with
  its rule, and list it, as for a wider leaf buffer. The trial kept clear of that case rather than show it.
- A new via's M1 enclosure at a pin next to a trunk pin is not framed. No such gap arose in these trials, and
  the check would count it apart only inside a trunk pin's box.
- The frame is square at the corners, so a new wire at a trunk corner keeps slightly more than the rule's
  spacing, and the router's end-of-line and corner rules hold line ends facing a frame a little further off.
- Whether the kept trunk nets still meet their own rule among themselves was not measured, since the route
  does not change them.
- The timing of the block with the trial buffers was not reported. The trials show the route only.
