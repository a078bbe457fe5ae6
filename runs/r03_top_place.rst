Top level through placement
===========================

First placement of ``smem`` (``make top-place``) with the four controllers taken from views of the
placed bank (abstract LEF and one Liberty per corner, each written in its own session). Timing at
ss_100C_1v60 with ideal clocks, 5% OCV and 0.4 ns setup uncertainty; the bank paths rest on
placement-stage views, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2091.16 x 3413.60 um (7.14 mm2)
   * - synthesised top cells
     - 18,367 (3,073 flops, 134,758 um2)
   * - setup WNS / TNS
     - +1.42 ns / 0
   * - hold WNS (ideal clocks)
     - +0.23 ns
   * - channels between controllers
     - 27.2 um
   * - placement
     - 143 to 155 s, 593 MB

The top came out at 18,367 cells against the plan's 11,000: the crossbar (about 5,900 cells) and
the scheduler (about 5,500) are larger than planned. The size check allows 1.5 times the locked
22,000, so the figure stands and the plan's size is corrected.

The worst setup path is inside the scheduler (10.85 ns arrival). The early sign-off run on this
database gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained (26 of 26) and
sdc (30 of 30) passing.

Open at this stage: scan stitching of the top's four chains, only half of each controller's met5
strap pairs continuing into the column, and views that must be written again from the routed
bank.
