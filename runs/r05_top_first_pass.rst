Top level, first pass past placement
====================================

The top was taken through scan stitching, the clock trees and global routing on the routed
controller's views (``build/bank/views/``), and its final stage was run without detailed routing
so that the whole sign-off could run once on it.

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

Next: read the congestion map of the center column, widen the fences or the column where the
crossbar meets the controllers' pin groups, resynthesise from the frozen RTL and route.
