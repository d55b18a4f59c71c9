Glaslyn-VIU design plan
=======================

Glaslyn-VIU is the view interpolation unit of an eight-camera stereo panorama chip. You receive it as one ASAP7
hard macro, ``viu``. From release 1.2 on it is clocked at 833 ps (1.2 GHz), a faster grade than the specification's
904 ps, in the same footprint and with the same pins and latency. Each copy renders one eye's half-panorama of
3,840 by 3,840 pixels at 30 frames a second, and the chip stacks four copies north to south. A copy takes two
rectified source views on its west edge, splats every source pixel into two target columns of a per-view
accumulation window, and reads the finished columns out through a normalizer and a blend to one 32-bit stream on
its east edge. An APB slave on its own clock holds the configuration. The ports, registers and everything else that
you can see from outside are in the interface description. This page gives the arithmetic, the schedule, the
physical plan and the flow.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - Input stage
     - ``viu_input``
     - 1
     - Registers both streams, runs the timebase, counts errors, accumulates the interpolation factor
   * - Splat generator
     - ``viu_splat``
     - 2
     - Shift, target columns, weights and weighted colours of one view
   * - Bank engine
     - ``viu_bank``
     - 8
     - Read-modify-write with depth test and forwarding, readout read and clear, clear sweep
   * - SRAM wrapper
     - ``viu_sram``
     - 8
     - ``fakeregfile_64x64``, two ports, 64 words of 64 bits
   * - Readout
     - ``viu_readout``
     - 1
     - Column pointer, readout requests, entry gather, factor of the output column
   * - Normalizer
     - ``viu_normalize``
     - ``NORM_LANES``
     - Reciprocal table, three multiplies, rounding and saturation
   * - Blend
     - ``viu_blend``
     - 1
     - Mix of the two views, one-view fill, last-valid repeat, output register
   * - Registers
     - ``viu_regs``
     - 1
     - APB slave, register file, select rotation, return chain, feedthroughs
   * - Clock crossing
     - ``viu_cdc``
     - 1
     - Configuration to the core at frame start, status to the APB side
   * - Wrappers
     - ``viu_sync``, ``viu_reset_sync``, ``viu_clock_gate``
     -
     - Two-flop synchronizer, reset synchronizer, integrated clock gate

``NORM_LANES`` is 1 or 2. With two lanes each view has its own normalizer. With one lane the single normalizer
takes view 1 and view 0 in alternate cycles, which it can because the readout delivers them one cycle apart. The
latency and throughput are the same.

Interpolation factor
^^^^^^^^^^^^^^^^^^^^

The factor is accumulated with eight fraction bits so that a slow ramp does not wrap. With ``FACTOR_START`` = S
(unsigned, 8 bits) and ``FACTOR_STEP`` = K (signed, 16 bits, in units of 1/256), the accumulator at input column j
is

    acc(j) = 256 S + K j

and the factor is a(j) = acc(j) >> 8 (arithmetic shift, so rounding towards minus infinity), clamped to 0 to 255.
The accumulator needs 29 bits with sign.

Splat generator
^^^^^^^^^^^^^^^

All quantities below are integers. Disparity d and shifts are in sixteenths of a column, and a disparity above 2048
(128.0 columns) is clamped to 2048 first.

View 0 uses the factor of its own column, a0 = a(j). View 1 sees the scene point that view 0 sees at column
j + d, so it uses the factor there:

    a1 = (16 acc(j) + K d) >> 12, clamped to 0 to 255

For a whole-column disparity a1 equals a(j + d/16) exactly, so both views of one scene point are shifted by the same
factor. The shifts are

    s0 = (d a) >> 8,  with a = a0 for view 0 and a = a1 for view 1
    s1 = d - s0

and the target position in sixteenths is p = 16 j - s0 for view 0 and p = 16 j + s1 for view 1. For a scene point
at view 0 column j0 and view 1 column j0 - d/16, both give 16 j0 - s0, so the two warps meet.

With f = p mod 16 and c = floor(p / 16), the splat has two targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Column
     - Weight w
     - Issued when
   * - first
     - c
     - 16 - f
     - always (w is 1 to 16)
   * - second
     - c + 1
     - f
     - f is not 0

A target is discarded unless its column lies in 128 to 3967, because no readout would ever clear it. Every target
lies within 128 columns of its source. Each issued target carries d, w and the weighted colours (w R) >> 2,
(w G) >> 2 and (w B) >> 2 (12 bits each). A missing source pixel issues nothing.

Window and entry
^^^^^^^^^^^^^^^^

Each view has a window of 256 columns in four banks. Column t lives in bank t mod 4 at entry (t >> 2) mod 64. The
two targets of a splat are adjacent columns, so they always lie in different banks.

.. list-table:: Entry, 64 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - D
     - Disparity of the nearest splat, 8.4
   * - 51:45
     - W
     - Weight sum in sixteenths, 0 means empty
   * - 44:30
     - B sum
     - Sum of (w B) >> 2
   * - 29:15
     - G sum
     - Sum of (w G) >> 2
   * - 14:0
     - R sum
     - Sum of (w R) >> 2

The sums fit 15 bits because W never passes 127 and each term is at most w times 1023 over 4.

Depth test
^^^^^^^^^^

A larger disparity is nearer. With the tolerance T from ``DEPTH_TOL``, a target (d, w, colours) meets the entry
(D, W, sums) as follows, in this order:

1. W is 0: the entry becomes (d, w, colours).
2. d > D + T (nearer): the entry becomes (d, w, colours).
3. d + T < D (farther): the target is discarded.
4. W + w > 127: the target is dropped.
5. Otherwise the target accumulates: W + w, each sum plus its colour, and disparity max(D, d).

Normalizer
^^^^^^^^^^

The normalizer returns each colour sum to a 10-bit colour. The reciprocal table has 128 entries of 19 bits,
defined for W from 1 to 127 as

    recip(W) = (2^19 + W) div (2 W)

which is 2^18 / W rounded half up, so the sums times recip(W) carry 16 fraction bits. Entry 0 is 0 and is never
used. Each colour is

    n = min(1023, (sum x recip(W) + 2^15) >> 16)

which rounds half up. A single full-weight splat of colour x stores 4x with W = 16, and recip(16) = 2^14, so it
returns x exactly. An entry with W = 0 is empty. The readout passes only W and the sums to the normalizer, since nothing after the
window reads the disparity.

Blend
^^^^^

Output column c comes from window column t = c + 128 and uses the factor a = a(t). With n0 and n1 the normalized
colours of view 0 and view 1:

.. list-table::
   :header-rows: 1

   * - View 0
     - View 1
     - Colour
     - Flags
   * - present
     - present
     - (n0 (256 - a) + n1 a + 128) >> 8
     - 0
   * - present
     - empty
     - n0
     - 1
   * - empty
     - present
     - n1
     - 2
   * - empty
     - empty
     - the last colour of this line with flags 0 to 2, 0 before the first
     - 3

A factor of 0 gives view 0 alone and 255 gives almost all of view 1, matching the shifts above.

Schedule
--------

The pipeline has no stalls. Every stage runs on the timebase, and the bank ports are shared by time slots.

Pipeline
^^^^^^^^

The table counts cycles from cycle T, in which view 0 of input column j enters on ``s0_axis_tdata``. View 1 of the
same column enters in T + 1 and runs one cycle behind through every stage up to the bank. The readout of window
column t = j - 128 rides on the same timebase.

.. list-table::
   :header-rows: 1

   * - Cycle
     - View 0 splat of column j
     - Readout of column t = j - 128
   * - T
     - Pixel at the port
     -
   * - T + 1
     - Input register, slot check, acc(j)
     -
   * - T + 2
     - Disparity clamp, K d for view 1
     -
   * - T + 3
     - Factor a0 or a1
     -
   * - T + 4
     - Product d a, shift s0
     -
   * - T + 5
     - Position p, targets, weights, range check
     -
   * - T + 6
     - Weighted colours, tolerance bounds, bank of each target
     -
   * - T + 7
     - Bank crossbar
     -
   * - T + 8
     - Bank engine register, read address on view 0 bank
     - View 1 read address on bank t mod 4 of view 1
   * - T + 9
     - Read data, forward, depth test, add
     - View 0 read address, view 1 read data and forward
   * - T + 10
     - Write data on view 0 bank
     - View 1 entry registered, view 1 clear on the write port, view 0 read data and forward
   * - T + 11
     -
     - View 0 entry registered, view 0 clear on the write port
   * - T + 12 to T + 23
     -
     - Gather, normalize, blend, spare stages
   * - T + 24
     -
     - Output register, pixel on ``m_axis_tdata``

An address or data value "on" a port in cycle X is registered at the start of X and taken by the SRAM at the edge
that ends X. The output leaves in T + 24 for source column j = t + 128, so output column c = t - 128 leaves
24 + 256 = 280 cycles after view 0 of its input column t entered. The implementation may move stages among the
unit boundaries, but the SRAM read of the view 0 splat of column j must stay at the edge that ends T + 8, and the
latency is exactly 280.

Bank ports
^^^^^^^^^^

Let P be the edge at which the view 0 splat of source column j reads its bank (the end of T + 8). Each bank sees a
splat of its view every two cycles at most, with its read at an edge of one parity and its write two edges later,
of the same parity. The readout uses the read and write ports of that bank at the edges of the other parity.

.. list-table::
   :header-rows: 1

   * - Edge
     - View 0 banks
     - View 1 banks
   * - P
     - Splat of j reads
     - Readout of t reads
   * - P + 1
     - Readout of t reads
     - Splat of j reads
   * - P + 2
     - Splat of j writes
     - Readout of t writes the clear
   * - P + 3
     - Readout of t writes the clear
     - Splat of j writes

So a view 0 bank reads and writes splats at P, P + 2, ... and serves the readout at P + 1, P + 3, ..., and a view 1
bank the other way round. Two requests never meet on one port.

Window reuse
^^^^^^^^^^^^

Window column t of view 0 collects splats from sources t to t + 128. The last of these, source t + 128, writes at
P + 2, after the readout read at P + 1. The bank engine therefore forwards the merged entry of that splat, which is
in its write register during the cycle after P + 1, into the readout data. The clear at P + 3 then follows the
splat's write.

Window column t of view 1 collects splats from sources t - 128 to t, all written long before P. Its slot is reused
by window column t + 256, whose first splat comes from source t + 128 with a shift of 128 columns. That splat reads
at P + 1 and writes at P + 3. The readout reads view 1 at P and writes its clear at P + 2, before the new splat's
write. The new splat reads at P + 1 before the clear lands, so the bank engine forwards the clear to it and it
sees an empty entry. Reading view 1 later than P would let its clear land after the new splat and erase it.

Forwarding
^^^^^^^^^^

The SRAM returns the old word when a read and a write meet on one address at one edge. The bank engine corrects
every read in the cycle after it, in this order of priority:

.. list-table::
   :header-rows: 1

   * - Read
     - Condition on the same entry
     - Data used
   * - Splat at edge R
     - Readout read at R - 1, clear still to come at R + 1
     - Empty entry
   * - Splat at edge R
     - A write (splat, clear or sweep) at R
     - The data of that write
   * - Readout at edge X
     - Splat read at X - 1, write still to come at X + 1
     - The merged entry of that splat
   * - Readout at edge X
     - A write at X
     - The data of that write
   * - Either
     - None of these
     - The SRAM's read data

Two splats of one view on one entry come at least two edges apart, so a splat can never meet a merge of the same
view that is still in flight beyond those listed.

Latency
^^^^^^^

The latency L counts from the cycle in which view 0 of input column t enters to the cycle in which output column
t - 128 leaves. It has two parts: 256 cycles until source column t + 128, the last that can reach column t, has
entered, and 24 cycles of pipeline from there, as in the pipeline table. L = 280 for every pixel and every setting,
against the limit of 288. A missing pixel or a protocol error changes no schedule.

Clock crossing
--------------

The APB side holds the three configuration registers, a queue register Q with a queued flag, and a holding
register H that the core reads. The core holds its active set A and a loaded flag, which is also its acknowledge.
The request ``req`` and acknowledge ``ack`` are levels, each synchronized by two flops in the receiving domain.

.. list-table::
   :header-rows: 1

   * - Event
     - Action
   * - ``COMMIT`` write
     - Q takes the configuration registers, queued is set
   * - queued, ``req`` low and ``ack`` seen low
     - H takes Q, ``req`` rises, queued clears
   * - queued, ``req`` high and ``ack`` seen high
     - ``req`` falls, so that the core lets go of H
   * - Core, frame start with ``req`` seen high and not loaded
     - A takes H, loaded (``ack``) rises
   * - Core, ``req`` seen low
     - loaded (``ack``) falls, A stays

H changes only while ``req`` is low and ``ack`` is seen low, and so never while the core may copy it. H has no
reset, so an APB reset never changes it under the core. ``STATUS[0]`` is queued, or ``req`` differing from the
seen ``ack``.

A core reset returns A to its reset values and clears loaded. If ``req`` is still high, the core loads H again at
its first frame start. An APB reset drops ``req`` and queued. The core then lets go of H and keeps A.

Status goes the other way with the same kind of four-phase handshake. In the cycle after every frame start, if the
previous transfer has finished, the core copies the frame count and the three error counters into a status holding
register and raises its request. The APB side copies the holding register when it sees the request, and
acknowledges. The status holding register has no reset, so a core reset never changes it under the APB side.

An APB reset takes ``req`` low at the first APB clock edge after ``apb_presetn_in`` falls, and the core sees it low
two or three core edges later. A frame start in that time, at most 10 core cycles, can still load H, which is a set
that software committed. The interface allows 20 cycles for it.

Every other signal that crosses is one of these handshakes, a reset, or a static mode input.

Clock gating
------------

Each clock gate is an ASAP7 integrated clock gate behind ``viu_clock_gate``. The register files' gates take
``test_mode`` as their test enable and every other gate takes ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
   * - Configuration registers
     - ``apb_pclk``
     - A register write, or APB reset
   * - Queue and holding registers
     - ``apb_pclk``
     - A ``COMMIT`` write or a load of H
   * - Splat generators
     - ``core_clk``
     - Line running or flush, or core reset
   * - Readout, normalizers and blend
     - ``core_clk``
     - Line running or flush, or core reset
   * - Register file read port, one a bank
     - ``core_clk``
     - A splat or readout request, which reads at the edge that ends the cycle
   * - Register file write port, one a bank
     - ``core_clk``
     - The write enable: a sweep, a clear or a merged splat
   * - Held splat, one a bank
     - ``core_clk``
     - ``splat_valid``, the bank's splat from the crossbar
   * - Write register, one a field of each bank (five)
     - ``core_clk``
     - The field's ``load_write`` copy, which follows ``merge_splat``
   * - Readout entry, one a bank
     - ``core_clk``
     - ``merge_readout``

Each enable includes the domain's reset where the gated registers reset synchronously, so that a reset reaches
them with the line stopped. The readout gate needs no term for the output pipeline, because the last pixel of a
line leaves 10 cycles before the flush ends.

In each bank engine the held splat, the write register and the readout entry load only behind their gates, and
have no load-or-hold multiplexer. The valid bits, the write enable, the request, merge and sweep registers and
the select copies stay on the free-running clock, so that a write or clear is never repeated. A clear or sweep
write takes its zero data after the write register, at the macro's data pins, so the write register keeps the
last merge for the forwarding. The readout entry is read only in the cycle after its load, with ``read_valid``,
so it may hold between readouts.

The enables of the write register and readout entry gates are registers. The held splat's enable is the OR of
the two bank hit registers of the splat generator, which crosses the band to the bank, and it is timed at the
gate's clock pin like any other setup path in both modes.

A register file port is used in about 28% of the workload's cycles, and its Liberty view charges every clock edge.
Each port's gate therefore lets an edge through only at the end of a cycle in which the port reads or writes. The
macro holds its read data between reads, so a port without an edge behaves as one with its enable low. The gates
stand beside the macro's clock pins and take the strongest size, because each pin loads its gate with 25 fF. The
gate's clock pin sees the edge before the macro pin, and the enable, which comes from flops of the bank engine, is
timed at the gate. A port's gate must take its clock from the free-running core clock and never from behind another
gate, which could be closed at the port's edges. The clock tree script checks this.

In shift mode ``test_mode`` holds both gates of every register file open, so each macro clock pin sees every edge
of ``core_clk``, as it did before the gates. The read and write enables then come from scan flops that are
shifting, so the register files' contents are not kept through a scan test. Capture (``test_mode`` high and
``scan_en`` low) sees the same open gates, so a fault on a register file gate's enable pin cannot be caught by a
scan pattern.

A gate that opens more often than its enable asks changes no result, so no bench run can show it, and only the
power run sees it.

The input stage's 293 registers, at 17% output activity, stay on the free-running clock. They are not gated,
because the estimate for the bank engines met the power target alone, and because their load enable is the input
stream's ``tvalid``, which would reach a gate 360 ps into the cycle.

Reset
-----

Every flop but the reset synchronizers' has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. The synchronizers assert asynchronously and release after two edges of their clock. ``test_mode``
selects the raw reset in place of each synchronizer's output.

After the core reset ends, each bank engine writes zeros to its 64 entries, one a cycle. The input stage waits for
the sweep to end and then for a frame start.

Floorplan
---------

The outline was sized from the first synthesis, and it stays fixed in later releases so that the chip's
footprint and pin positions do not move. The first synthesis gave 36,040 cells covering 4,661 um2, and the eight
register files cover 1,873 um2, so a core at 54% utilization needs 12,100 um2. A 3:2 die of that area on the
0.432 um grid of the sites and tracks, with a core 1.35 um inside it on the west and east and a whole number of
0.27 um rows high (1.404 um inside on the north and south), gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 138.672 by 92.448 um (3:2)
   * - Core
     - 135.972 by 89.640 um
   * - Utilization at the floorplan
     - 53.6% of cells and macros, 54.3% with taps
   * - Register file
     - 8.36 by 28.0 um, pins on one long edge on M4
   * - Halo around each register file
     - 1.08 um
   * - Channel between the two macros of a pair
     - 20.0 um
   * - Gap between the two pairs of a row
     - 5.4 um

Data runs west to east. View 0's four register files stand in a row against the north core edge and view 1's
against the south edge, centred east to west. Each row is two facing pairs. The west macro of a pair (bank 0 or 2)
is mirrored about y so that its pins face east, and the east macro (bank 1 or 3) stays in R0 with its pins facing
west. Both pin edges of a pair therefore face the 20 um channel that holds the two bank engines. A bank engine
has about 230 flops and its adders, about 130 um2 with hold buffers, so a channel of 20 by 28 um holds both at
about 50% density, with room for the 290 pin connections.

The band between the two rows carries the splat packets east to the channels and the readout entries to the
normalizers, which the placer puts in the east third beside the blend. The input stage lies near the west end of
the band. The splat generators sit in the west third, view 0 north and view 1 south.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ``core_clk`` at the centre, ``s0_axis_*`` in the north half, ``s1_axis_*`` in the south half
   * - East
     - M4
     - ``m_axis_*`` at the centre, scan ports
   * - North and south
     - M5
     - The APB clock, resets, request and return chain in the east third, each north pin at the x of its south
       twin, 0.288 um apart

Power grid
----------

The standard-cell rows have M1 and M2 rails. M5 straps run north to south and M6 straps east to west across the
core. Each register file gets M5 straps at 1.08 um pitch across its M4 supply rails. M8 straps lie over the M6
straps, because both layers run east to west, and M9 straps carry the block's supply pins. M6 joins M8 and M9 by
via stacks whose M7 pads are the only M7 shapes, since M7 belongs to the chip. The via cut pitch between M6 and M7
is 0.114 um, which the DRC deck's spacing needs.

Clock tree
----------

``core_clk`` enters at the west centre and runs east on an LVT trunk of BUFx12 buffers with double spacing. The
trunk keeps the minimum width, because M4 to M6 allow only 1, 5 or 9 times the minimum width and a double-width
wire breaks the router's rules. The route stage routes the trunk twice. Routed together with every other net, the
trunk gives the free M5 tracks under the APB strip to signal nets and keeps about 87% of its wire on M5 and M6,
so after that route the trunk's wires are taken up and the trunk is routed again alone, on the same guides and
beside the kept wires. At least 90% of the trunk's wire must lie on M5 and M6.
The register files' clock gates are not put on a separate macro tree. Each gate takes its clock from one of the
nets between the root and the leaf of its nearest flop, the one that brings the macro pin closest to the mean flop
arrival less 15 ps. A register file's read data leaves 240 ps after its clock pin at SS and feeds the whole merge,
while its address and data inputs come straight from registers with hundreds of picoseconds to spare, so the lead
is useful skew. Hung on the leaf itself, as in release 1.1, a macro pin arrived 78 ps after the flops that capture
its data. The targets are an insertion delay of at most 350 ps at every corner and a skew of at most 80 ps, and the
lead stays inside both. The tree stage chooses among whole levels of the tree on its own estimate, and on the
extracted wires some of view 1's macro pins came out up to 14.5 ps ahead of the earliest flop (run AZ). The ECO
stage therefore gives such a gate the R flavour, about 17 ps slower in the same outline, where setup keeps its
goal and hold stays met.

The bank engines' gates are leaf drivers of the core clock tree. The tree is built with their 1,560 registers on the
free-running clock, so that it has leaves and trunk nets where they stand. Each gate is then cut into clones of at
most 12 registers, about one leaf's load, each at the centre of its registers. A clone takes its registers back from
the leaves and its clock from the input net of the leaf buffer that drove most of them, and a leaf buffer left with
no load, or with dummy loads only, is removed. The clones on one trunk net are given buffers of their own, six
clones to a buffer, on the same input net, because a trunk net drives about 14 leaf buffers and 21 clones on one net
made it and its leaves up to 47 ps late. A clone is an ICGx5, whose clock pin loads its net 1.8 times as much as a
leaf buffer's input. The held splat's clones are ICGx8DC, about 15 ps faster, because the held splat must not arrive
after the splat generators' registers, which launch into it with no logic between. The tree stage then times the
tree and moves a clone to another net of its path to the root only where that brings its registers more than 5 ps
nearer the mean register arrival. No gate stands behind another gate, which the clock tree script checks. After
the tree stage, the aim stage puts two clock buffers ahead of the splat generators' gate and adjusts a few
flavours, as the section Hold repair explains.

APB feedthroughs
----------------

The request, the resets and ``apb_pclk`` pass each copy on the way down the stack, so that copy k sees them
after k feedthroughs. The chip balances the bus master's clock with the mean arrival at copy 0's APB registers,
as it does for every port budget of the block. Every copy's clock tree has the same insertion from its
``apb_pclk_in``, so at copy k the request arrives later against the register clock by the sum of the lags of the
k copies above. A hop's lag is the request feedthrough less the clock feedthrough, each measured from one copy's
``_in`` pin to the next copy's.

The window of one hop follows from the copy below:

* Setup. Copy k is signed off with its request inputs at -max 2.15 ns, the chip's 2.0 ns and 150 ps for the
  three hops above copy 3. A late request against an early clock, with 5% on-chip variation on each path,
  must therefore lag by at most 50 ps a hop.
* Hold. A copy is signed off with -min 0 on its request inputs. An early request against a late clock adds the
  hop's smallest lag to the hold slack of every copy below, so a hop must never let the request lead the clock.
  No further hold margin is needed at the APB input registers. The sign-off window keeps the 8 ps hold
  uncertainty on each hop in the block's own constraints.

Because each hop's on-chip variation applies to its own cells and wires, the largest lags of three hops add, and
so do the smallest. A window of 0 to 50 ps on one hop, at SS and at FF, keeps copy 3 within 0 to 150 ps.

The hop depends on both neighbours. The block's constraints drive each input with a ``BUFx2`` and load each output
with 4 fF, which the sign-off window keeps. In the stack, the delay cell of a request bit sees the far end of the
copy above's M5 wire, an edge of about 33 ps at SS instead of 13 ps, and that added about 7 ps of lag a hop at SS
on run T.
The window stage therefore times each output twice at SS, TT and FF: in the block as constrained, and as one hop
in a stack of three copies of the engineering-change netlist, with the port wires of each abutment joined into
one network. The hop is read from the middle copy's inputs to the bottom copy's.

The feedthroughs are built alike and differ by one cell:

* The input pin feeds a net a few microns long, with two loads under the pin.
* One of them is a ``BUFx6f`` driver in the third row, which drives a straight M5 wire down to the south twin.
  The route stage builds the feedthroughs before it routes, draws each wire's route guides down its pin's M5
  track and blocks M5 in every gap beside a long wire, except beside the M5 supply straps, so that the long wires
  have the same neighbours. The gaps between return-chain pins stay open for the clock trunk. Routed with every
  other net, a long wire can leave its track for open M5 nearby, so the route stage routes the long wires again
  together with the clock trunk, on the kept wires of the rest of the block.
* A request bit passes an ``HB1xp67`` delay cell ahead of its driver, which sets the lag.
* The other load is a buffer that feeds the register logic or, for ``apb_pclk_in``, the APB clock tree.

The delay cell, the driver and the clock's driver each come in three threshold flavours that share one footprint.
The window stage keeps, for each output, the pair whose worst margin over the three corners and both windows is
largest. A margin is the slack less its target, which is +4.8 ps of setup and +1.3 ps of hold in the block's
window, release 1.2's figures, and 0 in the hop's. The run records give the figures.

Flow
----

Synthesis runs in OpenROAD-flow-scripts with the hierarchy kept. Every later stage is a Tcl script of the project
that reads the database of the stage before it and writes its own: floorplan, power grid, scan flop swap,
placement, scan stitching, clock tree, route, ECO, feedthrough flavours, final database and GDS, and then the
hand-off views. A stage runs again when the content of one of its inputs changes. The core period is set once, as
the core clock's ``period_ns`` in ``design.json`` (0.833), and the constraints of both modes, synthesis, the flow,
the views and both testbenches read it.

The flow is deterministic at 8 threads. Each of these pairs gave the same global routes and the same sign-off
figures:

* a build from the stitching stage in a separate working tree (run Z) and the clean build of run AA
* run AD's rebuild from the ECO stage and the clean build of run AE
* runs AG and AH and the clean builds of runs AI and AM
* run AU's build, carried forward through four commits, and the clean build of run AV

Runs AX, AY and AZ, clean builds of three commits that differ only after the clock tree stage, gave
byte-identical clock tree databases.

Scan stitching
^^^^^^^^^^^^^^

Each scan chain starts and ends beside its ports on the east edge. The stitching stage splits every scan-enable
leaf of more than 24 SE pins, and the route stage repairs slew to 15% inside the limit, so that no scan net comes
within 10% of the limit (the run record Back-end runs F and G, runs X to AA).

The stitching stage orders each chain as a serpentine by position, before the clock tree exists. Once the tree is
built, the scan order stage orders every chain again on the tree's arrivals, with the same flops, ports,
scan-enable pins and lengths. A link between two flops of one clock net keeps at least 14.7 ps of hold at FF on
the tree stage's estimate, while a link between two nets fails wherever the capture clock comes late, and in run
AZ such links carried 1,869 of the 1,883 scan hold buffers. The stage therefore cuts each chain into groups of one
clock net, a leaf buffer or a gate clone, and keeps each group's flops together in their serpentine order. It
then moves whole groups, in either direction, to the place in the chain where the scan wire and the estimated
hold buffers cost least. A link's hold is estimated from the two clock arrivals, the common part of their
clock paths and the launching flop's own clock-to-output and wire, as read from its present link. A hold buffer
weighs as much as 30 um of scan wire, and ten times as much on a link from a splat generator into the held splat.
Each micrometre of a link past 20 um weighs five, because most scan outputs also drive logic. A link must reach the
route stage's hold margin.
A synchronizer's first stage stays followed by its own second stage. The stage writes the chain file that the scan
shift simulation reads. On run AZ's tree the order cut the estimated scan hold buffers from 1,866 to 86 and added
5.6 mm of scan wire (about 9.4 to 15.1 mm).

Hold repair
^^^^^^^^^^^

Hold is repaired twice, by the tree stage on the placement estimate and by the route stage on the global routes,
and the ECO stage mends what remains on the extracted wires with threshold flavour swaps first. Run AZ's table of
hold buffers (the run record Hold buffers of run AZ) shows where the 3,728 buffers of release 1.4 came from: 1,883
on scan links, 884 at register file inputs, 493 between registers and 468 behind input ports.

The register file's Liberty view asks 50 ps of hold at every input (55 ps with its derate), and the west inputs
arrive at the mean register clock with no input delay, so these paths lack 30 to 60 ps at FF. A BUFx2 gives about
15 ps there. The tree stage therefore frees the kit's HB delay cells for its hold repair alone, and the resizer
takes HB4xp67, about 36 ps at FF and 73 ps at SS, where setup keeps its 25 ps goal. A delay cell on a register's
output that also feeds logic can cost far more at SS (152 ps into 5 fF in run BC's first try), so the stage gives
such a cell back as a BUFx2, leaves its net alone and repairs again. The route stage keeps the platform's bar and
adds the finer BUFx2 steps where the global routes leave a path short. Run BC ended with 661 cells from the tree
stage and 196 from the route stage.

The route stage's margin follows the measured shift between its global routes' estimate and the extracted wires
at FF on run AZ's route (the run record Hold shift from the global routes to the extracted wires). The endpoints that its repair left within 5 ps of
the margin read at most 9.8 ps worse when extracted on a held splat D pin, 9.7 ps on a free-running register's D
pin, 8.2 ps at a register file input and 6.8 ps on a scan link. Endpoints far above the margin shift by up to
13.6 ps, but they keep about 40 ps on the estimate. The margin is the worst shift at the margin and the 5 ps goal,
15 ps, the same as release 1.4's, which was set for another reason. The scan order and the aim stage take the same
figure as their goal, so that the route stage's repair finds nothing to do on the paths that they mend.

The splat generators launch into the held splat with no logic between. Their 734 registers stand behind one gate,
and the tree builder gave them the earliest arrivals of the core clock (run AZ: 248.5 to 260.3 ps at SS against a
window of 248.5 to 311.6 ps), while the held splat's clones arrived 11 to 37 ps after them at FF. The aim stage,
after the tree, puts clock buffers ahead of the splat generators' gate while any path into the held splat stays
under the route stage's margin at FF, and while the splat generators stay no later than the window's late end at
SS. Each buffer makes them about 23 ps later at SS and 12.5 ps at FF on the estimate, and two fit. The stage then
gives a held splat clone that still misses the margin the SL flavour, where its registers stay inside the window,
and the splat generator leaves that still launch under the margin the R flavour, 2 to 3 ps slower, as long as the
window's late end moves no more than 5 ps. A clone hung one net nearer the root would be about 20 ps earlier at
SS, ahead of the window's early end, so the stage makes no such move. On run AZ's tree the aim took the worst
path into the held splat from -13.4 ps to +16.7 ps at FF, with the splat generators at 325.8 to 341.9 ps at SS
against a window that ended at 339.7 ps (run BA, on the estimate).

Route stage
^^^^^^^^^^^

The route stage builds the APB feedthroughs in their final form and routes with their M5 blockages and guides, so
its route is the block's final one. Before the detailed route it repairs hold on the global routes to the margins
of the section Hold repair (992 hold buffers at a 15 ps margin in run AZ). After the detailed route of every net,
it takes up the wires of the clock trunk nets (74 in release 1.3, 67 in release 1.4) and of the 51 long feedthrough
wires and routes them again on their guides beside the kept wires, as the sections Clock tree and APB feedthroughs
explain. This keeps the trunk on M5 and M6 and the long wires on their pin tracks.

The hold margin of the route stage and the goals of the ECO stage rest on the gap between the flow's figures and
sign-off's measured in run AM, which was 0 for setup, hold and slew. In run AZ the ECO stage's final setup
(+25.8 ps) and hold (+5.2 ps) equal sign-off's.

ECO stage
^^^^^^^^^

The ECO stage works on the route's extracted wires at both corners. Its changes are:

* the SL flavour on clock leaves whose edge passes 60 ps at SS, bank engine gates included, and a wider buffer or
  gate only where SL is not enough, with its parent net routed again and listed
* the R flavour on a register file gate whose macro pin leads every flop at SS
* buffers only on nets over the 288 ps slew target, and setup repair only where setup fails
* threshold flavour swaps for hold, and hold buffers only where hold still fails after them, with 25 ps of setup
  kept

The release needs no new cell, and the stage routes again only when it has added one. Its route covers the nets
whose cells were added, moved or given another footprint and the nets whose M1 and M2 wires lie over such a cell,
and keeps every other wire. Where DRT-1231 stops the route at a pin, the stage takes up that pin's net and routes
again with it, at most four times in all, and it stops on any marker that its route leaves. After that route, a
net over 272 ps gets the SL flavour on its driver, and threshold flavour swaps aim at +25 ps setup and +5 ps hold,
each kept only while the other goal holds. The swaps keep every wire. In run AZ the stage added no cell and routed
no net.

``repair_design`` on the extracted wires does not see a net over its goal that its own estimate puts under it
(304.9 ps at SS against 272 ps in run AP). The driver swap after the route mends such a net where its driver is
not a register.

The route through kept wires is fragile where the route stage left the block dense. On run AU's build, the route
of four new cells stopped with DRT-1231 on a bank engine's pin, and once that net was routed again too, it ended
with ten markers in a normalizer under the APB strip after 57 passes. An ECO that has to add cells in those
corners may fail.

The router reads the trunk's own wires back with 437 double-spacing markers at clock buffer pins, which it allowed
when it made them, and would rip the trunk up to mend them. Until release 1.5 the ECO stage lifted the rule from
the kept trunk nets for its route, so a new wire could sit at the default spacing beside a trunk wire, and the
stage's spacing check then stopped it (run AY: 93 faults in 154 nets). The ECO route now holds every kept trunk wire
FIXED, which the router neither checks nor rips up, and frames each trunk rectangle on M2 to M6 with obstruction
strips one default spacing wide, so that a new wire at the default spacing from a frame keeps the rule's spacing
from the trunk. Kept wires of other nets within reach of a frame are held FIXED too. Every wire gets its type back
and the obstructions go after the route. The check counts a gap on M1 or M2 at a trunk pin apart, because the
router narrows the rule itself where a trunk net enters its own pins (128 such gaps in the route stage's own wires
on run AZ), and stops on every other gap. The route of ten nets beside the trunk and of 20 hold buffers beside four
trunk nets left no marker, no fault and every trunk wire's path unchanged, at about twice the route time of the
lifted rule (the run record ECO route trials beside the clock trunk).

Feedthrough flavours and views
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The window stage chooses the feedthrough flavours on the block's constraints and on one hop of a three-copy stack,
as the section APB feedthroughs derives. Because it chooses among three threshold flavours each for the delay cell,
the driver and the clock's driver, the window's margins move in steps of about 1 ps. OpenSTA does not time a
generated clock again after a cell swap in its source path, so the window stage times each flavour of the clock's
feedthrough driver in a session of its own.

OpenROAD's ``write_timing_model`` writes no arc from a clock input, so the view stage takes the ``apb_pclk_in`` to
``apb_pclk_out`` arc from a second model written without clocks. It reads the SPEF again with the port loads at
zero before each model, because the tool otherwise counts each output load twice.

The four-copy stack is timed from flat netlists of the final block with the port wires of each abutment joined,
not from the Liberty views. The stack simulation takes fixed feedthrough delays at the ends of their budgets, so it
cannot show a lag over budget, which the stack timing checks instead.

Cell count
----------

The architecture planned about 50,000 placed cells with two normalizer lanes. The first synthesis gave 36,040
cells with two lanes and 30,552 with one, and the placed block has 35,235. Two lanes are used, since they come
nearest to the planned size. The planned figure was an estimate made before the RTL existed, and the measured
count replaces it. The design is neither padded nor cut to reach the plan.

Changes after the freeze
------------------------

The RTL was frozen for release 1.0. These changes came after it. Releases 1.1 to 1.4 are full rebuilds from their
RTL through every stage of the flow, not engineering changes on an earlier database. The changes of releases 1.2 to
1.4 keep every stage boundary of the schedule above, and each one is cycle-for-cycle equal at the block's outputs.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.1
     - A clock gate on each register file port, enabled by the port's read or write enable, with ``test_mode`` as
       its test enable
     - The register files took 64.75 of the block's 82.44 mW on the workload in release 1.0, 5.96 mW each for
       clock edges at ports used in 28% of cycles (the run record *Power on the workload*)
   * - 1.2
     - The core period is set once, in the design description, at 833 ps
     - A faster speed grade of the chip runs the core clock at 1.2 GHz with the same row timing in cycles
   * - 1.2
     - The bank engine registers its two forwarding selects from the next write enable and clear
     - At 833 ps on release 1.1's routed block, 236 bank engine endpoints failed from the write enable through the
       64 loads of each select, worst -63.5 ps
   * - 1.2
     - The splat generator registers the depth tolerance bounds in T + 6, and the bank of each target
     - 34 endpoints failed from the tolerance adder into the banks' held bounds (-38.0 ps), and 314 came within
       60 ps of failing on the crossbar's select, a two-bit compare with 45 loads in every bank
   * - 1.2
     - The input stage counts the 64-cycle clear sweep itself, in place of the AND of the eight bank engines' done
       signals
     - The AND ran 100 um across the block into the frame start and the active set's load enable (-22.4 ps)
   * - 1.3
     - The bank engine keeps one copy of each forwarding select, and of the write register's load enable, for
       each of the five fields of the entry
     - In run AI's sign-off timing the worst core clock path started at a select flop that drove 29 loads behind
       an inverter (+9.5 ps at SS), and the worst slew of the block was at the far end of the 66 loads of the load
       enable (314.7 ps at FF against a limit of 320)
   * - 1.2
     - Each register file gate takes its clock 30 ps ahead of the mean flop arrival (Clock tree)
     - A register file read into the merge register failed by 17.4 ps with the macro pin 78 ps after its capture
       flops
   * - 1.3
     - The register file lead is 15 ps
     - With the per-field copies and a 30 ps lead the core clock's arrivals at SS spread over 89.3 ps (run AJ),
       against 64.7 ps with 15 ps (run AL)
   * - 1.4
     - The bank engine's held splat, write register and readout entry load behind clock gates, without their
       load-or-hold multiplexers, and the gates are cut into clones that the tree stage builds in as leaves
     - The bank engines' 1,936 registers took 2.73 mW at their clock pins on the free-running clock in run AV,
       while their outputs change in about 9% of cycles
