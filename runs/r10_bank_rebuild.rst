Controller rebuilt from its committed sources, with a reworked ECO stage
=======================================================================

The signed-off figures of ``runs/r08_bank_route_eco.rst`` came from a layout placed and routed
with the earlier shift budgets (40% in and out) and the earlier port-register balancing. This
run built the controller again from its committed sources (``make bank`` on 8 threads, from the
floorplan on; ORFS kept its synthesis results, whose sources had not changed) and reworked the ECO
stage, which still left 23 pins over the slew limit in r08.

What the ECO saw
----------------

The worst pins of r08 were the inputs of its own strip buffers: a net from a driver at the west
end of the gap between the macros runs east across the gap and north round ``u_sram1``, and the
buffer in the strip left its first stretch up to 700 um long. Repair had run before the strip
buffers were put in, on the routed database, and had no wires for the new nets. Repair after the
buffers, in an incremental global route started on the routed database, had not ended after
30 minutes (r08).

Changes
-------

* Every routed wire is destroyed and the design is routed globally afresh (9 s) before repair,
  so repair sees each net's way round the macros, the new ones included.
* Repair runs with a slew margin of 30%: at 20% one net that its global route put under the
  limit ended at 0.79 ns once extracted.
* Strip buffers go on every net between the gap and the logic that stands over 0.5 ns as
  routed (0.6 ns before); each other such net gets a ``buf_16`` beside its driver unless the
  driver is already the strongest of its family. Resizing the driver in place stopped the
  estimator with ``EST-0104``, on the extracted parasitics and inside the incremental route
  alike.
* Clock nets over 0.6 ns get a ``clkbuf_16`` beside a driver that is not the strongest of its
  family; where it is, the sinks more than 400 um away get a ``clkbuf_16`` of their own, beside
  the nearest of them. The tree's first-level net ``clknet_1_0_0_clk`` ran from north of
  ``u_sram1`` to sinks in the gap and below ``u_sram0`` with 0.49 pF of wire and stood at
  0.86 ns.
* The family lookup first compared library-qualified names (``lib/cell``) and so never found a
  stronger cell; that was found when the upsizing did nothing.
* A net that still breaks the antenna rule after the two diode rounds already carries diodes,
  which ``repair_antennas`` leaves alone (``GRT-0243``): it gets one more diode beside the pin
  that breaks the rule, and the router wires it in. One SRAM address net
  (``u_sram0/u_macro/addr0[6]``) stood at 8,577 against 7,495 on met4; the sign-off run before
  this change failed ``antenna`` on it alone.

Figures
-------

The ECO log's own extraction (the kit's slow rules, both corners):

.. list-table::
   :header-rows: 1

   * - run
     - pins over the slew limit after the ECO
     - setup at ss
     - hold at ff
   * - r08 (before this run)
     - 23 (sign-off run)
     - +1.187 ns (sign-off run)
     - +0.109 ns (sign-off run)
   * - rebuild, strip threshold 0.6 ns
     - 2 (one net, 0.79 ns)
     - +0.207 ns
     - +0.108 ns
   * - with a ``buf_16`` at the other nets' drivers
     - 2 (the same net, 0.81 ns with a ``buf_16`` driving 0.32 pF)
     - +0.301 ns
     - +0.111 ns
   * - strip threshold 0.5 ns (53 strip buffers, 7 driver buffers)
     - 0
     - +0.265 ns
     - +0.105 ns

The last version, with the extra diode, was signed off
(``signoff run signoff/smem_bank.toml --record``)::

    SIGNOFF PASS smem_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with setup +1.230 ns at ss, hold +0.094 ns at ff, 30.28 mW, 262,910 um2 of cells, 1.34 m of wire,
0 router markers, DRC, LVS and antenna clean. Timing through the macros rests on their
typical-only views and is an estimate. The flow from the synthesised netlist to the views took
33 minutes on 8 threads; each ECO revision about 16.
