Bank controller to GDS
======================

The first pass of ``smem_bank`` through clock tree, routing and GDS (``make bank``), followed by a
whole sign-off run. It decided three changes to the placement and clock stages, and it leaves the
macro pin faces as the open problem.

Congestion
----------

With the logic packed at density 0.60 next to the pins, the first global route overflowed by
about 4,270 tracks, all within 140 um of the pin edge, and it was stopped after 18 minutes of
extra iterations. The congestion report named the lane write-data and test-bus nets around
x = 790 to 815 um. Density 0.45 in routability mode left 165 to 196; density 0.42 with a 40 um
soft placement blockage along the pin span, and no adjustment on met3, gave no overflow.

Clock tree
----------

The constraint's ``buf_2`` on ``clk`` drove about 1 mm of wire (1.3 ns at ss), so a
``clkbuf_16`` now sits beside the pin. The default clustering paired capture-register gates on
both sides of an SRAM, which routed a leaf across the macro; a cluster diameter of 100 um fixed
it. Eleven slow sinks got a ``clkbuf_4`` each, taking the worst typical clock-pin slew from
0.45 to 0.10 ns against the 0.15 ns limit.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func and bist, ss_100C_1v60)
     - +0.983 ns
   * - hold slack (ff_n40C_1v95)
     - +0.114 ns
   * - clock-pin slew, typical
     - 102 ps
   * - power (workload run), IR drop
     - 29.0 mW, 0.07%
   * - router markers after ten passes
     - 202 (all at the SRAM pin faces)
   * - KLayout DRC
     - 108 m4.1 and 5 m4.2 markers
   * - detailed route
     - 1,750 s, 2.3 GB on 8 threads

The sign-off run passed 22 checks, LVS, equivalence and the RTL comparison among them. The
failures are listed in ``signoff/pending``: routing and DRC at the macro pin faces (the turned
macros' met4 pins end 0.62 um from a met3 obstruction, and the router stalled at about 230
markers from its eighth pass), one antenna net into ``u_sram1`` ``addr1[2]``, port skew of
0.897 ns against 0.5 ns (``u_bist/addr[1]`` late), and 25 pins over the 0.75 ns slew limit on one
net that drives eleven antenna diodes. The gate-level runs failed on the synthesised and final
netlists alike; the causes were in the macro model's fault matching and in the RTL assertions'
start, both fixed, after which all 24 gate-level runs pass.

Every timing figure involving the macros rests on their typical-only views and is an estimate.
The IR drop is fed from every met5 pin, so it is optimistic.
