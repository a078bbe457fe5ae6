Top level, first pass past placement
====================================

The top was taken through scan stitching, the clock trees and global routing on the routed
controller's views (``build/bank/views/``), and its final stage was run without detailed routing
so that the whole sign-off could run once on it.

At the planned 400 um column the first global route overflowed by about 148,000 (met2 89% used),
so the column was widened to 600 um and the die to 2292 x 3414 um; the channels between the
controllers of a column stay at 27.2 um. A probe global route at 600 um still showed about 90,800
overflows, mostly in the crossbar and scheduler area (y 1200 to 1800 um, met2 and met4) and at
the controllers' pin edges.

After placement and repair the top reads setup -0.111 ns (TNS -0.11 ns) at ss_100C_1v60 and hold
-0.82 ns at ff_n40C_1v95 before the tree's hold repair; before setup repair the placer's result
read -10.8 ns, ending at ``u_sched/lane_valid[3]``. Global routing finished with congestion
around the center column (``[WARNING GRT-0115] Global routing finished with congestion``), so
detailed routing was not started.

The sign-off run on this layout passed design, size, structure, equivalence, crossings (9 of 9),
placement, grid, macros, bench, coverage, gatesim (24 of 24) and mutants. Every check that needs
routed nets stopped with "extraction found no routed net", routing found 23,678 of 23,686 signal
nets open, and the RTL comparison found 352 registers of the fail capture that differ, because
this netlist was synthesised before the fail records were registered at the fail capture input.
All of these stand in ``signoff/pending``.

The clock trees hold the clock gates and controllers back while they are built and hang them
again by arrival time; with the routed controller's 4.9 ns insertion delay at ss, the top's
registers sit at about 10.5 ns of latency, and the controller flops end within +0.19 ns (ss) and
+0.16 ns (ff) of the top registers that face them.

Next: spread the crossbar and scheduler further or widen the column again, resynthesise from the
frozen RTL and route.
