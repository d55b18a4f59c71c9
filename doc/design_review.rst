Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each row below
is a fault that they showed with a concrete case, the fix that went into the plan, and the test or run that covers
it. The runs named here are bench runs (``+test=NAME``), the stack simulation, or flow runs recorded in the run
table.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - d = 64.0 and a = 64 shifted both views by 16 columns, so one scene point landed at 1984 from view 0 and 1952
       from view 1
     - high
     - s0 = d a / 256 in sixteenths, s1 = d - s0, so both warps meet
     - ``meet``, model unit tests
   * - DR-2
     - A weight-0 target was nearer, replaced a background entry with weight 0 and emptied it
     - medium
     - A target of weight 0 is not issued, so every target lies within 128 columns of its source
     - ``edges``, model unit tests
   * - DR-3
     - A full-weight splat of 1023 came out as 255.75, since the entry stores the colour over 4
     - high
     - The table holds 4/W with 16 fraction bits, rounding half up, saturating at 1023
     - ``edges``, model unit tests over every W
   * - DR-4
     - After an APB reset alone the core ran on reset values while the registers read back new ones, and a
       frame-start copy could be torn between old and new values
     - high
     - COMMIT loads a queue register, a holding register that stays stable until acknowledged feeds the core, with a
       level request and acknowledge
     - ``commit``, ``core_reset``, ``apb_reset``, ``resets_transfer``
   * - DR-5
     - START and STEP written around a frame start gave one frame with a mixed set
     - medium
     - The configuration takes effect only at the first frame start after COMMIT, and a broadcast COMMIT reaches
       all four copies
     - ``commit``
   * - DR-6
     - A core reset released in mid-line made source column 1000 column 0 and gave a short line
     - medium
     - After the clear sweep the input stage ignores pixels until the next ``tuser``
     - ``core_reset``
   * - DR-7
     - A gap in the input delayed later output or put late splats in cleared slots, and an off-phase view contended
       the bank ports
     - medium
     - The input stage runs its own timebase for 4096 columns, drops off-slot pixels and counts them
     - ``protocol``
   * - DR-8
     - Feedthrough lag of 100 ps a copy left copy 3 with 2.3 ns of input delay against 2.0 ns signed off
     - medium
     - Each forward output lags ``apb_pclk_out`` by 0 to 50 ps, APB inputs are signed off at -max 2.15 ns and
       -min 0, and the clock feedthrough is at most 150 ps
     - Sign-off timing in ``func`` (run AA), four-copy stack timing at SS and FF with flat netlists (run AA)
   * - DR-9
     - An east output timed from the clock port had about 60 ps left after 350 ps of insertion
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the registers, which the chip balances
     - Sign-off port budgets and port-register skew at SS and FF
   * - DR-10
     - A 12 um channel could not hold two bank engines beside 290 macro pins
     - medium
     - Channels about 20 um wide, and an engine may spill into the band at the channel mouth
     - First placement run, channel density in the run record
   * - DR-11
     - An 8-bit step wrapped the factor many times in a line
     - low
     - The factor is accumulated with eight fraction bits and saturates at 0 and 255
     - ``ramp``
   * - DR-12
     - The critical-loop budget left out OCV and the skew between macro and register clocks
     - low
     - The budget now includes both
     - Placed and routed timing at SS
   * - DR-13
     - M6 and M8 both run east to west
     - low
     - M8 straps are laid over M6 straps and joined by via stacks with M7 landing pads only
     - Grid and IR-drop checks of the sign-off run

Cases of the second review
--------------------------

A second reading of the plan against the requirements gave six cases. Each was settled in the specification
before the RTL was written, and each has a bench run that passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-1
     - With a factor ramp of 1/16 per column and d = 128, the two views of one point landed 4 columns apart,
       since view 1 took the factor of its own column
     - high
     - View 1 takes the factor at its point's view 0 column, (16 acc(j) + K d) >> 12, clamped like a(j)
     - ``meet``, model unit tests
   * - R-2
     - A COMMIT held behind a pending set loaded the live registers later, mixing two sets
     - high
     - COMMIT copies the registers into a queue register at once, and a later COMMIT replaces it until it is sent
     - ``commit``
   * - R-3
     - At a shift of 128 the readout's view 1 clear landed after the new splat in the reused slot and erased it
     - high
     - The readout reads view 1 at the view 0 splat's read edge and view 0 one edge later, forwarding the last
       splat's merged entry, so the view 1 clear lands before the new splat
     - ``edges``
   * - R-4
     - A broadcast COMMIT just before a frame start could apply one frame apart in the four copies
     - medium
     - The interface forbids a broadcast COMMIT in the 2 us before a frame start, and STATUS gives the frame count
       so software can time the write. In the stack simulation every write outside the interval loads on one frame
       in all four copies, and a write 22 ns before a frame start loads one frame apart
     - ``commit`` (the broadcast write and the frame count), the stack simulation (``make stack-commit``)
   * - R-5
     - An early tuser in mid-line either left old entries in the window or lost the new frame's first row
     - medium
     - The timebase finishes the line with empty slots, so the readout clears the window, then waits for the next
       tuser and counts the error
     - ``protocol``
   * - R-6
     - An APB reset during a pending COMMIT could let the core copy a holding register that the reset was changing
     - medium
     - The holding register has no reset, the request drops at once, and a set on its way can load only within
       20 core cycles of the reset
     - ``apb_reset``, ``resets_transfer``

Cases of the release 1.1 review
-------------------------------

The clock gates of release 1.1 were reviewed in the same way, by a reviewer who had only the requirements, the
changed plan and the interface description. The cases below were settled in the plan and the interface
description.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G-1
     - A register file's read gate hung on the leaf of a gated register group (the plan then gated the held splat),
       saw no edge at the splat's read edge, and the write gate hung on the write register's leaf lost every write
       and clear
     - medium
     - Each register file gate takes its clock from a leaf of the free-running core clock, never from behind
       another gate. The tree stage hangs it only on leaves that trace to ``core_clk`` through buffers
     - Own clock tree script, item on the register file gates, at every corner and mode
   * - G-2
     - A stuck-at fault on a register file gate's enable pin cannot be caught in capture, because ``test_mode``
       holds the gate open
     - low
     - None. The gates are held open in test so that the register files see every edge, as before the change. The
       plan states the lost coverage
     - Not covered
   * - G-3
     - A gated valid bit or write enable in the bank engine would repeat a write over the clear that follows it
     - medium
     - The bank engine gates were dropped after run AC, whose clock tree they unbalanced. Release 1.4 gates only
       the held splat, the write register and the readout entry, and every valid bit, write enable, request,
       merge and sweep register stays on the free-running clock
     - ``edges`` (every forwarding distance), ``depth``, ``workload``
   * - G-4
     - If clears and the sweep took their data from the gated write register, a clear would write back the last
       merge and the sweep would write unknown data
     - medium
     - The zero data of a clear or sweep is selected after the write register, at the macro's data pins
     - ``edges``, ``core_reset``, four-state check
   * - G-5
     - The plan gave no gate delays, and the macro pins now follow the flops that drive their inputs, which the
       hold budget at FF must allow for
     - low
     - The run records give each gate's delay and the macro pins' arrival at every corner. The insertion and skew
       targets count the macro pins and every gated register
     - Own clock tree script and the final corner reports (run AE)
   * - G-6
     - The interface named ``scan_en`` as the test enable of every gate and did not say that a scan test loses the
       register files' contents
     - low
     - The interface description now says that ``test_mode`` holds the register files' gates open and must stay
       high through shift and capture, and that their contents are lost
     - Not a test item

Cases of the release 1.2 review
-------------------------------

The 833 ps grade and its retiming were reviewed in the same way, by a reviewer who had only the requirements, the
changed plan and the interface description. The reviewer worked the registered forwarding selects, the crossbar's
registered bank hits, the tolerance bounds in T + 6, the local sweep count, the register files' clock lead, the
status windows after an APB reset at the 6.002 clock ratio, and the port, return chain, feedthrough, insertion and
skew budgets at 833 ps, and found no fault in them. The two cases below were in the documents before release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H-1
     - A loaded set, then ``frame_rstn_in`` falls. ``STATUS[0]`` rises only when the APB side sees the
       acknowledge fall, up to about 10.8 ns later. Software that reads it clear in that gap and writes ``COMMIT``
       gets its set one frame later than the commit rule promised
     - low
     - The interface description now says that ``STATUS[0]`` is set from three APB cycles after the fall, and the
       commit rule counts from then
     - Not covered by a bench run
   * - H-2
     - The plan gave a 1.35 um margin from die to core on every side and a 0.432 um grid for rows, but the core is
       89.640 um high, 332 rows of 0.27 um, and 1.404 um inside the die on the north and south
     - low
     - The plan now gives the row pitch and both margins. The figures themselves were right
     - Floorplan check in CI


The testbenches that follow the core period, and the per-field copies of the bank engine's
selects that run AL tried and release 1.2 does not take, were reviewed by a reviewer who had the requirements, the
plan and the changes. The reviewer ran the ``status_reset`` run at every integer core
period from 800 to 1,000 ps with probes on its resets, reads and copy requests, timed every core and APB edge of the
stack simulation over whole runs at ten periods, and simulated a bank engine with diverging select copies after a
random scan load against one with a single flop for each signal (2,000 runs, Icarus). The cases below are what the
reviewer showed. Copies that differ after a scan load agree again from the first core edge after ``scan_en``
falls, and the clear sweep and the next merge remove every word that they could have changed, so no output
differed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H-3
     - At 834 ps the fourth ``status_reset`` check placed its ``tuser`` 36 cycles after the release, the offset at
       which the last phase first made a copy, and the window sweep failed it for want of a cycle of margin. At 146
       of the 200 periods the offset had no cycle to spare
     - medium
     - The offset counts the core edges to the sixth APB edge after a release at the start of a core cycle, and
       one more. It is unchanged at 904 ps (34) and 833 ps (37)
     - The status window sweep at 800, 833, 834, 904 and 950 ps. Closed: ``status_reset`` and the sweep pass at
       833 ps in run AM
   * - H-4
     - At 833 ps the third check expects no copy for a ``tuser`` 27 cycles after the release, where the interface
       description allowed either outcome from 27 cycles on
     - medium
     - The description now says no copy up to 29 cycles, from the sweep's least of 30 over five release delays
       and 20 phases
     - The status window sweep (``make status-window``). Closed: it passes at 833 ps in run AM
   * - H-5
     - With ``+apb_phase_ps=2630`` at 833 ps the first release fell on a core edge, in cycle 228 against the 229
       that the testbench had built, and the run failed on its own check
     - low
     - A first release on a core edge moves to a later APB edge. At 1,000 ps, where every release is on a core
       edge, the run fails and says why
     - ``status_reset`` with ``+apb_phase_ps=2630``. Closed: the testbench of run AM passes it at 833 ps, with the
       first release moved to cycle 235
   * - H-6
     - At 904 ps ``+clock_hop_ps=151`` put copy 1's APB edges on core edges, and the stack simulation passed
     - low
     - The stack testbench refuses a clock hop that is not whole, or not even when the core edges lie on even
       picoseconds
     - The stack simulation with ``+clock_hop_ps=151`` at 904 ps. Closed: the stack testbench of run AM refuses
       it

Cases of the release 1.3 review
-------------------------------

Release 1.3 makes the route stage's route the final one and has the ECO stage keep it, and takes the bank
engine's per-field select copies with a register file lead of 15 ps. The changed plan and the run records of
release 1.2 were reviewed in the same way, and the reviewer showed the five cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-14
     - The route stage routed without the APB feedthroughs' M5 blockages and guides, which only the ECO stage
       applied. In run AG a trunk net ran on M5 inside the APB pin columns after the route stage, so an ECO that
       kept the route would have had to rip it up or leave router markers
     - high
     - The route stage builds the feedthroughs in their final form and routes with the blockages and guides.
       The blockages now cover only the gaps beside a long wire, so the gaps between return-chain pins stay
       open for the trunk
     - The route stage's trunk share and the window figures of run AV: 91.4% at the route stage and in the final
       block, window +5.7 ps at SS and +1.4 ps at FF (block target script, sign-off ``slack``)
   * - DR-15
     - A leaf upsize from BUFx12 to BUFx16f changes the footprint of a cell whose input pin lies on a trunk net,
       so a kept trunk wire would end on no pin
     - medium
     - A slow leaf first takes the SL flavour in the same footprint. Only a leaf that is still slow is widened,
       and its parent trunk net is routed again and listed. The block target script exempts exactly the
       listed nets
     - The block target script's trunk comparison, which passes on run AV (no trunk net listed or changed) and
       fails on a copy of the final database with one unlisted trunk net routed again
   * - DR-16
     - The FF slew was set before the ECO stage: in run AI the far load-enable pin read 304.0 ps at FF on the
       route stage's extraction, and the full reroute added about 10 ps
     - high
     - The route stage keeps its repair on the global routes. The ECO stage reads the route's extracted wires at
       both corners, buffers a net over 288 ps and routes the new buffers' nets, and after its route gives the SL
       flavour to the driver of a net over 272 ps, 15% inside the limit
     - Worst slew at SS and FF of run AV: 264.7 and 212.6 ps
   * - DR-17
     - Run AH's ECO stage added 59 hold buffers at a 10 ps margin with no setup guard, and after the full route
       setup fell from +35.7 to -21.3 ps. The flavour swaps stopped at +5 ps setup and aimed at +2 ps hold
     - high
     - Every hold repair keeps 25 ps of setup margin. The ECO stage adds hold buffers only where hold fails, and
       its swaps aim at +25 ps setup and +5 ps hold, each kept only while the other goal holds
     - The ECO stage's logged setup and hold after its changes, after its route and after its swaps, and the
       slacks of run AV: +29.9 ps setup at SS, +5.7 ps hold at FF
   * - DR-18
     - With the per-field copies and a 30 ps register file lead the skew at SS was 89.3 ps (run AJ) and 88.2 ps
       (run AK), over the 80 ps limit
     - medium
     - The copies and the 15 ps lead are taken together, and the skew at SS is held to 71.6 ps
     - The own clock tree script's insertion and skew at each corner in run AV: 70.5 ps of skew at SS

Cases of the release 1.4 review
-------------------------------

Release 1.4 gates the bank engines' held splat, write register and readout entry, and builds the gated leaves
into the core clock tree. The changed plan and the run records of release 1.3 were reviewed in the same way, and
the reviewer showed the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-19
     - A gate standing where a leaf buffer was is another stage and another load. An ICGx8DC clock pin is 5.75 fF
       against 1.16 fF for a BUFx12 input at SS, so a trunk net that feeds gates slows with its free-running
       leaves. Run AV left 1.5 ps under a 72 ps skew bar at SS and 14 ps under 340 ps of insertion
     - high
     - The tree is built with the gated registers on it, each clone takes the input net of the leaf buffer that
       drove most of its registers, the clones of one trunk net get buffers of their own, and a clone moves only
       where its registers' arrival comes nearer the mean. The skew bar is 75 ps at every corner, insertion
       340 ps
     - Own clock tree script, gated registers reported apart at every corner. Run AZ: gated 265.6 to 311.4 ps
       inside 248.5 to 311.6 ps at SS (63.1 ps), 58.1 ps at TT, 56.5 ps at FF; run AW missed 75 ps at SS (78.7 ps)
       on early register file pins, which the ECO stage's gate swap now moves
   * - DR-20
     - The wrapper's ICGx1 would drive a leaf: into 23 fF it gives 167 ps and a 329 ps edge at SS, against 37 ps
       and 32 ps for a BUFx12 leaf, and the ECO stage's leaf repair skipped gates
     - high
     - The tree stage sizes every clone for at most 12 registers (ICGx5, ICGx8DC for the held splat). The ECO
       stage's leaf repair takes gate-driven leaves too: the SL flavour first, then ICGx8DC, with the clone's
       clock net listed and routed again
     - Sign-off ``clocks`` slew at TT and ``electrical`` slew. Run AZ: clock pins at most 24.8 ps at TT, worst slew
       263.8 ps at SS and 249.6 ps at FF, no leaf repair needed
   * - DR-21
     - Without the load multiplexer the held splat's disparity fields come straight from the splat generators'
       registers, while their capture clock comes from a gate of its own, and hold at FF was +5.7 ps. A path
       without logic leaves the ECO stage only buffers to add, in the bank channels, where new cells stopped its
       route with DRT-1231
     - medium
     - The held splat's clones aim no later than the splat generators' registers and take the faster ICGx8DC,
       and the route stage's hold repair on the global routes covers every path before the detailed route
     - Hold at FF and the ECO stage's counts. Run AZ: hold +5.2 ps at FF, the ECO stage added no cell. The held
       splat still arrives 9 to 49 ps after the splat generators at FF, and the route stage's hold buffers carry
       those paths (open)
   * - DR-22
     - The power estimate took the register files' 28% port duty as the load rate, which counts readout reads too
     - medium
     - The estimate takes the measured duty of each gate's enable on the workload, and each gate's own power
       against the leaf buffer that it replaces. The target is at most 49.75 mW, 1.5 mW under release 1.3
     - The estimate in the power notes (48.57 mW for the tree as built) and the sign-off power of run AZ, 48.64 mW
       (run AW, whose tree kept the dummy-only leaves, 49.30 mW against 49.32 mW)
   * - DR-23
     - The readout entry loads every cycle and has no hold multiplexer, so a gate there saves clock power only
     - low
     - It is gated, with ``merge_readout`` as its enable. The entry is read only with ``read_valid``, one cycle
       after its load, so a gate held open there changes no result
     - ``workload``, equivalence and the RTL match in run AZ; the power breakdown's passed fraction of each readout
       entry gate (9.7%)
   * - DR-24
     - The five ``load_write`` copies of release 1.3 would drive nothing once the write register loses its
       multiplexer
     - low
     - Each copy is the enable of the gate of its own field of the write register (15, 15, 15, 7 and 12 bits)
     - ``edges``, ``depth``, ``workload``, equivalence and the RTL match
   * - G-7
     - A clone of a gate hung behind another gate would pass only the edges that both let through
     - medium
     - Every clone takes its clock from the free-running tree through buffers alone
     - Own clock tree script, item on the bank engine gates, at every corner and mode


Cases of the release 1.5 review
-------------------------------

Release 1.5 takes out most of the hold buffers of release 1.4 by mending their causes: the scan order, the
splat generators' clock against the held splat, and the route stage's margin. The changed plan and run AZ's hold
buffer table were reviewed in the same way, and the reviewer showed the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-25
     - The route stage repairs hold to its margin above zero, so a margin equal to the shift from the global
       routes to the extracted wires leaves the worst paths near 0 ps against the 5 ps goal. Run AZ read -0.6 ps
       after a 15 ps repair, so the shift is not run AY's 10 ps
     - high
     - The shift was measured by path class on run AZ's route. At the endpoints that the repair left near its
       margin it was at most 9.8 ps (a held splat D pin), 9.7 ps on other D pins, 8.2 ps at register file inputs
       and 6.8 ps on scan links, so the margin is 15 ps, the worst class and the 5 ps goal. The ECO stage mends
       what remains with flavour swaps first
     - The route stage's hold on the global routes and the extracted wires, and the ECO stage's hold line, in the
       release run
   * - DR-26
     - The routed splat generator tree came about 30 ps earlier than the tree stage's estimate, so a hanging
       timed on the same estimate keeps the held splat late. Moving the held splat 40 ps earlier at FF would set
       the skew at about 74 ps
     - high
     - The splat generators move later instead, by two clock buffers ahead of their gate, timed at SS and FF. The
       estimate to extraction difference was measured by group on run AZ: the whole tree reads about 26 to 31 ps
       earlier at SS when extracted, and the held splat loses about 4 ps of hold at FF against the splat
       generators, which the aim at the route stage's 15 ps margin covers. Late held clones take the SL flavour and the leaves that launch the last short paths the R
       flavour
     - The route stage's report of both groups' arrivals at SS and FF and the hold buffer table's count of buffers
       from the splat generators into the held splat, in the release run
   * - DR-27
     - A link with 15 ps of delay whose capture arrives 12 ps later passes a rule of "later by more than the
       link's delay", yet with the 8 ps hold uncertainty its slack is about -6 ps. Each run of registers under one
       clone has an exit into a neighbour, which no order removes
     - high
     - The scan order estimates every link's hold slack at FF from the two clock arrivals, the common part of
       their clock paths and the launching flop's own delay read from its present link, with the uncertainty and
       derates, against the route stage's 15 ps margin, and counts the exits that still need a buffer
     - The scan order stage's link counts and the scan-link class of the hold buffer table in the release run, and
       the scan shift simulation on every chain
   * - DR-28
     - The trunk spacing check measures every rectangle, pins included. Run AV's route, made with the rule in
       force, has 136 gaps in 48 nets at 0.036 um on M2, 134 at the trunk's own clock buffer pins, where every
       leaf buffer's input is a trunk net
     - high
     - The ECO route holds every kept trunk wire FIXED, so the router neither checks nor rips it up, and frames
       each of its rectangles on M2 to M6 with obstruction strips one default spacing wide, which cover the M2 around
       each trunk pin's access via. The check counts a gap on M1 or M2 at a trunk pin apart, where the router
       narrows the rule itself, and stops on every other gap; it passed on an untouched copy and stopped on a copy
       with 1 um of M5 0.020 um from a trunk wire
     - The run record ECO route trials beside the clock trunk: on run AZ's route, the route stage's own wires have
       128 gaps, all at trunk pins, and ten nets routed again gave 0 markers and 0 faults (41 faults with the rule
       lifted)
   * - DR-29
     - The ECO stage swaps flavours first and adds buffers only below 0 ps, so on a route that needs none it
       routes no net and its spacing check holds of no net
     - medium
     - The ECO route is shown on a copy of a routed database with the swaps off and hold buffers added on named
       nets beside named trunk wires
     - The run record ECO route trials beside the clock trunk: 20 hold buffers beside four trunk nets, 101 nets
       routed, 0 markers, 0 faults, every trunk wire's path unchanged (32 faults with the rule lifted). The ECO stage
       itself did not add a cell in the release run
