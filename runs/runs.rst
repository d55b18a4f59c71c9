Runs
====

Runs are lettered in the order they were made. Each release is signed off by its release run, a clean build
with an empty build folder and the locked limits beside it.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Core period
     - Result
     - Record
   * - 1.0
     - 2b90624
     - AA
     - 904 ps
     - SIGNOFF PASS
     - :doc:`signoff`
   * - 1.1
     - 5c9a7c0
     - AE
     - 904 ps
     - SIGNOFF PASS
     - :doc:`signoff`, :doc:`backend`
   * - 1.2
     - e243b35
     - AM
     - 833 ps
     - SIGNOFF PASS
     - :doc:`signoff`, :doc:`grade833`
   * - 1.3
     - cf8e444
     - AV
     - 833 ps
     - SIGNOFF PASS
     - :doc:`signoff`, :doc:`release13`
   * - 1.4
     - f805410
     - AZ
     - 833 ps
     - SIGNOFF PASS
     - :doc:`signoff`, :doc:`release14`
   * - 1.5
     - 26c4c9e
     - BF
     - 833 ps
     - SIGNOFF PASS
     - :doc:`signoff`, :doc:`release15`, :doc:`shift_clocks`

Run AE built commit 98f5660. Commit 5c9a7c0, the release commit of release 1.1, adds the ECO stage's swap list to
the window stage's inputs, and a rebuild of it from the ECO stage gave the same figures.

To build a release, you check out its commit in a working tree of its own with an empty build folder and run
``make signoff`` there. The sign-off command's ``--record`` run then writes the figures, and its ``--release`` run
applies the release bars.

The RTL of release 1.0 was frozen at commit fe61571. Release 1.1 adds the register file clock gates, release 1.2
sets the core period to 833 ps and retimes four path classes within their stages, release 1.3 gives the bank
engine per-field select copies and keeps the route stage's route through the ECO stage, and release 1.4 gates the
bank engines' held splat, write register and readout entry. The design plan, section Changes after the freeze,
gives each change with its reason. The specification, the reference model, the testbench (12 runs), the
constraints of both modes, the flow to GDS and the hand-off views are complete. Every release keeps release 1.0's
outline and pin positions, and the latency of 280 cycles.

Release 1.5
^^^^^^^^^^^

Release 1.5 takes out most of release 1.4's hold buffers: the scan order on the clock tree, the splat generators'
clock aimed at the held splat, delay cells in the tree stage's hold repair, one 15 ps margin for the route stage's,
the register file gate swaps limited to the gates that lead the skew window, the trunk stage's DRT-1231 retry and
the ECO route at the trunk's spacing. Its shift constraints put the scan controls' case values on the pins that
they select, so that every scan flop is clocked in shift mode. Run BF, its release run, met every target of
release 1.4 with 857 hold buffers (3,728 in run AZ) and 48.29 mW. The run records :doc:`release15` (runs BA to BD),
:doc:`hold_buffers` and :doc:`shift_clocks` (runs BE and BF) give the work.

Release 1.4
^^^^^^^^^^^

Release 1.4 is the release. It puts each bank engine's held splat, write register and readout entry behind clock
gates and builds the gates into the core clock tree as leaf drivers, which takes 2.61 mW from release 1.3 on the
workload (48.64 against 51.25 mW), with every target of release 1.3 kept. ``make signoff`` on a clean checkout of
f805410, with an empty build folder and the locked limits beside it (run AZ), rebuilt the block from synthesis to
GDS and the hand-off views. It passed every check of the sign-off command but ``record``, whose figures it moved,
and every one of the project's own scripts. ``signoff run --record`` then gave SIGNOFF PASS, and so did ``signoff
run --release`` on the same build. The run record :doc:`release14` gives the work and runs AW to AZ, and
:doc:`signoff` the release runs.

In run AZ the worst ``core_clk`` path at SS runs from the active interpolation step in the clock crossing into a
splat generator's factor register, at +25.8 ps. Register file reads into the merge have +39.4 ps at SS, from the
project's own query on the sign-off extraction (run AV +44.8 ps). The ECO stage gave five register file gates of
view 1 the R flavour, which moved their macro pins from 234.0 to 242.4 ps up to 250.0 to 259.6 ps, behind the
earliest flop. Besides those five gate swaps it made seven hold swaps. It added no cell and routed no net again, so
every one of the 39,608 signal nets keeps the route stage's wire.

The held splat's registers arrive after the splat generators' at FF in run AZ (157.1 to 185.7 ps against 136.8 to
147.7 ps), although the tree stage aims them no later, because the routed splat generator tree came about 30 ps
earlier than the tree stage's estimate (run AW). The route stage's hold buffers (992 in run AZ, at a 15 ps margin)
meet hold on those paths.

Mutants that no input can show survive. In release 1.2 they were a bank's held register with its output inverted,
a readout request register reset to 1, and a normalizer sum bit stuck at 0 that is never 1. In release 1.3 the
readout request register alone survived, and in release 1.4 that register and the clock inverted at a readout
entry gate, which loads the entry half a cycle early with the same value. The verification notes give the
reasons.

Every run
---------

One row for each run of the flow that decided something. WNS and TNS are setup at SS in ``func`` with the
specification's uncertainty and 5% derates (10% on the register files), from the stage named. Hold is at FF and
needs a built clock tree, so placement runs show none. Overflow is global-route overflow. Area is the standard-cell
area without the register files.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - A
     - Placement
     - +3.3
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - 36,018
     - :doc:`placement`
   * - B
     - Global placement
     - -87.9
     - -2,997
     - not run
     - not run
     - not run
     - not recorded
     - 36,211
     - :doc:`placement`
   * - C
     - Placement
     - +58.5
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - 36,933
     - :doc:`placement`
   * - D
     - Placement, trial global route
     - -27.1 (global route)
     - -2,798 (global route)
     - not run
     - 0
     - not run
     - 4,661
     - 36,040
     - :doc:`placement`
   * - E
     - Placement, trial global route
     - +2.4 (global route), +53.2 (placement)
     - 0
     - not run
     - 0
     - not run
     - 4,661
     - 35,235 placed
     - :doc:`placement`
   * - F
     - Clock tree and repair
     - +20.7 (core_clk); -3.8 all groups, both corners loaded
     - -72.4 (both corners loaded)
     - +8.2 (core_clk); -64 at SS and -27 at FF on the APB forward window, one corner at a time
     - not run
     - not run
     - not recorded
     - 39,086 placed
     - :doc:`backend`
   * - G
     - Detailed routing, stopped after about 50 minutes
     - not measured
     - not measured
     - not measured
     - 0
     - 163 router violations, stuck
     - not recorded
     - 39,293 placed
     - :doc:`backend`
   * - H
     - Detailed routing, ended without a message in the third pass
     - not measured
     - not measured
     - not measured
     - 0
     - 707 router violations in the third pass
     - not recorded
     - 39,293 placed
     - :doc:`backend`

   * - I
     - Detailed routing, filled
     - +10.7 (core_clk, extracted, both corners loaded)
     - 0 on core_clk and apb_pclk
     - +8.8 (core_clk, FF, both corners loaded)
     - 0
     - 0 router violations
     - 7,244 with the register files (59%)
     - 39,293 placed
     - :doc:`backend`

   * - J
     - ECO on run I, feedthroughs rebuilt, full detailed route
     - +30.7 (core_clk); window -25.9 hold at SS
     - not recorded
     - +5.1 (core_clk, FF); window -25.8 at FF
     - 0
     - 0 router violations
     - not recorded
     - not recorded
     - :doc:`backend`
   * - K
     - ECO with wide M5 feedthrough wires, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 153 Rect Only markers, stuck
     - not recorded
     - not recorded
     - :doc:`backend`
   * - L
     - Flow again from the power grid, routed; ECO with M5 blocked between pins, stopped
     - +53.2 (placement), same as runs E and I
     - 0
     - not measured
     - 0
     - 0 after routing; 352 on M5 in the ECO, stuck
     - 7,244 with the register files (59%)
     - 39,293 placed
     - :doc:`backend`
   * - M
     - ECO, window flavours, final database, views, full sign-off
     - +21.3 (core_clk); window -5.7 at SS
     - -51 on the window, 0 elsewhere
     - +3.1 (core_clk, FF); window -13.3 at FF
     - 0
     - 0 router violations, 0 DRC
     - 5,294 without the register files (59.5% with them)
     - 39,378 placed
     - :doc:`signoff`
   * - N
     - Trunk on M5 and M6, guided feedthrough wires, full sign-off
     - -51.7 (core_clk, after the full route); window -4.9 at SS
     - -609.8 on core_clk, -52.0 on the window
     - +20.3 (core_clk, FF); window -8.3 at FF
     - 0
     - 0 router violations, 0 DRC
     - 5,288 without the register files (59.4% with them)
     - 39,297 placed
     - :doc:`backend`
   * - O
     - ECO with the blockages stopped below the top rows, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 98 to 134 on M5, stuck for 20 passes
     - not recorded
     - not recorded
     - :doc:`backend`
   * - P
     - As O, with the feedthrough driver in the third row, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 134 on M5, stuck
     - not recorded
     - not recorded
     - :doc:`backend`
   * - Q
     - As P, blockages over the whole height, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 268 on M5, stuck
     - not recorded
     - not recorded
     - :doc:`backend`
   * - R
     - Blockages off the pin tracks, flavour repair by repair_timing, full sign-off
     - -36.9 (core_clk) before the repair; window +1.5 at SS, TT and FF
     - not recorded
     - +4.8 (core_clk, both corners loaded)
     - 0
     - 0 router violations; 22 nets open after the repair
     - not recorded
     - 39,297 placed
     - :doc:`backend`
   * - S
     - Own flavour swaps, full sign-off
     - +23.9 (core_clk); window +1.65 at SS
     - 0
     - +4.8 (core_clk, FF); window +1.52 at FF
     - 0
     - 0 router violations; 16,260 minimum-area markers, the patches lost to the extraction
     - 5,288 without the register files (59.4% with them)
     - 39,297 placed
     - :doc:`backend`
   * - T
     - Database written before the extraction, full sign-off
     - +23.9 (core_clk); window +1.65 at SS
     - 0
     - +4.8 (core_clk, FF); window +1.52 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,288 without the register files (59.4% with them)
     - 39,297 placed
     - :doc:`signoff`
   * - U
     - Chains cut at the east edge, stack window, full sign-off
     - +28.1 (core_clk); window +8.75 at SS
     - 0
     - +3.4 (core_clk, FF); window -1.09 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,292 without the register files
     - 39,363 placed
     - :doc:`backend`
   * - V
     - Slew repaired to a tenth below the limit, full sign-off
     - +5.8 (core_clk); window +4.05 at SS
     - 0
     - -0.7 (core_clk, FF); window +1.48 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,293 without the register files
     - 39,369 placed
     - :doc:`backend`
   * - W
     - Route of run U, slow leaf given SL after it, full sign-off
     - +28.2 (core_clk); window +4.81 at SS
     - 0
     - +3.4 (core_clk, FF); window +1.49 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,292 without the register files (59.5% with them)
     - 39,363 placed
     - :doc:`signoff`
   * - X
     - Route with slew repaired 10% inside the limit on the global routes, stopped before the ECO stage
     - +29.9 (flow, routed)
     - 0
     - +4.5 (flow, routed)
     - 0
     - 0 router violations
     - not recorded
     - not recorded
     - :doc:`backend`
   * - Y
     - Clean build of 9a4614c with a 15% margin, full sign-off: SIGNOFF FAIL on one net's slew (324.5 ps)
     - +30.7 (core_clk, flow); window +4.90 at SS
     - 0
     - +4.4 (core_clk, flow); window +1.49 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,299 without the register files
     - 39,391 placed
     - :doc:`backend`
   * - Z
     - From stitching in a separate working tree with the scan-enable leaves split and slow drivers given SL,
       sign-off after the split cells were renamed in its database
     - +26.8 (core_clk); window +4.68 at SS
     - 0
     - +4.7 (core_clk, FF); window +1.46 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,288 without the register files (59.4% with them)
     - 39,500 placed
     - :doc:`backend`
   * - AA
     - Release 1.0: clean build of 2b90624, ``make signoff`` and the release bars, both SIGNOFF PASS
     - +26.8 (core_clk); window +4.68 at SS
     - 0
     - +4.7 (core_clk, FF); window +1.46 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,288 without the register files (59.4% with them)
     - 39,500 placed
     - :doc:`signoff`
   * - AB
     - Register file clock gates (``ICGx1``), stopped after the clock tree: macro pins 240 ps behind the flops
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - 35,240 placed
     - :doc:`backend`
   * - AC
     - Register file and bank engine clock gates, stopped after the clock tree: 240 ps of skew at SS
     - -4.4 (flow, clock tree)
     - -90
     - not recorded
     - not run
     - not run
     - not recorded
     - 33,499 placed
     - :doc:`backend`, :doc:`power`
   * - AD
     - Clean build of cf95b0a, register file gates ``ICGx8DC``, full sign-off: SIGNOFF FAIL on one hold path (-3.5 ps
       at FF) and on the record (power 48.05 mW against 82.44). Rebuilt from the ECO stage on 5c9a7c0: fails the
       record only, and passes the release bars once recorded
     - +7.5 (core_clk); window +5.1 at SS
     - 0
     - -3.5 (core_clk, FF)
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,329 without the register files (59.8% with them)
     - 39,874 placed
     - :doc:`backend`
   * - AE
     - Release 1.1: clean build of 98f5660, ``make signoff`` (fails the record only, as release 1.0's figures
       were recorded), then ``--record`` and the release bars, SIGNOFF PASS
     - +7.5 (core_clk); window +5.1 at SS
     - 0
     - +4.3 (core_clk, FF); window +1.5 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,329 without the register files (59.8% with them)
     - 39,874 placed
     - :doc:`signoff`, :doc:`power`
   * - AF
     - Release 1.1's RTL synthesized and routed at 833 ps, for the profile; stopped after the route
     - +24.4 (core_clk, route stage, scan controls free); +17.8 in ``func``
     - 0
     - not judged before the ECO stage
     - 0
     - 0 router violations
     - not recorded
     - 39,741 placed
     - :doc:`grade833`
   * - AG
     - Release 1.2 first build, commit 6389c63 (the four retimed classes and the register files' clock lead), to
       sign-off: fails hold at FF after the ECO route and the trunk layer target
     - +21.7 (core_clk); window +4.6 at SS
     - 0
     - -2.1 (core_clk, FF)
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,312 without the register files (59.6% with them)
     - 38,998 placed
     - :doc:`grade833`
   * - AH
     - Run AG's route with the ECO stage of commit 5cf5d4f (10 ps of hold margin before the ECO route), to
       sign-off: every check passes but the record and the four items that wait on ``status_reset``
     - +9.5 (core_clk); window +4.8 at SS
     - 0
     - +5.7 (core_clk, FF); window +1.3 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,317 without the register files (59.7% with them)
     - 39,057 placed
     - :doc:`grade833`
   * - AI
     - Release 1.2: clean build of 5cf5d4f, ``make signoff`` (fails the record against release 1.1's figures, and
       four items wait on ``status_reset``), the release bars (fail on those items), then ``--record``: SIGNOFF
       OPEN. Equals run AH from the ECO stage on
     - +9.5 (core_clk); window +4.8 at SS
     - 0
     - +5.7 (core_clk, FF); window +1.3 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,317 without the register files (59.7% with them)
     - 39,057 placed
     - :doc:`signoff`, :doc:`grade833`, :doc:`power`
   * - AJ
     - Per-field copies of the bank engine's selects and load enable (the code of commit 4743564), clean build
       to sign-off. Judged at the tree against AI. Fails the slew limit after the ECO stage's full reroute
       (364.7 ps at SS) and the clock skew target (89.3 ps at SS)
     - +19.0 (core_clk); window +5.0 at SS
     - 0
     - +5.0 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,377 without the register files
     - 39,611 placed
     - :doc:`grade833`
   * - AK
     - Run AJ's route with the ECO stage repairing slew on its new global routes: every sign-off check passes but
       the four items that wait on ``status_reset``; the clock skew target still fails (88.2 ps at SS)
     - +30.5 (core_clk); window +5.1 at SS
     - 0
     - +4.5 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,380 without the register files
     - 39,627 placed
     - :doc:`grade833`
   * - AL
     - Clean build of commit 286849a (the copies of run AJ, a register file lead of 15 ps, the ECO stage's slew
       repair on its new global routes) to sign-off: every sign-off check passes but the record and the four items
       that wait on ``status_reset``; the clock trunk target fails (89.7% on M5 and M6). Not taken for release 1.2
     - +30.8 (core_clk); window +4.9 at SS
     - 0
     - +5.1 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,436 without the register files
     - 40,392 placed
     - :doc:`grade833`
   * - AM
     - Release 1.2 signed off: clean build of e243b35 (the RTL and flow of 5cf5d4f, the renewed testbenches),
       ``make signoff``: SIGNOFF PASS, the release bars pass, then ``--record``. Every layout figure equals run AI's
     - +9.5 (core_clk); window +4.8 at SS
     - 0
     - +5.7 (core_clk, FF); window +1.3 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,317 without the register files (59.7% with them)
     - 39,057 placed
     - :doc:`signoff`, :doc:`grade833`, :doc:`power`
   * - AN
     - Run AL's stages up to the tree (commit 54b496a), then the route stage with the feedthroughs built and the
       release 1.2 blockages, and two ECO stages on that route: the first stops with DRT-1231, the second keeps
       the route. Trunk 85.0% on M5 and M6 (target 90%)
     - +27.7 (core_clk, ECO stage's extraction)
     - not judged
     - +5.2 (core_clk, FF, ECO stage's extraction)
     - 0
     - 0 router violations
     - not recorded
     - 40,331 placed
     - :doc:`release13`
   * - AO
     - As run AN, with M5 blocked only beside the long wires; stopped after the route. Trunk 86.8%
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router violations
     - not recorded
     - not recorded
     - :doc:`release13`
   * - AP
     - As run AO, with one more global route before the detailed route (not kept), to sign-off: the forward
       window fails at FF (-5.7 ps) with 29 long wires off their pin tracks, the feedthrough Liberty arcs miss by
       up to 10.9 ps, and the trunk is at 86.4%
     - +28.8 (core_clk, ECO stage's extraction)
     - 0
     - +5.1 (core_clk, FF); window -5.7 at FF
     - 0
     - 0 router violations
     - not recorded
     - 40,340 placed
     - :doc:`release13`
   * - AQ
     - Clean build of commit 6258b80, stopped in the ECO stage once run AP had shown the window failure. Its route
       equals run AO's (trunk 86.8%)
     - +29.4 (core_clk, routed block before the ECO)
     - not judged
     - +1.1 (core_clk, FF, routed block before the ECO)
     - 0
     - 0 router violations
     - not recorded
     - not recorded
     - :doc:`release13`
   * - AR
     - Release 1.3 candidate: clean build of fd8ae77 (the ECO stage routes the long feedthrough wires again),
       ``make signoff``: every sign-off check passes but the record, then ``--record``. Misses the trunk (86.8%)
       and the window hold of release 1.2 (+1.2 against +1.3 ps)
     - +29.3 (core_clk); window +4.9 at SS
     - 0
     - +5.2 (core_clk, FF); window +1.2 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,430 without the register files (60.6% with them)
     - 40,335 placed
     - :doc:`release13`, :doc:`signoff`
   * - AS
     - Run AR's route stage database without fillers, then the trunk routed again alone (commit e94065f): trunk
       93.5% on M5 and M6; the ECO stage stops with DRT-1231 on view0_bank[0].u_bank/_1938_/A
     - +33.2 (core_clk, routed block before the ECO)
     - not judged
     - +3.6 (core_clk, FF, routed block before the ECO)
     - 0
     - 0 router violations at route
     - not recorded
     - not recorded
     - :doc:`release13`
   * - AT
     - As run AS, with the long feedthrough wires routed again with the trunk (commit 341dc39): trunk 91.4%, six
       long wires off their tracks; the ECO stage stops with DRT-1231 on the same pin
     - +29.9 (core_clk, routed block before the ECO)
     - not judged
     - +3.6 (core_clk, FF, routed block before the ECO)
     - 0
     - 0 router violations at route
     - not recorded
     - not recorded
     - :doc:`release13`
   * - AU
     - Clean clone of e94065f carried forward to cf8e444 (trunk and long wires routed again in the route stage;
       DRT-1231 retry; no ECO cells where swaps serve; window flavours by margin), ``make signoff``: SIGNOFF PASS
       on 36e7c53 (window setup +4.65 ps at SS) and on cf8e444. Not a release run
     - +29.9 (core_clk); window +5.7 at SS
     - 0
     - +5.7 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,430 without the register files (60.6% with them)
     - 40,329 placed
     - :doc:`release13`
   * - AV
     - Release 1.3: clean build of cf8e444, ``make signoff``, ``--record`` and ``--release``: SIGNOFF PASS,
       every target of release 1.3 met, trunk 91.4%, ECO stage routes no net again
     - +29.9 (core_clk); window +5.7 at SS
     - 0
     - +5.7 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,430 without the register files (60.6% with them)
     - 40,329 placed
     - :doc:`release13`, :doc:`signoff`
   * - AW
     - Bank engine gates (tree stage's fourth try, dummy-only leaves kept), route stage on the working checkout,
       ECO stage to sign-off on commit 6e13118: every check but ``record`` passed, own scripts passed; skew 78.7 ps
       at SS against 75 ps (view 1's register files early); 49.30 mW
     - +28.6 (core_clk); window +5.8 at SS
     - 0
     - +5.2 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,351 without the register files
     - 38,810 placed
     - :doc:`release14`
   * - AX
     - Clean build of 6e13118, stopped in its ECO stage: route stage skew 77.0 ps at SS (view 1's register files
       at 233.9 to 246.9 ps against flops from 248.8 ps)
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router violations at route
     - not recorded
     - not recorded
     - :doc:`release14`
   * - AY
     - Clean build of 47c733c (register file gate swap), stopped in its ECO stage: 21 hold buffers for -0.2 ps,
       and their 154 routed nets within the trunk's double spacing at 93 places
     - +25.6 (core_clk, routed block before the ECO)
     - not judged
     - -0.2 (core_clk, FF, routed block before the ECO)
     - 0
     - 0 router violations at route
     - not recorded
     - not recorded
     - :doc:`release14`
   * - AZ
     - Release 1.4: clean build of f805410, ``make signoff`` (fails the record only, as release 1.3's figures
       were recorded), then ``--record`` and ``--release``: SIGNOFF PASS, every target of release 1.4 met,
       48.64 mW, skew 63.1 ps at SS, ECO stage routes no net again
     - +25.8 (core_clk); window +5.8 at SS
     - 0
     - +5.2 (core_clk, FF); window +1.6 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,373 without the register files (60% with them)
     - 39,267 placed
     - :doc:`release14`, :doc:`signoff`
   * - BA
     - Stage trials on run AZ's tree database: aim, scan order, tree stage and route stage repairs to the global
       routes, no detailed route; the committed trial held 869 hold cells (659 tree, 210 route)
     - +9.8 (core_clk, global routes)
     - not judged
     - +15.0 (core_clk, FF, global routes)
     - not judged
     - not routed
     - not recorded
     - 36,379 at the route stage
     - :doc:`release15`, :doc:`hold_buffers`
   * - BB
     - Clean build of 1497d3a (per-pin hold guard), ``make signoff``: every check but ``record`` passed, own
       scripts passed; 1,217 hold cells, 48.31 mW; skew 75.5 ps at SS against 75 ps (view 1's register file
       clocks early, no gate swapped)
     - +29.6 (core_clk); window +5.8 at SS
     - 0
     - +8.3 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,204 without the register files
     - 36,731 placed
     - :doc:`release15`
   * - BC
     - Release 1.5 candidate: clean build of f9a94b0 stopped in the trunk stage on DRT-1231, carried on from its
       route stage to 2c0b60c, ``make signoff``: every check but ``record`` passed, own scripts passed; 857 hold
       cells, none from a splat generator into the held splat, 48.29 mW, skew 74.9 ps at SS. Not a release run
     - +25.8 (core_clk); window +5.8 at SS
     - 0
     - +6.2 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,178 without the register files (59% with them)
     - 36,367 placed
     - :doc:`release15`
   * - BD
     - ECO route trials on copies of run AZ's route, trunk held FIXED and framed against the rule lifted: 0
       markers and 0 spacing faults for 10 nets and for 20 hold buffers (101 nets), every trunk path unchanged
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 router markers in both trials
     - not recorded
     - not recorded
     - :doc:`eco_route_trial`

   * - BE
     - Clean build of 1221775, ``make signoff``: the same figures as run BC, every check but ``record`` passed;
       its placed and tree databases served the shift constraint probes
     - +25.8 (core_clk); window +5.8 at SS
     - 0
     - +6.2 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,178 without the register files
     - 36,367 placed
     - :doc:`shift_clocks`
   * - BF
     - Release run of release 1.5, clean build of 26c4c9e, ``make signoff``: every check but ``record`` passed,
       own scripts passed; ``--record`` and ``--release`` SIGNOFF PASS. 857 hold cells, 48.29 mW, skew 74.9 ps at
       SS, 0 of 4,704 scan flops without a clock in shift mode
     - +25.8 (core_clk); window +5.8 at SS
     - 0
     - +6.2 (core_clk, FF); window +1.4 at FF
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 5,178 without the register files (59% with them)
     - 36,367 placed
     - :doc:`release15`, :doc:`shift_clocks`

Runs A to C used RTL that changed between them, so their cell counts differ, and their cell areas were not kept.
Cells are synthesized cells, except where the row says placed.
