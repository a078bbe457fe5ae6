Spare cells, decap fill and revision straps (release 1.1)
=========================================================

Release 1.0 (r17) had no spare cells, plain fill only, and the ID register's
revision folded into the read logic as a constant, so a fault found after
tape-out would have needed new base layers and no respin on the metal layers
could mark itself. r18 builds both levels with spare cell groups, decap fill
and eight revision straps, with ``make bank`` and then ``make top`` in the
development build (8 threads), and records both levels with
``signoff run ... --record``. The release run, which repeats it from a clean
checkout of the commit that holds that record, was not run in r18; it is r19
(``runs/r19_release_1_1.rst``), after the top's antenna remedy.

RTL change after the freeze
---------------------------

``ID[7:0]`` (0x01) now comes from eight ``conb_1`` cells in ``smem_regs``
(``u_regs/g_revision[b].g_high.u_strap`` or ``.g_low.u_strap``), whose
unused output stays open. The floorplan stage marks them and their nets
dont_touch once the grid is connected. The change is made so that a respin
on the metal layers can set a new revision by moving one connection a bit;
function is unchanged and ``ID`` reads 0x534D0001. The kit's Verilog model of
``conb_1`` drives its outputs from ``pullup`` and ``pulldown``, which
Verilator leaves at 0: the first testbench run read ``ID`` as 0x534D0000
and five runs failed. ``tb/conb_model.v`` gives Verilator a plain model
(read ahead of the kit's, whose include guard it defines), and all eighteen
runs pass. The sign-off command's bench and gatesim use their own cell
models and passed without it.

Trials on the way
-----------------

* A cover of the logic as placed by global placement left 145 repair
  buffers in the controller's channels beside the macros up to 257 um from
  a group (``u_sram1/wire6305`` at (20, 804) um): repair and the tree put
  buffers where global placement left no cell. The groups now cover every
  row.
* Runs of 30 um, and then 18 um with the tie's padding not counted, did not
  fit the 18 um channels west of the controller's macros between their taps,
  and the groups there landed up to 685 um from their centres. The controller
  now takes runs of 13 um.
* A fixed ``sdfrtp_1`` that repair resized to ``sdfrtp_4`` overlapped a tap
  at the top (DPL-0033). Spare flops are now ``sdfrtp_4``.
* ``global_connect`` skips dont_touch cells (ODB-0383), so the spares are
  marked after their supplies are connected; the revision straps likewise
  after the grid.
* Removing the decap fill after the controller ECO's first estimate stopped
  its first ``insert_buffer`` with EST-0104. The fill now leaves in
  ``load.tcl`` before the estimate.
* The first controller with the spares ended its sign-off run with two
  faults. A spare flop in the corner beyond the south macro ended a chain,
  which made it a port register (its ``Q`` reaches ``scan_out`` through a
  buffer in every mode), and its clock arrived 0.548 ns after the mean
  (limit 0.5 ns). The stitcher now ends and starts each chain on a plain
  flop. A repair buffer's input net with a diode on it stood at 0.752 ns of
  slew against 0.75 ns at ss; the ECO's slew margin went from 30% to 40%.
* The next controller broke the antenna rule on one net (``net5374``, met1
  side-area ratio 527 against 400 at an output port's ``buf_2``) with three
  diodes on it, since they joined the net above met1. The ECO now puts a
  ``buf_8`` in front of such a pin, up to three rounds, because the router's
  pass after the first moved two other nets into the same fault (met3, 1,168
  and 1,097 against 400).
* A top built with the old controller views and spare flops in every second
  group put two spare flops in the channels between the controllers, about
  1 mm from the column. The clk tree then reached across the die, and the
  routed top missed setup by 0.172 ns at ss on the scheduler
  (``u_sched/g_order[3].count_q[5]`` to ``u_sched/g_order[0].order_q[50]``,
  the launching leaf 1.67 ns after the capturing gated branch). At the top,
  a group with no register within 200 um now takes the kind without a flop.

Spare cells and decap
---------------------

``make check-spares`` and ``make check-spares-top`` on the r18 databases::

    controller: 64 groups (32 of each kind), 384 spare cells, 1.93% of the other 19,896 cells
      largest distance to a group, placed  88.4 um   final  89.4 um (limit 100 um)
      decap cells 42,827, 461,785 um2, 1.734 nF at tt (estimate); plain fill 56,617 um2 (10.9%)
    top: 44 groups (11 with a flop), 385 spare cells, 1.34% of the other 28,727 cells
      largest distance to a group, placed 185.6 um   final 186.0 um (limit 200 um)
      decap cells 194,149, 2,267,393 um2, 8.660 nF at tt (estimate); plain fill 93,701 um2 (4.0%)
      revision from the straps 0x01, 8 of 8 dont_touch

Every spare is fixed, every gate input of a group sits on its own tie cell,
every gate output is open, and every spare flop is on a chain and clocked
(the tree stage counted 356 register sinks on the controller's ``clk_regs``,
324 and the 32 spare flops, and 1,013 on the top's ``clk``). Repair sized 29 of
the controller's 32 spare flops down (15 to ``sdfrtp_1``, 14 to
``sdfrtp_2``), which the fixed ``sdfrtp_4`` footprint allows; the top's 11
kept theirs. The controller's chains hold 1,186 or 1,187 flops
(``check-floorplan``, 36 rows pass) and the top's 1,024, 1,024, 1,024 and
79 (``check-floorplan-top``, 34 rows pass); ``scan-sim`` and
``scan-sim-top`` shift every chain of both placed netlists (6 and 31 rows
pass), and ``xcheck`` passes (18 rows).

The ECO of the top removed 194,365 decap cells before its edits and put back
194,152 before its router, and the controller's 43,201 and 42,945; detailed
routing ended with 0 markers at both levels.

Controller input budgets
------------------------

With both levels signed off, ``make flat-timing`` on the r18 layouts failed
6 of its 96 rows, the same in every mode::

    func ff_n40C_1v95 bank inputs (408 ports) hold  -0.029 ns at u_bank0/tbus[28]  at least 0.000  FAIL

Every hold check of the flat netlist passed; what failed is the controller's
budget, which lets an input change no earlier than the controller's
reference (the mean clock arrival of its registers). The test bus from the
BIST engine reached ``u_bank0`` and ``u_bank1`` that much early, against
+0.027 ns in r17. Counted at the controller's pin, 27 inputs came before the
reference and 40 less than 0.05 ns after it. The top's ECO now puts a
``dlygate4sd1_1`` between the pin buffer and each controller input that
arrives less than 0.05 ns after the reference at ff, where setup at ss keeps
1.05 ns, and the top was rebuilt from its clock-tree stage.

The rebuilt top's ECO delayed 27 inputs (``eco: 27 controller inputs
delayed for their hold budget``), and ``make flat-timing`` then passed all 96
rows::

    func ss_100C_1v60 setup                         WNS 0.189 ns, g_port[2].u_port/count[1] to u_sched/g_order[2].order_q[53]
    func ff_n40C_1v95 bank inputs (408 ports) hold  0.099 ns at u_bank0/tbus[42]  at least 0.000  pass

Its sign-off run (``signoff run signoff/smem.toml --record``, stopped before
its DRC step) failed the antenna check on three nets that the ECO's diode
rounds had left, all after the longer reroute of the new cells::

    fail nets: 3 nets break an antenna rule: net1362 on met1 at eco_guard4252/A (ratio 2179.74, at most 400.00),
      net2021 on met2 at u_bist_engine/expected_1[9]$_DFF_P_/D (ratio 2745.10, at most 400.00),
      net2980 on met2 at g_port[1].u_port/u_head_gate/u_cell/SCE (ratio 828.71, at most 400.00)

A first try at the controller's remedy in the top's ECO (a ``buf_8`` in
front of each pin still over the ratio, with the decap cleared within 10 um
of it) stopped in legalisation (DPL-0036): two decap cells that the new
buffers pushed aside found no room, since the fill leaves only two sites
beside each logic cell. It is not in the flow. The top as built here therefore
misses the antenna rule on those three nets, and ``runs/signoff.csv`` holds
the first r18 top, whose sign-off run passed.

Sign-off
--------

``signoff run signoff/smem_bank.toml --record`` and then
``signoff run signoff/smem.toml --record`` on the r18 build wrote
``runs/signoff.csv``::

    SIGNOFF PASS smem_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS smem: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (r17)
     - r18
     - Change
   * - Controller setup, ss
     - +1.230 ns
     - +1.198 ns
     - -0.032 ns
   * - Controller hold, ff
     - +0.094 ns
     - +0.070 ns
     - -0.025 ns
   * - Top setup, ss
     - +0.241 ns
     - +0.053 ns
     - -0.188 ns
   * - Top hold, ff
     - +0.033 ns
     - +0.066 ns
     - +0.033 ns
   * - Controller power
     - 30.28 mW
     - 31.29 mW
     - +1.01 mW
   * - Top power, with its controllers
     - 165.72 mW
     - 169.92 mW
     - +4.20 mW
   * - Top clock slew at tt, worst
     - 117.2 ps
     - 124.8 ps
     - limit 150 ps
   * - Top port registers at ss, worst
     - 0.376 ns
     - 0.301 ns
     - limit 0.5 ns
   * - IR drop, top VPWR
     - 0.82%
     - 0.84%
     - limit 1.5%

The top's setup loss of 0.188 ns sits on the same paths as in r17, from the
port units through the scheduler's issue logic to the gated ``order_q``
registers. In r17 the worst was ``g_port[2].u_port/head_request[68]`` to
``u_sched/g_order[2].order_q[50]`` (+0.241 ns), with the launching clock pin
at 5.63 ns and the capturing one 0.61 ns earlier. In r18 the worst is
``g_port[2].u_port/count[1]`` to ``u_sched/g_order[2].order_q[85]``, with the
launching pin at 5.80 ns and the capturing one 0.94 ns earlier: the data path
is about 0.13 ns shorter, and the clock takes 0.33 ns more from it. The tree
builder split the ``clk`` registers, now with the 11 spare flops, into other
branches: the balance step delayed 8 register branches of the root net in
three rounds, against 19 in r17, and the gated ``order`` branch of the
scheduler hangs on an earlier net. The slack stays positive in every mode and
corner.
