Release sign-off
================

Each release is signed off by ``make signoff`` on a clean checkout of its commit, with an empty build folder and
the locked limits beside it, so that the lock check applies.

Release 1.1 (run AE)
--------------------

Run AE built commit 98f5660 from a clean checkout. It rebuilt the block from synthesis to GDS and the hand-off
views, ran the sign-off command and then the project's own scripts and the power breakdown. It started at 01:48:15
and ended at 03:16:58 on one machine at 8 threads, 1 hour 29 minutes in all, while another build shared the machine.
The sign-off command passed every check but ``record``, because ``runs/signoff.csv`` still held release 1.0's
figures, and every own script passed (``OWN CHECKS PASS``):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       16 of 17 items passed
           fail power_mw: 48.05, recorded as 82.438 (within 1.65)
   SIGNOFF FAIL viu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The power change is the release's purpose, so a run with ``--record`` wrote run AE's figures to
``runs/signoff.csv``, and ``signoff run signoff/viu.toml --release`` on the same build then gave:

.. code-block:: text

   PASS  record       17 of 17 items passed
   figures: bench_latency_cycles=280 bench_cycles_per_pixel=2 synth_cells=36056 die_area_um2=12820
            core_area_um2=12189 cell_area_um2=5329.1 wire_length_um=1.7769e+05 power_mw=48.05 period_ns=0.904
            setup_slack_ns=0.00513 hold_slack_ns=0.001506
   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 5c9a7c0, the release commit, adds the ECO stage's swap list to the inputs of the window stage, which a clean
build runs in any case. ``make signoff`` on a checkout of 5c9a7c0 in run AD's folder, whose stages up to the route
were reused by their content stamps, rebuilt everything from the ECO stage on and gave the same figures: its
recorded figures equal run AE's line for line, its power breakdown is the same, and its release run gave SIGNOFF
PASS with 30 checks.

Figures of run AE: 39,874 placed cells, 59.8% utilization with the register files, 0 router violations, 0 DRC
violations in the 36 of 140 windows that the deck sampled, static drop 0.64% (4.5 mV) on VSS and 0.87% (6.1 mV) on
VDD, 48.05 mW on the workload. ``core_clk`` setup is +7.5 ps at SS and hold +4.3 ps at FF. The window's +5.1 ps at
SS and +1.5 ps at FF are the worst slacks of the run. The worst slew of any pin is 287.1 ps at SS, and the worst
scan net 247.1 ps. The register file has a typical view only, so every figure that includes it is an estimate.

.. list-table::
   :header-rows: 1

   * - Script
     - Result of run AE
   * - Four-state reset check (Icarus)
     - Pass
   * - Scan shift through every chain of the final netlist
     - Pass, eight chains of 217 to 765 flops
   * - Clock tree at every corner and mode
     - Pass, core_clk insertion at most 308.9 ps and skew 65.1 ps (98.9 ps with the early derate) at SS, every
       register file pin behind a gate of its own on ``core_clk``; ``apb_pclk_in`` to ``apb_pclk_out`` 43.6 ps
   * - Block targets
     - Pass: window lag 17.6 to 44.9 ps at SS and 9.5 to 23.4 ps at FF, clock trunk 90.5% on M5 and M6, SLVT
       23.7%, return chain 237.8 ps at SS
   * - Four-copy stack timing (flat netlists, SS and FF)
     - Pass. Lag at copy 3: 67.6 to 144.5 ps at SS, 28.6 to 77.2 ps at FF. Worst request hold +54.0 ps at SS
       and +22.2 ps at FF, return setup 3,829.1 ps at SS
   * - Liberty views against the routed block
     - Pass in both modes at SS, TT and FF, every arc within 4.9 ps
   * - Power breakdown
     - Written, ``runs/power/breakdown_AE.txt``

Release 1.0 (run AA)
--------------------

Run AA is the release run of release 1.0. ``make signoff`` ran on a clean checkout of commit 2b90624 with an
empty build folder and the locked limits beside it, so the lock check applied. It rebuilt the block from
synthesis to GDS and the hand-off views, ran the sign-off command and then the project's own scripts. It
started at 19:29:54 and ended at 20:49:14 on one machine at 8 threads, 1 hour 19 minutes in all. The sign-off command
gave SIGNOFF PASS with 30 checks passed, the recorded figures of run W among them (17 of 17), and every own script
passed (``OWN CHECKS PASS``).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: bench_latency_cycles=280 bench_cycles_per_pixel=2 synth_cells=36040 die_area_um2=12820
            cell_area_um2=5287.7 wire_length_um=1.7718e+05 power_mw=82.438 setup_slack_ns=0.004678
            hold_slack_ns=0.001462
   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/viu.toml --release`` on the same build, with its own report folder, then applied the release
bars, under which an open item fails. It took 3 minutes 39 seconds:

.. code-block:: text

   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of run AA were then written to ``runs/signoff.csv`` by a run with ``--record`` (SIGNOFF PASS, 29
passed, ``record`` not applicable in a run that writes the figures), so that later runs are compared with the
release. Every figure in the README was compared with this run.

Figures of the run: 39,500 placed cells, 59.4% utilization with the register files, 0 router violations, 0 DRC
violations in the 36 of 140 windows that the deck sampled, static drop 1.34% (9.4 mV) on VSS and 1.16% (8.1 mV) on
VDD, 82.4 mW on the workload. The worst setup slack of the run is the window's at SS (+4.68 ps) and the worst hold
slack the window's at FF (+1.46 ps). The worst slew of any pin is 269.5 ps at SS, and the worst scan net 255.1
ps. The register file has a typical view only, so every figure that includes it is an estimate.

The project's own scripts of run AA
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Four-state reset check (Icarus)
     - Pass, every control output known after the release of both resets
   * - Scan shift through every chain of the final netlist
     - Pass, eight chains of 217 to 771 flops, chain 7 on ``apb_pclk``
   * - Clock tree at every corner and mode
     - Pass, core_clk insertion at most 284.6 ps and skew 41.7 ps (74.7 ps with the early derate), limit 350 and
       80 ps; ``apb_pclk_in`` to ``apb_pclk_out`` 43.6 ps, limit 150 ps
   * - Block targets
     - Pass: feedthrough window (lag 17.3 to 45.3 ps at SS, 9.5 to 22.4 ps at FF), clock trunk (90.2% of its
       wire on M5 and M6), M7 only at the 413 via pads in the abstract, utilization, SLVT (24.0%), layers, pin
       edges, twins, supply pins and the return chain (246.4 ps at SS, limit 400 ps)
   * - Four-copy stack timing of the APB path (flat netlists, SS and FF)
     - Pass at both corners. Forward lag at copies 1, 2 and 3: 13.6 to 42.4, 40.2 to 94.7 and 66.7 to 143.7 ps
       at SS, 6.1 to 20.1, 17.5 to 47.1 and 28.7 to 74.1 ps at FF, against 0 to 50, 100 and 150 ps. Worst request
       hold +66.9 ps at SS and +30.8 ps at FF (copy 0), worst return setup 3,827.3 ps at SS (copy 3)
   * - Liberty views against the routed block
     - Pass in both modes at SS, TT and FF, every arc within 4.8 ps, the ``apb_pclk_in`` to ``apb_pclk_out`` arc
       included

The stack simulation of the broadcast ``COMMIT`` runs on the RTL in continuous integration, not in this run.

Not checked in run AA
^^^^^^^^^^^^^^^^^^^^^

The DRC deck ran on 36 of the die's 140 windows, as the sign-off command samples them. The sign-off command
compared the final netlist with the RTL and the synthesized netlist with ``scan_en`` and ``test_mode`` low only,
and the scan paths are checked by the scan shift simulation instead.
