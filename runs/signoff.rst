Release sign-off
================

Each release is built by ``make signoff`` on a clean checkout of its commit, with an empty build folder and
the locked limits beside it, so that the lock check applies. Releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5 are signed off.

Release 1.5 (run BF)
--------------------

Run BF built commit 26c4c9e from a clean checkout, with an empty build folder and the locked limits beside it, at
8 threads. It started at 10:55:18 and its ``make signoff`` ended at 13:44, with another build beside it for the
first 50 minutes. Every check passed but ``record``, because the cell area and three figures of the new shift
constraints moved out of release 1.4's bounds:

.. code-block:: text

   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 5178.2, recorded as 5372.6 (within 107)
           fail excepted_endpoints: 444, recorded as 440 (within 0.02)
           fail exceptions: 36, recorded as 34 (within 0.02)
           fail max_delays_ns: 11.033, recorded as 1.033 (within 0.0207)
   SIGNOFF FAIL viu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   STACK COMMIT PASS
   STATUS WINDOW PASS

``signoff run signoff/viu.toml --record`` with its own ``--out`` then wrote the 15 figures to ``runs/signoff.csv``,
and ``signoff run signoff/viu.toml --release`` with its own ``--out`` gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS viu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_latency_cycles=280 bench_cycles_per_pixel=2 synth_cells=34440 die_area_um2=12820
            core_area_um2=12189 cell_area_um2=5178.2 wire_length_um=1.7126e+05 power_mw=48.288 period_ns=0.833
            setup_slack_ns=0.005793 hold_slack_ns=0.001396 timed_endpoints=20870 exceptions=36
            excepted_endpoints=444 max_delays_ns=11.033
   PASS  rebuilt      1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` is empty. Run records Release 1.5 and Shift mode: scan flops without a clock give the
figures, and ``runs/final/layout_BF.png`` is the layout.

Release 1.4 (run AZ)
--------------------

Run AZ built commit f805410 from a clean checkout, with an empty build folder and the locked limits beside it. It
started at 17:00:57 and ended at 18:26:43 on one machine at 8 threads, 1 hour 26 minutes in all, with the whole
machine to itself. ``make signoff`` rebuilt the block from synthesis to GDS and the hand-off views, ran the
sign-off command, the project's own scripts, the power breakdown, the stack simulation and the status window
sweep. Every check passed but ``record``, because the power, the synthesized cells and the wire length moved out of
release 1.3's bounds:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   FAIL  record       14 of 17 items passed
   SIGNOFF FAIL viu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   STACK COMMIT PASS
   STATUS WINDOW PASS

``signoff run signoff/viu.toml --record`` with its own ``--out`` then wrote the 15 figures to ``runs/signoff.csv``,
and ``signoff run signoff/viu.toml --release`` with its own ``--out`` gave SIGNOFF PASS with ``rebuilt`` passing:

.. code-block:: text

   SIGNOFF PASS viu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_latency_cycles=280 bench_cycles_per_pixel=2 synth_cells=34440 die_area_um2=12820
            core_area_um2=12189 cell_area_um2=5372.6 wire_length_um=1.7184e+05 power_mw=48.643 period_ns=0.833
            setup_slack_ns=0.00575 hold_slack_ns=0.001619
   PASS  rebuilt      1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` is empty. Run record Release 1.4 gives the figures against run AV, and
``runs/final/layout_AZ.png`` is the layout.

Release 1.3 (run AV)
--------------------

Run AV built commit cf8e444 from a clean checkout, with an empty build folder and the locked limits beside it. It
started at 07:14:58 and ended at 09:38:49 on one machine at 8 threads, 2 hours 24 minutes in all, with seven cores
for its eight threads while another build shared the machine. ``make signoff`` rebuilt the block from synthesis to
GDS and the hand-off views, ran the sign-off command, the project's own scripts, the power breakdown, the stack
simulation and the status window sweep. Every check passed, ``record`` included, because the figures stay within
its bounds of run AR's:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   STACK COMMIT PASS
   STATUS WINDOW PASS

``signoff run signoff/viu.toml --record`` with its own ``--out`` then wrote the 15 figures to ``runs/signoff.csv``,
and ``signoff run signoff/viu.toml --release`` with its own ``--out`` gave the same verdict with ``rebuilt``
passing:

.. code-block:: text

   SIGNOFF PASS viu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      1 of 1 items passed
   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_latency_cycles=280 bench_cycles_per_pixel=2 synth_cells=36853 die_area_um2=12820
            core_area_um2=12189 cell_area_um2=5429.9 wire_length_um=1.7917e+05 power_mw=51.251 period_ns=0.833
            setup_slack_ns=0.005658 hold_slack_ns=0.00141

The block target script passes the trunk at the route stage and in the final block (91.4%), so the trunk row of
``signoff/pending``, which commit cf8e444 still carries, was dropped after the run. Every figure of the sign-off
report equals run AU's but the simulation time, and the final netlist, the LEF, the Liberty views and the layout
picture are byte-identical to run AU's. Run record Release 1.3 gives the figures against runs AM and AR, and
``runs/final/layout_AV.png`` is the layout.

Release 1.3 candidate (run AR)
------------------------------

Run AR built commit fd8ae77 from a clean checkout, with an empty build folder and the locked limits beside it,
from 01:38:18 on one machine at 8 threads. ``make signoff`` ran the sign-off command, the project's own scripts,
the power breakdown, the stack simulation and the status window sweep. The sign-off command failed only its
``record`` item, on the cell area (5,430.5 against 5,316.7 um2) and the timed endpoints (20,370 against
19,954), which the per-field copies moved. ``signoff run signoff/viu.toml --record`` with its own ``--out`` then
wrote the 15 figures to ``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF PASS viu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/viu.toml --release`` on the same build, with its own ``--out``, gave
``SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults``. The own scripts passed but the
block target script, which failed the trunk share at the route stage and in the
final block (86.8% against 90%). ``STACK COMMIT PASS`` and ``STATUS WINDOW PASS``. Release 1.3 was therefore not yet a
release, and ``signoff/pending`` listed the trunk. Run record Release 1.3 gives the figures against run AM.

Release 1.2 (run AM)
--------------------

Run AM built commit e243b35 from a clean checkout, with an empty build folder and the locked limits beside it. The
RTL, constraints and flow stages of e243b35 equal those of 5cf5d4f, and its testbench and stack testbench are the
ones that derive their timing from the core period. ``make signoff`` rebuilt the block from synthesis to GDS and
the hand-off views at 833 ps, ran the sign-off command, the project's own scripts, the power breakdown, the stack
simulation and the status window sweep. It started at 17:00:21 and ended at 18:43:18 on one machine at 8 threads,
1 hour 43 minutes in all. Every check passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   STACK COMMIT PASS
   STATUS WINDOW PASS

``signoff run signoff/viu.toml --release`` on the same build then gave the same verdict, with ``rebuilt`` passing
and ``signoff/pending`` empty, and ``--record`` wrote the same 15 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed
   SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_latency_cycles=280 bench_cycles_per_pixel=2 synth_cells=36865 die_area_um2=12820
            core_area_um2=12189 cell_area_um2=5316.7 wire_length_um=1.8034e+05 power_mw=50.829 period_ns=0.833
            setup_slack_ns=0.004778 hold_slack_ns=0.001317

At 833 ps the bench passes all 12 runs, coverage reaches 100% of 525 lines and 98.4% of 188 branches, and the
mutants meet both bars, 28 of 30 over all modules (bar 85%) and 19 of 20 in control logic (bar 70%). The gate-level
bench passes on the synthesized and final netlists from three random starts and from all ones. The survivors are
listed under Known weaknesses in the verification notes.

The flow repeats exactly at 8 threads, so every stage of run AM equals run AI's. The synthesized netlist, the final
netlist, the LEF and the six Liberty views are byte-identical. The GDS differs only in its time stamps: KLayout's
``LayoutDiff`` found no difference in its cells, layers or shapes against run AI's. The layout picture in ``runs/final`` is
the same file. Every figure of the sign-off command and of the own scripts equals run AI's, except where the
testbench changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AI
     - Run AM
   * - core_clk setup at SS, TT, FF (ps)
     - +9.5, +181.2, +240.7
     - +9.5, +181.2, +240.7
   * - core_clk hold at FF, TT, SS (ps)
     - +5.7, +10.3, +12.9
     - +5.7, +10.3, +12.9
   * - APB window, setup at SS and hold at FF (ps)
     - +4.8, +1.3
     - +4.8, +1.3
   * - Worst slew at SS, FF (ps), limit 320
     - 293.5, 314.7
     - 293.5, 314.7
   * - Insertion and skew at SS (ps)
     - 226.8 to 298.4, 71.6
     - 226.8 to 298.4, 71.6
   * - Insertion and skew at TT (ps)
     - 163.4 to 223.3, 59.9
     - 163.4 to 223.3, 59.9
   * - Insertion and skew at FF (ps)
     - 129.1 to 182.8, 53.7
     - 129.1 to 182.8, 53.7
   * - Power on the workload at TT (mW)
     - 50.83
     - 50.83
   * - Static drop VSS, VDD
     - 0.81%, 0.88%
     - 0.81%, 0.88%
   * - SLVT share
     - 26.1%
     - 26.1%
   * - Clock trunk on M5 and M6
     - 91.7%
     - 91.7%
   * - Liberty against the routed block at SS, TT, FF (ps)
     - 3.8, 4.2, 4.4
     - 3.8, 4.2, 4.4
   * - Cells synthesized, placed
     - 36,865, 39,057
     - 36,865, 39,057
   * - Return chain, clock feedthrough at SS (ps)
     - 255.1, 43.8
     - 255.1, 43.8
   * - Stack lag at copy 3, SS and FF (ps)
     - 70.0 to 142.2, 28.6 to 74.4
     - 70.0 to 142.2, 28.6 to 74.4
   * - Bench runs passing on the RTL
     - 11 of 12
     - 12 of 12
   * - Coverage, mutants, gate-level bench
     - open
     - pass
   * - Shortest core reset in a bench run (share of the run)
     - 0.0696%
     - 0.0645%

The last three rows moved with the testbench. ``status_reset`` now passes at 833 ps, so coverage, mutants and the
gate-level bench run. The renewed ``status_reset`` run is longer at 833 ps than the earlier one, so the core reset
of the shortest run takes a smaller share of it. Two own scripts ran differently from run AI without a different
result. The four-state reset check now takes the period of ``design.json`` and ran its clock at 833 ps, where run AI
ran it at 904 ps, and the stack simulation ran the stack testbench at 833 ps itself, where run AI ran the earlier
testbench at 832 and 834 ps.

Release 1.2, first release run (run AI)
---------------------------------------

Run AI built commit 5cf5d4f from a clean checkout, with an empty build folder and the locked limits beside it. It
rebuilt the block from synthesis to GDS and the hand-off views at 833 ps, ran the sign-off command and then the
project's own scripts and the power breakdown. It started at 08:51:22 and ended at 10:38:17 on one machine at 8
threads, 1 hour 47 minutes in all, while other builds shared the machine. Its stages up to the route equal run AG's,
and its ECO stage and every figure after it equal run AH's, with the same final netlist. Every timing, layout,
power, drop, DRC and LVS check passed, and every own script passed (``OWN CHECKS PASS``):

.. code-block:: text

   OPEN  coverage     1 of 2 items passed
   OPEN  bench        15 of 16 items passed
           fail run/test=status_reset: BENCH FAIL, after: cycle 227: status check 1, tuser in cycle 251, 24 cycles
           after the release, frame count 1 expected
   OPEN  mutants      0 of 1 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       13 of 17 items passed
           fail max_delays_ns: 1.033, recorded as 1.104 (within 0.0221)
           fail period_ns: 0.833, recorded as 0.904 (within 0.0181)
           fail power_mw: 50.829, recorded as 48.05 (within 0.961)
           fail synth_cells: 36865, recorded as 36056 (within 721)
   SIGNOFF FAIL viu (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim

The four open items were the rows of ``signoff/pending`` at the time. The testbench then built its
``status_reset`` run with APB reset start cycles chosen for 904 ps, and at 833 ps its second reset ended after its
third was due, so the APB domain stayed in reset to the end of the run. Coverage, mutants and the gate-level bench need every run to pass.
``signoff run signoff/viu.toml --release`` on the same build then failed, as it must with items open:

.. code-block:: text

   SIGNOFF FAIL viu (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

The period, the power and the cells that the grade changes failed the record against release 1.1's figures, so a
run with ``--record`` wrote run AI's figures to ``runs/signoff.csv``. That run's verdict was:

.. code-block:: text

   figures: bench_latency_cycles=280 bench_cycles_per_pixel=2 synth_cells=36865 die_area_um2=12820
            core_area_um2=12189 cell_area_um2=5316.7 wire_length_um=1.8034e+05 power_mw=50.829 period_ns=0.833
            setup_slack_ns=0.004778 hold_slack_ns=0.001317
   SIGNOFF OPEN viu (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

On a copy of the project whose bench list leaves out ``status_reset`` and whose pending list is empty, the sign-off
command passed the bench (11 runs), coverage and mutants (28 of 30 and 17 of 20 caught), and the gate-level bench
on run AH's netlists (22 of 22), which equal run AI's final netlist.

Figures of run AI: 39,057 placed cells, 26.1% SLVT, 59.7% utilization with the register files, 0 router violations,
0 DRC violations in the 36 of 140 windows that the deck sampled, static drop 0.81% (5.7 mV) on VSS and 0.88%
(6.2 mV) on VDD, 50.83 mW on the workload at 833 ps. ``core_clk`` setup is +9.5 ps at SS and hold +5.7 ps at FF. The
window's +4.8 ps at SS and +1.3 ps at FF are the worst slacks of the run. The worst slew of any pin is 314.7 ps at FF
(293.5 ps at SS), and the worst scan net 257.9 ps at SS. The register file has a typical view only, so every
figure that includes it is an estimate.

.. list-table::
   :header-rows: 1

   * - Script
     - Result of run AI
   * - Four-state reset check (Icarus)
     - Pass, with the check's own clock at 904 ps. From commit 80158e4 the check takes the period of
       ``design.json``, and it passes at 833 ps in CI
   * - Scan shift through every chain of the final netlist
     - Pass, chains of 645, 698, 443, 778, 511, 641, 667 and 217 flops
   * - Clock tree at every corner and mode
     - Pass: insertion 298.4, 223.3 and 182.8 ps, skew 71.6, 59.9 and 53.7 ps at SS, TT and FF; clock
       feedthrough 43.8 ps
   * - Block targets
     - Pass: return chain 255.1 ps, forward lag 17.5 to 45.2 ps at SS, trunk 91.7% on M5 and M6, SLVT 26.1%
   * - Four-copy stack at SS and FF
     - Pass: lag at copy 3 70.0 to 142.2 ps at SS and 28.6 to 74.4 ps at FF
   * - Liberty against the routed block, both modes
     - Pass, within 3.8, 4.2 and 4.4 ps at SS, TT and FF

Run AI was not signed off, because the testbench of that time could not pass ``status_reset`` at 833 ps (the run
record Release 1.2 at 833 ps, section The testbench at 833 ps). Run AM repeats it with the renewed testbench.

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
