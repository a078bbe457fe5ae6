Haskovo-SMEM design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding is a case
that was worked through the plan and failed. The plan now carries the fix, and
each finding names the test or run that covers it. A last table holds the cases
found while the design was integrated and laid out.

Testbench runs are named by their ``test=`` argument. ``tb/run_bench.sh``
builds ``tb/smem_tb.sv`` with its tests in ``tb/smem_tb_tests.svh`` and runs
all eighteen of both benches, and all of them pass. The Murphi models of the scheduler and the
BIST ownership exchange are ``formal/scheduler.m`` and
``formal/bist_ownership.m``. The floorplan checker (``check-floorplan``) and
the scan shift simulation (``scan-sim``) are in signoff/scripts/, and the
stage gate ``flow/checks/stage_gate.tcl`` stops the flow on a placed database
whose constraints match nothing, whose macros are illegal or whose supplies
are open. Run records are in runs/. An entry marked planned waits for a later
stage of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - #
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - R1
     - The macro's ``vccd1`` ring lies inside its ``vssd1`` ring, and the
       macro's own met3 and met4 obstructions close around both. A grid on
       met1 to met4 cannot reach ``vccd1`` of any macro, and after R90 a
       stock met5 strap lands on a ring stripe only about one time in eight.
     - high
     - Signals stay on met1 to met4, but the controller grid adds met5 straps
       laid by script exactly over each ring stripe and across the
       controller. The controller's supply pins are those straps, and the
       top's met5 continues them.
     - The stage gate's supply check on the placed controller, and the
       sign-off grid and macros checks on the routed controller (planned)
   * - R2
     - The reset synchronisers and pipeline stages are scan flops. Shifting a
       0 through the stage that drives ``u_bank0/rst_n`` clears the whole
       bank, its chains included, in mid-shift.
     - high
     - While ``test_mode`` is 1 every reset comes from its pin, after the
       synchronisers and pipeline. ``test_mode`` is 0 in ``func`` and
       ``bist``.
     - ``scan-sim`` through every chain, with patterns that hold 0 and 1 in
       the reset stages, on the controller's chains. The top's chains are
       stitched later (planned).
   * - R3
     - The operation part (45 bits) plus expected data and strobe (33) and a
       march element make 81 or 82 bits. The element cannot be found from
       the row, and write and expected data cannot share a field because a
       write and an earlier read's compare are live in one cycle.
     - medium
     - Operation part of 45 bits and compare part of 35 (valid, macro, port,
       expected). The fail record carries no element, and the fail capture
       adds the bank and the delayed element index.
     - ``test=march`` and ``test=march_fault``, which checks every field of
       each stored record
   * - R4
     - cpu0 and cpu1 write bank 0 in one cycle and cpu1's write is queued.
       cpu1 then streams reads to idle banks 1 to 3, each issuing directly,
       so the queued write waits as long as the stream lasts.
     - medium
     - Each port issues its oldest unissued request only, so a port's
       responses keep request order. The 8-cycle latency is stated for a
       request whose port has nothing waiting.
     - ``test=fairness`` with this pattern, which checks order and a bound
       on the write's latency, ``test=latency`` and ``formal/scheduler.m``
   * - R5
     - In the cycle the scheduler first sees ``test_req[b]``, b's queues are
       empty and a write to b issues directly. The grant is raised in the
       same cycle, the write reaches the bank with ``bist_own`` set, and it
       is acknowledged but never done.
     - medium
     - From the first cycle ``test_req[b]`` is seen, nothing for b is pushed
       or issued directly, and the grant waits for a cycle without issue
       to b.
     - ``formal/bist_ownership.m`` with direct issue and
       ``test=bist_traffic``
   * - R6
     - Case analysis on the controller's ``bist_own`` port reaches only the
       bank's own register, so both macro drive legs are timed in every mode
       while the transfer into that register is constant and never timed.
     - medium
     - Case analysis sits on the output of ``bist_own_q`` only. The transfer
       is timed in ``func`` and ``bist``, each leg in one mode, and the
       select path is covered by an idle macro cycle on each side of an
       ownership change.
     - The idle-cycle assertion in ``smem_bank`` during every testbench run,
       the macro model's idle check in the bank bench, ``test=bist_traffic``, the stage gate's check that every mode's
       constraints match, and sign-off timing of ``func`` and ``bist``
       (planned, placement estimates in ``runs/r02_bank_place.rst``)
   * - R7
     - The core finishes a read and raises its acknowledge at 40 ns,
       ``rst_n`` falls at 60 ns, and the ``clk_reg`` synchroniser still
       passes the acknowledge, so ``reg_ack`` rises at 100 ns with the read
       data already reset.
     - medium
     - The ``clk_reg`` domain is also reset by the core reset, so the
       acknowledge path is cleared while the core is in reset. The second
       review refined this (case S4).
     - ``test=reset_core``, which asserts ``rst_n`` in each phase of a
       register handshake, ``test=reset_ack``, which does it in each
       ``clk_reg`` cycle of the acknowledge crossing, and ``test=reset_both``
   * - R8
     - After R90, ``dout1`` faces away from the logic, 590 to 990 um of route
       away (116 to 170 fF against the 27.6 fF limit), and two ``addr1``
       bits there need a driver within about 10 um for the 0.04 ns slew
       limit. Other pins sit on the short faces, which had no channel.
     - medium
     - A placement channel of about 30 um on every macro face, with
       ``dout1`` capture flops within about 100 um of each pin and drivers
       within about 10 um of each input pin.
     - ``check-floorplan`` keep-out and channel checks, the capture flop
       distances in ``runs/r02_bank_place.rst``, and the sign-off
       electrical check of the routed controller (planned)
   * - R9
     - The plan's units count to about 6,000 to 7,300 cells at depth 8 and
       8,000 to 10,000 at depth 12, so choosing the depth nearest 14,000
       cells always picks 12 and the planned size stays off.
     - medium
     - No change to the rule, which the requirements set. The depth is set
       at the first synthesis, the measured size is recorded, and the
       planned size is corrected if it is still off. Chains are sized from
       the flop count.
     - ``runs/r01_queue_depth.rst`` for the controller (depth 12) and
       ``runs/r03_top_place.rst`` for the top's corrected size
   * - R10
     - At depth 12 the queues alone hold 3,744 flops, over 1,500 per chain
       with three chains per controller.
     - low
     - Four chains per controller and four at the top, 20 in all.
     - ``check-floorplan`` chain lengths and ``scan-sim`` on the
       controller, whose chains hold 1,178 or 1,179 flops
       (``runs/r01_queue_depth.rst``)
   * - R11
     - Four lanes of 79 bits and a 6-bit issue command make 322 request
       bits against the 320 of the requirements.
     - low
     - One issue bit per lane, with the port rule applied alike in the bank
       and in the scheduler's shadow.
     - ``check-floorplan`` on the controller's pin list, and
       ``test=same_row`` and ``test=contention``, which check every reply
       when two reads meet at one bank
   * - R12
     - About 725 pins on the south edge against 652 met2 tracks in a 300 um
       column.
     - low
     - The center column is planned at 400 um, with pins on met2 and met4
       and the power straps kept out of the pin zone.
     - ``check-floorplan`` pin-side check, ``runs/r03_top_place.rst``, and
       the first global route record (planned)

Second review
-------------

The amended plan was reviewed again and four more cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - #
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - S1
     - The core reset asserted asynchronously in mid-traffic can change the
       macro controls inside the macro's setup and hold window, and the
       macro can then corrupt a row that no request addressed.
     - high
     - The core reset's assertion is synchronised as well as its release,
       so the macro controls change only on clock edges and a write in
       flight is done completely or not at all.
     - ``test=reset_core``
   * - S2
     - A bank grants two accesses but only one write per cycle, and the
       round-robin pointer moves past the last port granted. With ports 0
       and 1 writing and port 2 reading one bank every cycle, ports 0 and 2
       are granted, the pointer returns to port 3, and port 1 is never
       granted.
     - medium
     - The pointer moves to just past the first port granted in the cycle.
     - ``test=fairness`` and ``formal/scheduler.m``
   * - S3
     - Resetting the ``clk_reg`` domain alone while a write is crossing lets
       its address and data registers clear or reload, and the core then
       performs a write with changing address or data.
     - high
     - The hold registers have no reset and load only while the crossing is
       idle and the domain is out of reset, so a write already crossing is
       done exactly as requested or not at all.
     - ``test=reset_reg``
   * - S4
     - The core reset alone, cleared asynchronously into the ``clk_reg``
       domain, drops ``reg_ack`` between ``clk_reg`` edges into a master that
       is sampling it.
     - medium
     - The assertion of ``rst_n`` is synchronised into ``clk_reg``, so
       ``reg_ack`` changes only on ``clk_reg`` edges. The asynchronous
       clear is kept for ``rst_reg_n`` alone. The core's read-data register
       has no reset and the core takes no access while it is in reset, so an
       acknowledge already crossing brings valid data.
     - ``test=reset_ack`` (at ``clk_reg`` 50 to 200 ns and ``clk`` 80 ns),
       ``test=reset_core``

Found in integration
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The grant rule as first written waited only for empty shadow queues
       and no issue to the bank in the same cycle. A request that issued in
       the cycle before the grant was still a functional access on the macro
       in the cycle before ``bist_own_q`` rose, and the bank's idle-cycle
       assertion fired.
     - medium
     - The grant also requires that nothing issued to the bank in the
       previous cycle.
     - The bank's assertion in every testbench run, and
       ``test=bist_traffic``

   * - I2
     - Turned R90, the macros' met4 pins face east and west, and a met4 wire
       can leave them only against its preferred direction, 0.62 um from the
       macro's met3 obstruction. The first routed controller ended with 202
       router markers and 113 DRC markers at those faces
       (``runs/r04_bank_route.rst``).
     - high
     - Both macros at the south end, 20 um from the west edge, ``u_sram0``
       mirrored (MX) below ``u_sram1`` (R0): met4 pins on the faces that run
       east to west, met3 pins on the others, the two port-0 faces across a
       gap that holds their drivers and capture flops, and ``u_sram0``'s
       ``dout1`` face on a 40 um channel at the south edge. This supersedes
       the R90 placement of R8. R8's capture flops stay, and so do its
       channels, except on the west faces (20 um), which carry only the ten
       met3 pins of each macro. With
       one macro at each end instead, global routing overflowed by 7,165 in
       the strip beside the north macro.
     - ``check-floorplan`` orientation and channel checks, and the routing
       and drc checks of the controller's sign-off run
   * - I3
     - Outside shift, the top's SDC bounds each reset pin to its
       synchroniser by one period with ``-ignore_clock_latency``, but gave
       the pin an input delay counted from the mean clock arrival, like the
       synchronous ports. With the tree at 9 to 12 ns at ss the bound could
       not be met: the first routed tops read -1.79 ns and -1.92 ns with a
       buffer or two on the path (``runs/r09_top_routed.rst``).
     - medium
     - Outside shift the reset pins' input delay counts from the ideal
       clock edge; in shift they keep the test inputs' budget. The
       implementation flow, which times every mode's paths at once, gives
       them shift's minimum input delay and keeps their hold and removal
       checks.
     - The slack check of the top's sign-off run (r09)

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (spare cells, decap fill and a revision on the
metal layers) was reviewed against the requirements, release 1.0 and the
sign-off command's help before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spares kept from every resize, buffer and removal, with the spare
       flops also on the clock tree. The tree builder stops on a dont_touch
       flop (ODB-0370), so the controller's tree stage and the ECO's clock
       splits fail.
     - high
     - dont_touch on the spare gates, their tie cells and tie nets only. The
       spare flops are placed fixed and otherwise left free.
     - The tree stage's log of r18 with the 32 spare flops of the controller
       and the 11 of the top on the tree (``runs/r18_spares_decap.rst``); the
       release run r19 built both levels with them (``runs/r19_release_1_1.rst``)
   * - E2
     - Spare flops with a tied clock and off the chains. The floorplan
       check's row "flops on a chain" fails, and an unclocked register
       reaches the timing checks. The controller's four chains held 1,178
       or 1,179 flops against the limit of 1,200.
     - high
     - Spare flops are clocked and stitched into the chains, 32 in the
       controller (chains of 1,186 and 1,187 flops) and 11 at the top, and
       no chain starts or ends on one.
     - ``check-floorplan`` and ``check-floorplan-top`` chain rows and
       ``scan-sim`` and ``scan-sim-top`` with the spare flops on the chains
       (r18, and the release run r19)
   * - E3
     - The release bars compare every figure with runs/signoff.csv, which
       holds release 1.0's. Spares, ties and decap move cell area,
       endpoints and wire length, so a release run ahead of a new record
       can fail on release 1.0's figures.
     - high
     - Both levels are recorded with ``signoff run ... --record`` on the
       1.1 build and that record is committed. ``make signoff`` then runs
       from a clean checkout of that commit.
     - The record runs of r18 for the controller
       (``runs/r18_spares_decap.rst``) and of r19 for the top
       (``runs/r19_release_1_1.rst``), and the release run r19 from a clean
       checkout of the commit that holds them, whose record checks passed at
       both levels
   * - E4
     - Revision straps in both levels. The controller has no register port,
       so its straps would be read nowhere and swept, and new controller
       outputs would change its pin order.
     - medium
     - Straps in the top only. A controller respin changes the top's GDS
       too, so the top's ``ID`` marks either.
     - ``test=regs`` reads ``ID`` on the netlist with the straps, in the
       gatesim check of the top's sign-off runs of r18 and r19
   * - E5
     - The spare mix lacked the cells that this design's post-route fixes
       used. A metal-only change adds no cell, and those fixes needed delay
       cells for hold, clock buffers for slow leaves and diodes for
       antennas.
     - medium
     - The groups carry delay cells, a clock buffer and diodes, guided by
       the cells of the release 1.0 ECO stages.
     - The spare mix set against the cells of r17's ECO stages (plan,
       section Spare cells and decap fill)

Review of the center column plan
--------------------------------

The plan to narrow the center column from its measured wire demand, first
meant for release 1.2 and now deferred (its flow is at commit ``b341ae2``),
was reviewed against the requirements, release 1.1 and the sign-off
command's help before the work began, for steps that would make a check, the
release bars or a width trial fail or mislead.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A region adjustment cannot give the column tracks back. The global
       router applies region adjustments after the layer adjustments and
       only lowers what they leave, so met2 at 0.3 with a region value of
       0.15 leaves 0.60 of the tracks, fewer than r19 had.
     - high
     - The met2 and met4 values are lowered with
       ``set_global_routing_layer_adjustment`` in the top's global route
       stage (0.2 and 0.05, from 0.3 and 0.1). Over the controllers their
       abstracts block both layers anyway.
     - ``flow/smem/global_route.tcl`` and its capacity report in r20: derated
       met2 483,942 and met4 263,273 at 640 um against 508,023 and 322,523
       at 800 um in r19 (``runs/r20_column_width.rst``)
   * - F2
     - Lower adjustments justified by the column's average cover (10.9%).
       At the worst cut the cells sit at 20% to 40% in 50 um bins, and r07,
       routed globally on nearly every track, began its detailed route with
       64,262 markers.
     - high
     - The values come from the worst cut: cover up to 56% of a 50 um bin,
       7.9 pins a gcell, and wires shorter than a gcell on up to 11.3% of
       met2's track length and 0.3% of met4's there (``column_cuts.py`` on
       the routed r19 top). A detailed route of the width shows the values
       before the width is judged.
     - The detailed routes of the 640 um top in r20: 18,345 markers after
       the first pass of the standing development build (14,178 in r19), 0
       after the fourteenth (an earlier build: 19,172, 0 after the
       thirteenth)
   * - F3
     - Placing the units along the data flow brings back regions, which
       failed in r07 and r09; put into the first narrower run with every
       other fix, a placement failure could not be told from a width
       failure.
     - high
     - No regions: the density of the global placement follows the width
       (0.3 at 800 um, 0.375 at 640 um), tried at 800 um first and judged at
       global route against r19's cut counts.
     - The placement trial at 800 um in r20: worst cut 1,178 wires against
       r19's 1,264, scheduler span 1,213-1,523 um against 1,235-1,605 um
   * - F4
     - Controller budgets can't be judged at global route: the flat timing
       script reads a database that is not final as a placed one, and the
       clock offset between controllers and top moved by 0.6 and 0.34 ns
       between estimate and routed top in r11 and r12.
     - medium
     - At global route only the top's own setup judges a width. A width is
       kept or dropped on its budgets only by flat timing on its routed
       layout.
     - Flat timing (``make flat-timing``) on the routed 640 um development
       build in r20, which found the top's share of ``u_bank3/scan_out[2]``
       at 8.034 of 8.0 ns at ss; that miss is open with the deferred column
   * - F5
     - The hand-off documents keep release 1.1's geometry: the pin order file
       holds each pin's coordinates and the 2,491.36 um die, and ``make
       handoff`` only notes a difference; the integration notes and the
       README pictures would go on describing r19.
     - medium
     - ``make pin-order`` on the release build, and every release 1.1 figure
       in the integration notes and the README pictures made again from the
       release run of the narrower column.
     - Not covered while the column is deferred. Release 1.2 keeps the
       800 um column, its pin order equals ``doc/pin_order_smem.csv`` (``make
       handoff`` in r21 found no difference), and its integration figures
       and pictures come from the release run r21

The remaining runs, ``test=workload`` and ``test=regs``, cover normal
operation that no finding singled out. The workload run also gives the
activity for power. The Python reference model ``model/smem_model.py``
follows the specification, and its 25 tests in ``tests/test_model.py``
pass.
