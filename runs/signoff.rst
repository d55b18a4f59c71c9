Full sign-off (run T)
=====================

The sign-off command ran every check on the final database of run T, in both modes at SS, TT and FF with the
parasitics it extracted itself. Within ``make signoff`` it gave SIGNOFF FAIL with 27 checks passed. Every slack
was met, the APB forward window included, and ``slack`` failed only because ``signoff/pending`` still held the
window's three rows of run M. One scan input missed the slew limit, and the recorded figures had moved. After the
rows were replaced, a second run on the same database with ``--record`` gave SIGNOFF OPEN: 28 checks pass, the
slack check among them with 42 of 42 items, and the only open check is ``electrical``, whose two rows (one pin,
timed in both modes) stand in ``signoff/pending``. ``runs/signoff.csv`` holds that run's figures.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
   FAIL  slack        42 of 45 items passed (before the stale rows were removed)
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       16 of 17 items passed
   fail slew/func/SS: 1 pins over; worst u_splat_view1/target_colour[19]$_DFF_P_/SI 0.3533 ns (at most 0.32)
   fail pending/output_setup/func/SS: nothing fails under the pending row viu:slack:output_setup/func/SS
   fail wire_length_um: 1.7761e+05, recorded as 1.7263e+05 (within 3.45e+03)
   figures: setup_slack_ns=0.001652 hold_slack_ns=0.001522 power_mw=82.437

   SIGNOFF OPEN viu (not signed off): 28 passed; open: electrical

Figures of the run: 39,297 placed cells, 59.4% utilization with the register files, 0 router violations,
0 DRC violations in the 36 of 140 windows that the deck sampled, static drop 1.34% (9.4 mV) on VSS and 1.16% on
VDD, 82.4 mW on the workload. The worst setup and hold slacks of the run are those of the window, +1.65 ps and
+1.52 ps. The register file has a typical view only, so every figure that includes it is an estimate.

The project's own scripts
-------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Four-state reset check (Icarus)
     - Pass, every control output known after the release of both resets
   * - Scan shift through every chain of the final netlist
     - Pass, eight chains, chain 7 on ``apb_pclk`` inverting
   * - Clock tree at every corner and mode
     - Pass, core_clk insertion at most 287.5 ps and skew 43.4 ps (76.6 ps with the early derate), limit 350 and
       80 ps; ``apb_pclk_in`` to ``apb_pclk_out`` 48.6 ps, limit 150 ps
   * - Block targets
     - Pass: feedthrough window (lag 20.0 to 48.3 ps at SS, 9.5 to 25.1 ps at FF), clock trunk (91.6% of its
       wire on M5 and M6), M7 only at the 413 via pads in the abstract, utilization, SLVT (24.0%), layers, pin
       edges, twins, supply pins and the return chain (278.1 ps at SS, limit 400 ps)
   * - Four-copy stack timing of the APB path (flat netlists, SS)
     - Fail on the forward lag at copy 3 (68.9 to 157.6 ps, window 0 to 150 ps) and on the hold of the request
       into copy 3 (-4.7 ps); the bottom copy's read path has 3,548.6 ps of slack
   * - Liberty views against the routed block
     - Pass at SS, TT and FF, every arc within 4.7 ps, the ``apb_pclk_in`` to ``apb_pclk_out`` arc included

The Liberty script was corrected for this run, because it read each output table at the constraint load alone.
On the views of run M the corrected script fails, as it should (110 of 154 clock-to-output tables outside 10 ps
or 3% at SS). The clock trunk item of the block-target script is new; on the database of run M it fails with
38.5% of the trunk's wire on M5 and M6.
