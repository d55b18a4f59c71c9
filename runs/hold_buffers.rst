Hold buffers of run AZ
======================

Run AZ (release 1.4, commit f805410) meets hold at FF with 3,728 ``BUFx2_ASAP7_75t_R`` hold buffers, 9.5% of its
39,267 placed cells. The clock tree stage's repair inserted 2,736 of them on placement estimates at a 10 ps margin,
and the route stage inserted 992 more on the global routes at a 15 ps margin. The ECO stage added none, because
its flavour swaps brought hold to +5.2 ps. This record lists every buffer by the stage that added it and by the
hold path that it sits on, as the base from which the causes are worked on.

Method
------

``scripts/hold_buffers.tcl`` reads one database and times it at FF alone: the FF views of every flavour
(``flow/scripts/corner_libraries.tcl``) and the constraints of ``flow/scripts/constraints.tcl`` with the tree
built. Those constraints leave ``scan_en`` and ``test_mode`` free, so the scan shift paths are timed with the
functional clock, its 8 ps hold uncertainty and its derates, as in the stages' own repair. With ``HOLD_SPEF`` the
wires come from that file, and the script stops if a net at a hold buffer has none. Without it the wires are
estimated from the placement with ``set_wire_rc -clock -layer M5``, as the tree stage does.

Every instance whose leaf name is ``hold<N>`` is a hold buffer, and a database without one stops the script. Each
run writes the names and cells of its buffers to ``names.txt``. ``HOLD_STAGES`` takes the name files of earlier
databases in stage order, and each buffer belongs to the first stage whose file lists it. A buffer in no file
belongs to ``HOLD_STAGE``. For every buffer the script takes the worst path through its output
(``find_timing_paths -through <pin> -path_delay min``) and writes one line of ``buffers.tsv`` with:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``stage``, ``chain``, ``chain_buffers``, ``position``
     - The stage, and the run of buffers in series that the buffer is on, named by its first buffer
   * - ``class``
     - The class of the path, from the table below
   * - ``start``, ``start_unit``, ``end``, ``end_unit``
     - The start and end pins and their units (the first level of the instance path, ``top`` for a cell of the
       top module, ``port`` for a port)
   * - ``logic_cells``
     - The cells on the path other than hold buffers
   * - ``slack_ps``, ``buffer_delay_ps``, ``slack_without_ps``
     - The path's hold slack, the delay of its hold buffers (each from its input to the next pin, so that its
       output wire goes with it), and the slack less that delay
   * - ``launch_clock_net``, ``capture_clock_net``, ``launch_clock_driver``, ``capture_clock_driver``,
       ``launch_clock_ps``, ``capture_clock_ps``
     - The net at each register's clock pin, the cell that drives it (a leaf buffer or a gate clone), and the
       late rising arrival at the pin
   * - ``power_uw``, ``toggles_per_cycle``
     - With ``HOLD_POWER`` and ``HOLD_ACTIVITY``, the buffer's power from the sign-off power table and its input
       transitions per ``core_clk`` cycle in the workload

.. list-table::
   :header-rows: 1

   * - Class
     - Path
   * - scan link
     - A register's Q or QN into another register's SI
   * - register to register
     - A register into another register's D
   * - register file input
     - Into a register file pin
   * - clock gate enable
     - Into a clock gate's ENA
   * - input port
     - From a port
   * - other, unconstrained
     - Anything else, or no hold path through the buffer

The summary adds the tables below, with the count of buffers on paths from a splat generator register
(``u_splat_view*``) into a held splat register (``held_*`` of a bank engine), the scan links by the clock nets
of their two registers, and the power by class. The runs that made this record, at 4 threads (6_cts took 1 min
50 s and 6_final 2 min 20 s):

.. code-block:: shell

   HOLD_DB=build/flow/6_cts.odb HOLD_STAGE=tree HOLD_OUT=build/hold/6_cts \
     openroad -no_init -exit scripts/hold_buffers.tcl
   HOLD_DB=build/flow/7_1_route.odb HOLD_NAMES_ONLY=1 HOLD_OUT=build/hold/7_1_route \
     openroad -no_init -exit scripts/hold_buffers.tcl
   HOLD_DB=build/flow/6_final.odb HOLD_SPEF=build/flow/6_final_FF.spef \
     HOLD_STAGES="tree build/hold/6_cts/names.txt route build/hold/7_1_route/names.txt" HOLD_STAGE=eco \
     HOLD_POWER=build/signoff/viu/power/instances.tsv HOLD_ACTIVITY=build/signoff/viu/activity/activity.tcl \
     HOLD_OUT=build/hold/6_final openroad -no_init -exit scripts/hold_buffers.tcl

The databases and ``6_final_FF.spef`` are copies of run AZ's build, and the power table and activity are the
sign-off release run's own of run AZ (48.64 mW on the workload at TT). The two summaries that the script wrote
are ``runs/hold/AZ_cts.txt`` and ``runs/hold/AZ_final.txt``. The per-buffer tables are not kept in the
repository, and the commands above rebuild them.

Where the buffers are
---------------------

No hold buffer of run AZ was removed, renamed or resized after it was inserted. The final block holds all 3,728,
every one of them on ``BUFx2_ASAP7_75t_R``. The 2,736 names of 6_cts and the 3,728 of 7_1_route are all in
6_final on the same cell, and 7_route, 8_eco, 8_tune, 6_final and the sign-off power table each hold 3,728. A
count of 2,576 comes from the resizer's naming. It put 2,576 buffers in the top module, where the name is a bare
``hold<N>``, and 1,152 inside submodules, where the flat name carries the module path (for example
``\view0_bank[3].u_bank/hold3158`` in ``6_final.v``). ``get_cells hold*``, ``get_cells -hierarchical hold*`` and
a search of ``6_final.v`` for an unescaped ``hold<N>`` all find 2,576.

Timed at FF on the extracted wires of the final block, the buffers sit on these paths:

.. list-table::
   :header-rows: 1

   * - Stage
     - Scan link
     - Register to register
     - Register file input
     - Input port
     - Total
   * - Clock tree (6_cts)
     - 1,291
     - 232
     - 745
     - 468
     - 2,736
   * - Route (new in 7_1_route)
     - 592
     - 261
     - 139
     - 0
     - 992
   * - ECO
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 1,883
     - 493
     - 884
     - 468
     - 3,728

No buffer is on a clock gate enable path, an unconstrained path or any other kind. On 6_cts with the tree stage's
placement estimate at FF the 2,736 split 1,288, 230, 750 and 468, so the class of a buffer barely moves between
the tree stage's view and the final block. The 3,728 buffers stand in 2,266 runs in series (1,429 alone, 438
pairs, 255 of three, and 144 of four to six). Their worst paths end at 1,906 endpoints.

.. list-table::
   :header-rows: 1

   * - Launching units
     - Capturing units
     - Scan link
     - Register to register
     - Register file input
     - Input port
     - Total
   * - Bank engines
     - Bank engines
     - 702
     - 65
     - 884
     -
     - 1,651
   * - Splat generators
     - Bank engines
     - 222
     - 407
     -
     -
     - 629
   * - Ports
     - Input stage
     -
     -
     -
     - 447
     - 447
   * - Splat generators
     - Input stage
     - 250
     -
     -
     -
     - 250
   * - Readout
     - Bank engines
     - 126
     - 20
     -
     -
     - 146
   * - Normalizers
     - Bank engines
     - 145
     -
     -
     -
     - 145
   * - Bank engines
     - Readout
     - 48
     -
     -
     -
     - 48
   * - Normalizers
     - Normalizers
     - 42
     - 1
     -
     -
     - 43
   * - Splat generators
     - Clock crossing
     - 39
     -
     -
     -
     - 39
   * - Blend, input stage, readout, normalizers and the rest, 38 pairs
     -
     - 309
     -
     -
     - 21
     - 330

Of the bank engine pairs, 1,530 buffers stay inside one engine. The table by unit, with each of the eight bank
engines and both splat generators apart, is in ``runs/hold/AZ_final.txt``.

The slack of each class through its buffers, and less the buffers' own delay:

.. code-block:: text

   Class                 Buffers  Least  Median  Greatest  Least without  Median without  Under 0 without  0 to 10 without
   scan link                1883    9.6    22.8      37.4          -56.2           -10.5             1317              343
   register to register      493    9.2    22.1      48.3          -25.8            -2.7              323              155
   register file input       884    5.8    17.7      28.6          -46.2           -24.7              814               64
   input port                468   11.7    22.8      41.0          -39.0           -36.8              468                0

Of the route stage's 992 buffers, 454 sit on paths that meet 0 ps on the extracted wires with no hold buffer at
all (318 of its 592 on scan links), and 374 on paths that meet +5 ps so. The route stage's 15 ps margin on the
global routes bought them. Of the tree stage's 2,736, 352 sit on such paths, 147 of them meeting +5 ps.

Scan links
----------

The 1,883 scan link buffers are on 1,047 links, with no logic cell between the two registers of any of them.
Only 14 links join two registers on the same clock net, and each of those has one buffer. The other 1,033 links
join registers on two nets, each a leaf buffer's net (``clknet_leaf_*``) or a gate clone's net (for example
``view0_bank[0].u_bank/entry_clock``). Of the 1,047 links, 387 run from a leaf to a leaf (786 buffers), 395 from a
gate clone to a gate clone (530), 156 from a leaf to a gate clone (412) and 109 from a gate clone to a leaf (155). By their clock nets and by the
difference of their clock arrivals:

.. code-block:: text

   Clock nets  Links  Buffers  Median slack without  Under 0 without
   one net        14       14                  13.0                0
   two nets     1033     1869                   1.4              485

   Capture less launch (ps)  Links  Buffers  Median slack without  Under 0 without
   -40 to -30                    1        1                  15.2                0
   -30 to -20                   23       25                  11.5                0
   -20 to -10                   66       73                   6.3               12
   -10 to +0                   278      307                   6.1               48
   +0 to +10                   396      527                   3.3              162
   +10 to +20                   85      203                 -13.2               79
   +20 to +30                   69      233                 -25.6               69
   +30 to +40                  102      444                 -33.6              102
   +40 to +50                   12       50                 -39.3               12
   +50 to +60                    1        6                 -56.2                1

The difference is that of the late arrivals at the two clock pins (median +2.0 ps, from -30.1 to +52.7 ps), so it
is the tree's own skew. The check itself takes the launch early and the capture late, which adds the 5% derates
on the two clock paths below their common part, about 10 ps at FF, and the 8 ps uncertainty. That is why links
whose capture comes 10 to 20 ps early still fall below 0 ps without their buffers. The 269 links whose capture
comes 10 ps or more late carry 936 of the buffers, since each needs more than one.

The splat generators into the held splat
----------------------------------------

514 buffers are on paths from a splat generator register into a held splat register: 320 from the tree stage
(198 on D pins, 122 on scan links) and 194 from the route stage (175 on D pins, 19 on scan links), 0.084 mW on
the workload. They are on 342 paths, 245 of them below 0 ps without their buffers. At FF the launching registers'
clock arrives at 137.6 to 147.5 ps and the held splat's at 161.1 to 185.7 ps, 19.8 to 47.8 ps later (median
36.7 ps). The held fields take them as follows: ``held_blue`` 111, ``held_red`` 98, ``held_green`` 89,
``held_disparity_high`` 80, ``held_disparity_low`` 52, ``held_disparity`` 52 and ``held_weight`` 32.

The register file inputs and the input ports
--------------------------------------------

The 884 register file input buffers are all in the bank engines, 835 of them at ``wdata_in`` from the
``write_data`` registers and 869 captured by the write clock. Their capture clock comes 7.6 ps before the launch
in the median (from 42.4 ps before to 7.5 ps after), so skew does not set them. The register file's Liberty view
has a 50 ps hold time at every input pin, 55 ps under the constraints' 10% derate on its checks, against a
register's clock-to-output delay of about 30 ps at FF. Neither the scan order nor the splat generators' leaves
change this class.

The 468 input port buffers are on the west streams (425 on ``tdata``, 18 on ``tvalid``, ``tuser`` and ``tlast``)
and on ``scan_in`` (25). These ports are budgeted at ``-min 0`` from the mean register arrival, and their
registers' clock arrives at up to 178.0 ps. Each of these paths lacks about 37 ps without its buffers, and none
meets 0 ps without them.

Power
-----

From the sign-off power table at TT on the workload, the buffers draw 0.521 mW of run AZ's 48.64 mW:

.. code-block:: text

   Class                 Buffers  Internal mW  Switching mW  Leakage mW  Total mW
   scan link                1883        0.140         0.060       0.000     0.201
   register to register      493        0.036         0.042       0.000     0.078
   register file input       884        0.044         0.055       0.000     0.100
   input port                468        0.098         0.045       0.000     0.142
   total                    3728        0.319         0.202       0.000     0.521

   Class                 Buffers  Buffer input  Start point  Start points found  uW per buffer
   scan link                1883         0.128        0.128                1883           0.11
   register to register      493         0.125        0.114                 493           0.16
   register file input       884         0.085        0.075                 884           0.11
   input port                468         0.351        0.351                 468           0.30

The second table gives the transitions per ``core_clk`` cycle at the buffers' inputs and at their paths' start
points. A scan link buffer toggles with its launching register's output in the functional mode, at 0.128
transitions a cycle, the same as that output. By stage, the tree stage's buffers draw 0.405 mW and the route
stage's 0.117 mW. Leakage is 0.33 uW in all.

A buffer's switching power is the charging of its output net, and most of that wire stays when the buffer is
taken out, now driven by the cell ahead. Taking buffers out therefore saves their internal and leakage power and
the charge of the first buffer's input pin on each run. A hand estimate from ``buffers.tsv``, with the
0.534 fF input capacitance of the TT Liberty view at 0.7 V, puts that pin at 0.049 mW over the 2,266 runs
(0.021 mW of it on scan links). The saving of taking every buffer out therefore lies between 0.367 and 0.521 mW,
and by class between 0.161 and 0.201 mW on scan links, 0.045 and 0.078 mW on register to register paths, 0.053 and
0.100 mW on register file inputs, and 0.108 and 0.142 mW on input ports.

What each fix removes
---------------------

Before the first full build of release 1.5, each fix was tried on run AZ's own tree database
(``6_1_cts_tree.odb``) through the tree stage's repair and the route stage's repair on the global routes, and the
hold cells were counted by the resizer's own lines. These stage trials are run BA of the run table. Its route trials
stop before the detailed route, so their figures are estimates on the global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage
     - Route stage
     - Total
     - Worst hold at FF on the global routes
   * - Run AZ as built
     - 2,736 ``BUFx2`` (10 ps)
     - 992 (15 ps)
     - 3,728
     - +5.2 ps on the final block's extracted wires
   * - Scan order alone
     - 1,544 ``BUFx2`` (10 ps)
     - 541 (15 ps)
     - 2,085
     - +5.1 ps
   * - Scan order, no hold repair in the tree stage
     - 0
     - 133, then blocked by the setup goal
     - 133
     - +8.3 ps, 1,250 endpoints under the margin
   * - Scan order, delay cells in the tree stage
     - 861 ``HB4xp67`` (10 ps)
     - not run
     - not run
     - not run
   * - The same, delay cells in the route stage too
     - 861
     - 10, then blocked by the setup goal
     - 871
     - +6.4 ps, 616 endpoints under the margin
   * - Clock aim, scan order, delay cells at 16 ps in the tree stage
     - 1,283
     - 68 (16 ps)
     - 1,351
     - +16.0 ps
   * - Clock aim, scan order, delay cells at 10 ps in the tree stage
     - 642
     - 460 (16 ps)
     - 1,102
     - +15.7 ps
   * - Clock aim, scan order with a 14 ps goal and the long-link weight, delay cells at 10 ps, the route stage at
       14 ps with 2.7 ps more hold uncertainty on the gated, register file and input port clock pins
     - 652
     - 565
     - 1,217
     - +14.1 ps
   * - As committed: the same with one 15 ps margin for the route stage, the scan order and the aim
     - 659
     - 210 (15 ps)
     - 869
     - +15.0 ps

The scan order alone removed 1,192 of the tree stage's buffers and 451 of the route stage's. The delay cells cut the
tree stage's count by 44% for the same paths, because one ``HB4xp67`` gives the 36 ps that about 2.5 ``BUFx2``
give. In the route stage they do not serve, since each costs 73 ps at SS and the repair keeps the 25 ps setup goal,
so it stopped after 10. A repair left to the route stage alone stopped for the same reason. The per-pin guard of
the last trial but one raised the scan links' count, because a link into a gated register then had to reach
16.7 ps. The committed trial's 869 cells split into 148 on scan links, 93 between registers, 459 at register file
inputs and 169 behind input ports, timed at FF on the global routes' estimate, and one sat on a scan link from a
splat generator into the held splat, which the scan order's heavier weight for such links then removed.

The power of the buffers that go is estimated from run AZ's table above. The 2,859 cells fewer save about
2,859 / 3,728 of the 0.367 to 0.521 mW, 0.28 to 0.40 mW, less the difference between an ``HB4xp67`` and the
``BUFx2`` run that it replaces, which was not measured. The scan order adds 5.4 mm of scan wire, which toggles with
the launching flops' outputs at 0.128 transitions a cycle, about 0.04 mW at 0.18 fF/um and 0.7 V, and the two
clock buffers ahead of the splat generators' gate draw about 0.02 mW. The estimate for release 1.5 is therefore
a saving of 0.2 to 0.35 mW against run AZ's 48.64 mW.

Checks of the script
--------------------

Each bad input was given once, and the script stopped with a message and exit code 1 each time:

.. code-block:: text

   hold_buffers: FAIL: build/flow/6_1_cts_tree.odb holds no hold buffer (no instance whose leaf name is hold<N>)
   hold_buffers: FAIL: build/flow/6_final_XX.spef is missing
   hold_buffers: FAIL: the name file build/hold/6_cts/none.txt of stage tree is missing
   hold_buffers: FAIL: build/hold/fail/instances_short.tsv has no power for hold buffer view1_bank[2].u_bank/hold3408

The first database is the tree stage's own before its repair. The last table is a copy of the sign-off table
without view1_bank[2]'s 40 buffers. The script deletes its earlier outputs before it starts, so a failed run
leaves no table behind.

What was not checked
--------------------

- The class and the slack of a buffer are those of the single worst path through it. A buffer on several paths
  is counted once. ``slack_without_ps`` takes out the buffers' delay but keeps the loads and slews of the path
  with buffers, so it is an estimate and is used here only to count.
- The arrivals are the late rising arrivals at the clock pins, with the derate, as the clock tree figures are
  given. The check's own early launch arrival and common path credit are not in the table.
- The final block was timed on the flow's extraction (``6_final_FF.spef``, the same wires as the SS and TT files),
  not on the sign-off extraction. Its worst core_clk hold at FF there is +5.24 ps (``wdata_in[56]`` of
  view1_bank[0]), and the APB forward window's output hold is +1.62 ps. On 6_cts timed alone at FF the APB
  forward outputs read -28.12 ps, before the route stage builds the feedthroughs. No hold buffer is on those paths.
- SS was not timed, and the tree stage's repair itself loaded both corners together. The section What each fix
  removes counts the fixes by trial, not buffer by buffer.
