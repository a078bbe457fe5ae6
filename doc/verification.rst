Verification
============

The design is checked at three levels: the Murphi models of the two protocols, the Python
reference model with its tests, and two self-checking testbenches on the RTL and on the netlists.
The sign-off command runs the testbenches, coverage, mutants and the gate-level runs; the project's own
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
       bist_traffic, reset_core, reset_reg and reset_both in the sign-off runs. ``make sim``
       adds meet, reset_transfer, a second reset_both from random state, reset_ack and
       reset_reg_cut, and repeats the reset and register tests at other clock periods. Every
       response is checked against a scoreboard, and a cycle model of the scheduling rules
       predicts the issue edge of every request.
   * - ``smem_bank_tb`` (controller)
     - traffic, bist, reset. The bench acts as scheduler and BIST engine and checks every
       controller output in every cycle.

The sign-off command takes the top bench's runs from ``design.json``, which holds twelve, the
most that the command allows for one bench. ``tb/run_bench.sh`` (``make sim``) builds both
benches in Verilator and runs all 39 (36 at the top, 3 at the controller) in about 25 s of
simulation, after a build of about four minutes, and fails if any run fails. CI runs it as the
step "testbench runs", and ``make own-checks`` as ``bench-runs``, so every run is in a gate. The
mutant check and the gate-level runs use only the twelve sign-off runs.

Most runs use the nominal clocks, ``clk`` at 13.333 ns and ``clk_reg`` at 50 ns with a phase
drawn from the seed. ``+period_ns``, ``+reg_period_ns`` and ``+reg_phase_ns`` set other clocks.
The reset and register runs are repeated with ``clk_reg`` at 75 to 200 ns (more than four
``clk`` periods) and with ``clk`` at 80 to 160 ns (slower than ``clk_reg``). The bench then holds
each reset for the longest figure of its row in the minimum lengths of "Haskovo-SMEM ports and
registers" and takes its timing checks from the same section (``reg_ack`` low within 3 ``clk``
plus 3 ``clk_reg`` cycles of ``rst_n`` falling, and the bound on the handshake's length).

The macro model ``tb/sram_model.sv`` drives the inverse of the word until 3 ns after the falling
edge, so a capture at the wrong time shows, and it plants stuck-at bits from plusargs. It also
checks the selects of each bank's two macros half a cycle after every edge. A functional access
covers the whole 64-bit word, so both macros must see the same selects, unless exactly one port
of one macro is selected, which is a BIST operation. Any other pattern selects a port that no
access asked for, for example an R port left on during a write. The bank bench also tells the
model at which edge ``bist_own_q`` changes, and the model then requires both macros to be idle at
that edge and the next one, as section "BIST ownership" of the implementation plan requires. The benches
switch these checks on through the package ``sram_model_pkg`` once their reset has acted, and a
failed check stops the run with ``$error``. The package is declared in the model file, which must
therefore be compiled before the benches.

Required cases
--------------

The results are those of the last ``make sim`` run (all eighteen runs passed) unless the row names
another run. A row that names a run that was not repeated says so.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Test
     - Last result
   * - ``rst_n`` alone in mid-traffic
     - ``test=reset_core`` (pulses of 200 and 700 ns while every port streams, a reset after a
       failing run and one in mid-run), ``test=reset_transfer``
     - pass
   * - ``rst_reg_n`` alone in mid-traffic
     - ``test=reset_reg`` (36 resets during register accesses while every port streams),
       ``test=reset_transfer``
     - pass
   * - An access in the first cycle after ``rst_n``
     - ``test=reset_core`` and ``test=reset_transfer``: every port offers in every cycle and must
       transfer at the first edge with ``req_ready`` high, and the interrupted register access
       restarts by itself
     - pass
   * - An access in the first cycle after ``rst_reg_n``
     - ``test=reset_reg`` and ``test=reset_transfer``: a register read starts at the first
       ``clk_reg`` edge after the release, while the ports run on
     - pass
   * - An access in the first cycle after both resets
     - ``test=reset_transfer`` (both ports and register port), ``test=reset_both``
     - pass
   * - Each reset alone at its minimum length (200 ns)
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_transfer``
     - pass
   * - Both resets together at the minimum length
     - ``test=reset_both`` (28 pulses across a register write), ``test=reset_transfer``
     - pass
   * - Resets from a random start state
     - ``test=reset_both +seed=15 +verilator+rand+reset+2``, which starts every flop and memory
       from random values and drives random pins before the first reset. The sign-off gate-level
       runs repeat every sign-off run from three random starts and from all ones on both
       netlists of each level.
     - pass (RTL and gate level)
   * - Each reset in each cycle of a ``clk``/``clk_reg`` transfer
     - ``test=reset_transfer``: ``rst_n`` alone, ``rst_reg_n`` alone and both, each at the
       minimum length, starting in each of 40 successive ``clk`` cycles after ``reg_req`` rises,
       so across the request crossing, the access, the acknowledge crossing and the fall of
       ``reg_ack``, for a read and for a write (240 resets), at the nominal clocks, with
       ``clk_reg`` at 137.8 ns and with ``clk`` at 80 ns. ``test=reset_core``,
       ``test=reset_reg`` and ``test=reset_both`` hit the same handshake at ``clk_reg`` steps.
     - pass
   * - ``rst_n`` in each ``clk_reg`` cycle of an acknowledge crossing
     - ``test=reset_ack``: a read of ``MARCH_ELEMENT4`` and a write of ``BIST_BACKGROUND``, each
       set away from its reset value, with ``rst_n`` asserted at several points of every
       ``clk_reg`` cycle from the edge that takes the access to one cycle after ``reg_ack``
       rises. An acknowledge before the release must return the value held before the access,
       one after it the restarted access's. Runs at ``clk_reg`` 50, 75, 100, 137.8 and 200 ns
       and at ``clk`` 80 ns. Before the read-data register was held through a core reset, the
       runs at 75 ns and slower failed (``reg_rdata 00000097 ..., expected 00000fca``); at
       50 ns the reload came after the register port's own reset in simulation.
     - pass
   * - ``rst_reg_n`` cutting a request short
     - ``test=reset_reg_cut``: ``rst_reg_n`` falls at steps across the take of a read, and a
       different access starts at the release and must get its own word. Runs at the nominal
       clocks and at ``clk`` 80, 120 and 160 ns. With ``+reg_reset_ns=200`` at ``clk`` 160 ns,
       shorter than the 5 ``clk`` cycles of the minimum, it fails as the specification says
       (the cut read's word returned, and a write lost); that run is not in the gate.
     - pass
   * - Fixed latency on every bank
     - ``test=latency``: every bank, lone reads (R port), two reads (both ports) and a write with
       a read
     - pass, ``FIGURE read_latency_cycles 8``, ``FIGURE read_latency_spread_cycles 0``
   * - March within 24,576 cycles
     - ``test=march`` (March C- over all banks, from ``BIST_CYCLES``)
     - pass, ``FIGURE march_cycles 20488``
   * - Sustained workload
     - ``test=workload``, four ports on four banks for 2,500 measured cycles. The sign-off power
       check takes its activity from this run.
     - pass, ``FIGURE accesses_per_cycle 4.00``; power not run here
   * - Scan shift through every chain
     - ``make scan-sim``, ``make scan-sim-top``
     - see Own checks, last run (not repeated here)
   * - Four-state reset simulation
     - ``make xcheck``
     - see Own checks, last run (not repeated here)
   * - Write and read of one word in one cycle
     - ``test=same_row`` (every bank, every pair of ports), ``smem_bank_tb +test=traffic``
     - pass
   * - Two reads of one word in one cycle
     - ``test=meet`` (every bank, every pair of ports, both sampled at exactly 8 cycles)
     - pass
   * - One write and two reads of one word in one cycle
     - ``test=same_row``
     - pass
   * - Two writes of one word in one cycle, then reads
     - ``test=same_row`` (the read must return the write with the later acknowledge)
     - pass
   * - Read after write on one port, and on another port a cycle later
     - ``test=same_row``
     - pass
   * - A read that issues before another port's write of its word
     - ``test=contention`` (16 rows shared by four ports, the reference memory applies accesses
       in issue order)
     - pass
   * - More than two accesses or two writes at one bank, full queues
     - ``test=contention`` (with a latency bound), ``test=fairness``
     - pass
   * - A port's requests to several banks keep their order
     - ``test=fairness``, and the order check of every response
     - pass
   * - Requests for a bank that BIST requests or owns
     - ``test=bist_traffic`` (all banks, then banks 0 and 2 while two ports keep to banks 1 and 3)
     - pass
   * - Register accesses during a BIST run
     - ``test=meet`` (``ID`` and ``BIST_CYCLES`` read while busy, the first fail record read
       while ``BUSY`` is 1, ``START`` and a set-up write ignored), ``test=regs``
     - pass
   * - A register access in the cycle in which a run ends
     - none. The outcome is free, and no test aims at that cycle.
     - missing
   * - R1, R8, R9, R10, R12, I2, I3 (layout, grid, budgets)
     - the checks that the design review names for each (floorplan checker, ``scan-sim``,
       sign-off layout and timing checks, run records)
     - not a testbench case, not repeated here
   * - R2 Resets toggle during scan shift
     - ``make scan-sim``, ``make scan-sim-top``
     - see Own checks, last run
   * - R3 Test bus fields
     - ``test=march``, ``test=march_fault`` (every field of each stored record)
     - pass
   * - R4 Direct issue starves a queued request
     - ``test=fairness`` (order and a bound on the write's latency), ``test=latency``
     - pass
   * - R5 BIST grant and a direct issue in one cycle
     - ``test=bist_traffic``
     - pass
   * - R6 ``bist_own`` transfer and the idle macro cycles
     - the RTL assertion in every run, the model's idle check in ``smem_bank_tb +test=bist`` and
       ``+test=reset``, ``test=bist_traffic``
     - pass
   * - R7, S4 ``reg_ack`` during a core reset
     - ``test=reset_ack``, ``test=reset_core``, ``test=reset_transfer``, ``test=reset_both``
     - pass
   * - R11 Port rule with one issue bit per lane
     - ``test=latency``, ``test=same_row``, ``test=contention`` (the response lane of every reply)
     - pass
   * - S1 Core reset in mid-traffic
     - ``test=reset_core``, ``smem_bank_tb +test=reset``
     - pass
   * - S2 Round-robin pointer with one write slot
     - ``test=fairness``
     - pass
   * - S3 Register-port reset during a write
     - ``test=reset_reg``, ``test=reset_transfer``
     - pass
   * - I1 Grant in the cycle after a queued issue
     - the RTL assertion in every top run, ``test=bist_traffic``
     - pass

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic at each
level. The run was ``signoff run signoff/smem_bank.toml -j 2 --only lock,design,bench,coverage,mutants``
and the same for ``signoff/smem.toml``, before and after the macro model's select checks.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Before
     - After
     - Own bench alone, after
   * - ``smem_bank``
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 93.3%, 95.0%
   * - ``smem``
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 100%, 95.0%

The same runs covered 100% of lines and 100% of branches at the controller (98% of branches by
the top bench alone) and 100% of lines and 97.8% of branches at the top. With the new
model, ``signoff run ... -j 2 --only gatesim`` passed at both levels (``PASS  gatesim      24 of
24 items passed`` each): the twelve sign-off runs of the top bench on the synthesised and final
netlists of the controller and of the top, each from three random starts and from all ones.

At the controller, the run before printed::

   note: survivor 14 (all): rtl/smem_bank_bist.sv:96: 'op_valid && op_macro == 1'(macro) && !op_write && op_port' stuck at 1 in '!(op_valid && op_macro == 1'(macro) && !op_write && op_port)', in the logic of u_bist.r_select_n
   note: survivor 94 (control): rtl/smem_bank.sv:176: u_read.macro_r_select_n[0] stuck at 0
   note: survivor 99 (control): rtl/smem_bank_bist.sv:95: u_bist.op_port stuck at 0 in '!op_port', in the logic of u_bist.rw_select_n

Each only adds macro reads, whose data lands in capture registers that no output reads under
the test-bus protocol, so no response or fail record changed. The model's select check now
stops all three in the top bench: mutant 94 in ``test=same_row`` and mutants 14 and 99 in
``test=reset_reg``, each with a line such as::

   %Error: sram_model.sv:232: Assertion failed in smem_tb.dut.u_bank0.u_sram1.u_macro.unnamedblk11: smem_tb.dut.u_bank0: macro 0 RW write, R read, macro 1 RW write, R idle in one cycle

The run after gave ``30 of 30 caught`` and ``20 of 20 caught``. Mutants 10, 18 and 100, in the
reset of the response valid bits in ``smem_bank_read``, are caught only by the bank bench, which
is why the own-bench figures are lower.

At the top, both runs printed::

   note: survivor 109 (control): rtl/smem_port.sv:77: 'count == 2'd2' stuck at 1, in the logic of g_port[1].u_port.head_load

This mutant stays a survivor: no stimulus at the ports can expose it, by the following argument. With it, the
head register also loads when the port's only entry leaves and no request is accepted in that
cycle (``count`` 1, ``head_pop``, no accept). ``count`` is 0 after that edge, so ``head_valid``
is 0 and the loaded value is not a request. The next accepted request finds ``count`` at 0 and
loads the head again, as it does without the mutant, so in every cycle with ``head_valid`` at 1
both versions hold the same request. ``count``, ``req_ready`` and the response register do not
depend on the head load. The scheduler reads the head fields only through ``head_pop``,
``cand_valid`` and ``push``, which all need ``head_valid``, and the response tags that carry
``cand_bank`` and ``on_read_lane`` are used only where the issue bit is set. The only effect is
one more clock pulse through the head register's gate. The command's own proof did not decide
the mutant within its time.

``tb/prove_port_head.sh`` proves the port half of this with SymbiYosys (``abc pdr``, about 20 s).
It drives ``rtl/smem_port.sv`` and a copy with the mutation from the same free inputs, with a pop
only of a valid head, and proves that after the first reset edge both give the same ``req_ready``,
responses and ``head_valid`` in every cycle, and the same head fields whenever ``head_valid`` is 1.
As a check of the harness, a copy whose head loads on every accept fails it at step 11. That the
scheduler reads the head fields only while ``head_valid`` is 1 rests on the reading of
``rtl/smem_sched.sv`` above, not on the proof.

Own checks, last run
--------------------

``make -k own-checks`` (the floorplan checks, the spare checks, ``scan-sim``, ``scan-sim-top``,
``xcheck``, ``targets``, ``flat-timing`` and ``bench-runs``) ran in the release run r22 of
release 1.3, on the final layouts of both levels after their sign-off runs; ``pin-antenna``,
which came in after the run's checkout, ran on the same layouts in the same checkout moved to
``28b44b9``. Each check has a fault target (``make own-faults``) that feeds it a bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Note
   * - ``check-floorplan`` (controller)
     - pass
     - 36 rows on the final database: utilisation, outline, macro orientations and channels,
       pins, layers, chains. Its fault target also opens one scan input of a copy of the
       database, and the chain rows must fail
   * - ``check-floorplan-top``
     - pass
     - 34 rows on the final database: orientations, channels (27.2 um), pins, layers, the 20
       chains and their heads
   * - ``check-spares``, ``check-spares-top``
     - pass
     - 17 and 21 rows: group spacing on the placed and final databases (89.4 and 186.0 um at worst against 100 and 200 um), share of cells, fixed placement, dont_touch, supplies, ties, open outputs, spare flops on chains and clocks, decap cells and capacitance, and at the top the eight revision straps reading 0x01
   * - ``scan-sim``, ``scan-sim-top``
     - pass
     - every chain of both final netlists shifted with 0s and 1s held in the reset stages
       (6 and 31 rows): the controller's four chains of 1,186 or 1,187 flops, and at the top
       chains 0 to 15 through the controllers and 16 to 19 of 1,024, 1,024, 1,024 and 79 flops.
       The netlists leave out only cells without a signal output (taps, decap, fill, diodes),
       and flops and latches get 1 ns of clock-to-Q, because with none a flop one clock-tree
       buffer deeper than the one before it takes the new bit in the same edge
   * - ``xcheck``
     - pass
     - no control output unknown after reset (four-state Icarus run, 18 rows)
   * - ``targets``
     - pass
     - 41 rows from the final databases, timed with the sign-off run's extraction (the check
       refuses parasitics older than the layout) and the controller's final views; its clk
       insertion delay at ss (mean 5.647 ns, 2.375 to 6.479 ns over 3,076 registers) counts the
       controllers' clock pins, which the tree reaches about 3.2 ns early so that their own
       insertion delay lands their flops level with the top's. Until r16 the check timed the
       top with the views of a placed controller from the session before (clk mean 5.53 ns in
       r15); it now reads the views that the top's flow reads
   * - ``flat-timing``
     - pass
     - 96 rows. Both final netlists, the routed wires extracted with the kit's maximum rules
       (ss) and minimum rules (ff), every loaded driver annotated, one session per mode and
       corner. Setup +0.179 ns at ss and hold +0.066 ns at ff in every mode, every path across
       the partition boundary, and every controller budget in all four contexts (the table in
       "Controller budgets in the four contexts" of the integration notes). The controllers'
       registers were clocked level with the top's port registers in r21 (within 0.035 ns at ss
       and 0.02 ns at ff); that comparison was not read again for r22.
       In the 1.1 build r18 the check failed the controllers' input hold budget at
       ``u_bank0/tbus[28]`` by 0.029 ns, which the top's ECO now prevents. On the r09 layout,
       whose tree reached the controllers' registers 1.9 ns (ss) before the top's, the check
       failed the controllers' output hold and ``scan_in`` setup budgets, and on r11 (0.6 ns
       early) the output hold budget.
   * - ``bench-runs``
     - pass
     - the 39 runs of ``make sim`` (``39 passed, 0 failed``). Its fault target builds the bench
       on a copy of the RTL with the register unit's old access condition and must see
       ``test=reset_ack +seed=17`` fail
   * - ``pin-antenna``
     - pass
     - every top net at a controller pin, with the controller's own shapes and cells behind the
       pin (``flow/smem/pin_nets.py``, ``flow/smem/pin_ratios.py``): 2,256 nets, 24,816 gate
       islands on li1 to met5 and the cuts, 0 over the limit, the nearest
       ``u_bank3_pin_1730_net`` on met3 at 344.8 of 400. On the top of ``c3fe922`` rebuilt on
       this machine it fails on ``u_bank0_pin_127_net``, met3, 447.0 against 400. Its fault
       target gives it the tech LEF with the metal ratios at a tenth, and islands must come out
       over the limit

The first flat run on routed data read the sign-off run's SPEF files merged into one; it left
55,743 drivers unannotated, as the extractor there escapes the slashes inside the controller's
names. Reading them with ``read_spef -path`` per controller annotated fewer still. The script now
extracts both levels itself with OpenRCX, whose SPEF the merge reads.

The next flat run counted the top's port delays from a controller register. The procedure that the
SDC sources takes the register nearest the mean clock arrival of all the registers that it can
see. Flat, it sees the controllers' 18,872 clock pins beside the top's 3,061, so the mean fell
from 11.44 ns to 9.84 ns at ss, and the reference became a capture register in ``u_bank3``.
Every input of the top then changed about 1.5 ns too early, and hold failed at the requester
inputs. The specification's port budgets count from the top's clock as the top's own
integration sees it, where the controllers are hard macros whose registers are not counted. The
script now stops the clock at each controller's clock port while the top's SDC is read, so the
procedure picks the register that the top's sign-off run picks, and it times each mode and corner
in a session of its own, as the sign-off run does. The controllers' budgets count from each
controller's own register nearest its mean, which in every context is the register that the
controller's sign-off run picks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (func)
     - Flat, before (r09)
     - Flat, fixed script (r09)
     - Top sign-off (r09)
   * - Reference register of the top's ports, ss
     - ``u_bank3/u_read/g_capture[2].value[22]``
     - ``u_fail_capture/g_log[0].entry_q[11]``
     - the same
   * - Hold at the requester inputs, ss
     - -0.585 ns
     - +0.904 ns
     - +0.910 ns
   * - Hold at the requester inputs, ff
     - -0.408 ns
     - +0.231 ns
     - +0.236 ns
   * - Worst setup, ss
     - +0.275 ns
     - +0.029 ns (``cpu0_req_wdata[47]``)
     - +0.021 ns (the same input)
   * - Worst hold, ff
     - -0.408 ns
     - +0.031 ns
     - +0.036 ns

The flat figures now stay within 10 ps of the top's sign-off run on the paths that both time.

Known limits
------------

- One top mutant survives (109, the extra head load in ``rtl/smem_port.sv``). Under Mutants its
  effect on the port is proved and its effect on the scheduler argued.
- The two RTL assertions (the idle macro cycle around an ownership change in ``smem_bank`` and
  the response tag check in ``smem_rsp_xbar``) start after the first microsecond. Before the
  power-up reset has reached the logic, a simulation that starts from random or all-ones state
  holds states that no reset sequence leads to, and the assertions would fire on them. The macro
  model's checks wait for the bench's reset for the same reason.
- The bank bench checks only the valid bits in the first cycle of a reset, because the id, data
  and record fields are data registers without reset and still show their old values then.
- ``test=regs`` runs clk_reg at 20 ns for one case. At the nominal 50 ns the core samples the
  hold registers before the next clk_reg edge, so a reload while an access waits cannot be seen.
- The top bench cannot see the edge at which a bank's ``bist_own_q`` changes, so the model's
  idle check runs only in the bank bench. In the top bench the idle cycles rest on the RTL
  assertion, and the bench checks that no functional access issues to an owned bank.
- The runs of ``make sim`` beyond the twelve sign-off runs (meet, reset_transfer, the
  random-start reset_both, reset_ack, reset_reg_cut and the runs at other clock periods) are
  gated by CI and ``make own-checks``, but the mutant check and the gate-level runs do not use
  them.
- ``test=reset_ack`` at the nominal clocks passed before the read-data mend too. In zero-delay
  simulation the register port's reset came before the reload there, and the mixed word of a
  sample during the reload needs a metastable flop, which simulation does not model.
- A register access that meets the end of a BIST run in the same ``clk`` cycle has a free
  outcome, and no test aims at that cycle.
- Scan and ``test_mode`` are held at 0 in every testbench run. The chains are covered by the
  scan shift simulation (``make scan-sim``, ``make scan-sim-top``), not by capture patterns.
