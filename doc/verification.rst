Verification
============

The block is verified against a bit-exact reference model written from the specification. The model's generator
writes the stimulus and the expected output of every bench run into ``tests/cases``, and the self-checking
testbench replays them on the RTL. You run the whole set through the sign-off command:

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
     - Nearer, within and farther splats against the tolerance, and the weight limit of 127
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

In every run the bench also checks the fixed latency of 280 cycles from its own view of the input timebase, the
select rotation, every feedthrough, the OR of the return chain, PREADY during and after each reset, and that no
output beat leaves while the core is in reset. The workload run prints ``FIGURE cycles_per_pixel`` and
``FIGURE latency_cycles``.

Results
-------

The RTL is frozen at commit fe61571. In the full sign-off run on the final block (run T), every bench run passes
on the RTL and on the synthesized and final netlists, coverage reaches 100% of lines and 98.4% of branches, and
the mutant checks catch 30 of 30 over all modules and 17 of 20 in control logic. The final netlist is proved
equal to the synthesized one and matches the RTL. The workload gives 2.0 cycles per output pixel and a latency of
280 cycles, against limits of 2.0 and 288. On the final netlist the scan shift simulation passes on all eight
chains, and the four-state check passes on the RTL.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Mutant: a bank's readout request register resets to 1
     - No input sequence in functional mode can show it. The wrong request exists only while the core is in reset,
       and it reaches the bank's read valid three cycles after the release, when the readout clock is already gated
       off because no line runs. The clear sweep that follows writes every entry. The ``core_reset`` and
       ``resets_transfer`` runs with the mutant in every bank show the read valid pulse after each release and no
       readout edge that takes it.
   * - Mutant: the core starts a status copy while the APB side's acknowledge is still seen high
     - The specification leaves the one difference open. Without an APB reset, two frame starts lie at least 8,224
       cycles apart, or 72 across a core reset, and the handshake returns within 40 cycles. An APB reset holds back
       the copy of a frame start that comes during it. A frame start about 20 to 40 cycles after the reset ends then
       makes no copy in the design, which keeps the previous copy until the next frame start, while the mutant
       delivers the new copy at some APB clock phases. The copies may lag the core by up to one frame, and the
       specification does not say whether such a frame start makes a copy, so no check can tell the two apart.
   * - Mutant: the APB side lowers its status acknowledge while the request is still seen
     - The acknowledge then pulses, and the APB side copies the status a second time. The result differs only in
       the case above, for a frame start about 20 to 30 cycles after an APB reset ends, and the specification leaves
       that outcome open.
   * - X and Z on outputs
     - Verilator has two states, so the bench's X checks cannot fire there. The four-state check in Icarus covers
       the control outputs after reset.
   * - Scan
     - The bench does not exercise scan. The scan shift simulation runs on the final netlist.
   * - Broadcast COMMIT across four copies
     - Only one copy is simulated, so the timing rule of a broadcast COMMIT is specified and not simulated.
   * - ``tuser`` 64 to 99 cycles after a core reset
     - The specification leaves the outcome open, and no run places a ``tuser`` there.
   * - Status lag around an APB reset
     - The simulation of the clock crossing below showed the copies two frames behind the core for a whole frame,
       after an APB reset across two frame starts and a frame start within about 32 cycles of its end. The
       specification now states this exception. No bench run places a frame start there.

The two status mutants were compared with the design in a simulation of the clock crossing alone, at 904 ps and
5 ns and at up to twenty APB clock phases. It placed APB resets of 4 to 100 APB cycles across none, one or two frame
starts, with and without a core reset, and the next frame start at every cycle or every second cycle from 10 before
to 90 after the end of the APB reset, and it ran 900 random sequences of both resets and frame starts. The mutants
differ from the design only in the case given in the table, and there they show a newer copy, never an older one.
