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

All timing figures that involve the macros rest on their typical-only views and are estimates.
