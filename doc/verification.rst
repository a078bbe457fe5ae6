Verification
============

The design is checked at three levels: the Murphi models of the two protocols, the Python
reference model with its tests, and two self-checking testbenches on the RTL and on the netlists.
The sign-off command runs the testbenches, coverage, mutants and the gate-level runs; our own
scripts in ``signoff/scripts/`` cover scan shift, the four-state reset check, flat timing and the
targets that the command does not measure.

Testbenches
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bench
     - Runs
   * - ``smem_tb`` (top)
     - workload, latency, contention, fairness, same_row, regs, march, march_fault,
       bist_traffic, reset_core, reset_reg, reset_both. Every response is checked against a
       scoreboard, and a cycle model of the scheduling rules predicts the issue edge of every
       request.
   * - ``smem_bank_tb`` (controller)
     - traffic, bist, reset. The bench acts as scheduler and BIST engine and checks every
       controller output in every cycle.

``tb/run_bench.sh`` (``make sim``) builds both in Verilator and runs all fifteen in about 4 s of
simulation. The macro model ``tb/sram_model.sv`` drives the inverse of the word until 3 ns after
the falling edge, so a capture at the wrong time shows, and it plants stuck-at bits from
plusargs.

Results at the last sign-off runs: lines 100% and branches 98% at the controller, mutants 29 of
30 and 18 of 20 (controller) and 30 of 30 and 20 of 20 (top), all 24 gate-level runs of the
controller pass on its synthesised and final netlists.

Own checks, last run
--------------------

``make -k check-floorplan check-floorplan-top scan-sim scan-sim-top xcheck targets flat-timing``
ran on the routed controller (r08) and the placed top of r07, whose detailed route had not
finished. Each check has a fault target (``make own-faults``) that feeds it a bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Note
   * - ``check-floorplan`` (controller)
     - pass
     - 36 rows: utilisation, outline, macro orientations and channels, pins, layers, chains
   * - ``check-floorplan-top``
     - fail
     - chain 19 began on ``u_reset/u_reg_sync/meta``; the scan stitch now puts a plain flop at the
       head of such a chain, which the next top placement takes
   * - ``scan-sim``, ``scan-sim-top``
     - pass
     - every chain of both netlists shifted with 0s and 1s held in the reset stages
   * - ``xcheck``
     - pass
     - no control output unknown after reset (four-state Icarus run)
   * - ``targets``
     - pass
     - 18 rows, the top's from its placed database, so its clock figures are early
   * - ``flat-timing``
     - fail
     - on the controller's final netlist and the top's placed one, placement-estimated wires and
       ideal clocks: func and bist pass in every context; shift fails hold by 0.278 ns at ss and
       0.088 ns at ff, and the controllers' shift budgets (40% of 40 ns) by about 3 ns at
       ``rst_n`` in and 1.8 ns at ``scan_out`` out. Flat timing on routed parasitics waits for the
       top's detailed route.

Known limits
------------

- Three controller mutants survive. Each only adds macro reads (the R port selected during
  BIST, macro 0's R port always selected, the RW port also read on an R-port operation) whose
  data lands in capture registers that no output reads under the test-bus protocol. We have not
  written a test that breaks the protocol to expose them.
- The two RTL assertions (the idle macro cycle around an ownership change in ``smem_bank`` and
  the response tag check in ``smem_rsp_xbar``) start after the first microsecond. Before the
  power-up reset has reached the logic, a simulation that starts from random or all-ones state
  holds states that no reset sequence leads to, and the assertions would fire on them.
- The bank bench checks only the valid bits in the first cycle of a reset, because the id, data
  and record fields are data registers without reset and still show their old values then.
- ``test=regs`` runs clk_reg at 20 ns for one case. At the nominal 50 ns the core samples the
  hold registers before the next clk_reg edge, so a reload while an access waits cannot be seen.
- The idle macro cycle around an ownership change is asserted in the RTL; the top bench itself
  checks only that no functional access issues to an owned bank.
- Scan and ``test_mode`` are held at 0 in every testbench run. The chains are covered by the
  scan shift simulation (``make scan-sim``, ``make scan-sim-top``), not by capture patterns.
