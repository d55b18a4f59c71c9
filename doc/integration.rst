Integration notes
=================

You place four copies of ``viu`` in a column, north to south, so that each copy's south APB pins abut the north
pins of the copy below. Every forward APB pin on the north edge has its twin on the south edge at the same x, and
every return pin on the south edge has its twin on the north edge, so the copies connect by abutment with no
wiring of your own. The figures on this page come from run AZ, the release run of release 1.4, and the table in
Figures of run AZ collects them, except where a figure names run BF, the release run of release 1.5. The README's
table gives run BF's figures beside run AZ's.

Release 1.4 runs ``core_clk`` at 833 ps (1.2 GHz), a faster grade than the specification's 904 ps, as releases 1.2
and 1.3 do. Its outline, every pin's position and layer, the 280-cycle latency, the throughput of one pixel every two
cycles, the port budgets, the APB clock and the stack arithmetic below are those of release 1.1, so a chip built
for release 1.1, 1.2 or 1.3 takes release 1.4 in the same place. What changes for you is the Liberty of the six
views, which is written from the release 1.4 block, the scan chains, the power, and the clock arrivals and slacks
in the tables below. A block closed at 833 ps also meets 904 ps.

Stack
-----

Each copy is 138.672 um wide and 92.448 um tall. Place all four in R0 at the same x, each with its north edge on
the south edge of the copy above, so that copy 0 is at the top and copy 3 at the bottom. The APB pins are on M5
in the east third of the north and south edges.

At the top you connect copy 0 to the chip. It takes the bus master's request and drives the read data, ready and
error back to the master, and it takes ``apb_pclk_in`` (5 ns), ``apb_presetn_in``, ``frame_rstn_in`` and the four
select bits, one for each copy. At the bottom you tie the return inputs of copy 3 low and leave its forward outputs
unconnected, ``apb_pclk_out`` among them.

.. list-table:: Stack connections
   :header-rows: 1

   * - Signal
     - Top copy
     - Between copies
     - Bottom copy
   * - ``apb_pclk``, ``apb_presetn``, ``frame_rstn``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``_in`` from the chip
     - ``_out`` of the copy above to ``_in`` of the copy below
     - ``_out`` unconnected
   * - ``apb_psel[3:0]``
     - One select bit per copy, bit 0 for the top copy
     - Rotated by each copy, so that bit 0 always reaches the copy it selects
     - ``_out`` unconnected
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``_out`` to the bus master
     - ``_out`` of the copy below to ``_in`` of the copy above
     - ``_in`` tied low

The select rotation means that chip select bit k reaches copy k, for k from 0 to 3, so no copy needs a strap. The
return chain ORs the read data of every selected copy, so you select one copy at a time, except for a broadcast
``COMMIT`` write.

The other ports belong to each copy alone. ``core_clk`` and the two input streams are on the west edge, the
output stream and the scan ports on the east edge, and the supply pins on M8 and M9 over the core. You connect
them to each copy's own rectifier, stitcher, test access and supply.

APB timing across the stack
---------------------------

The stack must fit one 5 ns APB cycle. The worst path is a read of the bottom copy, which the budgets bound as
follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Clock from the chip to the bottom copy, three feedthroughs of at most 150 ps
     - 450 ps
   * - Bottom copy, clock to its ``apb_prdata_out`` (the output budget of 2.0 ns leaves 3.0 ns, of which the
       registered read data and one OR gate use a few hundred ps)
     - within 3.0 ns
   * - Three return hops of at most 400 ps through the copies above
     - 1,200 ps
   * - Chip wiring to the master and its setup, less uncertainty
     - the rest of 5.0 ns

Balance the bus master's clock with the mean arrival at copy 0's APB registers, as for every port budget of the
block. Each forward ``_out`` then lags ``apb_pclk_out`` by 0 to 50 ps a copy, so the bottom copy sees its request up
to 150 ps later against its register clock than copy 0 does. Each copy is signed off with APB inputs at -max
2.15 ns and -min 0, which covers the 2.0 ns of the chip plus three hops of lag, and a lag that never goes below 0
keeps the hold of every copy at least that of copy 0. The design plan derives this window in its section APB
feedthroughs.

The four-copy stack timing of run AZ, from flat netlists with the port wires joined at each abutment, meets setup
and hold at SS and FF. The table in Figures of run AZ gives the lag at each copy, the worst request hold and the
slack of the bottom copy's read path. That timing clocks the master at copy 0's APB registers and leaves out your
wiring between copy 0 and the master, which must fit in the read path's slack.

Broadcast COMMIT
----------------

Configuration registers written in a copy take effect only after a write to ``COMMIT``, at a frame start of that
copy. To switch all four copies on the same frame, you write ``COMMIT`` once with all four select bits high and
time the write from ``STATUS``:

1. Read ``STATUS`` of each copy until its commit-pending bit, ``STATUS[0]``, is clear in all four.
2. Read ``STATUS`` of one copy until its frame count, ``STATUS[31:16]``, changes. A frame start has then just
   passed.
3. Write ``COMMIT`` with all four select bits high, at least 2 us before the next frame start.

A ``COMMIT`` written while ``STATUS[0]`` is clear takes effect at the first frame start that comes at least 2 us
after the write, or at an earlier one within those 2 us. Each copy synchronizes the request on its own, so a
broadcast write in the 2 us before a frame start can take effect in some copies at that frame start and in the
others one frame later. Such a write is not allowed. The frame count reaches the registers within four APB cycles
of its frame start, so a write made soon after the count moves is nearly a whole frame away from the next frame
start. The interface description specifies this rule in its section Configuration commit.

``make stack-commit`` runs an RTL simulation of four stacked copies through a broadcast ``COMMIT``.

Core clock
----------

``core_clk`` enters at the west centre of each copy. The block's port budgets count from the mean clock arrival at
its registers, so you balance ``core_clk`` to the block's insertion delay. The specification limits that delay to
350 ps at every corner, with at most 80 ps of skew. The four copies have the same tree, so you balance your own
tree to their four ``core_clk`` pins alike. The Liberty views carry the clock tree path of each corner for
your timer.

.. list-table:: Core clock in run AZ (release 1.4)
   :header-rows: 1

   * - Corner
     - Earliest arrival
     - Insertion (latest arrival)
     - Skew
     - Spread from the earliest early arrival
     - Source
   * - SS
     - 248.5 ps
     - 311.6 ps
     - 63.1 ps
     - 101.3 ps
     - Flow corner report at SS, ``check-clock-tree``
   * - TT
     - 176.7 ps
     - 234.8 ps
     - 58.1 ps
     - 83.7 ps
     - Flow corner report at TT, ``check-clock-tree``
   * - FF
     - 136.8 ps
     - 193.4 ps
     - 56.5 ps
     - 75.8 ps
     - Flow corner report at FF, ``check-clock-tree``
   * - Limit
     -
     - 350 ps
     - 80 ps
     -
     - Specification

The arrivals are late arrivals at the 4,505 clock pins on ``core_clk``, registers and register files alike, with
the extracted wires and the derates of the constraints. The earliest pins are splat generator registers and the
latest bank engine registers. The 1,560 registers behind the bank engine gates arrive at 265.6 to 311.4 ps at SS,
195.6 to 234.8 ps at TT and 157.1 to 193.4 ps at FF, inside that window. The last column takes the earliest pin's
early arrival instead of its late one.

Release 1.4's tree arrives earlier than release 1.3's (255.6 to 326.0 ps at SS in run AV), because the bank
engines' gates stand in for their leaf buffers, so a top balanced to release 1.3 must be balanced again. The
Liberty views of run AZ agree with its extracted timing within 3.9 ps at SS, 4.3 ps at TT and 4.6 ps at FF.

Resets
------

``frame_rstn_in`` resets the core domain and ``apb_presetn_in`` the APB domain. Both are active low, asserted
asynchronously and released through a reset synchronizer of their own domain, so you can drive them from any
clock. Each passes down the stack through a feedthrough that the constraints bound at 200 ps a copy. The
interface description specifies both resets in its section Resets, and its figures are these:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After the release
   * - ``frame_rstn_in``
     - 8 core cycles
     - The bank engines clear every bank in 70 cycles, and the block then waits for a frame start. A ``tuser`` at
       least 100 core cycles after the release starts a frame. One within the first 64 cycles is always ignored,
       and one in between may be.
   * - ``apb_presetn_in``
     - 4 APB cycles
     - An APB access may start in the cycle after the release. Its ``PREADY`` comes once the synchronizer has
       released the APB domain, three APB cycles later at most.

``m_axis_tvalid`` is low from the first ``core_clk`` edge after ``frame_rstn_in`` falls, and unknown before the
first ``core_clk`` edge after power-up, until the first output pixel of the frame that follows the reset. While the APB domain is in reset, a selected copy holds ``PREADY`` low, which extends the access until
the reset ends. The bottom copy sees a release up to 600 ps after the top copy, three feedthroughs of at most
200 ps, so a first ``tuser`` at least 101 core cycles after the release at copy 0 starts a frame in every copy.

Power
-----

The block has one power pin, ``VDD``, and one ground pin, ``VSS``. Each is a set of straps on M9, running north
to south, and on M8, running east to west over the block's M6 straps.

.. list-table:: Supply pins in the abstract of run AZ
   :header-rows: 1

   * - Pin
     - M9 straps
     - M8 straps
   * - ``VDD``
     - 12, 1.2 um wide
     - 16, 0.288 um wide
   * - ``VSS``
     - 13, 1.2 um wide
     - 17, 0.288 um wide

The straps of the two nets alternate, 5.4 um apart on M9 and 2.7 um apart on M8.

M7 belongs to the chip. The block's only M7 shapes are the landing pads of the via stacks that join its M6 straps
to M8 and M9, and the abstract blocks M7 at those pads alone. The abstract of run AZ has 413 pads of 0.63 by 0.26
um. The pads stand in 25 columns under the M9 straps, 5.4 um apart, so your M7 wiring can cross the block between
the columns.

The block's static drop is analysed with ideal supplies on its M9 pin shapes and with each register file taken
at 2.0 mW. The specification allows 2% per rail, and run AZ gives 0.66% on ``VSS`` and 0.78% on ``VDD``. The drop
of your grid, from the chip's supply to the block's pins, adds to the block's own at every cell. You budget your
part either as the rest of the 2%, which is 1.34% on ``VSS`` and 1.22% on ``VDD`` for run AZ, or within the limit
that your own level sets for its grid. Connect every M9 strap of each copy, because the analysis feeds them all.

Scan
----

Each copy has eight scan chains, each from ``scan_in[k]`` to ``scan_out[k]`` on the east edge. Chains 0 to 6 hold
core flops and shift on ``core_clk``. Chain 7 holds the APB flops and shifts on ``apb_pclk_in``, so no chain
crosses clocks. Every chain starts and ends beside its ports. The table in Figures of run AZ gives the length of
each chain and which chains invert. A chain inverts when ``scan_out[k]`` gives the complement of the bit that
entered ``scan_in[k]``. The flow orders the flops of each chain on the clock tree's arrivals, so the order can
change from one build to the next while the ports, the lengths and the inversions stay. The chain file of a build
(``build/flow/scan_chains.txt``) lists every chain's flops from ``scan_in`` to ``scan_out``, and the scan shift
simulation reads the same file.

.. list-table::
   :header-rows: 1

   * - Port
     - In operation
     - In shift
   * - ``scan_en``
     - Low
     - High. Every scan flop takes its scan input, and every clock gate of the logic is open, because ``scan_en``
       is its test enable.
   * - ``test_mode``
     - Low
     - High. Both reset synchronizers pass ``frame_rstn_in`` and ``apb_presetn_in`` straight through, so the tester
       controls the resets, and the register files' clock gates are open. The register files' contents are lost.

Hold both ports low in operation, as the functional constraints assume. The shift mode is signed off with
``core_clk`` and ``apb_pclk_in`` both at 10 ns and with 4.0 ns of the shift cycle for your wiring on each side of
the scan ports. ``scan_en`` and ``test_mode`` have the same 4.0 ns to the clock gates. In run BF every one of the
4,704 scan flops is clocked in shift mode through its open gate, and shift hold is +6.2 ps at FF. The hand-off shift constraints and
the shift Liberty views are written from the same constraints. Chain 7 shifts on the APB clock that reaches its copy, which in copy k has passed k clock
feedthroughs.

Hand-off views
--------------

``make views`` builds every view from the final database, one corner or mode to an OpenROAD session.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow``
     - Target
     - Content
   * - GDS
     - ``6_final.gds``
     - ``make views``
     - Layout of the routed block. The eight register files are empty cells in it, because the kit has no
       layout for ``fakeregfile_64x64``.
   * - Netlist
     - ``6_final.v``
     - ``make views``
     - Final netlist with the clock tree and the scan chains
   * - Pin order
     - ``6_final_pins.rst``
     - ``make views``
     - Every pin by edge, with its direction, layer and centre
   * - LEF abstract
     - ``viu.lef``
     - ``make views``
     - Outline, pins and obstructions. Every layer that the block uses is blocked whole, except M7, which is
       blocked only at the via pads.
   * - Liberty
     - ``viu_func_SS.lib``, ``viu_func_TT.lib``, ``viu_func_FF.lib``
     - ``make views``
     - Timing model of one corner in the ``func`` mode, written from the routed block with its extracted wires
   * - Liberty, shift
     - ``viu_shift_SS.lib``, ``viu_shift_TT.lib``, ``viu_shift_FF.lib``
     - ``make views``
     - Timing model of one corner in the ``shift`` mode. Its arcs differ from the functional ones, because
       ``test_mode`` takes the resets past their synchronizers and ``scan_en`` turns the data inputs off.
   * - SPEF
     - ``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef``
     - ``make views``
     - Parasitics of the routed block at each corner
   * - SDC
     - ``6_final_func.sdc``, ``6_final_shift.sdc``
     - ``make views``
     - Constraints of each mode, resolved on the final block

The Liberty views carry no derate, because your timer applies its own on-chip variation to them. They also
leave out the driving cells of the block's constraints, so that your timer applies your drivers, and each output
carries only the capacitance of its own wire, to which your timer adds your load. The clock feedthrough is a
combinational arc from ``apb_pclk_in`` to ``apb_pclk_out``, so your timer can follow the APB clock down the stack.

``make check-liberty-agree`` compares every arc of the six views with the same path on the routed block, timed
with the sign-off extraction of that corner and the constraints of that mode, and requires them to agree within 10 ps or 3%, whichever is larger.
The table in Figures of run AZ gives the largest difference at each corner.

The register file, ``fakeregfile_64x64``, has a typical Liberty view only. The block reads that view at SS and FF
as well, and at every corner it takes a derate of its own in place of the 5% of every other cell. Its early and
late delays are scaled by 0.90 and 1.10, and its setup and hold checks by 1.10. The timing of every path into or
out of a register file, read from that view and the extracted wires, is therefore an estimate. So are the
block's power and static drop, which include the register files' power. No arc of the Liberty views starts or
ends at a register file, so the views use no register file timing, but the core slack behind them is an
estimate.

Figures of run AZ
-----------------

The run record Release sign-off, section Release 1.4 (run AZ), describes the run. Figures marked as estimates include the register file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run AZ
     - Source
   * - ``apb_pclk_in`` to ``apb_pclk_out`` at SS
     - 150 ps
     - 43.3 ps
     - ``check-clock-tree``
   * - Forward lag of one copy
     - 0 to 50 ps
     - 17.9 to 44.3 ps at SS, 9.6 to 22.0 ps at FF
     - ``check-block-targets``
   * - Return chain, ``_in`` to ``_out`` at SS
     - 400 ps
     - 155.0 ps
     - ``check-block-targets``
   * - Stack lag at copies 1, 2 and 3 at SS
     - 0 to 50, 100 and 150 ps
     - 14.9 to 41.6, 43.3 to 90.2 and 71.6 to 139.6 ps
     - ``check-stack-timing``
   * - Stack lag at copies 1, 2 and 3 at FF
     - 0 to 50, 100 and 150 ps
     - 6.3 to 19.6, 19.0 to 45.5 and 31.5 to 71.8 ps
     - ``check-stack-timing``
   * - Worst request hold in the stack (copy 0)
     - 0
     - +54.7 ps at SS, +24.1 ps at FF
     - ``check-stack-timing``
   * - Bottom copy's read path to the master (copy 3)
     - 0
     - +4,032.0 ps at SS, +4,416.5 ps at FF
     - ``check-stack-timing``
   * - ``core_clk`` setup at SS and hold at FF at 833 ps, estimate
     - 0
     - +25.8 ps, +5.2 ps
     - Sign-off ``slack``
   * - Static drop on ``VSS``, estimate
     - 2%
     - 0.66% (4.7 mV)
     - Sign-off ``ir``
   * - Static drop on ``VDD``, estimate
     - 2%
     - 0.78% (5.4 mV)
     - Sign-off ``ir``
   * - Power on the sustained workload at TT, estimate
     -
     - 48.6 mW at 833 ps (51.3 mW in release 1.3, 50.8 mW in release 1.2, 48.1 mW in release 1.1 at 904 ps)
     - Sign-off ``power``
   * - Scan chain lengths, chains 0 to 7
     -
     - 722, 647, 484, 790, 514, 718, 612 and 217 flops
     - Scan stitching
   * - Inverting scan chains
     -
     - Chains 1 and 7
     - Scan stitching
   * - Liberty against the routed block, largest difference
     - 10 ps or 3%
     - 3.9 ps at SS, 4.3 ps at TT, 4.6 ps at FF, the same in both modes
     - ``check-liberty-agree``
