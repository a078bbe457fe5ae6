The center column narrowed from its measured wire demand (release 1.2)
=====================================================================

Release 1.1 (r19) has an 800.72 um center column, sized in r11 from one cut of the routed r09
top. These runs measure the column's vertical wire demand and supply with
``flow/smem/column_cuts.py``, rank the fixes that the measurement allows, try the placement change
at 800 um, judge two widths at global route, and build the one kept to GDS. The controller is
release 1.1's, unchanged (its database, views, record row and pin positions); the top's RTL,
spares, decap, revision straps and ECO stages are unchanged.

Demand and supply of release 1.1
--------------------------------

``make top-column-cuts`` on the routed r19 top (``build/top/6_final.odb`` of the release run, with
r19's adjustments of met2 0.3 and met4 0.1); its whole output is ``runs/r20_column_cuts_r19.txt``.
The worst cut is at y = 1,450 um::

    worst cut: y = 1450.0 um, 1274 vertical wires (met2 851, met4 423)
    what they carry                                met2   met4  total   nets
    lane payload and issue                          236    156    392    390
    controller responses                            104    170    274    272
    local: u_sched                                  229     10    239    223
    test bus and fail records                       106     52    158    158
    local: port unit cpu0, u_sched                   69      8     77     77
    scan and reset                                   26     16     42     37
    clock                                            20      6     26     19
    ...
    supply at the worst cut (800.72 um column; power shapes within one row of the cut)
    layer   pitch um  tracks  power  free/um  adjust  usable/um
    met2       0.460    1740    261    1.847    0.30      1.293
    met4       0.920     870    159    0.888    0.10      0.799
    usable vertical tracks per um: 2.092; the worst cut takes 76.1% of them at 800.72 um

Reading:

* 892 of the 1,274 wires (70%) run between ends that the ports and the controllers' pins fix. The
  lane payload is broadcast: each of its 312 bits goes to all four controllers, whose pins for it
  lie between 1,229 and 1,670 um (south row) and 1,760 and 2,201 um (north row). The north
  controllers' responses leave their pins at 2,314 to 2,502 um and run down to the response
  crossbar (cells at 843 to 1,145 um). The test bus goes to every controller and the north fail
  records come down. No placement of the top's units removes these from the cuts between the
  crossbar and the north pin groups.
* The other 382 are the top's own: 239 inside the scheduler, whose cells spread from 1,235 to
  1,605 um (10th to 90th percentile) across the cut, and 115 between the port units and the
  scheduler.
* Nearly every net that crosses crosses once (wires against nets: 392 / 390, 239 / 223).
* The global route of r19 (``5_1_grt.odb``, its route guides) read 1,264 wires at the same cut
  (793 on met2, 471 on met4), so global-route counts stand for the routed ones.
* Supply: the met4 straps take 159 of the 870 met4 tracks (18%) and their via stacks 261 of the
  1,740 met2 tracks (15%).
* Local use within 25 um of the worst cut: the cells cover up to 56% of a 50 um bin, 7.9 signal
  pins a gcell, and wires shorter than a gcell take up to 11.3% of met2's track length and 0.3%
  of met4's. The global router does not see these; its layer adjustment must leave room for them.

The fixes ranked by the model
-----------------------------

* Layer adjustments (``flow/smem/global_route.tcl``): met2 0.3 to 0.2 and met4 0.1 to 0.05 raise
  the usable tracks per um from 2.09 to 2.33 (+11%). met2's 0.2 covers the 11.3% local share scaled
  by the width (14%) and leaves room for detours; met4 needs little. Taken. A region adjustment
  would only lower what these leave (design review, F1).
* Placement density (``flow/smem/place.tcl``): the 382 wires of the top's own nets are the only
  part that placement can move. 0.3 scaled by the width is 0.375, which keeps the height over
  which the units spread. Tried at 800 um first (below). Taken.
* met4 straps: halving them would give back about 8% of met4's and 7% of met2's tracks, but r19's
  worst drop (0.84% of 1.5%) lies in the south of the column, about 1,460 um from the nearest met5
  supply pin, and the column's current runs up these straps. Not tried; the straps stay.
* South-edge pin slots: 365 slots of 0.92 um are needed; 640 um gives 685. No change.

Placement trial at 800 um
-------------------------

Release 1.1's flow with the global placement density raised from 0.3 to 0.375, nothing else
changed, to global route (4 threads)::

                                  r19 (0.3)      trial (0.375)
    worst cut at global route     1,264 (1,450 um)  1,178 (1,350 um)
    share of usable tracks        75.5%          70.3%
    scheduler cells, y 10-90%     1,235-1,605 um  1,213-1,523 um
    overflow                      0              0
    wire length                   3.95 m         3.88 m
    setup at ss after antennas    -0.037 ns      -0.073 ns

The denser placement lowers the worst cut by 86 wires (7%), so it goes into the widths.

Widths at global route
----------------------

Each width with its whole set of fixes (the layer adjustments above and the density scaled by the
width), to global route; cut counts by ``flow/smem/column_cuts.py`` on the route guides, maps by
``flow/smem/congestion_map.py`` (``doc/images/congestion_r19.png``, ``congestion_640.png``,
``congestion_600.png``). Setup is the top's own, at ss, from the global-route stage; the
controller budgets are not judged here (design review, F4).

.. list-table::
   :header-rows: 1

   * - width
     - 800.72 um (r19)
     - 640.64 um, density 0.375
     - 640.64 um, density 0.3
     - 601.08 um, density 0.4
   * - worst cut (guides)
     - 1,264 at 1,450 um
     - 1,141 at 900 um
     - 1,299 at 1,150 um
     - 1,127 at 1,000 um
   * - share of usable tracks
     - 75.5% (2.09 a um)
     - 76.6% (2.33 a um)
     - 87.2%
     - 80.6%
   * - derated met2 / met4 resources
     - 508,023 / 322,523
     - 483,942 / 263,273
     - 483,942 / 263,273
     - 454,344 / 247,471
   * - vertical gcells full in the column
     - 1.3%
     - 1.5%
     - not drawn
     - 2.0%
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - setup at ss after antenna repair
     - -0.037 ns
     - -0.064 ns
     - +0.081 ns
     - -0.207 ns

* 640 um at 0.3 (no density change) put 1,299 wires on its worst cut, 87.2% of its tracks,
  against 1,141 at 0.375: the denser placement is what makes 640 um hold release 1.1's load.
* At 640 um and 0.375 the worst cut moves into the response crossbar (y = 900 um), and the cuts
  through the scheduler fall to about 1,030 to 1,100.
* 600 um takes 80.6% of its tracks, more than the routed tops of release 1.1 (76.1%) and of
  640 um carry, and
  loses 0.14 ns more setup at global route than 640 um. Its global route shows no room that the
  640 um detailed route (below) would support, so it was not routed in detail.

The first narrower width, routed
--------------------------------

The first build below was made before the tree-stage and clock changes further down, so its
figures describe that build; the figures of the development build that now stands are in the
sections after it.

``make top`` in the development build (8 threads), from the floorplan, with the 640 um column,
the density of 0.375 and the adjustments of 0.2 and 0.05. The placement and global route equal
the 4-thread trial's (same slacks to the picosecond).

Detailed route (``flow/smem/route.tcl``), markers after each pass::

    r19 (800 um):  14,178  6,564  5,833    665     70      0
    640 um:        19,172 10,005  9,302  2,136    511    129     59     43     13     13      3      3      0

The 640 um route starts with 35% more markers and needs thirteen passes instead of six; the stage
took 1,734 s against 1,064 s. It converged, which is what the lowered adjustments had to show
(design review, F2). ``make top-column-cuts`` on the routed top (``runs/r20_column_cuts_640.txt``)::

    worst cut: y = 900.0 um, 1188 vertical wires (met2 821, met4 367)
    usable vertical tracks per um: 2.325; the worst cut takes 79.8% of them at 640.64 um

and, within 25 um of that cut, wires shorter than a gcell take 10% to 19.1% of met2's track length
in the seven 50 um bins of the crossbar (cover 36% to 59%, up to 11.5 pins a gcell), against the
0.2 that the adjustment holds back. The detailed router used that margin nearly whole, which is
why its route took longer and why 600 um, with a higher share still, was not tried in detail.

Setup after the detailed route
------------------------------

The routed top read -0.357 ns at ss (TNS -11.60 ns, extracted with the kit's rules in
``eco_extract.tcl``), against -0.064 ns after the global route's repair; r19 had gained 0.17 ns
there. The worst path is unchanged in kind: ``g_port[3].u_port/head_request[69]`` through two
``buf_16`` wire buffers into the scheduler's gated ``g_order[3].order_q[43]``. Against its global
route estimate, the two long wires' loads grew from 0.126 and 0.165 pF to 0.168 and 0.202 pF, the
data path from 11.35 to 11.88 ns, and both clock arrivals by 0.23 ns (launch) and 0.40 ns
(capture). The ECO stage had no setup step; it now has one (``flow/smem/eco.tcl``): below 0.3 ns
at ss, ``repair_timing -setup`` on the routed parasitics. With a margin of 0.05 ns it resized 22
cells and read +0.065 ns on its estimates, and ``signoff run --only timing`` on the result read
-0.111 ns (24 endpoints, the same path); the margin became 0.3 ns.

With the margin of 0.3 ns the step resized 31 cells and read +0.270 ns on its estimates;
``signoff run --only timing`` then read +0.092 ns at ss (the same path, now to
``g_order[2].order_q[53]``) and +0.039 ns of hold at ff.

Clock fixes in the tree stage
-----------------------------

That timing run failed ``clocks`` on two counts, both made by the tree stage's balancing of the
port registers (``flow/smem/cts.tcl``):

* Clock slew at tt: 270 ps at 13 of 3,148 clock pins (limit 150 ps), all on two leaf nets of
  ``g_port[1].u_port/head_clk``. The balancing had put a ``clkbuf_8`` at the middle of each
  leaf's loads, and on one of them seven port registers (``head_request[37]``, ``[54]``, ...)
  spread from y = 558 to 1,281 um. The buffer is now a ``clkbuf_16``, as strong as the tree's own
  leaf buffers.
* Port skew in the shift mode: ``clk_reg`` 1.265 ns (limit 1.2 ns; 19 of 77 port registers over)
  and ``clk`` 1.288 ns (4 of 1,297). The search for port registers follows the scan chains from
  ``scan_in`` and ``scan_out`` and so also finds the ``clk_reg`` registers that end two chains
  (``u_reg_if/hold_addr``, ``hold_wdata``, ``hold_write`` and ``reg_rdata``). Balanced against
  the mean of the ``clk`` registers (5.4 ns at ss), they stood 4 ns early in every round, and
  their two leaf nets took a buffer in each of the eight rounds: a chain of eight ``clkbuf_8``
  (``port_delay_1_1`` to ``port_delay_8_1``) put them at 2.99 to 3.03 ns against 1.32 ns for the
  other ``clk_reg`` port registers. Release 1.1 had the same chains and passed at 1.173 ns. Only
  registers clocked by ``clk`` are now balanced. Whether this also clears the four early ``clk``
  registers of the shift mode (``u_regs/bist_banks``, 1.288 ns) was not known before the rebuild.

The tree stage's log after the change: ``ports: 931 port registers`` (933 before), and no round
delays a ``clk_reg`` leaf. The top was rebuilt from the tree stage.

The rebuild (development build, from the tree stage)
----------------------------------------------------

With both tree-stage changes, the tree stage found 931 port registers and 366 more of the shift
mode, and delayed 10, 3 and 1 leaf nets in its first three rounds. Global route: 0 overflow,
-0.105 ns at ss after its antenna repair, worst cut 1,128 wires at y = 900 um (75.7%). The
detailed route needed fourteen passes (18,345 markers after the first, 0 after the fourteenth),
then two antenna rounds (239 and 50 nets). Routed, setup at ss read -0.575 ns (TNS -48.89 ns); the
ECO's setup step resized 50 cells (+0.303 ns on its estimates) and ``signoff run --only timing``
read +0.129 ns at ss and +0.062 ns of hold at ff, with port skew passing in every mode. Clock
slew still failed at 5 pins (270 ps at tt at ``head_request[37]``): the tree builder had given
that register, 555 um from its leaf buffer, a leaf whose other loads lay within 170 um of the
buffer, and no sibling leaf was near it either, so the tree stage's far-sink step left it. The
ECO stage now gives a register whose clock pin is over 0.22 ns at ss (0.61 of that at tt,
measured on these pins) a ``clkbuf_4`` of its own beside it.

The clock step of the ECO took three tries on that build, each judged by ``signoff run --only
timing`` on the routed result:

1. A ``clkbuf_4`` beside each register over 0.22 ns at ss (7 pins): clock slew still failed at 6
   pins, 184 ps at tt at ``head_request[3]``. Its leaf, ``port_delay_1_5_clk``, ran 414 um to the
   tree builder's dummy load ``clkload102``: the tree stage's leaf delay takes every load of a
   leaf, the dummy too, and the new buffer stood at the registers. A dummy more than 150 um from
   its driver now moves beside it.
2. With that, and a ``clkbuf_4`` only at registers more than 150 um from their driver: 3 pins at
   164.6 ps (``head_request[68]``, ``[69]``, ``[79]``), whose net still carried the long wire to
   the far buffers and a diode. A ``clkbuf_8`` beside the driver then took the far loads:
   clock slew passed, but ``head_request[37]`` stood 0.586 ns after the port registers' mean at
   ss (limit 0.5 ns, 2 of 931 over), and its scan input missed hold at ff by 0.009 ns.
3. The far loads now move up to the driver's own input net (one buffer earlier, which the far
   buffer stands in for), and the net they leave is routed again.

Sign-off and own checks of the development build
------------------------------------------------

``signoff run signoff/smem.toml --only timing`` on the standing build: setup +0.144 ns at ss,
hold +0.061 ns at ff, ``clocks`` 24 of 24 (port skew and clock slew pass in every mode).

``signoff run signoff/smem.toml -j 8 --record`` on it ended ``SIGNOFF PASS smem: 30 passed``
(not applicable: frozen, rebuilt, faults, record): setup +0.144 ns at ss, hold +0.061 ns at ff,
168.56 mW, clock slew 122.4 ps at tt, port skew 0.318 ns (clk, func, ss), IR drop 0.909% on VPWR
(16.4 mV at ``clkbuf_3_0_0_clk``, (1111.82, 247.52)) and 0.608% on VGND, cell area 289,953 um2,
die 7,958,057 um2, signal wire 3.26 m, DRC and LVS clean. The record
was not committed (``runs/signoff.csv`` keeps release 1.1's rows), because an own check fails and
the top will change again before release 1.2.

``make own-checks``: every row passes (floorplans 36 and 34, spares 17 and 21, scan shift 6 and
31, xcheck 18, targets 41) except flat timing, 96 rows with 2 failed::

    func ss_100C_1v60 bank outputs (158 ports) setup   8.034 ns at u_bank3/scan_out[2]   at most 8.000   FAIL
    bist ss_100C_1v60 bank outputs (158 ports) setup   8.034 ns at u_bank3/scan_out[2]   at most 8.000   FAIL

The top needs 8.034 ns of the 8.0 ns that the controller's budget leaves it after
``u_bank3/scan_out[2]`` (6.777, 7.000 and 7.848 ns at the other three controllers' worst
outputs; 7.744 ns at worst in r19). The top's own timing, which reads the controllers' timing
views, passes on that path, and the ECO's setup step repairs by those views, so nothing in the
flow holds the top's share of a controller output to its budget. The output leaves the
controller's pin group at y = 2,532 um and runs to ``scan_out[14]`` on the south edge: pin buffer
``u_bank3_pin_2174`` (``buf_8``), then ``wire2170`` (``buf_12``, y = 2,067 um), ``wire2169`` and
``wire2168`` (``buf_16``, y = 1,643 and 846 um) and the port's ``output709`` (``buf_4``,
y = 41 um), so its last 805 um have no repeater. This is open.

Against release 1.1 (development build against r19): setup at ss +0.144 against +0.134 ns,
hold at ff +0.061 against +0.057 ns (the sign-off timing runs). No loss over 0.1 ns.

Runs
----

* r20 trials (4 threads, to global route, in folders of their own): 800 um at density 0.375;
  640 um at 0.375 and at 0.3; 600 um at 0.4.
* r20 development build (8 threads, ``build/top``): ``make top`` from the floorplan, then from the
  tree stage after its two changes, then from the ECO stage four times (setup step at margins
  0.05 and 0.3, then the clock step's three tries).
* ``flow/smem/column_cuts.py`` seen to fail: on the placed controller (``column_cuts: ...: the
  four controllers u_bank0 to u_bank3 are not all there``), on a route script without the
  adjustments (``... does not set the adjustment of both met2 and met4``), both in
  ``make top-column-cuts-fault``, which CI runs; ``congestion_map.py`` on a database without a
  gcell grid (``... has no gcell grid (not globally routed)``).
* A trial of the ECO stage (not in the flow) on the development build's routed database: a
  ``buf_16`` halfway along every net of a controller output's buffer chain whose load lay more
  than 500 um from its driver. It placed 304 buffers and routed 1,491 nets again in 30 minutes,
  and flat timing then read 8.506 ns at ``u_bank3/scan_out[0]`` against the 8.0 ns budget (8.034
  ns at ``scan_out[2]`` without it), so it was dropped. The output budget stays open.
