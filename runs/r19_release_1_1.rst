Top antenna stage, the 1.1 record of the top, and the release run of release 1.1
================================================================================

r18 (``runs/r18_spares_decap.rst``) left the rebuilt 1.1 top, the one with the controller
input-budget ECO, over the antenna ratio on three nets. r19 gives the top's routed ECO a remedy,
rebuilds the top from its ECO stage with ``make top`` in the development build (8 threads; the
controller is r18's, unchanged), records it with ``signoff run signoff/smem.toml --record``, and
then runs ``make signoff`` from a clean checkout of the commit that holds that record.

Trials on the way
-----------------

* A ``buf_16`` guard in front of each pin still over the ratio, placed at the pin with the decap
  fill taken out, legalised, and routed again, but legalisation moved the guards' neighbours:
  98 nets were routed again, and the next check found seven new pins over the ratio, at the
  controllers' pin buffers on nets that reach two controllers (met1 side-area ratios of 501 to
  743 against 400). The run was stopped. Every other cell is now locked while the new cells are
  legalised, as the kit's notes on ECOs advise.
* The ECO's report reader took the first pin listed under each net as the pin at fault. A net's
  section lists several pins, and only some break a rule (in that trial, ``net1368`` broke it at
  its second pin, ``u_bank3_pin_1886/A``). The reader now takes every pin that has a rule marked
  ``(VIOLATED)``, and stops on a line it cannot place.
* With that reader, the ECO's first antenna step put a ``buf_4`` in front of a clock gate's
  ``CLK`` on ``clknet_1_1_0_clk`` (``u_sched/g_order[0].u_order_gate/u_cell``). The timer of the
  session then saw no clock at the registers behind it: all 827 controller inputs read as early
  against the controllers' references, and the input-budget step stopped (STA-2200) on
  ``u_bank0/bist_own``, to which it found no timed path. Without the buffer on the clock net the
  same session listed the 27 inputs of r18. Clock pins are now left to the antenna stage, which
  gives them a diode.
* A test of the antenna stage on the development database, with two pins handed to it as if
  over the ratio (``u_bist_engine/expected_1[9]`` ``D`` and the clock gate's ``CLK`` above):
  one ``buf_16`` and one diode, legalised with every other cell locked, 3 nets routed again,
  0 router markers and 0 antenna pins after the round, in about 5 minutes. Hold at ff fell from
  +0.070 to +0.043 ns by the stage's own estimate. The stage routes every net of a new cell
  again, the clock net with the diode included; whether that or the guard cost the 0.027 ns was
  not traced. The stage acts only on pins that the diode rounds leave, and sign-off judges hold
  after it.
* The first top built with these changes passed flat timing (96 of 96 rows) and its sign-off
  run passed LVS, but failed ``rtl``: 733 of 3,121 registers and 6 controller inputs differed
  from the RTL. Five of the ECO's ``buf_4`` guards had been given the driver's own pin as their
  load: the step's search for a diode on the net reused the variable that held the pin. Each of
  those nets then had two drivers, the old one moved onto the guard's output net. The run was
  stopped, the search now uses a variable of its own, and both ECO stages end with a check that
  no signal net has more than one driver (on that database it stopped with ``eco: 5 nets with
  more than one driver: u_rsp_xbar/eco_guard_net4250 (2), eco_guard_net4251 (2), ...``).

The top's ECO stages (r19)
--------------------------

``flow/smem/eco.tcl`` (5_2_eco) keeps its slew, antenna guard, hold and input-budget steps and
its two diode rounds; ``flow/smem/eco_antenna.tcl`` (5_3_antenna) is a stage of its own after it,
and the final stage reads its database. On the development build::

    eco: a buf_4 in front of u_rsp_xbar/_08151_/A on u_rsp_xbar/_05593_
    eco: a buf_4 in front of u_bank2_pin_1340/A on net1317
    eco: a buf_4 in front of u_bank2_pin_1324/A on net1362
    eco: a buf_4 in front of u_bank3_pin_1817/A on net1597
    eco: a buf_4 in front of u_sched/g_lane\[1\].write_q$_DFF_P_/D on net2176
    eco: 1 nets buffered at the driver, 5 antenna pins buffered
    eco: 27 controller inputs delayed for their hold budget
    eco: every signal net has at most one driver
    eco: round 1, a buf_16 in front of u_sched/g_lane\[1\].wdata_q\[18\]$_DFF_P_/D on net2200
    eco: round 1, 2 nets to route again
    eco: 1 buf_16 guards and 0 clock-pin diodes after the diode rounds
    after the antenna rounds: ss_100C_1v60 setup WNS 0.133 ns, TNS 0.00 ns, hold WNS 0.331 ns, TNS 0.00 ns
    after the antenna rounds: ff_n40C_1v95 setup WNS 5.392 ns, TNS 0.00 ns, hold WNS 0.062 ns, TNS 0.00 ns

The diode rounds had left one pin over the ratio (``net2200``, met1 side-area ratio 995 against
400 at a register's ``D``); the stage's guard took it, and its check then found none.

The record of the top (r19)
---------------------------

``signoff run signoff/smem.toml --record -j 8`` on the rebuilt top wrote its figures to
``runs/signoff.csv`` (the controller's record of r18 stands, since the controller is unchanged)::

    SIGNOFF PASS smem: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.134 ns at ss, hold +0.057 ns at ff, power 169.95 mW with the four controllers, clock
slew 129.5 ps at tt (``u_sched/g_lane[1].write_q``, 0 of 3,151 pins over 150 ps), port skew on
``clk`` 0.291 ns at ss (0 of 932 port registers over 0.5 ns), on ``clk_reg`` 1.173 ns (limit 1.5
ns in func, 1.2 ns in shift), IR drop 0.84% (VPWR), antenna, DRC and LVS clean. ``make -k
check-spares-top flat-timing check-floorplan-top scan-sim-top`` on the same build: 21, 96, 34
and 31 rows, 0 failed; flat setup +0.133 ns at ss
(``g_port[2].u_port/count[1]`` to ``u_sched/g_order[2].order_q[53]``), tightest controller input
hold budget +0.099 ns at ff (``u_bank0/tbus[42]``); 44 spare groups, 186.0 um at most from a
logic cell, 8.661 nF of decap at tt (estimate), revision straps 0x01.

Against release 1.0 (r17) the top's setup at ss is 0.107 ns lower (+0.134 against +0.241 ns).
The five worst paths of sign-off's ``timing/func/ss_100C_1v60/setup.rpt`` start at
``g_port[2].u_port/count[1]`` and end in the scheduler's gated ``g_order[2].order_q`` registers
and a shadow gate (+0.134 to +0.169 ns), the paths of r17 and r18. On the worst, the launching
clock pin sits at 5.84 ns and the capturing one 0.91 ns earlier, through the gate
``u_sched/g_order[2].u_order_gate`` on ``clkbuf_1_1_0_clk`` (r17: 5.63 ns and 0.61 ns earlier),
so the clock takes 0.30 ns more from these paths than in r17, and the data path, 11.10 ns from
clock pin to ``D``, is shorter by about 0.19 ns. As in r18 (``runs/r18_spares_decap.rst``), the
tree builder split the ``clk`` registers, the spare flops among them, over other branches. Hold
at ff is 0.024 ns higher (+0.057 against +0.033 ns).

The release run (r19)
---------------------

``make signoff`` from a clean clone of commit ``0a54baf`` with ``build/`` linked to an empty
folder, 8 threads (the controller's sign-off at 6 beside the top's flow), 18:54 to 20:48
(113 minutes, ``make signoff: 6802.65 s elapsed``), exit status 0.

* Controller: the same DEF as the development build r18. ``signoff run signoff/smem_bank.toml
  --release``::

      SIGNOFF PASS smem_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Setup +1.198 ns at ss, hold +0.070 ns at ff, power 31.29 mW, clock slew 124.0 ps at tt
  (``spare_44_sdfrtp_4_1``, 0 of 4,746 pins over), port skew 0.358 ns at ss (0 of 558), IR drop
  0.07%, DRC and LVS clean; the record check compared every figure with r18's record and passed.
* Top: the same DEF as the development build above. ``signoff run signoff/smem.toml
  --release``::

      SIGNOFF PASS smem: 31 passed; not applicable: frozen, rebuilt, faults

  Setup +0.134 ns at ss, hold +0.057 ns at ff, shift setup +14.13 ns at ss, clock slew
  129.5 ps at tt, port skew 0.291 ns at ss on ``clk`` (0 of 932), power 169.95 mW, IR drop
  0.84% (VPWR), antenna, DRC and LVS clean, and the record check passed against the record
  above. Mutants as in release 1.0 (survivor 109).
* ``make -k own-checks``: floorplan 36 and 34 rows, spares 17 and 21, scan shift 6 and 31,
  four-state reset 18, targets 41, flat timing 96, 0 failed in each. Flat setup +0.133 ns at ss
  and hold +0.062 ns at ff in every mode; tightest controller budgets 7.744 of 8.0 ns (output
  setup at ss, ``u_bank3/scan_out[1]``) and 0.099 ns (input hold at ff, ``u_bank0/tbus[42]``).
  Spares: controller 89.4 um and top 186.0 um at worst from a logic cell; decap 1.734 nF in each
  controller and 8.661 nF at the top at tt (estimates), 89.1% and 96.0% of the white space;
  revision straps 0x01. ``targets``: controller utilisation 61.5% routed, channels 27.2 um,
  ``clk`` insertion delay at ss a mean of 5.625 ns (2.226 to 6.398 ns over 3,076 registers).
* ``make handoff``: every view of both levels in ``build/handoff/``; the pin order of both
  levels equals the committed ``doc/pin_order_*.csv`` (release 1.0's). Its timing summary
  (``build/handoff/reports/summary.rpt``, own extraction), top rows::

      smem      func  ss_100C_1v60  setup WNS    0.133 TNS      0.000  hold WNS    0.331 TNS      0.000
      smem      func  ff_n40C_1v95  setup WNS    5.476 TNS      0.000  hold WNS    0.062 TNS      0.000
      smem      shift ss_100C_1v60  setup WNS   14.131 TNS      0.000  hold WNS    0.331 TNS      0.000
      smem_bank func  ss_100C_1v60  setup WNS    1.198 TNS      0.000  hold WNS    0.349 TNS      0.000
      smem_bank func  ff_n40C_1v95  setup WNS    3.676 TNS      0.000  hold WNS    0.070 TNS      0.000

Against release 1.0 (r17): controller setup -0.032 ns and hold -0.025 ns, top setup -0.107 ns
(explained above) and hold +0.024 ns, power +1.01 mW (controller) and +4.23 mW (top), top clock
slew 129.5 against 117.2 ps (limit 150 ps).
