Controller macros turned back to their own orientation
======================================================

The first routed controller (``runs/r04_bank_route.rst``) had its macros turned R90 along the west
edge. Its met4 pins then faced east and west, every way out of them ran against met4's direction,
and the router stopped at 202 markers on those faces. These runs place the macros so that every
pin leaves in its layer's own direction, and they were judged at global route.

One macro at each end
---------------------

``u_sram0`` mirrored (MX) at the south end and ``u_sram1`` (R0) at the north end, so that both
port-0 faces looked at the logic between them. Placement met setup at ss with +2.50 ns, but global
routing overflowed by 7,165::

    met1            138087         61323           44.41%             6 /  1 / 1707
    met2            160110         82896           51.77%             1 /  8 / 4497
    Total           570331        221516           38.84%            11 / 16 / 7165

The congestion report put it between y = 1,200 and 1,500 um, in the strip east of the north macro
and over the macro itself, where the router has no track. The 330 pins beside the north macro all
had to run south to the logic through that strip, which is 117 um wide and holds about 290
vertical tracks.

Both macros at the south end
----------------------------

Both macros now stand at the south end, ``u_sram0`` (MX) below ``u_sram1`` (R0), with the two
port-0 faces across a gap. The logic fills the north end beside the pin span. Global routing fell
to 111 overflows, all in the grid cells that hold the macros' top-face pins.

Three positions of the macros on the router's 6.9 um grid gave 111, 137 and 155 overflows, with the
top edges 1.0 to 2.0, 1.3 to 1.4 and 0.6 to 0.8 um above a grid line. In every case the cell that
holds a top-face pin, partly covered by the macro, had no vertical capacity. The global route now
goes on with this overflow (``-allow_congestion``), since the detailed router reaches those pins
in met4's own direction; the routing check of the sign-off run judges the result.

Clock tree
----------

The sign-off run of r04 failed port skew with 0.897 ns against 0.5 ns. After the new tree the port
registers' arrival at ss spread from 3.18 to 3.91 ns: the lane registers behind one clock gate came
early and the response registers late. ``flow/smem_bank/port_clock.tcl`` now gives each early leaf
net one more clock buffer at its driver, round by round, until every port register is within 0.25
ns of the latest.

.. list-table::
   :header-rows: 1

   * - run
     - macros
     - setup WNS at ss (placed)
     - global route overflow
   * - r04
     - R90, west edge
     - +2.367 ns
     - 0 (202 router markers later)
   * - r06a
     - MX south end, R0 north end
     - +2.503 ns
     - 7,165
   * - r06b
     - MX and R0, both at the south end
     - +2.542 ns
     - 111
   * - r06c, r06d
     - the same, moved on the routing grid
     - as r06b
     - 137, 155

All timing figures that involve the macros rest on their typical-only views and are estimates.
