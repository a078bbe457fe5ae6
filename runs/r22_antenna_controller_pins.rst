Antenna ratio at the controller pins with the controllers' own wires, and the release run of release 1.3
=========================================================================================================

On the GDS of ``c3fe922``, measured with the metal and gates inside the macros, one net broke the
kit's antenna rule while both levels' ``check_antennas`` passed::

    u_bank0/req_wdata[144] (net u_bank0_pin_127_net): 486 on met3, against 400

r22 finds the cause, changes the controller's abstract that the top's flow and sign-off read, adds
an own check that measures what the GDS has at every controller pin, and makes the release run.
The controller does not change: its DEF in the release run equals the one built from
``c3fe922`` on this machine.

The cause
---------

The net runs from the top's pin buffer ``u_bank0_pin_127`` (``buf_8``) into the controller's pin
on met3, and inside the controller to one gate, ``hold7080/A`` (``dlygate4sd3_1``, 0.126 um2).
The controller's own part of the net has 57.9 um of met3 perimeter (46.3 um2 of side area, a
ratio of 367 by itself; ``flow/smem/bank_pins.tcl`` on the final controller). The top's
abstract stated the pin as a 0.126 um2 gate, so the top's check saw only its own short met3 stub
on it, and the controller's check saw only its own metal. On the GDS both share one met3
island, and the driver joins it only through met4.

``check_antennas`` does not read the LEF partial metal areas of a macro pin: a one-pin case
(a 100 um met3 wire into a macro pin of 0.1 um2) gave a side-area ratio of 1,603.2 with and
without ``ANTENNAPARTIALMETALSIDEAREA 50 LAYER met3`` on the pin. So the controller's wires are
folded into the gate area that the pin states (``flow/smem/bank_lef.py``): on each input,
``min(summed gates, G - A_L / R_L)`` over the pin's layer and the layers above it, with ``G`` the
smallest gate on the net, ``A_L`` the controller's side area (cut area on a cut layer) of the
whole net on ``L`` and ``R_L`` the layer's ratio with no diffusion. All 409 controller inputs
are bound on met3; ``req_wdata[144]`` now states 0.0102 um2, against 0.126 before.

The same bound on the top's own hand-off abstract leaves no area on 33 of its 392 inputs
(``clk_reg`` on met4 the first; the release run's ``make handoff`` stopped there), since the
whole-net area counts wires outside the pin's island. The top's hand-off abstract therefore
states each input's smallest gate and no room for the top's own wires.

The own check
-------------

``make pin-antenna`` (``flow/smem/pin_nets.py``, ``flow/smem/pin_ratios.py``) rebuilds, for
every top net at a controller pin, the islands that the GDS has: the top's and the controller's
shapes merged per layer, joined through the cuts, each cell pin joined to what touches it, and
each gate island's ratio on every layer (li1 to met5 and the cuts) against the tech LEF's PWL at
the island's own diffusion. Metal inside the SRAM macros is not included.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Nets, gate islands
     - Over the limit
     - Nearest to its limit
   * - ``c3fe922``, top rebuilt on this machine (8 threads)
     - 2,256, 24,816
     - 1: ``u_bank0_pin_127_net``, met3, 447.0 against 400, no diffusion in the island
     -
   * - ``76e8dc5``, development build
     - 2,256, 24,816
     - 0
     - ``u_bank0_pin_65_net``, met3, 280.6 of 400 (70.1%)
   * - ``76e8dc5``, release run
     - 2,256, 24,816
     - 0
     - ``u_bank3_pin_1730_net``, met3, 344.8 of 400 (86.2%)

The rebuilt ``c3fe922`` top gives the fault on the same net and layer as the measurement above,
and on no other net; its ratio, 447.0 against 486, differs since that top is a rebuild, not the
same database, and the side areas here come from merged shapes of the databases, not the GDS.
In the release run the net ``u_bank0_pin_127_net`` carries ten diodes and reads 502.7 against
5,051.6. ``make pin-antenna-fault`` gives the check the tech LEF with the metal ratios at a
tenth and must see islands over the limit (1,509 in the development build and in the release
run).

The cost in the top: the global route's antenna repair inserted 2,477 diodes against 2,467 from
``c3fe922``; the final tops hold 3,223 ``diode_2`` cells (release run) against 3,195 (``c3fe922``
rebuilt), and the sign-off figures move by less than the two builds of one netlist do.

The release run
---------------

A clean checkout of ``76e8dc5`` with ``build/`` empty ran ``make signoff`` at 8 threads (210
minutes, beside a development build and the rebuild of ``c3fe922``'s top on the same machine)::

    SIGNOFF PASS smem_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS smem: 31 passed; not applicable: frozen, rebuilt, faults
    ... own checks: 36, 34, 17, 21, 6, 31, 18, 41 and 96 rows, 0 failed; 39 passed, 0 failed

From that checkout's folder the controller's run could not reach the reference copy of the
locked limits (lock not applicable); the top's run, started after it was made reachable, passed
lock. ``make handoff`` then stopped on the top's own
abstract: ``input pin clk_reg: its wires on met4 break the ratio of a 0.4065 um2 gate by
themselves``. The checkout moved to ``28b44b9`` (the hand-off rule mended, ``pin-antenna``
added; no layout stage redone, ``make -n top`` runs nothing), where ``make handoff`` wrote
every view (the pin order equal to ``doc/pin_order_smem.csv`` and
``doc/pin_order_smem_bank.csv``), ``make pin-antenna pin-antenna-fault`` passed (table above), and
the controller's sign-off ran again with the reference copy reachable::

    SIGNOFF PASS smem_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The controller's DEF equals the development build's, and its figures equal its r18 record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (r21)
     - Development build of ``76e8dc5``
     - Release 1.3 (r22)
   * - Top setup at ss (sign-off)
     - +0.217 ns
     - +0.198 ns
     - +0.181 ns
   * - Top hold at ff (sign-off)
     - +0.072 ns
     - +0.068 ns
     - +0.065 ns
   * - Flat setup at ss / hold at ff
     - +0.209 / +0.070 ns
     - not run
     - +0.179 / +0.066 ns
   * - Shift-mode port skew, clk, ss
     - 1.022 ns
     - 1.049 ns
     - 1.054 ns
   * - Top clock slew at tt
     - 130.2 ps
     - 126.7 ps
     - 125.4 ps
   * - Tightest controller budgets
     - 7.762 of 8.0 ns; 0.128 ns
     - not run
     - 7.853 of 8.0 ns (output setup, ss, ``u_bank2/scan_out[3]``); 0.115 ns (input hold,
       ff, ``u_bank0/tbus[29]``)
   * - Top power
     - 169.77 mW
     - 169.76 mW
     - 169.76 mW
   * - Top cell area
     - 296,881 um2
     - 297,180 um2
     - 296,995 um2
   * - Top IR drop (VPWR)
     - 0.84%
     - 0.84%
     - 0.84%

``runs/signoff.csv`` was not recorded again: r22's top lies within its 2% bars (setup 0.181
against 0.185 ns recorded).

Not checked
-----------

* The GDS itself was not measured here; ``pin-antenna`` works on the databases' shapes, which
  the sign-off run's DRC compares with the GDS (``0 shapes of the database are missing from the
  GDS``).
* Metal inside the SRAM macros is not known to either level's check or to ``pin-antenna``; each
  macro input states 0.06 um2 of gate in the flow's copy of its LEF.
* The controller's outputs: each abstract states the driver's diffusion as if it joined at the
  pin; ``pin-antenna`` measures those nets too (the controller's driver joined where its wires
  join it) and finds them within the limit, but the abstract's statement is not corrected.
