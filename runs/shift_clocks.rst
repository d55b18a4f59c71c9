Shift mode: scan flops without a clock
======================================

The shift constraints held ``scan_en`` and ``test_mode`` at 1 on their ports. Both are test enables of clock
gates, and OpenSTA passes no rising edge through an ICG whose SE pin is constant 1. Every register behind a logic
gate, and every register file clock pin, then had no clock in shift mode wherever OpenSTA read the constraints:
the hand-off ``6_final_shift.sdc``, the shift Liberty views and the own checks. The clock tree check had moved the
case value to the scan flops' SE pins for its own measurement, so it did not show the fault. The sign-off
command mends the ICG cell's arc condition itself, so its ``shift`` timing already reached the gated registers.

Cause and fix
-------------

The case values now go on the pins that each port selects, found by walking the port's net through buffers and
delay cells, with the clock gates' SE pins left out: ``scan_en`` on the SE pins of the 4,704 scan flops,
``test_mode`` on the four pins of the reset synchronizers' bypass. Both ports take the 4.0 ns scan budget at the
gates, and ``scan_en`` keeps a bound of one shift period into the two gates of the APB domain. The clock tree
check reads the constraints as committed and counts the scan flops without a clock arrival in each mode. The
reason given for the shift crossing exceptions said that the synchronizer stages are on no chain. Every
synchronizer's first stage is on a chain, followed by its own second stage, so the reason now states that every
register a crossing reaches takes SI while ``scan_en`` is high.

Runs
----

Probes on run BE, a clean build of 1221775 (the commit before the fix), in OpenSTA at FF:

.. list-table::
   :header-rows: 1

   * - Database
     - Constraints
     - Scan flops without a clock
     - Unconstrained endpoints (``check_setup``)
   * - ``4_scan.odb``
     - before
     - 3,819 of 4,704
     - 5,010
   * - ``4_scan.odb``
     - after
     - 0
     - 1 (``apb_pclk_out``, before the tree)
   * - ``6_cts.odb``
     - before
     - 3,819
     - 6,394
   * - ``6_cts.odb``
     - after
     - 0
     - 1 (``apb_pclk_out``)

The first ``signoff run --early`` with the new constraints on run BE's placement failed ``constrained`` (the
``scan_en`` and ``test_mode`` delays from the APB clock reached the core gates with no bound) and ``sdc`` (no
shift port budget for the two ports). The second, with one clock on the ports, the bound into the APB gates and
the port table entry, passed ``constrained``, ``sdc`` and ``exceptions``.

Run BF is the release run of 26c4c9e with the new constraints. The clock tree check on its final block:

::

   PASS scan flops clocked                 4704 scan flops, 0 with no clock arrival in shift mode

The same check on the same block with the constraints of 1221775, at FF in shift mode:

::

   FAIL every clock pin clocked            778 pins on core_clk, 3727 with no arrival
   FAIL scan flops clocked                 4704 scan flops, 3819 with no clock arrival in shift mode

Sign-off timing of run BF in ``shift``: the worst setup is +79.8 ps at SS on the ``apb_presetn`` feedthrough's
200 ps bound, and +5,118.3 ps on ``core_clk``, from ``scan_en`` to a held splat gate. The worst hold is +6.2 ps at
FF on ``core_clk``, from ``scan_in[4]`` into a gated held splat register (``view0_bank[2]``), so the links into
gated registers are now timed in the views as well. The shift Liberty views of run BF agree with the extracted
timing (own Liberty script passed), the physical design is the same as run BC's, and no ECO was needed.
