Top clock leaves re-homed, a hold pass in the ECO, and the release run
=====================================================================

r15 (``runs/r11_top_closure.rst``) left one miss at the top: 10 register clock pins over the
150 ps limit at tt, worst 165.4 ps at ``u_bist_engine/op_data[30]``. Two attempts had failed
there (``repair_clock_nets`` at 150 um after the tree, and a ``clkbuf_8`` for the far half of the
leaf in the ECO). r16 is the third attempt, built with ``make top`` from the clock-tree stage on
(8 threads); r17 is the release run, ``make signoff`` from a clean checkout.

Cause of the clock-slew miss
----------------------------

The leaf ``clknet_2_0__leaf_u_bist_engine/op_clk`` of r15 had its buffer at (1,280.6, 810.6) um
and drove 10 registers. Nine of them lie within 120 um of it; ``op_data[30]`` lies at
(1,267.8, 1,161.4) um among the other test-bus data registers, 363 um away, and 73 um from the
sibling leaf buffer ``clkbuf_2_3__f_u_bist_engine/op_clk``. The register had not moved since
placement (``3_place.odb`` has it at the same place), so the tree builder had given it the far
leaf: with sink clustering, it splits a small tree's sinks among the leaf buffers by count, not
by place. The 350 um stub took the leaf's load to about 0.18 pF and the slew to 165 ps.

A survey of r15's routed database for registers more than 150 um from their leaf buffer and
under half that from a sibling leaf buffer (one with the same parent net, so the same level and
buffer of the tree) found 7: this one, two crossbar registers on a leaf of ``clk``, one fail
record register on another, and three of ``u_regs/background`` on its gated tree.

Change (r16)
------------

``flow/smem/cts.tcl`` moves each such register's clock pin to the nearest sibling leaf right
after the tree is built, before the controllers' and gates' balance. The log of r16::

    trees: u_bist_engine/op_data\[30\]$_DFF_P_ moves from clknet_2_0__leaf_u_bist_engine\/op_clk (360 um) to clknet_2_3__leaf_u_bist_engine\/op_clk (73 um)
    trees: 7 far registers moved to a nearer sibling leaf

The slack after the tree stage was as in r15 (setup +0.149 ns at ss, hold +0.086 ns at ff by
the stage's estimate).

``signoff run signoff/smem.toml`` on r16 (``--out build/signoff/smem_r16``) ended::

    SIGNOFF FAIL smem (not signed off): 29 passed; failed: slack, clocks; not applicable: frozen, rebuilt, faults

* clocks failed only on the pending row of the old miss ("nothing fails under the pending row:
  remove the row"): the clock slew at tt is now 117.2 ps at worst
  (``u_sched/g_lane[1].write_q``), 0 of 3,140 pins over. Port skew at ss 0.376 ns on ``clk``
  (0 of 933 port registers over 0.5 ns).
* slack failed hold at ff by 7 ps on one path, the same in every mode::

    hold/func/ff_n40C_1v95: -0.00697 ns (at least 0), g_port[0].u_port/head_request[78]$_DFF_P_/Q to u_sched/g_lane[0].row_q[8]$_DFF_P_/D; 1 of 8494 endpoints miss

  The capture register's gated lane clock arrives 0.5 ns after the launching port register's,
  and the detailed route of the new layout took the few picoseconds that the global route's hold
  repair had left. Setup at ss was +0.241 ns (r15: +0.151 ns).
* Everything else passed, DRC and LVS included; power 165.72 mW.

Hold pass in the ECO
--------------------

The ECO stage had read the maximum-rule parasitics at both corners, so its hold figure at ff
(-0.016 ns on r16 with the controllers' capture registers' extra hold in) could not be compared
with sign-off's. It now reads parasitics extracted with the kit's minimum rules at ff, as
sign-off does, times with sign-off's constraints alone, and gives each endpoint under 0.03 ns
of hold at ff a ``dlygate4sd1_1`` in front of its pin when its setup slack at ss leaves room
(1.05 ns); any other hold miss stops the stage. On r16 it found three::

    eco: hold -0.002 ns at ff, setup 11.499 ns at ss: a dlygate4sd1 in front of u_sched/g_lane[0].row_q[8]$_DFF_P_/D
    eco: hold 0.013 ns at ff, setup 11.451 ns at ss: a dlygate4sd1 in front of u_sched/g_lane[0].wdata_q[37]$_DFF_P_/D
    eco: hold 0.016 ns at ff, setup 11.583 ns at ss: a dlygate4sd1 in front of u_bist_engine/expected_1[6]$_DFF_P_/D
    after the ECO: ss_100C_1v60 setup WNS 0.240 ns, TNS 0.00 ns, hold WNS 0.232 ns, TNS 0.00 ns
    after the ECO: ff_n40C_1v95 setup WNS 5.345 ns, TNS 0.00 ns, hold WNS 0.038 ns, TNS 0.00 ns

The first version of the pass read each path's properties after an insertion had freed them,
and OpenROAD stopped with signal 11; the endpoints are now read before any cell goes in.

r16 with the ECO's hold pass: ``signoff run signoff/smem.toml`` (``--out
build/signoff/smem_r16b``) ended ``SIGNOFF PASS smem: 31 passed; not applicable: frozen, rebuilt,
faults`` (setup +0.241 ns at ss, hold +0.033 ns at ff, clock slew 117.2 ps at tt, power
165.72 mW, DRC and LVS clean), and ``make -k own-checks`` passed every check (flat timing 96 of 96
rows). ``signoff run signoff/smem.toml --record`` on r16 then wrote its figures to
``runs/signoff.csv`` (``SIGNOFF PASS smem: 30 passed``; the record check is not applicable in
the run that writes it).

The own ``targets`` check was found to time the top with ``build/top/views``, the controller
views that the top's flow writes from a placed controller before the controller is finished; in
the development build they dated from an earlier controller. It now reads the controller's final
views once they exist, as the top's flow does, and refuses sign-off parasitics older than the
layout (seen to fail once: after ``touch build/top/6_final.odb`` it stopped with
``build/signoff/smem/parasitics/ss_100C_1v60.spef is older than build/top/6_final.odb``). The
clk insertion delay it reports moved from 5.53 to 5.56 ns at ss.

The release run (r17)
---------------------

``make signoff`` from a clean clone of commit ``019254c`` with ``build/`` linked to an empty
folder, 8 threads, 06:13 to 08:21 (128 minutes), exit status 0. A first attempt from commit
``660d5c0`` had stopped at the sign-off step: the target passed ``--release --record``, and the
command answered ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
run of your own``; its own ``targets`` check then failed for want of ``build/top/views``. Both
are fixed in ``019254c`` (the release bars alone in ``make signoff``, and the views above). An
attempt before that, from commit ``ad48dd5``, was stopped once the new tree was ready; its
controller had come out equal to r10 (same DEF) and its placed top equal to the development
build's (same ``3_place.odb``).

* Controller: the same DEF as r10. ``signoff run signoff/smem_bank.toml --release``::

      SIGNOFF PASS smem_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Setup +1.230 ns at ss, hold +0.094 ns at ff, power 30.28 mW, clock slew 109.4 ps at tt,
  DRC and LVS clean. Under the release bars only the design's own bench counts: 28 of 30 and
  19 of 20 mutants caught (93.3% and 95.0%); mutants 10, 18 and 100 in the response valid bits
  of ``smem_bank_read`` are caught only by the bank bench (``doc/verification.rst``).
* Top: the same DEF as r16. ``signoff run signoff/smem.toml --release``::

      SIGNOFF PASS smem: 31 passed; not applicable: frozen, rebuilt, faults

  Setup +0.241 ns at ss, hold +0.033 ns at ff, clock slew 117.2 ps at tt, port skew within
  0.5 ns (0 of 933), power 165.72 mW, IR drop 0.82% (VPWR), DRC and LVS clean; the record check
  compared every figure with the r15 record in ``019254c`` and passed. Mutants 30 of 30 and 19
  of 20 (survivor 109, as before).
* ``make -k own-checks``: floorplan 36 and 34 rows, scan shift 6 and 31, four-state reset 18,
  targets 41, flat timing 96 rows, 0 failed in each. Flat setup +0.240 ns at ss and hold
  +0.038 ns at ff in every mode; tightest controller budgets 7.807 of 8.0 ns (output setup at
  ss, ``u_bank3/scan_out[3]``) and 0.027 ns (input hold at ff, ``u_bank1/tbus[41]``).
* ``make handoff``: every view of both levels in ``build/handoff/``; the pin order equals the
  committed ``doc/pin_order_*.csv``. Its timing summary (``build/handoff/reports/summary.rpt``,
  own extraction), top rows::

      smem      func  ss_100C_1v60  setup WNS    0.240 TNS      0.000  hold WNS    0.232 TNS      0.000
      smem      func  ff_n40C_1v95  setup WNS    5.443 TNS      0.000  hold WNS    0.038 TNS      0.000
      smem      shift ss_100C_1v60  setup WNS   13.875 TNS      0.000  hold WNS    0.232 TNS      0.000
      smem_bank func  ss_100C_1v60  setup WNS    1.230 TNS      0.000  hold WNS    0.491 TNS      0.000
      smem_bank func  ff_n40C_1v95  setup WNS    3.695 TNS      0.000  hold WNS    0.094 TNS      0.000

The worst setup paths of the top at ss in ``clk`` (sign-off's ``timing/func/ss_100C_1v60/setup.rpt``,
five per group) all start at ``g_port[2].u_port/head_request[68]`` and end in the scheduler::

    0.2412 g_port[2].u_port/head_request[68]$_DFF_P_ -> u_sched/g_order[2].order_q[50]$_DFFE_PP_
    0.2603 g_port[2].u_port/head_request[68]$_DFF_P_ -> u_sched/g_order[1].order_q[88]$_DFFE_PP_
    0.2643 g_port[2].u_port/head_request[68]$_DFF_P_ -> u_sched/g_shadow[1].u_shadow_gate/u_cell
    0.2679 g_port[2].u_port/head_request[68]$_DFF_P_ -> u_sched/g_order[1].order_q[66]$_DFFE_PP_
    0.2762 g_port[2].u_port/head_request[68]$_DFF_P_ -> u_sched/g_order[1].order_q[57]$_DFFE_PP_

The ``clk_reg`` group's worst is +5.388 ns. Every macro path rests on the SRAM's typical-only view, so all timing figures
are estimates.
