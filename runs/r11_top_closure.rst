Top level: an 800 um column, a converging clock balance and buffered controller pins
====================================================================================

The routed top of ``runs/r09_top_routed.rst`` failed sign-off on port skew, slew and
capacitance, and left 99 nets over the antenna ratio. Flat timing failed hold at the requester
inputs. These runs rebuilt the top from its floorplan with the changes below. r11 was the first
routed result, and r12 added the fixes that its sign-off run and flat timing pointed to.

Column width
------------

In the routed r09 top the worst horizontal cut across the column (y = 1,550 um) crosses 1,283
vertical wires, at most 958 on met2 and 384 on met4 at any cut. The global router's layer
adjustments leave W (0.7 / 0.46 + 0.9 / 0.92) = 2.5 W vertical tracks in a column W um wide.
Keeping the worst cut at two thirds of them needs W >= 770 um, so the column went from 1,000 to
800 um. Both widths were taken through placement and global route with the same scripts
(8 threads for 800 um, 4 for 1,000 um):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1,000 um
     - 800 um
   * - global route overflow
     - 0
     - 0
   * - global route wire
     - 3.99 m
     - 3.85 m
   * - met2 / met4 usage
     - 33.1% / 26.9%
     - 38.6% / 34.9%
   * - setup at ss before placement repair
     - -3.051 ns
     - -2.496 ns
   * - setup at ss after placement repair
     - +0.285 ns
     - +0.337 ns
   * - die
     - 2,691.00 x 3,413.60 um (9.19 mm2)
     - 2,491.36 x 3,413.60 um (8.50 mm2)

The narrower column kept the routing margin and met timing at least as well, so it stays.

Clock tree
----------

The controller balance in ``cts.tcl`` added one ``clkdlybuf4s50_1`` (0.85 ns at ss) per round
to whichever side ran early, against a tolerance of 0.15 ns. In r09 it alternated for all twelve
rounds, and both sides grew by about 5 ns::

    balance round 12: ss_100C_1v60 crossing registers 10.688 ns, all registers 10.608 ns

Each round now takes the largest of four delay cells that fits the offset, and learns the
cell's delay from the step it made. The balance ends in two or three rounds, and the clock
latency of the top's registers fell from about 10.7 to 5.1 ns at ss (placement estimate).

The controllers' insertion delay came from the clock pin's ``max_clock_tree_path`` arc, which
is the latest register. The controller's budgets count from the register nearest its mean,
3.20 ns at ss and 1.17 ns at ff against 4.46 and 1.67 ns for the arc.
``flow/smem/bank_clock.tcl`` now measures that mean on the routed controller, and the balance
uses it.

Other changes in the tree stage:

* A ``clkbuf_16`` beside the clk pin takes the wire to the root (216.5 fF on the port in r09),
  and a root buffer at the die center takes the port net's loads where the tree builder drove
  its first level from the port itself.
* A clock gate moves to another tree net only if fewer of its port registers then lie more than
  0.4 ns off the mean, and it tries no net twice. In r09 a gate took turns between two nets and
  left 240 port registers late.
* The SDC is read again before repair, so that the port budgets count from a register picked on
  the balanced tree. Read only before balancing in r09, hold repair put 1,361 buffers in at this
  stage (516 in r11).

Controller pins
---------------

74 of the 99 antenna nets of r09 ended on a controller input, which enters a
``dlygate4sd3_1`` of 0.126 um2. With one diode, sky130's side-area rule on met3 allows about
230 um of wire into such a gate, and the repair adds no second diode. Each controller input and
each loaded output now gets a ``buf_8`` beside its pin at placement (2,256 buffers). An input's
long wire then ends on the buffer's 0.74 um2 gate, which allows about 1,200 um, and an output's
buffer drives the long wire to the south half that the controller's own driver took at 2.4 to
2.6 ns of slew. Nets over 1 mm get repeaters at placement (``repair_design -max_wire_length
1000``).

The global route now has one session of repair and antenna repair, in that order, with the slew
repaired at a margin of 50% ahead of the diodes, because repair after diode insertion in one
session stops with ``EST-0104``. The diodes of earlier sessions, and the jumpers that a new
route lost, are gone with the first session.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Antenna figure
     - r09
     - r11
   * - diodes in the final layout
     - 10,817
     - 3,031
   * - nets over the ratio after global route
     - 128
     - 45
   * - nets over after detailed route
     - 322, then 2,243 diodes and 99 left
     - 190, then 649 diodes and 24 left

Sign-off on r11
---------------

r11 was built with ``make top`` on 8 threads from the r09 synthesis. ``signoff run
signoff/smem.toml --record`` on it (24 minutes) ended::

    SIGNOFF FAIL smem (not signed off): 27 passed; failed: clocks; open: antenna, electrical

Setup was +0.168 ns at ss and hold +0.005 ns at ff, power 165.44 mW, DRC and LVS clean. The ten
worst setup paths at ss all ran from a port unit's count into the scheduler's order queues
(+0.168 to +0.215 ns); the next group, the register port into the BIST engine, had 5.9 ns. The
misses:

* ``clocks``: port skew 0.514 ns (12 of 933 port registers over 0.5 ns), and 10 register clock
  pins over 150 ps of slew at tt (176 ps at ``u_bist_engine/op_data[30]``).
* ``electrical``: 64 pins over the slew limit at ss, the worst the clock gates' CLK pins in the
  scheduler at 1.725 ns, and ``clkbuf_0_clk/X`` at 1,066 fF (1,017 fF). The gates had been hung
  on tree nets up to millimetres away, and about twenty of them on the first net of the register
  tree.
* ``antenna``: 24 nets.

Flat timing (``make flat-timing``) passed setup and hold in every mode (+0.165 ns at ss, +0.005 ns
at ff), and every input budget of the controllers. It failed their output hold budget: the top
needed the controllers' outputs held up to 1.135 ns (ss) and 0.387 ns (ff) past their reference
edge, where the budget allows 0. The controllers' registers ran 0.6 ns (ss) ahead of the top's
(mean arrival 5.41 to 5.44 ns against 6.01 ns), against +0.07 ns in the tree stage's estimate,
and 60 of the 78 outputs over the budget were ``fail_rec`` bits into ``u_fail_capture``, whose
registers sat on late leaves.

r12
---

Changes after r11:

* Clock gates hang only on tree nets with a pin within 300 um (the distance to the nearest pin
  of the net, not to its driver).
* The controllers' clock offset was measured again on the global route, and delay cells went in
  front of their clock buffers while they ran early (a session of its own, since repair after a
  second global route in one session stops with ``EST-0104``).
* Registers that capture controller outputs get 0.5 ns more hold uncertainty in repair
  (``flow/smem/capture_hold.tcl``), for the controllers' output budget.
* Two diode rounds after detailed routing instead of one.

Sign-off on r12 (``signoff run signoff/smem.toml --record``) passed electrical (no slew or
capacitance miss left), and antenna fell to 3 nets. It failed slack (setup -0.028 ns at ss on two
endpoints of the same port-to-scheduler paths) and clocks (port skew 0.758 ns, 14 of 933 over,
the worst ``u_sched/g_order[0].order_q[26]``; clock slew 219 ps at tt on the same 10 BIST
registers). Flat timing passed the output hold budget, but the controllers now ran 0.34 ns (ss)
and 0.13 ns (ff) late (5.60 against 5.26 ns), so the input hold budget (-0.033 ns at
``u_bank1/tbus[39]``) and the output setup budget (8.101 of 8.0 ns at ``u_bank3/scan_out[3]``)
failed.

The global route had measured the controllers 0.155 ns early and added a ``clkbuf_2``; routed,
they were late. In r11 the same estimate had been off by 0.6 ns the other way. The estimate
follows the load that the gates put on the register tree, which r12 changed, so the correction
step was taken out again.

The late order-queue register is the first of a scan chain. Its scan input comes from a
``scan_in`` port, so sign-off counts it as a port register, and the tree stage did not: it
started only from the requester ports and left the scan pins out.

r13
---

Changes after r12:

* The tree stage counts as port registers also those on the scan ports' paths, through the scan
  pins, as sign-off does (935 in all).
* No controller clock correction at global route.
* A first build of r13 ran ``repair_clock_nets -max_wire_length 150`` after the tree, for the
  BIST engine's clock slew. By the tree stage's estimate it left 289 port registers late and
  setup at -4.4 ns at ss, so it was stopped in the tree stage and the step taken out.

Built with ``make top`` on 8 threads from the r12 placement (the floorplan and placement scripts
were unchanged), global route: 0 overflows, setup -0.242 ns at ss by the global route's own
estimate after the diodes; detailed route: 0 markers; 200 antenna nets after detailed routing,
23 after the first diode round (663 diodes) and 3 after the second (97).

``signoff run signoff/smem.toml --record`` on r13 passed slack (setup +0.160 ns at ss, hold
+0.025 ns at ff), port skew, DRC, LVS and the rest. Left over, each in ``signoff/pending``:

* ``clocks``: 10 register clock pins over 150 ps at tt, worst 165.4 ps at
  ``u_bist_engine/op_data[30]`` (a leaf of the BIST engine's gated tree with about 0.18 pF).
* ``electrical``: one pin, ``u_rsp_xbar/_08317_/Y``, at 1.581 ns of slew and 164.3 fF.
* ``antenna``: 3 nets, two met4 runs of about 400 um into cpu1's port registers with one diode
  each, and one crossbar net without a diode.

Flat timing (``make flat-timing``) passed all 96 rows: setup +0.156 ns at ss and hold +0.028 ns
at ff in every mode, every path across the boundary, and every controller budget in all four
contexts (``doc/integration.rst``). The controllers' registers are clocked 0.11 ns (ss) and
0.05 ns (ff) after the top's. The other own checks (floorplans, scan shift, four-state reset,
targets) passed as well.

The ten worst setup paths at ss in r13's sign-off run::

    0.1599 g_port[2].u_port/head_request[68] -> u_sched/g_order[2].order_q[50]
    0.2064 g_port[2].u_port/head_request[68] -> u_sched/g_order[2].order_q[51]
    0.2324 g_port[2].u_port/head_request[68] -> u_sched/g_order[2].order_q[2]
    0.2386 g_port[2].u_port/head_request[68] -> u_sched/g_order[2].order_q[3]
    0.2449 g_port[2].u_port/head_request[68] -> u_sched/g_order[3].order_q[27]
    5.4289 u_reg_if/hold_addr[0] -> u_bist_engine/pass[1]
    5.7741 u_reg_if/hold_addr[0] -> u_regs/read_data[11]
    5.8027 u_reg_if/hold_addr[1] -> u_regs/read_data[14]
    6.0081 u_reg_if/hold_addr[1] -> u_regs/read_data[10]
    6.0332 u_reg_if/hold_addr[1] -> u_regs/read_data[12]

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top sign-off figure
     - r09
     - r11
     - r13
   * - setup at ss / hold at ff
     - +0.021 / +0.036 ns
     - +0.168 / +0.005 ns
     - +0.160 / +0.025 ns
   * - port skew at ss
     - 0.837 ns, 81 over
     - 0.514 ns, 12 over
     - within 0.5 ns
   * - pins over the slew limit at ss
     - 157
     - 64
     - 1
   * - clock pins over 150 ps at tt
     - 0
     - 10
     - 10
   * - antenna nets
     - 99
     - 24
     - 3
   * - flat timing rows failed
     - hold at the requester inputs
     - 6 (output hold budget)
     - 0
   * - die
     - 9.19 mm2
     - 8.50 mm2
     - 8.50 mm2

ECO on the routed database (r14, r15)
-------------------------------------

The last misses of r13 are fixed by a scripted stage on ``5_route.odb``
(``flow/smem/eco.tcl``, ``make top`` runs it ahead of the final stage). It reads the kit's
maximum-rule parasitics, extracted in a session of their own (``eco_extract.tcl``): extracted
inside the ECO's session, the routed wires came back in a form that the detailed router refused
(``DRT-1010``, non-orthogonal wires on nets that the ECO never touched). It then gives a signal
net within 0.1 ns of the slew limit a ``buf_8`` beside its driver (three nets in the crossbar,
among them the one at 1.581 ns), puts a ``buf_4`` in front of an antenna pin whose net already
carries a diode (the ``buf_4``'s 0.25 um2 gate takes the run), routes the touched nets again and
runs two diode rounds. The stage takes 6 minutes.

r14 also gave the far half of the BIST engine's clock leaf a ``clkbuf_8`` and repaired hold
after it. Its sign-off run passed antenna and electrical, but the split left 5 clock pins over
the limit at up to 194.7 ps at tt, and flat timing failed the controllers' output setup budget by
1 ps (8.001 of 8.0 ns at ``u_bank3/scan_out[3]``). The run was stopped before DRC, and the clock
split and the hold repair were taken out.

r15 is r13 with the ECO as committed: 35 nets routed again, 0 router markers, no antenna net
left, setup +0.145 ns at ss by the ECO's own extraction. ``make own-checks`` passed every row,
flat timing 96 of 96 (setup +0.145 ns at ss, hold +0.028 ns at ff, tightest budget 7.896 of
8.0 ns).

``signoff run signoff/smem.toml --record`` on r15 (24 minutes) ended::

    SIGNOFF FAIL smem (not signed off): 27 passed; failed: antenna, electrical; open: clocks

It passed DRC, LVS, slack (setup +0.151 ns at ss, hold +0.027 ns at ff), port skew and the rest,
with power at 165.84 mW. Antenna and electrical failed only because their r13 rows in
``signoff/pending`` no longer matched a miss ("nothing fails under the pending row: remove the
row"); the rows are gone. The one miss left is the clock slew at tt: 10 pins, worst 165.4 ps at
``u_bist_engine/op_data[30]``, as in r13.
With the rows removed, ``signoff run signoff/smem.toml --only antenna,electrical,clocks`` ended::

    SIGNOFF PARTIAL smem (not signed off): 2 passed; open: clocks
