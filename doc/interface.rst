Glaslyn-VIU interface
=====================

This page gives everything that can be seen at the ports and registers of the hard macro ``viu``. You can verify
the block from it together with the arithmetic in the plan (sections Splat generator to Blend). Times are in
core clock cycles of 833 ps unless an APB clock cycle is named.

Ports
-----

Input ports on the west and east edges are on M4. Ports on the north and south edges are on M5, and each north
pin stands at the same x as its south twin.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     - west, centre
     - Core clock, 833 ps
   * - ``s0_axis_tvalid``
     - 1
     - in
     - west, north half
     - View 0 pixel valid
   * - ``s0_axis_tdata``
     - 48
     - in
     - west, north half
     - View 0 pixel: R in 9:0, G in 19:10, B in 29:20, disparity (unsigned 8.4) in 41:30, 47:42 unused
   * - ``s0_axis_tuser``
     - 1
     - in
     - west, north half
     - First pixel of a frame
   * - ``s0_axis_tlast``
     - 1
     - in
     - west, north half
     - Last pixel of a line
   * - ``s1_axis_tvalid``, ``s1_axis_tdata``, ``s1_axis_tuser``, ``s1_axis_tlast``
     - 1, 48, 1, 1
     - in
     - west, south half
     - View 1 stream, as view 0
   * - ``m_axis_tvalid``
     - 1
     - out
     - east, centre
     - Output pixel valid
   * - ``m_axis_tdata``
     - 32
     - out
     - east, centre
     - Output pixel: R in 9:0, G in 19:10, B in 29:20, fill flags in 31:30
   * - ``m_axis_tuser``
     - 1
     - out
     - east, centre
     - First output pixel of a frame
   * - ``m_axis_tlast``
     - 1
     - out
     - east, centre
     - Last output pixel of a line (output column 3839)
   * - ``scan_en``
     - 1
     - in
     - east
     - Scan shift enable, also the test enable of every clock gate but the register files'
   * - ``test_mode``
     - 1
     - in
     - east
     - Bypasses both reset synchronizers, and holds the register files' clock gates open
   * - ``scan_in``
     - 8
     - in
     - east
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - east
     - Scan chain outputs
   * - ``apb_pclk_in``
     - 1
     - in
     - north
     - APB clock, 5 ns
   * - ``apb_pclk_out``
     - 1
     - out
     - south
     - Buffered ``apb_pclk_in`` for the copy below
   * - ``apb_presetn_in``
     - 1
     - in
     - north
     - APB reset, active low
   * - ``frame_rstn_in``
     - 1
     - in
     - north
     - Core reset, active low
   * - ``apb_psel_in``
     - 4
     - in
     - north
     - One select for each copy of the stack, bit 0 is this copy
   * - ``apb_penable_in``, ``apb_pwrite_in``
     - 1, 1
     - in
     - north
     - APB enable and write
   * - ``apb_paddr_in``
     - 12
     - in
     - north
     - APB byte address, bits 1:0 ignored
   * - ``apb_pwdata_in``
     - 32
     - in
     - north
     - APB write data
   * - ``apb_presetn_out``, ``frame_rstn_out``, ``apb_penable_out``, ``apb_pwrite_out``, ``apb_paddr_out``, ``apb_pwdata_out``
     - 1, 1, 1, 1, 12, 32
     - out
     - south
     - The ``_in`` ports passed through unchanged
   * - ``apb_psel_out``
     - 4
     - out
     - south
     - ``{apb_psel_in[0], apb_psel_in[3:1]}``
   * - ``apb_prdata_in``, ``apb_pready_in``, ``apb_pslverr_in``
     - 32, 1, 1
     - in
     - south
     - Return chain from the copy below, tied low under the bottom copy
   * - ``apb_prdata_out``, ``apb_pready_out``, ``apb_pslverr_out``
     - 32, 1, 1
     - out
     - north
     - Return chain towards the bus master

The return chain is a combinational OR. Each ``_out`` bit is the OR of its ``_in`` bit and this copy's own bit. The
own bits are driven from registers and, from the first ``apb_pclk_in`` edge after power-up, are low unless this copy
is selected, so the chain adds one OR gate and the wires between the pins. The forward ``_out`` ports are buffered
copies of their ``_in`` ports.

Input streams
-------------

The input streams have no ``tready``. The block takes a pixel whenever ``tvalid`` is high in a cycle that the
timebase expects it, and never stalls the source.

Timebase
^^^^^^^^

A line starts with the first view 0 pixel that arrives while the timebase is idle. If that cycle is T0, the
timebase expects view 0 of input column j in cycle T0 + 2j and view 1 of column j in cycle T0 + 2j + 1, for j from
0 to 4095. It then runs 32 more cycles with no slots (the flush) and returns to idle. A line therefore takes
8,224 cycles at least, and the sources must leave at least 32 cycles of blanking after the last view 1 pixel of a
line. The rectifier's line period of 9,600 cycles leaves 1,408.

.. list-table:: What happens to a pixel
   :header-rows: 1

   * - Case
     - Result
   * - View 0 pixel in a view 0 slot, or view 1 pixel in a view 1 slot
     - Taken as column j of that view
   * - No pixel in a slot
     - That column of that view contributes nothing
   * - View 0 pixel in a view 1 slot, view 1 pixel in a view 0 slot, or any pixel in the flush
     - Dropped, ``OFF_SLOT`` counts it
   * - View 1 pixel while the timebase is idle
     - Dropped, ``OFF_SLOT`` counts it
   * - Any pixel while the block waits for a frame start
     - Ignored and not counted
   * - ``tlast`` on a taken pixel of a column other than 4095, or a taken pixel of column 4095 without ``tlast``
     - The pixel is used, ``TLAST_ERRORS`` counts it
   * - ``tuser`` on a taken view 0 pixel of a column other than 0
     - Early frame start, described below
   * - ``tuser`` on a view 1 pixel
     - Not read

A view 0 pixel with ``tuser`` that starts a line begins a frame and resets the row count. A view 0 pixel without
``tuser`` that starts a line begins the next line of the current frame.

Early frame start
^^^^^^^^^^^^^^^^^

A view 0 pixel with ``tuser`` in a column other than 0 is dropped and counted in ``EARLY_TUSER``, with no ``tlast``
check. The timebase then runs the rest of the line with every slot empty, so that the readout clears the window and
the output line still has 3,840 pixels at the fixed latency. Every pixel from the early ``tuser`` to the end of the
flush is ignored and not counted. A view 1 pixel in the cycle of a view 0 ``tuser``, early or ending a wait, counts
in ``OFF_SLOT``. After the flush the block ignores every pixel until the next ``tuser`` on a view 0 pixel, which
starts a frame. One frame of the source is lost, so that the stitcher sees four copies that restart together on the
following frame.

Output stream
-------------

Output column c of a line (0 to 3839) comes from input column c + 128. It leaves in cycle T0 + 2(c + 128) + 280,
exactly 280 cycles after view 0 of its input column entered. There is one output pixel every two cycles and
3,840 pixels a line. The first output pixel of the first line of a frame carries ``tuser``, and output column 3839
carries ``tlast``. ``m_axis_tvalid`` is low in every other cycle. The output has no ``tready``.

.. list-table:: Fill flags, ``m_axis_tdata[31:30]``
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - Both views present, colour blended by the interpolation factor
   * - 1
     - Only view 0 present, its colour passed alone
   * - 2
     - Only view 1 present, its colour passed alone
   * - 3
     - Neither view present, the last output colour of this line with flags 0 to 2 repeated (black before the first)

Registers
---------

The registers are 32 bits wide at word addresses. Unused bits read 0 and writes to them are ignored. Outside an
APB reset the slave adds exactly one wait state, so ``PREADY`` rises in the second cycle of the access phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5649_5501
     - Block identifier
   * - 0x004
     - ``FACTOR_START``
     - RW
     - 0x80
     - 7:0, interpolation factor at column 0, unsigned integer
   * - 0x008
     - ``FACTOR_STEP``
     - RW
     - 0x0000
     - 15:0, factor increment per column, signed, in units of 1/256
   * - 0x00C
     - ``DEPTH_TOL``
     - RW
     - 0x010
     - 11:0, depth tolerance, unsigned 8.4 columns
   * - 0x010
     - ``COMMIT``
     - WO
     - 
     - Any write commits ``FACTOR_START``, ``FACTOR_STEP`` and ``DEPTH_TOL``, reads 0
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - 0, commit pending; 31:16, frame count
   * - 0x018
     - ``OFF_SLOT``
     - RO
     - 0
     - 15:0, pixels dropped off their slot, saturating
   * - 0x01C
     - ``TLAST_ERRORS``
     - RO
     - 0
     - 15:0, misplaced or missing ``tlast``, saturating
   * - 0x020
     - ``EARLY_TUSER``
     - RO
     - 0
     - 15:0, early frame starts, saturating

An access to any other address completes with ``PSLVERR`` high, reads 0 and changes nothing. A write to a
read-only register also completes with ``PSLVERR`` high and changes nothing. ``COMMIT`` reads 0 without error.

``STATUS[31:16]`` and the three error counters are copies that the core sends to the APB side at every frame start,
so they lag the core by up to one frame. A copy reaches the registers within four APB cycles after its ``tuser``.
Each copy includes the errors of its frame start's own cycle. A core reset leaves the last copy in the registers
until the first frame start after it sends a new one. A copy that has not reached the registers when
``frame_rstn_in`` falls may be lost, and the registers then keep the copy before it. The frame count counts frame
starts since the last core reset, including the one that made the copy, and wraps. ``STATUS[0]`` is live on the APB
side.

An APB reset is the exception. The first frame start while ``apb_presetn_in`` is low, or up to 13 cycles before it
falls, has its copy sent after the reset, and that copy reaches the registers within four APB cycles after
``apb_presetn_in`` rises. Later frame starts in the same reset make no copy, except that a core reset drops the
waiting copy and lets the next frame start take its place. While the waiting copy is being sent, a frame start up to
29 cycles after the rise makes no copy either, and the copies then lag the core by two frames until the next frame
start. A frame start 37 or more cycles after the rise always makes its copy, and one 30 to 36 cycles after it may or
may not, depending on the phase of the two clocks. A frame start 14 to 26 cycles before the fall either has its copy
sent after the reset in the same way or has it cleared by the reset. Where no copy is sent after the reset, every
frame start from the rise on makes its copy, which reaches the registers within four APB cycles after the later of
its ``tuser`` and the rise. These counts are core cycles from the cycle in which ``apb_presetn_in`` changes to the
cycle of the ``tuser``.

Configuration commit
--------------------

The core renders with an active set of the three configuration values. Software changes it in three steps:

1. Write ``FACTOR_START``, ``FACTOR_STEP`` and ``DEPTH_TOL`` (in any order, and only those that change).
2. Write ``COMMIT``. This copies the three registers into a queue register at once and sets ``STATUS[0]``.
3. The block sends the queued set to the core, which copies it into its active set at the next frame start and
   acknowledges it. The acknowledge returns within four APB cycles after that frame start. ``STATUS[0]`` then
   clears unless a set is queued, which takes effect at the next frame start. A ``COMMIT`` that completes within
   five APB cycles after a frame start that loads a set, the first one after a core reset included, replaces a set
   queued behind it. One that completes more than eight APB cycles after that frame start is queued behind it, and
   in between either can happen.

Every pixel of a frame uses one active set. A ``COMMIT`` written while an earlier set is still on its way is held
in the queue register until the block sends it, and a later ``COMMIT`` replaces it until then. The core therefore
gets the earlier set and then the last set queued before the send at the next frame start. Register writes after a
``COMMIT`` never reach the set that it queued.

A ``COMMIT`` takes effect at the first frame start that comes at least 2 us after the write, provided that
``STATUS[0]`` was clear before the write and at least three APB cycles after the last fall of ``frame_rstn_in``.
It may take effect at an earlier frame start within those 2 us. To switch
all four copies on the same frame, wait until ``STATUS[0]`` is clear in every copy, then write ``COMMIT`` once with
all four select bits high. Time the write from one copy's frame count, which reaches ``STATUS`` within four APB
cycles of a frame start: read ``STATUS`` until the count changes, and write at once. The write is then at least
2 us before the next frame start and far from both. The 2 us count from the access phase in which the bus master
sees ``PREADY`` high. A broadcast write in the 2 us before a frame start is not allowed, because each
copy synchronizes it separately and the copies can then differ by one frame.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two splats of one view on one window entry
     - Applied in source order. The later splat sees the entry that the earlier one left.
   * - A splat and a readout clear on one window entry
     - A splat from an earlier source column is in the readout's data. A splat from a later source column is applied
       to an empty entry.
   * - The two targets of one splat
     - Adjacent columns, always in different banks, applied in the same cycle
   * - An APB register write and the frame-start copy
     - The write goes to the APB registers only. The core copies only a queued set, never the live registers.
   * - ``COMMIT`` while a set is on its way
     - Queued, and replaced by a later ``COMMIT`` until it is sent
   * - Broadcast ``COMMIT`` (all select bits high)
     - Every copy queues the same set. The timing rule above makes them apply it on the same frame.
   * - Register write and read on one cycle
     - Impossible on APB, one transfer at a time

Resets
------

Both resets are asserted asynchronously and released through a reset synchronizer of their own domain. The registers
behind each synchronizer take their reset values at the next edge of its clock. No port takes a transfer while the
logic behind it is in reset. ``PREADY`` stays low for a selected copy while the APB domain is in reset, which
extends the access until the reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``frame_rstn_in`` low
     - 8 core cycles
     - Clears the core pipeline, the timebase, the error counters and the frame count, and returns the active set to
       the reset values. After release the bank engines clear all 64 entries of every bank, which takes 70 cycles,
       and the block then waits for a frame start. ``m_axis_tvalid`` is low from the first ``core_clk`` edge after
       ``frame_rstn_in`` falls, and unknown before the first ``core_clk`` edge after power-up, until the first
       output pixel of that frame. The first frame start loads the set last sent to the core, if one is held on
       the APB side, and a set queued behind it at the next frame start. Software sees ``STATUS[0]`` set from
       three APB cycles after ``frame_rstn_in`` falls until that load. A read in those three cycles may still
       show it clear.
   * - ``apb_presetn_in`` low
     - 4 APB cycles
     - Returns the APB registers and the status copies to their reset values and drops a queued set. A transfer
       in progress waits with ``PREADY`` low and completes after the reset on the reset registers, so a write,
       ``COMMIT`` included, takes effect then. The reset leaves the core running on its active set until the
       next ``COMMIT``. A set that was on its way when the reset came may still be loaded by the core at a frame
       start within 20 core cycles after ``apb_presetn_in`` falls, because the holding register that the core
       reads keeps its value. A later frame start keeps the active set. After this reset no set is committed,
       unless a ``COMMIT`` in progress completes after it, so a later core reset alone brings the reset values.
   * - Both
     - Both lengths
     - The block starts as after power-up

A ``tuser`` at least 100 core cycles after ``frame_rstn_in`` rises starts a frame. One within the first 64 cycles
is always ignored, one in between may be, and an ignored one leaves the block waiting for the next ``tuser``. An APB access may start in the cycle after ``apb_presetn_in`` rises. Its
``PREADY`` comes after the synchronizer has released the APB domain, three APB cycles later at most.

Scan
----

In shift mode (``scan_en`` high) the eight chains shift from ``scan_in[k]`` to ``scan_out[k]`` on the rising edge of
their clock. Chains 0 to 6 hold core flops and shift on ``core_clk``. Chain 7 holds the APB flops and shifts on
``apb_pclk_in``. ``test_mode`` high makes both reset synchronizers pass ``frame_rstn_in`` and ``apb_presetn_in``
straight through, and holds both clock gates of every register file open. Hold ``test_mode`` high through shift and
capture. The register files are not in a chain, and a scan test does not keep their contents, because their
enables come from flops that shift. The chain lengths and inversions are given in the flow's scan report.
