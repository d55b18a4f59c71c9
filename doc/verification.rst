Verification
============

The block is verified against a bit-exact reference model written from the specification. The model's generator
writes the stimulus and the expected output of every bench run into ``tests/cases``, and the self-checking
testbench replays them on the RTL. The ``status_reset`` run is the one exception. The testbench builds it itself
from the interface specification, because each of its frame starts must come an exact number of core cycles after
an APB reset release that the testbench drives. You run the whole set through the sign-off command:

.. code-block:: sh

   make model-test       # unit tests of the model
   make cases-check      # committed cases equal what the model writes
   make function         # bench, coverage and mutants on the RTL

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - Four full rows at 9,600 cycles a row, every pixel against the model, the throughput and the latency
   * - ``meet``
     - Both views of one scene point on one output column at several factors and on a ramp
   * - ``edges``
     - Integer shifts at a nearer object's edge, the reused view 1 slot at a shift of 128, full-weight colours,
       splats on one entry at every forwarding distance in every bank, with distinct colours, and a third frame
       at a tolerance of 128 columns in which every forwarded entry is added into
   * - ``depth``
     - Nearer, within and farther splats against a tolerance of 2.0 columns and the weight limit of 127, then a
       frame of single-disparity surfaces at a tolerance of zero over every bank of both views
   * - ``protocol``
     - Gaps, off-phase pixels, misplaced and missing ``tlast``, early ``tuser``, the minimum blanking, the error
       counters
   * - ``commit``
     - COMMIT timing, a held and a replaced COMMIT, the broadcast write, ``STATUS``
   * - ``core_reset``
     - A core reset in mid-line and at its minimum length, a too early ``tuser``, an access just after the reset,
       the reload of the last committed set, no target issued before a reset in the window after it
   * - ``apb_reset``
     - An APB reset in mid-traffic and at its minimum length, during a pending COMMIT, and across two frame starts
   * - ``resets_transfer``
     - Both resets together, and each reset at successive cycles across one configuration transfer
   * - ``ramp``
     - A full-line factor ramp and saturation of both factors at both ends
   * - ``apb``
     - Reset values, reads and writes, PSLVERR, the select rotation, the feedthroughs and the return chain
   * - ``status_reset``
     - A frame start inside each of three long APB resets, with the next ``tuser`` where a fault in the status
       handshake shows (no copy) after a release early and one late in a core cycle, and at the stated bound (a
       copy) after the third, and a ``tuser`` after a minimum-length APB reset without a waiting copy (a copy),
       each followed by two reads of ``STATUS``

In every run the bench also checks the fixed latency of 280 cycles from its own view of the input timebase, the
select rotation, every feedthrough, the OR of the return chain, PREADY during and after each reset, and that no
output beat leaves while the core is in reset. The workload run prints ``FIGURE cycles_per_pixel`` and
``FIGURE latency_cycles``.

The last core reset of ``core_reset`` comes while view 0's splat pipeline holds a near object (disparity clamped
to 128.0) at factor 255, a shift of 127.5 columns. A valid bit that the reset left set would issue a target when
the splat clock starts again with the next line, at that line's first slot column (4094) less 127.5. The target
lands in columns 3966 and 3967, whose entries the readout first reads as columns 382 and 383 of the next line, so it
shows at output columns 254 and 255. The frame after the reset has no view 1 pixels in source columns 300 to 399,
so that these two columns show view 0 alone. With the splat generator's ``shift_valid`` reset to 1 the run fails on
exactly these two beats (cycles 23,457 and 23,459), which then carry the near object's colour. With
``clamp_valid`` or ``factor_valid`` reset to 1 the stale target comes one or two cycles later, at column 4095 less
127.5, and the run fails on the beat of output column 255 alone.

The status_reset schedule
^^^^^^^^^^^^^^^^^^^^^^^^^

The testbench builds the ``status_reset`` run from the core period and the APB period, so that it has the same
meaning at every speed grade. The first APB reset starts at cycle 200 and lasts the minimum of 4 APB cycles, with no
frame start inside it. Each later reset starts 300 cycles after the last release, at least 1 ns ahead of the APB
edge that asserts it, and holds one frame start 8,284 cycles after the last ``tuser``. Its length is the shortest
that puts the next ``tuser`` another 8,284 cycles later. The second release must also fall before 2/5 of a core
cycle and the third from 4/5 on. After these two the next ``tuser`` comes where its copy request rises at the last
core edge before the fifth APB edge after the release, three edges after the ``tuser`` cycle, which is where a fault
in the status handshake shows. After the fourth release the ``tuser`` comes one cycle after the sixth APB edge that
follows it, counted for a release at the start of a core cycle, where every phase makes its copy. A first release
that would fall on a core edge moves to a later APB edge. The testbench checks at each release that it came in the
cycle that it built, and fails a period at which it cannot place a release (at 1,000 ps, where the APB period is
exactly five core periods, every release falls on a core edge). It prints its schedule at the start of the run. At
904 ps it prints:

.. code-block:: text

   viu_tb: status check 1: APB reset at cycle 200 for 4 APB cycles, tuser inside at cycle -1,
   viu_tb: status check 1: release in cycle 223 at 528 ps, tuser 24 cycles after it, frame count 1
   viu_tb: status check 2: APB reset at cycle 523 for 2941 APB cycles, tuser inside at cycle 8531,
   viu_tb: status check 2: release in cycle 16794 at 344 ps, tuser 24 cycles after it, frame count 2
   viu_tb: status check 3: APB reset at cycle 17094 for 2946 APB cycles, tuser inside at cycle 25102,
   viu_tb: status check 3: release in cycle 33392 at 752 ps, tuser 25 cycles after it, frame count 4
   viu_tb: status check 4: APB reset at cycle 33692 for 2939 APB cycles, tuser inside at cycle 41701,
   viu_tb: status check 4: release in cycle 49952 at 512 ps, tuser 34 cycles after it, frame count 7

At 833 ps it prints:

.. code-block:: text

   viu_tb: status check 1: APB reset at cycle 200 for 4 APB cycles, tuser inside at cycle -1,
   viu_tb: status check 1: release in cycle 227 at 336 ps, tuser 26 cycles after it, frame count 1
   viu_tb: status check 2: APB reset at cycle 528 for 2710 APB cycles, tuser inside at cycle 8537,
   viu_tb: status check 2: release in cycle 16800 at 27 ps, tuser 26 cycles after it, frame count 2
   viu_tb: status check 3: APB reset at cycle 17100 for 2768 APB cycles, tuser inside at cycle 25110,
   viu_tb: status check 3: release in cycle 33720 at 667 ps, tuser 27 cycles after it, frame count 4
   viu_tb: status check 4: APB reset at cycle 34021 for 2708 APB cycles, tuser inside at cycle 42031,
   viu_tb: status check 4: release in cycle 50281 at 354 ps, tuser 37 cycles after it, frame count 7

Every integer core period from 800 to 999 ps builds a run that passes on the RTL.

The status copy windows come from two sweeps of the RTL, a release sweep and a fall sweep, which one script runs
together. You can repeat them for any period:

.. code-block:: sh

   make status-window                                   # at the period of design.json, in CI
   python3 checks/status_window.py --period-ps 904 --release-delays 100,200,1000,2500,4000

The script builds a small testbench (``checks/status_window_tb.sv``) on the design and on two copies of the RTL with
one fault each in the status handshake. ``load_before_acknowledge`` lets the core offer a copy before the last
acknowledge has dropped, and ``acknowledge_drops_early`` lets the APB side drop its acknowledge while the request is
still high. For 20 release phases the release sweep releases a long APB reset with a waiting copy and places the
next ``tuser`` at every offset from 10 to 45 cycles. The script also builds the main testbench, reads its schedule
and fails unless the ``tuser`` after the second and third releases gets no copy from the design and a newer one
from both faults, and the one after the fourth release is at least one cycle past the last offset that made no copy
at the testbench's release delay of 200 ps. The release sweep's results:

.. list-table::
   :header-rows: 1

   * - Period
     - Release delays
     - Last offset with no copy
     - First offset with a copy at every phase
     - Faults differ, second and third checks
     - Bound at 200 ps
   * - 904 ps
     - 100 to 4000 ps
     - 27 to 33
     - 34
     - 24 and 25
     - 34
   * - 833 ps
     - 100 to 4000 ps
     - 30 to 35
     - 36
     - 26 and 27
     - 37

Both faults make the main testbench fail ``status_reset`` on the reads of ``STATUS`` after the second and third
releases, at 833 ps and at 904 ps.

The fall sweep places the fall of an APB reset at 16 phases of the core cycle, at the same delays after an APB
edge, and a frame start in every cycle from 45 cycles before to 24 cycles after the fall. Before the fall the
testbench writes ``FACTOR_START`` and ``COMMIT``, so that a set is on its way when the reset comes. The reset lasts
at least 8,400 core cycles, which lets a second ``tuser`` start a frame after the release. It comes where its copy
request rises at the last core edge before the fifth APB edge after the release, as in the main testbench, because
a fault in the status handshake shows there. The two faulty copies run the frame starts from 13 cycles before to 3
cycles after the fall. Offsets count core cycles from the cycle in which ``apb_presetn_in`` changes to the cycle of
the ``tuser``. A copy is timed from the start of the core cycle that carries its ``tuser``, or from the release if
that is later, to the APB edge that loads its frame count.

At the period of design.json the script holds both sweeps to the status windows of the interface specification
(sections Registers and Resets). It prints an ``ERROR`` line for every window that a sweep does not bear out, and
then ``STATUS WINDOW FAIL``. The ``make status-window`` run at 833 ps, with the delay of 200 ps, measured:

.. list-table::
   :header-rows: 1

   * - Window
     - Specification
     - Measured
   * - Frame start before the fall whose copy is always sent after the reset
     - Up to 13 cycles
     - Up to 14 cycles
   * - Frame start before the fall whose copy is cleared by the reset
     - 27 cycles or more
     - 16 cycles or more
   * - Frame start after the fall that can still load a set that was on its way
     - Up to 20 cycles
     - Up to 6 cycles
   * - Frame start after the rise that makes no copy while a waiting copy is sent
     - Up to 29 cycles
     - Up to 34 cycles
   * - Frame start after the rise that always makes its copy
     - 37 cycles or more
     - 36 cycles or more
   * - Copy reaching the registers after the later of its ``tuser`` and the release
     - Four APB cycles (20 ns)
     - 17.5 ns

In the fall sweep the second ``tuser`` made no copy after every frame start whose copy was sent after the reset,
and its own copy after every other. Both faults made a copy there at all 16 phases. With ``--design-fault`` the
script builds the design with that fault and fails on the second ``tuser`` at every phase of the fall sweep, on the
window after the rise (no copy only up to 22 cycles with ``acknowledge_drops_early`` and up to 25 with
``load_before_acknowledge``), and on the second and third checks of the main testbench. With
``--release-delays 100,200,1000,2500,4000`` at 833 ps every window still held. The copy was then always sent after
the reset up to 14 cycles before the fall and never from 20 cycles on, no set loaded later than 6 cycles after the
fall, and no copy took longer than 17.5 ns.

Stack of four copies
^^^^^^^^^^^^^^^^^^^^

The stack simulation checks the broadcast ``COMMIT`` rule of the interface description (section Configuration
commit) on four copies of the RTL. It runs in continuous integration, and you can start it alone:

.. code-block:: sh

   make stack-commit

The stack testbench connects the copies as the chip abuts them, with the largest delays that the budgets allow:
150 ps from ``apb_pclk_in`` to ``apb_pclk_out``, 50 ps more on every other forward output, and 400 ps a return hop.
Copy 3 therefore sees its APB clock 450 ps and its request 600 ps after copy 0. The copies share ``core_clk`` and
both input streams, which send one line a frame at the shortest line period of 8,224 cycles. The bus master writes
every set with all four select bits high, reads it back from each copy, and writes ``COMMIT`` at a set time before a
frame start. In the two software cases it follows the rule itself: it polls ``STATUS`` of each copy through its own
select until ``STATUS[0]`` is clear in all four and every frame count has moved, and only then writes. The second of
them starts while the first set is still pending.

At every frame start the bench reads the active set and the frame count of each copy through the hierarchy, and
after each case it reads ``STATUS`` from every copy. A write outside the 2 us before a frame start must be loaded by
all four copies at the next frame start, and every frame count must equal the frames sent. A write inside those 2 us
is reported, and it fails only if a copy loads it at neither of the next two frame starts. For the last inside case
the bench holds the next line until copy 0's synchronizer has caught the request at a core edge that copy 3's has
missed, and starts the line in that cycle.

The run below was made at 833 ps with Verilator 5.046 and the default delays. It simulates 107 us and 16 frames,
and takes about 35 s, of which the build takes 30 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Write ends before the frame start
     - Frame taken by copies 0, 1, 2, 3
     - Result
   * - First set
     - 3.001 us
     - 1, 1, 1, 1
     - pass
   * - Well after a frame start
     - 5.852 us
     - 2, 2, 2, 2
     - pass
   * - Three microseconds before
     - 3.002 us
     - 3, 3, 3, 3
     - pass
   * - Just outside the interval
     - 2.008 us
     - 4, 4, 4, 4
     - pass
   * - Software rule
     - 6.704 us
     - 6, 6, 6, 6
     - pass
   * - Software rule, first set pending
     - 6.725 us
     - 8, 8, 8, 8
     - pass
   * - Just inside the interval
     - 1.996 us
     - 9, 9, 9, 9
     - reported
   * - One microsecond before
     - 1.002 us
     - 11, 11, 11, 11
     - reported
   * - At the synchronizer, first try
     - 23 ns
     - 13, 13, 13, 13
     - reported
   * - At the synchronizer, second try
     - 22 ns
     - 15, 16, 16, 16
     - reported

Every write outside the interval was loaded on one frame by all four copies, and ``STATUS`` showed the frames sent
in every copy after every case. In the RTL a write that ends 23 ns before a frame start still reaches every copy in
time, so the 2 us interval leaves wide room for software. The second try at the synchronizer split the stack by one
frame, which is the case the interval rules out. In the first try no core edge fell between the requests of copy 0
and copy 3, so the line started once copy 0 had the request and all four copies loaded on one frame.

You can change the delays and the select of the ``COMMIT`` write with plusargs in ``STACK_COMMIT_PLUSARGS``
(``+clock_hop_ps=``, ``+forward_lag_ps=``, ``+return_hop_ps=``, ``+commit_select=``). With
``+commit_select=7`` the write leaves out copy 3, and the run fails on every case because copy 3 never loads a
set.

The stack testbench takes the core period as the parameter ``CORE_PERIOD_PS``, which ``make stack-commit`` sets
from ``design.json``. Each clock's high half is the period halved and rounded down, and its low half the rest, so
every period of whole picoseconds runs exactly. A period that is not a multiple of 4 ps shifts the core clock by
half a picosecond, which keeps every APB edge off every core edge. The testbench refuses a core reset release on a
core edge and a clock hop that it cannot make exactly.

Results
-------

Release 1.4 runs the bench at the 833 ps of ``design.json``. Its release sign-off run (run AZ, commit f805410),
whose bank engines load their held splat, write register and readout entry behind clock gates, gave these
results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``design``, ``bench``
     - pass, 12 of 12 runs (16 items), latency 280 cycles, 2.0 cycles per pixel
   * - ``coverage``
     - pass, 100% of 529 lines, 98.4% of 186 branches
   * - ``mutants``
     - pass, 29 of 30 over all modules (bar 85%) and 19 of 20 in control logic (bar 70%)
   * - ``gatesim``
     - pass, 24 of 24 items on the synthesized and final netlists, from three random starts and all ones
   * - ``equiv``
     - pass, the final netlist equals the synthesized one and matches the RTL
   * - Scan shift simulation
     - pass on all eight chains of the final netlist
   * - Four-state check
     - pass on the RTL at 833 ps
   * - Stack simulation
     - pass at 833 ps, the cases in the table above
   * - Status window sweep
     - pass at 833 ps, the figures in the table above

The two survivors are the readout request register reset to 1 and the clock inverted at a readout entry gate,
both in the table below. In release 1.3's release run (run AV, commit cf8e444) the same checks passed, with
100% of 529 lines and 98.4% of 188 branches, and the mutants caught 30 of 30 over all modules and 19 of 20 in
control logic, the survivor being the readout request register. In release 1.2's release run
(run AM, commit e243b35) the bench, coverage (100% of 525 lines, 98.4% of 188 branches), gate-level bench, scan
shift, four-state check, stack simulation and status window sweep passed too, and the mutants caught 28 of 30 over
all modules and 19 of 20 in control logic.
Release 1.2's mutant survivors were a bank's held green register inverted and a readout request register reset to
1, both in the table below, and a normalizer sum bit stuck at 0 that is never 1. With ``period_ns`` set to 0.904 in a
scratch copy of release 1.2, and its cases regenerated, the bench passes all 12 runs and the stack simulation passes. The stack
simulation fails, as it should, with ``+commit_select=7`` at 833 and 904 ps.

The RTL of release 1.0 was frozen at commit fe61571. Release 1.1 adds the register file clock gates, release 1.2
its retiming, release 1.3 the bank engine's per-field select copies and release 1.4 the bank engine's clock
gates, which the plan lists among its changes after the freeze. In the release sign-off run of release 1.1
(run AE, 904 ps), the twelve bench
runs pass on the RTL and on the synthesized and final netlists, coverage reaches 100% of lines and 98.4% of
branches, and the mutant checks catch 30 of 30 over all modules and 19 of 20 in control logic. The one survivor is
the same mutant as in release 1.0. The final netlist is proved
equal to the synthesized one and matches the RTL. The workload gives 2.0 cycles per output pixel and a latency of
280 cycles, against limits of 2.0 and 288. On the final netlist the scan shift simulation passes on all eight
chains, and the four-state check passes on the RTL.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - ``status_reset`` at some periods
     - The run cannot place its releases where the APB period is a whole number of core periods (1,000 ps in the
       range from 800 to 1,000 ps), and it fails there. It also relies on ``now_ps``, which Verilator 5.046 rounds
       to whole nanoseconds, so each reset starts at least 1 ns ahead of the APB edge that asserts it.
   * - Mutant: a bank's readout request register resets to 1
     - No input sequence in functional mode can show it. The wrong request exists only while the core is in reset,
       and it reaches the bank's read valid three cycles after the release, when the readout clock is already gated
       off because no line runs. The clear sweep that follows writes every entry. The ``core_reset`` and
       ``resets_transfer`` runs with the mutant in every bank show the read valid pulse after each release and no
       readout edge that takes it.
   * - Mutant: the clock inverted at a bank engine gate's clock pin
     - The gate then loads its registers at the falling edge of the cycle in which its enable is high, half a
       cycle early. In a simulation without delays the data is stable through that cycle, so the registers take the
       same value, and the cycle that reads them sees it. No bench run can show it. The draw of release 1.4 leaves
       it alive at the readout entry gate of ``view1_bank[1]``.
   * - Edges that a clock gate lets through
     - A gate that opens more often than its enable asks changes no result, so no bench run can fail on it. The
       sign-off power run shows the edges at each gated pin, and the power breakdown lists each gate's share of
       the clock's edges.
   * - X and Z on outputs
     - Verilator has two states, so the bench's X checks cannot fire there. The four-state check in Icarus covers
       the control outputs after reset.
   * - Scan
     - The bench does not exercise scan. The scan shift simulation runs on the final netlist.
   * - Feedthrough delays in the stack simulation
     - The stack simulation takes fixed delays at the ends of their budgets. The delays of the routed block are
       checked by the stack timing, not simulated. The simulation cannot show a forward lag over its budget:
       runs outside the default with 100 ps and 1.5 ns of lag a hop passed as well.
   * - Width of the forbidden interval
     - The 2 us before a frame start are far wider than the design needs. In the stack simulation a write 23 ns
       before a frame start still loaded in all four copies together, and only a write at the synchronizer's edge
       split them. No run measures the least safe distance.
   * - ``tuser`` 64 to 99 cycles after a core reset
     - The specification leaves the outcome open, and no run places a ``tuser`` there.
   * - Frame start 30 to 36 cycles after an APB reset with a waiting status copy, or 14 to 26 cycles before the reset
     - The specification leaves the outcome to the phase of the two clocks, and no bench run places a frame start
       there. The status window sweeps do. At 833 ps and delays from 100 to 4000 ps the outcome changed only from
       31 to 35 cycles after the rise and from 15 to 19 cycles before the fall.
   * - Reset lengths in the fall sweep
     - The fall sweep uses one long reset and one second ``tuser`` for each phase, and the faulty copies run only
       from 13 cycles before to 3 cycles after the fall. A frame start near the fall of a minimum-length reset is
       not swept.
