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
       splats on one entry at every forwarding distance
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
       the reload of the last committed set
   * - ``apb_reset``
     - An APB reset in mid-traffic and at its minimum length, during a pending COMMIT, and across two frame starts
   * - ``resets_transfer``
     - Both resets together, and each reset at successive cycles across one configuration transfer
   * - ``ramp``
     - A full-line factor ramp and saturation of both factors at both ends
   * - ``apb``
     - Reset values, reads and writes, PSLVERR, the select rotation, the feedthroughs and the return chain
   * - ``status_reset``
     - A frame start inside each of three long APB resets, with the next ``tuser`` 24, 25 and 34 cycles after the
       release (no copy, no copy, a copy), and a ``tuser`` 24 cycles after a minimum-length APB reset without a
       waiting copy (a copy), each followed by two reads of ``STATUS``

In every run the bench also checks the fixed latency of 280 cycles from its own view of the input timebase, the
select rotation, every feedthrough, the OR of the return chain, PREADY during and after each reset, and that no
output beat leaves while the core is in reset. The workload run prints ``FIGURE cycles_per_pixel`` and
``FIGURE latency_cycles``.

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

The run below was made with Verilator 5.046 and the default delays. It simulates 116 us and 16 frames, and takes
about 25 s, of which the build takes 22 to 24 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Write ends before the frame start
     - Frame taken by copies 0, 1, 2, 3
     - Result
   * - First set
     - 3.002 us
     - 1, 1, 1, 1
     - pass
   * - Well after a frame start
     - 6.436 us
     - 2, 2, 2, 2
     - pass
   * - Three microseconds before
     - 3.001 us
     - 3, 3, 3, 3
     - pass
   * - Just outside the interval
     - 2.005 us
     - 4, 4, 4, 4
     - pass
   * - Software rule
     - 7.309 us
     - 6, 6, 6, 6
     - pass
   * - Software rule, first set pending
     - 7.298 us
     - 8, 8, 8, 8
     - pass
   * - Just inside the interval
     - 1.998 us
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

The stack testbench fixes its core period in a constant, so the script builds it from a copy in its work folder in
which that one line takes the core period from ``design.json``. The testbench makes its clock from two equal half
periods at a resolution of 1 ps, so an odd period runs 1 ps long while the testbench places its writes with the
period it was given. At 833 ps the error outgrows the 22 ns margin of the cases at the synchronizer, and those cases
fail on the testbench's own arithmetic. An odd period is therefore simulated at the even periods on either side of it,
832 and 834 ps for 833 ps. The table above was made at 904 ps.

Results
-------

Release 1.2 runs the bench at the 833 ps of ``design.json``. In its release sign-off run (run AI), 11 of the 12 runs
pass on the RTL. ``status_reset`` fails, because the testbench builds that run with APB reset start cycles chosen
for 904 ps, and at 833 ps its second reset ends after its third is due (see below). The sign-off command counts
coverage, draws mutants and runs the gate-level bench only when every run passes, so those checks are open as well,
and the gate-level bench shows the same single failure on both netlists (22 of 24 items pass). The same sign-off
command run on a copy of the project whose bench list leaves out ``status_reset`` passes the bench, coverage and
mutants: 28 of 30 mutants caught over all modules and 17 of 20 in control logic. On the netlists of run AH, whose
final netlist equals run AI's, the same copy passes the gate-level bench, 22 of 22 items. Its survivors are the two held
and request register mutants of the table below and the two status handshake mutants that only ``status_reset``
reaches, and one sum bit of a normalizer that can never be 1. The final netlist of run AI is proved equal to the
synthesized one and matches the RTL, the workload gives 2.0 cycles per output pixel and a latency of 280 cycles,
the scan shift simulation passes on all eight chains of the final netlist, and the four-state check passes on the
RTL. The stack simulation passes at 832 and 834 ps and fails, as it should, with ``+commit_select=7``.

The RTL of release 1.0 was frozen at commit fe61571. Release 1.1 adds the register file clock gates and release 1.2
its retiming, which the plan lists among its changes after the freeze. In the release sign-off run of release 1.1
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
   * - ``status_reset`` at 833 ps
     - The testbench builds the run with reset start cycles and ``tuser`` offsets chosen at 904 ps, so it fails
       at 833 ps whatever the design does, and coverage, mutants and the gate-level bench wait on it. Their
       figures at 833 ps come from a copy of the project without that run, and the status copy windows at
       833 ps from a sweep of ``tuser`` offsets that is not in the repository.
   * - Mutant: a bank's readout request register resets to 1
     - No input sequence in functional mode can show it. The wrong request exists only while the core is in reset,
       and it reaches the bank's read valid three cycles after the release, when the readout clock is already gated
       off because no line runs. The clear sweep that follows writes every entry. The ``core_reset`` and
       ``resets_transfer`` runs with the mutant in every bank show the read valid pulse after each release and no
       readout edge that takes it.
   * - Mutant: a bank's held splat register with its output inverted
     - Yosys reads the register as a load-or-hold multiplexer, and the inverted output also feeds the hold input,
       so the bit toggles in every cycle that the register holds. It is wrong one edge after the load and right
       again in the merge cycle, two edges after it, which is the only cycle that reads it. A bank never sees splats
       in two cycles in a row, so no input sequence shows it. A model of the same bit inverted for good changes the
       output of every run that carries pixels.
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
   * - Frame start 27 to 33 cycles after an APB reset with a waiting status copy, or 14 to 26 cycles before the reset
     - The specification leaves the outcome to the phase of the two clocks, and no run places a frame start there.

The status windows in the interface specification come from a simulation of the block's RTL outside the bench, at
904 ps and 5 ns. It placed the next ``tuser`` at every cycle from 5 before to 45 after the end of a long APB reset,
with and without a waiting copy, at eight core clock phases and five delays of the release after an APB clock edge,
and a frame start at every cycle from 45 before to 3 after the start of an APB reset. With a waiting copy the design
made no copy for a ``tuser`` up to 26 to 32 cycles after the release and a copy from 27 to 33 cycles on, depending
on the phase. The stated bound of 34 adds one cycle for a synchronizer that settles late. The same simulation with
either status handshake mutant applied to a copy of the RTL gave a newer copy for some ``tuser`` offsets from 16 to
32 cycles. For a release 200 ps after an APB clock edge, as the bench drives it, both mutants differ at 24 cycles
when the release comes early in a core cycle and at 25 when it comes late. The ``status_reset`` run places its
``tuser`` there, and both mutants fail it on the reads of ``STATUS`` after those two releases.

A simulation of the same kind at 833 ps made no copy for a ``tuser`` up to 30 to 35 cycles after the release and a
copy from 31 to 36 cycles on, so the stated bound is now 37. The window is set by the APB clock, and 37 cycles of
833 ps (30.8 ns) match 34 cycles of 904 ps (30.7 ns). A frame start up to 14 cycles before the fall always had its
copy sent after the reset, no dropped set loaded at a frame start more than 6 cycles after the fall, and every copy
reached the registers within 17.5 ns of the later of its ``tuser`` and the release, so the other figures hold at 833
ps. The ``status_reset`` run keeps the reset times and ``tuser`` offsets that were chosen at 904 ps, and it fails at
833 ps. Its second reset, 2,941 APB cycles from core cycle 523, ends at cycle 18,180, after the third reset is due
at cycle 17,094. The testbench asserts the third reset in the same time step as the release, so the APB domain stays
in reset to the end of the run and seven accesses never complete. Its ``tuser`` 34 cycles after the last release
also falls inside the new window.
