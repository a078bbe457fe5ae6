Controller routed on the new floorplan, then an ECO stage
==========================================================

With both macros at the south end (``runs/r06_bank_macros.rst``), the controller went through
clock tree, global and detailed routing, and a sign-off run. This record covers the changes that
those runs called for.

Global route and antennas
-------------------------

The nets between the gap and the logic run 500 to 900 um. Left whole, global routing's antenna
repair put about 2,300 diodes on them and still left 19 nets over the ratio. With a buffer every
400 um (``repair_design -max_wire_length 400`` at placement), 526 diodes were enough and two nets
were left for the router's own round. The strip east of the north macro, through which all of
those nets run, is blocked softly against logic. Global routing then ended with no overflow,
setup +0.42 ns at ss and hold +0.10 ns at ff after repair. The incremental router used for repair
and antennas refuses any overflow (``GRT-0232``), so the global route must end clean.

Detailed route
--------------

The router ended its first pass with 510 markers and its sixth with none
(``route: 0 markers left by the router``), against 202 that would not go in r04.

First sign-off run
------------------

The run passed routing, DRC, antenna, LVS, timing and 19 more checks, and failed two:

* ``electrical``: 46 pins over the 0.75 ns slew limit at ss, worst 1.227 ns at ``wire6766/A``.
  The net runs from a buffer in the gap to one just north of ``u_sram1``: 443 um apart in a
  straight line, which is what placement and repair saw, but about 1 mm round the macro.
* ``clocks``: port skew 0.524 ns against 0.5 ns. One capture register stood 0.524 ns after the
  mean clock arrival of all registers, behind two delay buffers from the port-register balancing,
  which had aimed at the latest port register instead of that mean.

ECO stage
---------

``flow/smem_bank/eco.tcl`` (stage ``5_2_eco``) works on the routed database with extracted
parasitics. It repairs slew, gives each net that runs round the north macro a buffer in the
strip, balances the port registers against the mean clock arrival of all registers (taking back
delay buffers where a leaf arrives late), and routes every signal net again along its global
route, because the router could not read back the routed wires (``DRT-1010``, non-orthogonal
wires at pins of nets that the ECO never touched).

Two faults in the first version of the stage were found by the sign-off run. The extraction
reached the timer's corners only through a SPEF file, so the first version saw no wire and no
slew violation. It also wrote the database after its last extraction, which drops the router's
patches, and the sign-off run counted 373 met3 minimum-area markers.

Third version and its sign-off run
----------------------------------

The third version buffers signal nets only (a clock net buffered in the strip delayed its capture
registers and broke hold by 0.81 ns at ss) and repairs hold once more before routing. The ECO log
reads::

    eco: 29 nets round the north macro buffered in the strip
    eco: 0 markers left by the router
    after the ECO: ss_100C_1v60 setup WNS 0.146 ns, TNS 0.000 ns, hold WNS 0.535 ns
    after the ECO: ff_n40C_1v95 setup WNS 3.167 ns, TNS 0.000 ns, hold WNS 0.107 ns

The sign-off run (``signoff run signoff/smem_bank.toml --record``) ended::

    SIGNOFF FAIL smem_bank (not signed off): 26 passed; failed: clocks, electrical

``clocks`` failed only because its pending row no longer had anything to excuse (port skew now
passes), and the row is gone. ``electrical`` still finds 23 pins over the slew limit at ss, worst
1.21 ns at ``u_sram1/strip_buffer7625/A``, and one at tt (0.762 ns). The strip buffer splits each
net, but the stretch from a driver at the west end of the gap to the strip is itself up to 700 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (r08a)
     - after the ECO (r08)
   * - setup slack, ss
     - +1.047 ns
     - +1.187 ns
   * - hold slack, ff
     - +0.103 ns
     - +0.109 ns
   * - router markers, DRC
     - 0, clean
     - 0, clean
   * - port skew
     - 0.524 ns (one register)
     - within 0.5 ns
   * - pins over the slew limit at ss
     - 46 (worst 1.227 ns)
     - 23 (worst 1.21 ns)
   * - power (workload run)
     - 30.4 mW
     - 30.5 mW

A version of the ECO stage that repairs slew after placing the strip buffers, with a buffer every
400 um, so that the stretch from the driver to the strip is repaired as well, was
started on the same routed database at the end of this pass (849 cells new, resized or moved, 33
nets buffered in the strip). It then stayed in the incremental global route for over 30 minutes,
where the earlier versions (13 to 43 cells changed) took a few, and it was stopped; it has no
result, and the committed stage is the version that produced this record. With that many changed
cells a whole global route may serve better than the incremental one.

The databases signed off here went through the clock-tree stage with the first version of the
port-register balancing (aimed at the latest port register) and with shift budgets of 40%. The
committed clock-tree stage aims at the mean arrival of all registers and the committed SDC gives
shift inputs 65% and outputs 50%, so a clean rebuild differs from this layout; that rebuild was
not run in this pass.

All timing figures that involve the macros rest on their typical-only views and are estimates.
