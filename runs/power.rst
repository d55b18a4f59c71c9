Power on the workload
=====================

The sign-off power run simulates the bench's ``workload`` run on the final netlist (four rows of one frame,
35,759.6 ns at 904 ps) and sums the power at TT in ``func``. Release 1.0 (run AA) gave 82.44 mW. This record breaks
that figure down, sets the order of the changes of release 1.1 from it, and compares the result.

``scripts/power_breakdown.tcl`` (``make power-breakdown``) reads the final database, the TT parasitics, the sign-off
run's per-instance power table and its workload activity. It classifies every instance, and it runs OpenSTA a
second time with activity on the clock network alone to find the part of the registers' internal power that their
clock pins take. It fails on a missing file, an activity line it cannot parse, an instance it cannot find, or an
OpenSTA total more than 1% from the table's. A run on a copy of the activity file with one garbled line failed as it
should. The whole report of run AA is ``runs/power/breakdown_AA.txt``, which the script wrote.

Release 1.0 (run AA)
--------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Register files, Liberty (8 x 6.093)
     - 48.75
     - 59%
   * - Register files, fixed 2.0 mW each in the specification's limits
     - 16.00
     - 19%
   * - Registers (5.20 of it on their clock pins)
     - 6.83
     - 8%
   * - Clock tree (892 cells, 400 of them the tree builder's dummy loads)
     - 5.58
     - 7%
   * - Combinational logic
     - 5.28
     - 6%
   * - Total
     - 82.44
     -

Each register file's 5.96 mW of internal power is charged to the edges of ``rclk`` and ``wclk``: 1.347 pJ an edge,
at every edge of the free-running core clock. A read or a write adds almost nothing. The ports are used far less
often than that.

.. list-table::
   :header-rows: 1

   * - Register files
     - Cycles with a read
     - Cycles with a write
   * - View 0, mean of 4
     - 28.25%
     - 28.41%
   * - View 1, mean of 4
     - 28.11%
     - 27.19%

Of the 4,533 registers, 2,187 were behind a clock gate: 1,417 behind the readout gate and 662 behind the splat gate,
each open in 83.2% of the core clock's edges, and 108 behind the two APB gates, open in under 0.2%. The 2,346 others
ran on free-running clocks. The largest group is the bank engines' 1,840 (230 each), whose outputs change in 9.3% of
cycles, with 0.30 mW of clock pin power in each engine. The input stage follows with 286 registers (0.375 mW on their
clock pins, 17% output activity), and the clock crossing and APB registers with 216, which hardly change.

Leakage is 1.17 mW, and 1.03 mW of it is the register files'. The logic leaks 0.14 mW at TT, so trading SLVT cells
for slower flavours after the route cannot recover more than a fraction of that, and no run was spent on it.

Changes and estimate
--------------------

The breakdown gives this order:

1. Gate each register file port's clock with its read or write enable. At the duties above, each macro's clock
   charge falls from 5.96 mW to 1.68 mW, 34.3 mW for all eight.
2. Gate the bank engine registers that load in few cycles: the held splat (79 bits, loaded with ``splat_valid``),
   the write register (64 bits, loaded with a splat merge) and the readout entry (52 bits, needed only with a
   readout merge). That stops 1,560 of the engines' 1,840 clock pins in about 85% of cycles, about 1.7 mW of clock
   pin power and a similar part of the tree's leaf power, estimated at 3 mW in all.

The sixteen register file gates add about 0.2 mW. Before the first run with both changes (run AC) the estimate
was 82.4 - 34.3 - 3.0 + 0.2 = 45.3 mW, against the target of 62 mW.

Run AC built both. Its placement was sound, but the tree builder did not balance the 24 new gated branches:

.. code-block:: text

   Clock core_clk
    163.16         network latency view0_bank[3].u_bank/read_entry[17]$_DFF_P_/CLK
            403.64 network latency view1_bank[1].u_bank/u_sram/u_macro/rclk
    163.16  403.64 latency
            240.48 skew

A trial of the tree stage on run AC's database with ``-balance_levels`` raised the earliest register to 290 ps but
left the macro pins at 404 ps and the skew at 113 ps, against the limit of 80 ps. Balancing 24 small gated
branches against the trunk would need a tree of the project's own for them, for about 3 mW, so the bank engine
gates were dropped and release 1.1 keeps change 1 alone. Its estimate is 82.4 - 34.3 + 0.2 = 48.3 mW.

Run AC also showed that the floorplan stage sized the outline from the synthesized area, which the bank engine
gates had cut: its die was 136.728 by 91.152 um. The outline is now fixed at release 1.0's 138.672 by 92.448 um.

Release 1.1
-----------

The sign-off power run of release 1.1 gives 48.05 mW, 41.7% below release 1.0 and 13.95 mW under the target of
62 mW. The estimate of 48.3 mW was 0.25 mW high. The figures below are from the breakdown of the release build (run AE), which ``runs/power/breakdown_AE.txt`` holds.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - Register files, Liberty
     - 48.75
     - 14.47
   * - Register files, fixed in the limits
     - 16.00
     - 16.00
   * - Registers
     - 6.83
     - 6.83
   * - Clock tree
     - 5.58
     - 5.35
   * - Clock gates
     - 0.00
     - 0.11
   * - Combinational logic
     - 5.28
     - 5.30
   * - Total
     - 82.44
     - 48.05

Each register file clock pin now sees exactly the edges of the cycles in which its port is used: ``rclk`` of
view 0's bank 0 passes 28.31% of the core clock's edges, its read duty, and ``wclk`` 28.47%, its write duty. A
macro's clock charge fell from 5.96 mW to 1.65 to 1.70 mW. The charge per edge is 1.354 pJ, against 1.347 pJ
before, because the gate's edge is slower than a leaf buffer's. The clock tree lost 0.23 mW, since its leaves no
longer drive the macro pins but the gates' smaller clock inputs.

What is left is the fixed 16 mW of the limits, the logic's 17.6 mW and the macros' 14.5 mW. Of the logic, the
bank engines' 1,840 registers on the free-running clock are the largest part that gating could still reach, which
needs a clock tree of the project's own for their gated branches (run AC).

Release 1.2 estimate
--------------------

Release 1.2 runs the core clock at 833 ps. Of release 1.1's 48.05 mW, 16 mW is the fixed power per register file
that the limits add, and 2.20 mW is leakage (1.17 mW of the table and the register files' 1.03 mW), so 29.85 mW is
switching and internal power that follows the clock. At 904 / 833 = 1.085 times the edges it becomes 32.39 mW, and
the estimate before the first run at 833 ps was 50.6 mW, with a few tenths more for the registers that the retiming
adds and the cells that timing repair adds at the faster clock. The target is 62 mW.

Release 1.2
-----------

The sign-off power run of release 1.2 (run AI) gives 50.83 mW at 833 ps, against the estimate of 50.6 mW and the
target of 62 mW, and ``runs/power/breakdown_AI.txt`` holds its breakdown. The release run, run AM, gave the same
50.83 mW and a breakdown equal to that file byte for byte.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 at 904 ps (mW)
     - Release 1.2 at 833 ps (mW)
   * - Register files, Liberty
     - 14.47
     - 15.54
   * - Register files, fixed in the limits
     - 16.00
     - 16.00
   * - Registers
     - 6.83
     - 7.50
   * - Clock tree
     - 5.35
     - 5.90
   * - Clock gates
     - 0.11
     - 0.13
   * - Combinational logic
     - 5.30
     - 5.77
   * - Total
     - 48.05
     - 50.83

Every group that follows the clock grew by 7 to 10%, near the 8.5% of the clock rate. The registers grew by 9.8%,
partly because the retiming added 71 registers, and the clock tree by 10.3%, which the breakdown does not split
further.

Release 1.3 (run AV) draws 51.25 mW on the same workload, as its candidate run AR did. By class in mW: clock
tree 6.11, clock gates 0.13, registers 7.74, combinational logic 5.74, and the register files as fixed in the
limits 16.00. The breakdown is in ``runs/power/breakdown_AV.txt``, written by ``make power-breakdown``, and run
AR's in ``runs/power/breakdown_AR.txt``.

Release 1.4 estimate
--------------------

Release 1.4 puts the bank engines' held splat, write register and readout entry behind clock gates and removes the
load-or-hold multiplexers in front of the held splat and the write register. Each gate is cut into clones of at most
12 registers, 20 an engine and 160 in all. This estimate was made from run AV before the first run of release 1.4,
from the sign-off power table, the workload activity, the final database with its TT parasitics and the TT Liberty.

As the review of the release 1.4 plan asks, each gate is costed at the duty of its own enable on the workload, and
not at the register files' 28% read duty, which counts readout reads too. The duties below are the fraction of
core clock cycles in which each enable is high in run AV's activity file. ``splat_valid`` is read at the pin that
drives each engine's input.

.. list-table::
   :header-rows: 1

   * - Engine
     - ``splat_valid``
     - ``load_write``, each of five copies
     - ``merge_readout``
   * - ``view0_bank[0]``
     - 18.51%
     - 18.51%
     - 9.66%
   * - ``view0_bank[1]``
     - 18.51%
     - 18.51%
     - 9.66%
   * - ``view0_bank[2]``
     - 18.36%
     - 18.36%
     - 9.66%
   * - ``view0_bank[3]``
     - 18.40%
     - 18.40%
     - 9.66%
   * - ``view1_bank[0]``
     - 18.29%
     - 18.29%
     - 9.66%
   * - ``view1_bank[1]``
     - 18.26%
     - 18.26%
     - 9.66%
   * - ``view1_bank[2]``
     - 18.36%
     - 18.36%
     - 9.66%
   * - ``view1_bank[3]``
     - 18.32%
     - 18.32%
     - 9.66%

The five ``load_write`` copies equal ``merge_splat`` in every engine, and ``merge_splat`` is ``splat_valid`` two
cycles later, so the held splat and the write register lose the same share of edges. Every enable is high for
single cycles, since it makes exactly two transitions for each cycle that it is high. The splat and readout duties
add up to the register files' read duty.

How each line was found
~~~~~~~~~~~~~~~~~~~~~~~

A register's clock pin power is from OpenSTA on run AV with the workload activity and with the other pins of the
bank engine registers held at their duty without transitions. All 1,936 bank engine registers take 2.725 mW, or
1.408 uW each at every edge, which matches the 0.340 to 0.341 mW of each engine's 242 registers in the breakdown's
run on the clock network alone. The 1,560 gated registers take 2.409 mW of internal power in the table, 91% of it on
their clock pins. A gated register saves its clock pin power on every edge that its enable blocks.

The leaf nets are the 187 ``BUFx12_ASAP7_75t_L`` leaves that drive the bank engines' registers in run AV. The
switching power of each net in the table is shared between its sinks by pin capacitance (0.49 fF for an
``SDFHx1_ASAP7_75t_L`` clock pin) and an equal part of the net's wire. A gated register takes 0.66 to 0.68 fF of
leaf net, 0.39 to 0.40 uW at every edge, and below a gate that net switches only at the enable's duty.

The gate and leaf buffer figures are from OpenSTA on the TT Liberty, with one ``ICGx5_ASAP7_75t_L`` and one
``BUFx12_ASAP7_75t_L`` into each clone's load, at the leaves' mean input slew in run AV (42.6 ps) and with the
enable's duty and transitions. The same model of ``ICGx8DC_ASAP7_75t_L`` at the slew, load and duty of each of the
16 register file gates gives their internal power in the table to within +0.2% to +2.0%, so it errs high. A clone
takes 1.0 to 1.3 uW against 7.5 uW for a ``BUFx12_ASAP7_75t_L`` into the same load, because it is a smaller driver
and most of its edges stop at its latch. Its clock pin (2.27 fF at TT, 2.06 fF at SS) loads the trunk 1.02 fF more
than a leaf buffer's input. Over the leaves' range of input slew in run AV (28 to 67 ps) the three lines of leaf
buffers, gates and trunk pins together give 0.878 to 1.002 mW, against 0.922 mW at the mean.

The multiplexers are the cells of each data cone that take the enable, with their power from the table. In the
held splat they are an ``AO21x1`` and a ``NOR2x1`` or ``AND2x2`` for each bit, together with the ``splat_valid``
buffer tree, less the 12% of its loads that the request registers and the gates' enable pins still need. In the
write register synthesis folded the load into the merge logic, so the cells that take ``load_write`` and the
``load_write`` buffer trees count in full and the final gate of each bit counts by half, because some bits keep a
simpler gate there. Without the multiplexers the registers' D pins see the raw splat and merge data, at
2.1 to 2.4 x 10^8 transitions/s against 0.7 x 10^8, at 0.27 fJ a transition of the D pin.

Estimate
~~~~~~~~

Figures are in mW on the workload at TT, from run AV. A saving may differ from the sum of its column by 0.001 mW
of rounding.

.. list-table::
   :header-rows: 1

   * - Line
     - Held splat
     - Write register
     - Readout entry
     - Total
     - Source
   * - Registers
     - 632
     - 512
     - 416
     - 1,560
     - Database
   * - Gate clones
     - 56
     - 64
     - 40
     - 160
     - 7, 8 and 5 an engine
   * - Edges blocked, mean of 8 engines
     - 81.6%
     - 81.6%
     - 90.3%
     -
     - Activity file
   * - Clock pins at every edge
     - 0.879
     - 0.718
     - 0.598
     - 2.195
     - OpenSTA, clock pins alone
   * - Clock pins saved
     - 0.717
     - 0.586
     - 0.541
     - 1.844
     - Per register, at its engine's duty
   * - Leaf nets at every edge
     - 0.250
     - 0.206
     - 0.161
     - 0.618
     - Table and parasitics, by capacitance
   * - Leaf nets saved
     - 0.204
     - 0.168
     - 0.146
     - 0.518
     - Per register, at its engine's duty
   * - Leaf buffers replaced
     - 0.421
     - 0.491
     - 0.303
     - 1.214
     - OpenSTA, TT Liberty
   * - Gates at their enable's duty
     - -0.073
     - -0.084
     - -0.039
     - -0.196
     - OpenSTA, TT Liberty
   * - Gate clock pins on the trunk
     - -0.034
     - -0.038
     - -0.024
     - -0.096
     - TT Liberty, 1.02 fF a clone
   * - Multiplexers removed
     - 0.253
     - 0.147
     - 0
     - 0.400
     - Table
   * - D pins on raw data
     - -0.025
     - -0.023
     - 0
     - -0.048
     - OpenSTA, TT Liberty, activity file
   * - Saving
     - 1.464
     - 1.246
     - 0.926
     - 3.636
     -

A clone drives 9.75 registers on average, against 10.5 for a leaf in run AV. The engines' other 376 registers and
25 registers of other units on the same leaves still need 39 leaf buffers at run AV's packing, so the 160 clones
replace 148 leaf buffers, not 160, which costs 0.099 mW. The saving is then 3.54 mW, so release 1.4 would draw
47.71 mW on the workload at TT, 2.04 mW under the target of 49.75 mW. The clock pins alone (1.84 mW) would clear
the 1.5 mW that the target asks for.

The tree as the tree stage builds it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage builds a different tree from the one assumed above. It gives the held splat's clones
``ICGx8DC_ASAP7_75t_L``, hangs each clone on the input net of the leaf that drove most of its registers, gives the
clones of a trunk net that takes two or more of them buffers of their own (six clones to a buffer, like the net's
driver), and removes every leaf buffer left with nothing but the tree builder's dummy loads, together with those
loads. Replayed on run AV's leaves, register locations and trunk, with the tree stage's own split of each gate,
this gives 33 clone buffers on 15 trunk nets, if the tree that the stage builds with the gated registers on it is
like run AV's. Of the 187 leaves, 13 are left empty, 97 keep some of the other registers and 77 keep only dummy
loads.

.. list-table::
   :header-rows: 1

   * - Line
     - mW
     - Source
   * - Clock pins, leaf nets, multiplexers and D pins, as above
     - 2.714
     - Estimate above
   * - Gates, 56 ``ICGx8DC`` and 104 ``ICGx5`` at the clone buffers' 21.6 ps edge
     - -0.236
     - OpenSTA, TT Liberty
   * - Clone buffers, 33 ``BUFx12`` into 20.6 fF each, 3 fF of it wire
     - -0.655
     - OpenSTA, TT Liberty
   * - Trunk pin of the one clone alone on its net
     - -0.001
     - TT Liberty
   * - Leaf buffers removed, 13 empty
     - 0.107
     - Table
   * - Leaf buffers removed, 77 with their dummy loads
     - 0.75
     - Table (the buffers, their trunk pins, the dummy loads and their part of each net)
   * - Saving
     - 2.68
     -

Release 1.4 would then draw 48.57 mW on the workload at TT, 1.18 mW under the target. With 6 fF of wire on each
clone buffer's net the saving is 0.06 mW less. Without the removal of the dummy-only leaves it would be 1.93 mW
(49.32 mW), and a first version of the tree stage left them in place. The estimate meets the target, so no further
group of the breakdown has been costed.

What the estimate leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Buffers that the tree stage adds or moves to balance the gated registers, and the trunk buffers' internal power
  with their changed loads.
* The wire of the clones' own nets, taken as the wire for each register of run AV's leaves.
* The readout entry's output. Each bit changes in 12.9% of cycles in run AV and will change only at a readout
  merge. That part of its registers' power is at most 0.12 mW, and some of the readout's gather logic follows it.
* The merge data's rate at the write register, taken as the busiest input of each bit's final gate other than the
  load.
* Glitches, since the activity is from the workload simulation without delays.

The figures were made by OpenSTA sessions run by hand on run AV's files, outside the flow, so ``make
power-breakdown`` does not reproduce them. The release 1.4 run's own breakdown will show each clone's share of
edges, the tree's power and the total.

Release 1.4 (run AZ)
--------------------

Release 1.4 (run AZ) draws 48.64 mW on the workload at TT, 2.61 mW under release 1.3's 51.25 mW and 1.11 mW under
the 49.75 mW target. The estimate for the tree as the tree stage builds it was a saving of 2.68 mW (48.57 mW). Run
AW, whose tree kept the leaves with only dummy loads, drew 49.30 mW against the estimate's 49.32 mW for such a tree.
By class, from ``runs/power/breakdown_AZ.txt`` against ``runs/power/breakdown_AV.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Run AV (mW)
     - Run AZ (mW)
   * - Clock tree
     - 6.105 (934 cells)
     - 5.339 (806 cells)
   * - Clock gates
     - 0.130 (20)
     - 0.477 (180)
   * - Registers
     - 7.737
     - 5.846
   * - Combinational
     - 5.740
     - 5.448
   * - Register files (table)
     - 15.538
     - 15.533
   * - Total, with 2.0 mW for each register file
     - 51.25
     - 48.64

Each bank engine takes 0.37 to 0.40 mW in run AZ against 0.63 to 0.67 mW in run AV. The held splat and write
register gates let 18.5% of the clock's edges through and the readout entry gates 9.7%, the enable duties of the
estimate.
