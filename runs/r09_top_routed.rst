Top level: placement without regions, and the first detailed route
=================================================================

The top of ``runs/r07_top_column.rst`` ended its global route with 68 overflows near the die
center, and its detailed route began with 64,262 markers at about 14 minutes a pass; it was
stopped in its third pass. These runs found why, routed the top to GDS for the first time,
and ran sign-off on it.

Piles at the region edges
-------------------------

A map of the placed cell area in 50 um bins (``3_place.odb`` of r07) showed the logic in two
bands: the center region's cells piled against its south edge (50 to 73% at y = 1,350 to
1,400 um), the south region's against its north edge (35 to 59% at y = 1,050 um), and an empty
band of about 150 um between them. The 68 overflows of r07 lay just north of the first pile
(y = 1,518 to 1,601 um), on nets of the response crossbar. The regions had been sized at 15% so that the logic would spread; the placer
instead pressed each region's cells against the edge that faced the other's.

Placed at the same density (0.3) with no region at all (r09a), the logic settles in the south half
of the column, between the ports and the controllers' pin groups, at 20 to 40% in 50 um bins. The
global route with the r07 settings then read::

    met2            884576        236363           26.72%             0 /  0 /  0
    met4            475165         75665           15.92%             0 /  0 /  0
    Total          2868897        489996           17.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3835199 um
    global route: ss_100C_1v60 setup WNS 0.130 ns, TNS 0.00 ns, hold WNS 0.127 ns

against 68 overflows and 5.29 m of wire in r07, in 15 s instead of 5 minutes. The regions are
gone from the floorplan.

Track shares for the detailed router
------------------------------------

r07 had given the global router almost every track (met1 0.3, met2 and met3 0.05, met4 and met5
0), because the column had overflowed. With the overflow gone, the layers hold back met1 0.45,
met2 0.3, met3 0.2, met4 0.1 and met5 0.05, and the global route still ends clean (met2 33%,
met4 26%). The detailed router's first pass then ended with 14,947 markers in 68 s (64,262 in
14 minutes in r07), and its ninth with none (r09a).

Antennas and repair
-------------------

Repair first and antennas after (five rounds at 30%) put 17,976 diodes in, left 293 nets over
the ratio, and 785 pins over the slew limit, up to 2.38 ns on nets with a dozen diodes. Diodes
first and repair in the same session stopped with ``EST-0104`` (inconsistent parasitics state),
even after a second global route. The stage now has two sessions: the first routes and places
diodes (two rounds at 10%), the second routes again, repairs timing with the diodes' load, and
repairs the antennas of its own route, where the repair can also lift a wire to the next layer.
The detailed router follows that route, so those repairs are kept.

The controllers' pins had carried a made-up gate area of 0.06 um2 in the top's copy of their
abstract. ``flow/smem/bank_lef.py`` now writes the figures of the routed controller: the summed
gate area of the cells on each input (0.126 um2 for the 402 inputs that enter a
``dlygate4sd3_1``) and the diffusion area of the driver and diodes on each output. The wires inside
the controller between a pin and its cells are not stated.

.. list-table::
   :header-rows: 1

   * - antenna figures
     - r09a: first routed top
     - r09: antennas of the repair session's route, real gate areas
   * - diodes at global route
     - 7,881 (a new route then lost their jumpers)
     - 5,426, then 3,148 on the repair session's route
   * - nets over the ratio after global route
     - 1,116
     - 128
   * - nets over after detailed route
     - 1,061, then 16,056 diodes and 270 left
     - 322, then 2,243 diodes and 99 left

Runs
----

* r09a: the first routed top (regions gone, the two-session global route without the
  repair session's antenna round, the made-up gate area, five diode rounds after detailed
  routing). Routed with 0 markers; the first sign-off run on it is below.
* r09: the same flow with the changes of this record, rebuilt whole on 8 threads
  (``make top-final``, 33.5 minutes from synthesis to GDS; detailed routing 18.7 minutes). It
  read the controller's views of the run before the last two ECO revisions of
  ``runs/r10_bank_rebuild.rst`` (strip buffers from 0.5 ns, the extra diode); the abstract copy
  written from the final controller is identical, and the GDS was merged again with the final
  controller's GDS before sign-off. Global route 0 overflows, setup +0.091 ns at ss and hold
  +0.076 ns at ff after repair; detailed route 14,981 markers at the first pass and none after the
  ninth, then 16,056 after the diode round and none again after nine more.

Sign-off on r09a
----------------

The run passed 24 checks, DRC among them (29 minutes), and failed these:

* ``slack``: setup -1.79 ns at ss from ``rst_n`` into the core reset synchroniser. The SDC bound
  that path to one period with ``-ignore_clock_latency`` while its input delay (40% of the period)
  counted from the mean clock arrival of about 9 ns, which no layout can meet. Removal in shift
  missed by 0.077 ns at ss on ``rst_reg_n``, because the flow timed the functional SDC, which
  drops hold and removal from the reset pins.
* ``clocks``: port skew 0.70 ns at ss (331 of 932 port registers over 0.5 ns; the worst 0.70 ns
  early).
* ``electrical``: 241 pins over the slew limit, all on nets loaded with diodes (worst 2.32 ns).
* ``antenna``: 270 nets, 232 of them into controller pins with the made-up gate area.
* ``lvs`` and ``levels``: the controller's GDS had no passing sign-off run of its own.

Changes after it: the functional modes count the reset pins' input delay from the ideal clock
edge (with no external budget the first r09 run still read -1.92 ns, as the tree now takes 12 ns);
the flow keeps hold and removal from the reset pins with shift's minimum input delay; the
clock-tree stage balances the port registers (clock gates whose port registers run late move to
an earlier tree net, leaf nets whose port registers run early get a clock buffer: 54 early and
320 late by the placement estimate before, none early and 240 late after).

Sign-off on r09
---------------

``signoff run signoff/smem.toml --record`` on r09 (32 minutes; DRC ended last, at 1,916 s) ended::

    SIGNOFF FAIL smem (not signed off): 27 passed; failed: clocks, electrical; open: antenna

It passed DRC, LVS (the controllers as black boxes, signed off in their own run), levels, slack
(setup +0.021 ns at ss, hold +0.036 ns at ff, by the controllers' views), power (162.65 mW with
the four controllers at 30.28 mW each), IR drop and the rest. It failed:

* ``clocks``: port skew 0.837 ns at ss (81 of 932 port registers over 0.5 ns, the worst
  ``g_port[0].u_port/head_request[56]`` 0.84 ns after the mean of 11.44 ns), down from 331 in
  r09a.
* ``electrical``: 157 pins over the 1.5 ns slew limit at ss, 153 of them antenna diodes on nets
  that carry up to 45 of them (worst 2.36 ns), and two capacitance misses: the clk port drives
  216.5 fF to the root buffer 880 um away (the SDC's ``buf_2`` allows 198.7 fF), and one hold
  buffer drives 103.1 fF (100.7 fF).
* ``antenna`` (listed): 99 nets, 74 of them at controller input pins, mostly on met3.

The electrical and clocks rows were written into ``signoff/pending`` after this run had read the
list. ``signoff run signoff/smem.toml --only antenna,electrical,clocks`` with them reads::

    SIGNOFF PARTIAL smem (not signed off): 0 passed; open: antenna, clocks, electrical

A clock buffer beside the clk pin, a slew repair after each diode round, and port-register
balancing on extracted clock arrivals are the next changes; none was tried here.

Flat timing on both routed levels (``make flat-timing``, extracted with the kit's rules) passes
setup in every mode and every path across the partition boundary, and fails hold at the top's
requester inputs (-0.585 ns at ss, -0.408 ns at ff) into the late port registers.

Figures rest on the controller's views and on the macros' typical-only views, so they are
estimates.
