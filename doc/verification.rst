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

``make -k check-floorplan check-floorplan-top scan-sim scan-sim-top xcheck targets`` and
``make flat-timing`` ran on the signed-off controller (r10) and the routed top (r09). Each check
has a fault target (``make own-faults``) that feeds it a bad input.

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
     - pass
     - 34 rows: orientations, channels (27.2 um), pins, layers, the 20 chains and their heads
   * - ``scan-sim``, ``scan-sim-top``
     - pass
     - every chain of both placed netlists shifted with 0s and 1s held in the reset stages
       (6 and 31 rows)
   * - ``xcheck``
     - pass
     - no control output unknown after reset (four-state Icarus run, 18 rows)
   * - ``targets``
     - pass
     - 41 rows from the final databases; the top's clock figures come from its own timing of
       ``6_final.odb``, and its clk insertion range (6.63 to 12.89 ns at ss) counts the
       controllers' clock pins, which the tree reaches about 5 ns early so that their own
       insertion delay lands their flops level with the top's
   * - ``flat-timing``
     - fail
     - both final netlists, the routed wires extracted with the kit's maximum rules (ss) and
       minimum rules (ff), every loaded driver annotated. Setup passes in every mode (+0.275 ns at
       ss in func), and every path across the partition boundary passes (worst hold out of a
       controller +0.067 ns at ff). Hold fails at the top's requester inputs by 0.585 ns at ss and
       0.408 ns at ff, into port registers that the tree reaches late (the cause of the port-skew
       miss in ``signoff/pending``); the flat mean clock arrival that the input budgets count from
       also takes in the controllers' registers (9.35 ns at ss against 11.44 ns for the top's
       registers alone).

The first flat run on routed data read the sign-off run's SPEF files merged into one; it left
55,743 drivers unannotated, as the extractor there escapes the slashes inside the controller's
names. Reading them with ``read_spef -path`` per controller annotated fewer still. The script now
extracts both levels itself with OpenRCX, whose SPEF the merge reads.

Known limits
------------

- Three controller mutants survive. Each only adds macro reads (the R port selected during
  BIST, macro 0's R port always selected, the RW port also read on an R-port operation) whose
  data lands in capture registers that no output reads under the test-bus protocol. We have not
  written a test that breaks the protocol to expose them.
- One top mutant survives in the sign-off run's mutant check: ``count == 2'd2`` stuck at 1 in
  ``head_load`` (``rtl/smem_port.sv``, the requester port's entry loads). It adds a head load
  only when the last entry leaves with no new request (one entry, popped, none accepted); the
  head register is then empty, and the next accepted request loads it again before it is read.
  By that reasoning (not proved) no test at the ports can tell it apart; it costs only a clock
  pulse of the head register's gate.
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
